# ==========================================================================
# hau_drill.toml : sign-off of the ECO drill on the 1.0 GHz layout
# ==========================================================================

# The drill qualifies the metal-only change and is never a release. Its RTL
# is the released RTL with drill/change.diff applied, copied into the build
# folder by make drill-rtl, and its layout is the 1.0 GHz block patched on
# its spare cells.
include = ["signoff/hau.limits.toml", "signoff/hau_common.toml", "signoff/hau_block.toml"]
design  = "designs/hau_drill.json"

# Changed RTL resynthesized, and the patched layout
[files]
synth = "build/hau_drill/eco/reference/hau.v"
def   = "build/hau_drill/eco/final.def"
gds   = "build/hau_drill/eco/final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==========================================================================
# Metal-only change
# ==========================================================================

# The same cells in the same places, fill included, and the same pins and
# outline as the routed 1.0 GHz block
[frozen]
start = "build/flow/final.def"
keep  = ["base_layers", "pins", "pin_order", "outline"]
