# ==========================================================================
# checks.mk : own checks of the netlists and the layout
# ==========================================================================

include tools/checks.mk

CHECK_DIR        = $(BUILD_ROOT)/checks
CHECK_SYNTH      = $(BUILD_ROOT)/synth/hau.v
FLOW_BUILD      ?= $(BUILD_ROOT)/flow
export FLOW_BUILD CHECK_SYNTH

# The routed design, once the flow writes it, takes over from the placed one
FINAL_NETLIST    = $(FLOW_BUILD)/final.v
FINAL_DB         = $(FLOW_BUILD)/final.odb
CHECK_NETLIST    = $(firstword $(wildcard $(FINAL_NETLIST)) $(FLOW_BUILD)/placed.v)
CHECK_LAYOUT_DB  = $(firstword $(wildcard $(FINAL_DB)) $(FLOW_BUILD)/placed.odb)

# Chain report of the stage that wrote the netlist or the database
CHECK_CHAINS     = $(if $(wildcard $(FINAL_NETLIST)),$(FLOW_BUILD)/route.log,$(FLOW_BUILD)/placed.log)
CHECK_DB_CHAINS  = $(if $(wildcard $(FINAL_DB)),$(FLOW_BUILD)/route.log,$(FLOW_BUILD)/placed.log)

.PHONY: checks targets check-scan check-reset check-utilization check-aspect check-slvt check-slices check-spares check-pins check-targets check-faults

# ==========================================================================
# Simulations
# ==========================================================================

check-scan:
	scripts/scan_shift $(CHECK_NETLIST) $(CHECK_CHAINS) $(CHECK_DIR)/scan_shift

# On the synthesized netlist and on the flow's last one
check-reset:
	scripts/reset_x $(CHECK_SYNTH) $(CHECK_DIR)/reset_synth
	scripts/reset_x $(CHECK_NETLIST) $(CHECK_DIR)/reset_flow

# ==========================================================================
# Layout
# ==========================================================================

check-utilization:
	CHECK_DB=$(FLOW_BUILD)/scan_swap.odb scripts/layout_check scripts/utilization.tcl $(CHECK_DIR)/utilization.log

check-aspect:
	CHECK_DB=$(FLOW_BUILD)/floorplan.odb scripts/layout_check scripts/aspect.tcl $(CHECK_DIR)/aspect.log

check-slvt:
	CHECK_DB=$(CHECK_LAYOUT_DB) scripts/layout_check scripts/slvt_share.tcl $(CHECK_DIR)/slvt_share.log

# The limit holds after routing, so only the routed design is judged
check-slices:
	CHECK_DB=$(FINAL_DB) CHECK_SLICES=$(FLOW_BUILD)/slices.tsv \
	    scripts/layout_check scripts/slice_distance.tcl $(CHECK_DIR)/slice_distance.log

# Every cell against the spares of each kind, on the flow's last layout
check-spares:
	CHECK_DB=$(CHECK_LAYOUT_DB) scripts/layout_check scripts/spare_reach.tcl $(CHECK_DIR)/spare_reach.log

check-pins:
	CHECK_DB=$(CHECK_LAYOUT_DB) scripts/layout_check scripts/pin_order.tcl $(CHECK_DIR)/pin_order.log

check-targets:
	CHECK_DB=$(CHECK_LAYOUT_DB) CHECK_CHAINS=$(CHECK_DB_CHAINS) \
	    scripts/layout_check scripts/targets.tcl $(CHECK_DIR)/targets.log

# ==========================================================================
# Groups
# ==========================================================================

# Floorplan and scan targets, on the placed design in CI
targets:
	scripts/run_checks utilization aspect pins targets spares

checks:
	scripts/run_checks scan reset utilization aspect slvt slices spares pins targets

# Each check once on a spoiled input, where it must fail
check-faults:
	tests/faults/run $(CHECK_DIR)/faults

# ==========================================================================
# Register loads on the workload
# ==========================================================================

.PHONY: load-counts

# Register loads, clocked cycles and memory accesses of the RTL on the
# workload, at the grade's period
load-counts:
	scripts/load_counts --design $(GRADE_DESIGN) $(CHECK_DIR)/load_counts.tsv


# ==========================================================================
# Power breakdown
# ==========================================================================

.PHONY: power-breakdown

# The routed layout's power by group, unit and register group, on the
# sign-off's workload activity; TT is compared with the sign-off's figure
POWER_SIGNOFF ?= $(SIGNOFF_DIR)/full
POWER_CORNERS  = TT SS

power-breakdown:
	@for corner in $(POWER_CORNERS); do \
	    POWER_ODB=$(FINAL_DB) POWER_SPEF=$(FLOW_BUILD)/final.spef \
	    POWER_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl POWER_PERIOD_PS=$(CORE_PERIOD_PS) \
	    POWER_CORNER=$$corner POWER_OUT=$(CHECK_DIR)/power/$$corner \
	    $(CHECK_LAYOUT) scripts/power_breakdown.tcl > $(CHECK_DIR)/power_$$corner.log 2>&1 \
	        || { tail -5 $(CHECK_DIR)/power_$$corner.log; exit 1; }; \
	done
	scripts/power_breakdown $(CHECK_DIR)/power/TT --limits signoff/$(GRADE).limits.toml --signoff $(POWER_SIGNOFF)/report.json
	scripts/power_breakdown $(CHECK_DIR)/power/SS --limits signoff/$(GRADE).limits.toml

# ==========================================================================
# Clock trees and hold buffers
# ==========================================================================

.PHONY: clock-report

# The routed layout's trees by level, leaf and gate at SS and FF, its hold
# buffers by the class of the paths they serve, at FF, and the hold of the
# scan_en paths in shift at FF against the ring tree's padding. CLOCK_STAGE=cts
# reads the clock tree stage on the placement estimate instead.
CLOCK_STAGE ?= final
CLOCK_DB     = $(FLOW_BUILD)/$(CLOCK_STAGE).odb
CLOCK_SPEF   = $(if $(filter final,$(CLOCK_STAGE)),$(FLOW_BUILD)/final.spef)
CLOCK_OUT    = $(CHECK_DIR)/clock/$(CLOCK_STAGE)

clock-report:
	@mkdir -p $(CLOCK_OUT)
	@for corner in SS FF; do \
	    TREE_DB=$(CLOCK_DB) TREE_SPEF=$(CLOCK_SPEF) TREE_CORNER=$$corner TREE_OUT=$(CLOCK_OUT)/tree_$$corner \
	    $(CHECK_LAYOUT) scripts/clock_tree.tcl > $(CLOCK_OUT)_tree_$$corner.log 2>&1 \
	        || { tail -5 $(CLOCK_OUT)_tree_$$corner.log; exit 1; }; \
	    grep -E '^(PASS|FAIL) ' $(CLOCK_OUT)_tree_$$corner.log; \
	done
	$(if $(CLOCK_SPEF),HOLD_DB=$(CLOCK_DB) HOLD_SPEF=$(CLOCK_SPEF) HOLD_CORNER=FF HOLD_OUT=$(CLOCK_OUT)/hold \
	    $(CHECK_LAYOUT) scripts/hold_report.tcl > $(CLOCK_OUT)_hold.log 2>&1 \
	        || { tail -5 $(CLOCK_OUT)_hold.log; exit 1; }; \
	grep -E '^(PASS|FAIL) ' $(CLOCK_OUT)_hold.log)
	$(if $(CLOCK_SPEF),HOLD_DB=$(CLOCK_DB) HOLD_SPEF=$(CLOCK_SPEF) HOLD_OUT=$(CLOCK_OUT)/enable \
	    $(CHECK_LAYOUT) scripts/enable_hold.tcl > $(CLOCK_OUT)_enable.log 2>&1 \
	        || { tail -5 $(CLOCK_OUT)_enable.log; exit 1; }; \
	grep -E '^(PASS|FAIL|enable hold)' $(CLOCK_OUT)_enable.log)

# ==========================================================================
# Hold on the flow's and the sign-off's extractions
# ==========================================================================

.PHONY: hold-compare

# The routed netlist timed in one session on both extractions of one corner,
# the flow's own SPEF against the sign-off's. COMPARE_CHECK=setup with
# COMPARE_CORNER=SS compares setup instead.
COMPARE_TIMER        ?= sta -no_splash -exit -threads 4
COMPARE_CORNER       ?= FF
COMPARE_CHECK        ?= hold
COMPARE_COUNT        ?= 200
COMPARE_FLOW_SPEF    ?= $(FLOW_BUILD)/final.spef
COMPARE_SIGNOFF_SPEF ?= $(SIGNOFF_DIR)/full/parasitics/$(COMPARE_CORNER).spef
COMPARE_OUT           = $(CHECK_DIR)/compare/$(COMPARE_CHECK)_$(COMPARE_CORNER)

hold-compare:
	@mkdir -p $(COMPARE_OUT)
	@COMPARE_NETLIST=$(FINAL_NETLIST) COMPARE_FLOW_SPEF=$(COMPARE_FLOW_SPEF) \
	    COMPARE_SIGNOFF_SPEF=$(COMPARE_SIGNOFF_SPEF) COMPARE_CORNER=$(COMPARE_CORNER) \
	    COMPARE_CHECK=$(COMPARE_CHECK) COMPARE_COUNT=$(COMPARE_COUNT) COMPARE_OUT=$(COMPARE_OUT) \
	    $(COMPARE_TIMER) scripts/hold_compare.tcl > $(COMPARE_OUT).log 2>&1 \
	        || { tail -5 $(COMPARE_OUT).log; exit 1; }
	@grep -E '^(hold compare:|PASS |FAIL )' $(COMPARE_OUT).log
