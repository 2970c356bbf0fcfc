# ==========================================================================
# drill.mk : ECO drill, its changed RTL, case and bench runs
# ==========================================================================

.PHONY: drill-rtl drill-case drill-bench

# ==========================================================================
# Level
# ==========================================================================

# The drill patches the routed 1.0 GHz block unless DRILL_LEVEL names the
# 5x5 derivative, as in make drill DRILL_LEVEL=hau_5x5. Each level has its
# own copies of the RTL and model, case folder, build folders and sign-off.
# DRILL_LAYOUT is the folder of the routed layout that the patch starts from.
DRILL_LEVEL ?= hau

ifeq ($(DRILL_LEVEL),hau)
DRILL_DIR      = build/drill
DRILL_DESIGN   = designs/hau_drill.json
DRILL_RELEASE  = design.json
DRILL_CASES    = tests/cases
DRILL_STAMPED  = tests/cases/*
DRILL_GRADE    = hau_drill
DRILL_LAYOUT  ?= build/flow
DRILL_SETTINGS =
else ifeq ($(DRILL_LEVEL),hau_5x5)
DRILL_DIR      = build/drill_5x5
DRILL_DESIGN   = designs/hau_5x5_drill.json
DRILL_RELEASE  = designs/hau_5x5.json
DRILL_CASES    = tests/drill/5x5
DRILL_STAMPED  = tests/cases/5x5/* tests/drill/5x5/*
DRILL_GRADE    = hau_5x5_drill
DRILL_LAYOUT  ?= build/hau_5x5/flow
DRILL_SETTINGS = hau_5x5
else
$(error DRILL_LEVEL is $(DRILL_LEVEL), where hau or hau_5x5 is expected)
endif

DRILL_DIFF    = drill/change.diff
DRILL_RTL    := $(sort $(wildcard rtl/*.sv))
DRILL_MODEL  := $(sort $(wildcard model/*.py))

# Window and defines of a design description, and the plusargs of each of
# its runs after +test, by test name
DRILL_WINDOW  := $(shell python3 -c 'import json; print(json.load(open("$(DRILL_DESIGN)")).get("defines", {}).get("HAU_WINDOW", ""))' 2> /dev/null)
DRILL_ENTRIES := $(shell python3 -c 'import json; print(" ".join(",".join(entry.split()) for entry in json.load(open("$(DRILL_DESIGN)"))["bench"]["plusargs"]))' 2> /dev/null)

drill_defines   = $(shell python3 -c 'import json, sys; print(" ".join(f"+define+{name}={value}" for name, value in json.load(open(sys.argv[1])).get("defines", {}).items()))' $(1))
drill_plusargs  = $(wordlist 2,999,$(subst $(comma), ,$(filter +test=$(1) +test=$(1)$(comma)%,$(DRILL_ENTRIES))))
drill_arguments = +test=$(1)$(if $(call drill_plusargs,$(1)),$(space)$(call drill_plusargs,$(1)))

# ==========================================================================
# Changed RTL and model
# ==========================================================================

drill-rtl: $(DRILL_DIR)/applied

$(DRILL_DIR)/sources.sha256: FORCE
	$(call stamp,$(DRILL_RTL) $(DRILL_MODEL) $(DRILL_DIFF),patch --version)

# Every hunk must apply at its own line, so an offset or fuzz fails as a
# reject does. The copies hold the released files and nothing else.
$(DRILL_DIR)/applied: $(DRILL_DIR)/sources.sha256
	@rm -f $@
	@rm -rf $(DRILL_DIR)/rtl $(DRILL_DIR)/model
	@mkdir -p $(DRILL_DIR)/rtl $(DRILL_DIR)/model
	@cp $(DRILL_RTL) $(DRILL_DIR)/rtl/
	@cp $(DRILL_MODEL) $(DRILL_DIR)/model/
	@cd $(DRILL_DIR) && patch -p1 -F0 --batch --no-backup-if-mismatch \
	    -i $(CURDIR)/$(DRILL_DIFF) > patch.log 2>&1; \
	status=$$?; cat patch.log; \
	if [ $$status -ne 0 ] || grep -q -E -i 'offset|fuzz|failed|reject|malformed|garbage' patch.log; then \
	    echo "FAIL drill-rtl: $(DRILL_DIFF) does not apply cleanly"; exit 1; \
	fi
	@sed -n 's/^patching file //p' $(DRILL_DIR)/patch.log > $@

# ==========================================================================
# Case
# ==========================================================================

# The case format holds data alone, with no header or comment line, so the
# two files do not name their generator. It is drill/gen_case.py, run on the
# changed model.
DRILL_CASE = $(DRILL_CASES)/drill.case $(DRILL_CASES)/drill.exp

drill-case: $(DRILL_CASE)

$(DRILL_DIR)/case.sha256: $(DRILL_DIR)/applied FORCE
	$(call stamp,$(DRILL_DIR)/model/hau_model.py $(DRILL_DIR)/rtl/hau.sv model/hau_model.py drill/gen_case.py,python3 --version)

$(DRILL_CASE) &: $(DRILL_DIR)/case.sha256
	python3 drill/gen_case.py --model $(DRILL_DIR)/model --output $(DRILL_CASES)$(if $(DRILL_WINDOW), --window $(DRILL_WINDOW))

# ==========================================================================
# Bench runs
# ==========================================================================

# Every run of the drill's design on the changed RTL must pass, and the
# drill's own run must fail on the released RTL with a wrong result word
DRILL_BENCH    = $(DRILL_DIR)/bench
DRILL_TOP     := $(shell python3 -c 'import json; print(json.load(open("$(DRILL_DESIGN)"))["bench"]["top"])' 2> /dev/null)
DRILL_TESTS   := $(foreach entry,$(DRILL_ENTRIES),$(patsubst +test=%,%,$(firstword $(subst $(comma), ,$(entry)))))
DRILL_RUNS     = $(patsubst %,$(DRILL_BENCH)/changed/%.result,$(DRILL_TESTS)) \
                 $(DRILL_BENCH)/released/drill.result
DRILL_TIMEOUT ?= 600

# Design files, cell models and bench files of a design description, after
# its defines
define drill_list
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print("\n".join(design["files"] + sys.argv[2:] + design["bench"]["files"]))' \
	    $(1) $(sort $(wildcard tb/models/*.v)) > $@
	$(if $(call drill_defines,$(1)),@printf '%s\n' $(call drill_defines,$(1)) | cat - $@ > $@.new && mv $@.new $@)
endef

$(DRILL_BENCH)/changed.f: $(DRILL_DESIGN) $(DRILL_DIR)/applied
	$(call drill_list,$(DRILL_DESIGN))

$(DRILL_BENCH)/released.f: $(DRILL_RELEASE)
	$(call drill_list,$(DRILL_RELEASE))

$(DRILL_BENCH)/inputs.sha256: $(DRILL_DIR)/applied $(DRILL_CASE) FORCE
	$(call stamp,$(DRILL_DESIGN) $(DRILL_RELEASE) $(DRILL_DIR)/rtl/*.sv rtl/*.sv tb/hau_tb.sv tb/models/*.v $(DRILL_STAMPED),echo '$(SIM_RTL)')

# One run, whose result file holds a single line: the verdict, the RTL, the
# test, the seconds and the reason. A run expected to fail passes only where
# the bench closed its run on a wrong result word, never on a missing file, a
# crash or a time-out.
define drill_run
	@mkdir -p $(@D)
	@log=$(@:.result=.log); start=$$(date +%s%N); \
	timeout $(DRILL_TIMEOUT) $(subst @FILES@,$(1),$(subst @TOP@,$(DRILL_TOP),$(SIM_RTL))) $(call drill_arguments,$*) \
	    > $$log 2>&1; \
	status=$$?; milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	passed=$$(grep -c -x 'BENCH PASS' $$log); \
	closed=$$(grep -c '^BENCH FAIL: ' $$log); \
	wrong=$$(grep -m1 -E 'result [0-9]+ \(row [0-9]+, column [0-9]+, beat [0-9]+\): res_data' $$log \
	    | sed -E 's/^.*(result [0-9]+ \(row)/\1/'); \
	if [ $$status -eq 124 ]; then verdict=FAIL; reason="time-out after $(DRILL_TIMEOUT) s"; \
	elif [ "$(2)" = pass ] && [ $$status -eq 0 ] && [ $$passed -eq 1 ]; then verdict=PASS; reason="BENCH PASS"; \
	elif [ "$(2)" = pass ]; then verdict=FAIL; reason="exit $$status: $$(grep -m1 'BENCH FAIL' $$log || tail -1 $$log)"; \
	elif [ $$status -ne 0 ] && [ $$passed -eq 0 ] && [ $$closed -eq 1 ] && [ -n "$$wrong" ]; then verdict=PASS; reason="fails as expected: $$wrong"; \
	elif [ $$passed -eq 1 ]; then verdict=FAIL; reason="passes, although it must fail"; \
	else verdict=FAIL; reason="exit $$status without a wrong result word: $$(tail -1 $$log)"; fi; \
	printf '%-4s  %-8s  %-12s  %3d.%01d s  %s\n' $$verdict $(notdir $(@D)) $* \
	    $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100)) "$$reason" > $@
endef

$(DRILL_BENCH)/changed/%.result: $(DRILL_BENCH)/changed.f $(DRILL_BENCH)/inputs.sha256
	$(call drill_run,$<,pass)

$(DRILL_BENCH)/released/%.result: $(DRILL_BENCH)/released.f $(DRILL_BENCH)/inputs.sha256
	$(call drill_run,$<,fail)

# A failed run's result is removed after the summary, so that it runs again
drill-bench: $(DRILL_RUNS)
	@cat $(DRILL_RUNS) > $(DRILL_BENCH)/summary.txt
	@passed=$$(grep -c '^PASS' $(DRILL_BENCH)/summary.txt); \
	failed=$$(grep -c -v '^PASS' $(DRILL_BENCH)/summary.txt); \
	echo "$$passed passed, $$failed failed" >> $(DRILL_BENCH)/summary.txt; \
	cat $(DRILL_BENCH)/summary.txt; \
	for file in $(DRILL_RUNS); do grep -q '^PASS' $$file || rm -f $$file; done; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(DRILL_RUNS)) ]

# ==========================================================================
# Patch of the routed block
# ==========================================================================

# The changed RTL builds as a design of its own under build/$(DRILL_GRADE),
# and the patch, its reference netlist and the patched layout go to its eco
# folder
DRILL_BUILD = build/$(DRILL_GRADE)
DRILL_ECO   = GRADE=$(DRILL_GRADE) ECO_FROM=$(DRILL_LAYOUT) ECO_OLD=$(DRILL_LAYOUT)/final.v \
              ECO_DEF=$(DRILL_LAYOUT)/final.def ECO_SPARES=$(DRILL_LAYOUT)/spares.tsv \
              ECO_DIR=$(DRILL_BUILD)/eco ECO_BUILD=$(DRILL_BUILD)/eco \
              ECO_PATCH=$(DRILL_BUILD)/eco/hau.patch

# The derivative's patch stage reads the level's own layout settings. Its
# flow folder is the drill's, so that the stamps of the routed layout's
# folder are never remade from the drill's design description.
ifneq ($(DRILL_SETTINGS),)
DRILL_ECO  += ECO_LEVEL=$(DRILL_SETTINGS) FLOW_BUILD=$(DRILL_BUILD)/flow
endif

.PHONY: drill drill-patch drill-gates drill-signoff

drill-patch: drill-rtl
	$(MAKE) --no-print-directory eco-patch $(DRILL_ECO)
	$(MAKE) --no-print-directory eco-apply $(DRILL_ECO)

# The drill's case on the released and the patched netlist, each from X with
# the kit's cell models
drill-gates: drill-patch
	@mkdir -p $(DRILL_BUILD)/gates
	@scripts/gate_sim $(DRILL_BUILD)/gates/released $(DRILL_LAYOUT)/final.v $(DRILL_TOP) tb/hau_tb.sv $(call drill_arguments,drill) \
	    > $(DRILL_BUILD)/gates/released.out 2>&1; \
	if [ $$? -eq 0 ] || ! grep -q -E 'result [0-9]+ \(row' $(DRILL_BUILD)/gates/released/sim.log; then \
	    echo "FAIL drill-gates: the released netlist does not fail the drill's case on a result"; exit 1; \
	fi; \
	echo "released netlist: $$(grep -m1 -o -E 'result [0-9]+ \(row [0-9]+, column [0-9]+, beat [0-9]+\)' $(DRILL_BUILD)/gates/released/sim.log) wrong, as expected"
	@scripts/gate_sim $(DRILL_BUILD)/gates/patched $(DRILL_BUILD)/eco/final.v $(DRILL_TOP) tb/hau_tb.sv $(call drill_arguments,drill) \
	    > $(DRILL_BUILD)/gates/patched.out 2>&1 || { tail -3 $(DRILL_BUILD)/gates/patched.out; \
	    echo "FAIL drill-gates: the patched netlist fails the drill's case"; exit 1; }
	@echo "patched netlist: $$(tail -1 $(DRILL_BUILD)/gates/patched.out)"

drill-signoff: drill-gates
	$(SIGNOFF) run signoff/$(DRILL_GRADE).toml -j $(SIGNOFF_JOBS) --out $(DRILL_BUILD)/signoff/full $(DRILL_RECORD)

drill: drill-bench drill-signoff
