# ==========================================================================
# hau.toml : sign-off configuration of the hau block
# ==========================================================================

include = "signoff/hau.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/hau.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ==========================================================================
# Macros
# ==========================================================================

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
