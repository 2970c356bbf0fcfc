# ==========================================================================
# hau.toml : sign-off configuration of the hau block at 1.0 GHz
# ==========================================================================

# The grades share the RTL, the outline, the pins, the ring and scan, and
# all that hau_block.toml holds. Each has its own design description, whose
# only difference is the core clock's period, and its own build folder.
include = ["signoff/hau.limits.toml", "signoff/hau_common.toml", "signoff/hau_block.toml"]
design  = "design.json"

# Routed layout of the flow's finish stage
[files]
synth = "build/synth/hau.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ==========================================================================
# Modes
# ==========================================================================

# The functional constraints take the core clock's period in ps
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==========================================================================
# Hand-off views
# ==========================================================================

# The committed abstract and timing models against those that make handoff
# builds from this layout
[[rebuilt]]
committed = "views/hau/*.lef"
built     = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/hau/*.lib"
built     = "build/handoff/*.lib"
