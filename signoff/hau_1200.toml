# ==========================================================================
# hau_1200.toml : sign-off configuration of the 1.2 GHz speed grade of hau
# ==========================================================================

# The grades share the RTL, the outline, the pins, the ring and scan, and
# all that hau_block.toml holds. Each has its own design description, whose
# only difference is the core clock's period, and its own build folder.
include = ["signoff/hau_1200.limits.toml", "signoff/hau_common.toml", "signoff/hau_block.toml"]
design  = "designs/hau_1200.json"

# Routed layout of the flow's finish stage
[files]
synth = "build/hau_1200/synth/hau.v"
def   = "build/hau_1200/flow/final.def"
gds   = "build/hau_1200/flow/final.gds"

# ==========================================================================
# Modes
# ==========================================================================

# The functional constraints take the core clock's period in ps
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==========================================================================
# Hand-off views
# ==========================================================================

# The committed abstract and timing models against those that make handoff
# builds from this layout
[[rebuilt]]
committed = "views/hau_1200/*.lef"
built     = "build/hau_1200/handoff/*.lef"

[[rebuilt]]
committed = "views/hau_1200/*.lib"
built     = "build/hau_1200/handoff/*.lib"
