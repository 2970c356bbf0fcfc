# ==========================================================================
# hau_5x5_drill.toml : sign-off of the ECO drill on the 5x5 layout
# ==========================================================================

# The drill qualifies the metal-only change on the derivative and is never a
# release. Its RTL is the released RTL with drill/change.diff applied, copied
# into the build folder by make drill-rtl DRILL_LEVEL=hau_5x5, at WINDOW = 5,
# and its layout is the derivative's routed block patched on its spare cells.
include = ["signoff/hau_5x5.limits.toml", "signoff/hau_common.toml"]
design  = "designs/hau_5x5_drill.json"

# Three times the released block's cells, as for the derivative itself
patience = 3

# Changed RTL resynthesized, and the patched layout
[files]
synth = "build/hau_5x5_drill/eco/reference/hau.v"
def   = "build/hau_5x5_drill/eco/final.def"
gds   = "build/hau_5x5_drill/eco/final.gds"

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
# Power
# ==========================================================================

# The receiver's bumps over the derivative's outline, as in hau_5x5.toml
[power]
# Written by scripts/bump_sources from the flow's bump lists
sources.VDD = [
    ["M9",  15.56,  18.36], ["M9",  15.56,  22.36], ["M9",  15.56,  26.36], ["M9",  15.56,  30.36], ["M9",  15.56,  34.36],
    ["M9",  15.56,  83.16], ["M9",  15.56,  87.16], ["M9",  15.56,  91.16], ["M9",  15.56,  95.16], ["M9",  15.56,  99.16],
    ["M9",  15.56, 147.96], ["M9",  15.56, 151.96], ["M9",  15.56, 155.96], ["M9",  15.56, 159.96], ["M9",  15.56, 163.96],
    ["M9",  47.96,  50.76], ["M9",  47.96,  54.76], ["M9",  47.96,  58.76], ["M9",  47.96,  62.76], ["M9",  47.96,  66.76],
    ["M9",  47.96, 115.56], ["M9",  47.96, 119.56], ["M9",  47.96, 123.56], ["M9",  47.96, 127.56], ["M9",  47.96, 131.56],
    ["M9",  47.96, 180.36], ["M9",  47.96, 184.36], ["M9",  47.96, 188.36], ["M9",  47.96, 192.36], ["M9",  47.96, 196.36],
    ["M9",  80.36,  18.36], ["M9",  80.36,  22.36], ["M9",  80.36,  26.36], ["M9",  80.36,  30.36], ["M9",  80.36,  34.36],
    ["M9",  80.36,  83.16], ["M9",  80.36,  87.16], ["M9",  80.36,  91.16], ["M9",  80.36,  95.16], ["M9",  80.36,  99.16],
    ["M9",  80.36, 147.96], ["M9",  80.36, 151.96], ["M9",  80.36, 155.96], ["M9",  80.36, 159.96], ["M9",  80.36, 163.96],
    ["M9", 112.76,  50.76], ["M9", 112.76,  54.76], ["M9", 112.76,  58.76], ["M9", 112.76,  62.76], ["M9", 112.76,  66.76],
    ["M9", 112.76, 115.56], ["M9", 112.76, 119.56], ["M9", 112.76, 123.56], ["M9", 112.76, 127.56], ["M9", 112.76, 131.56],
    ["M9", 112.76, 180.36], ["M9", 112.76, 184.36], ["M9", 112.76, 188.36], ["M9", 112.76, 192.36], ["M9", 112.76, 196.36],
    ["M9", 145.16,  18.36], ["M9", 145.16,  22.36], ["M9", 145.16,  26.36], ["M9", 145.16,  30.36], ["M9", 145.16,  34.36],
    ["M9", 145.16,  83.16], ["M9", 145.16,  87.16], ["M9", 145.16,  91.16], ["M9", 145.16,  95.16], ["M9", 145.16,  99.16],
    ["M9", 145.16, 147.96], ["M9", 145.16, 151.96], ["M9", 145.16, 155.96], ["M9", 145.16, 159.96], ["M9", 145.16, 163.96],
    ["M9", 177.56,  50.76], ["M9", 177.56,  54.76], ["M9", 177.56,  58.76], ["M9", 177.56,  62.76], ["M9", 177.56,  66.76],
    ["M9", 177.56, 115.56], ["M9", 177.56, 119.56], ["M9", 177.56, 123.56], ["M9", 177.56, 127.56], ["M9", 177.56, 131.56],
    ["M9", 177.56, 180.36], ["M9", 177.56, 184.36], ["M9", 177.56, 188.36], ["M9", 177.56, 192.36], ["M9", 177.56, 196.36],
    ["M9", 209.96,  18.36], ["M9", 209.96,  22.36], ["M9", 209.96,  26.36], ["M9", 209.96,  30.36], ["M9", 209.96,  34.36],
    ["M9", 209.96,  83.16], ["M9", 209.96,  87.16], ["M9", 209.96,  91.16], ["M9", 209.96,  95.16], ["M9", 209.96,  99.16],
    ["M9", 209.96, 147.96], ["M9", 209.96, 151.96], ["M9", 209.96, 155.96], ["M9", 209.96, 159.96], ["M9", 209.96, 163.96],
    ["M9", 242.36,  50.76], ["M9", 242.36,  54.76], ["M9", 242.36,  58.76], ["M9", 242.36,  62.76], ["M9", 242.36,  66.76],
    ["M9", 242.36, 115.56], ["M9", 242.36, 119.56], ["M9", 242.36, 123.56], ["M9", 242.36, 127.56], ["M9", 242.36, 131.56],
    ["M9", 242.36, 180.36], ["M9", 242.36, 184.36], ["M9", 242.36, 188.36], ["M9", 242.36, 192.36], ["M9", 242.36, 196.36],
    ["M9", 274.76,  18.36], ["M9", 274.76,  22.36], ["M9", 274.76,  26.36], ["M9", 274.76,  30.36], ["M9", 274.76,  34.36],
    ["M9", 274.76,  83.16], ["M9", 274.76,  87.16], ["M9", 274.76,  91.16], ["M9", 274.76,  95.16], ["M9", 274.76,  99.16],
    ["M9", 274.76, 147.96], ["M9", 274.76, 151.96], ["M9", 274.76, 155.96], ["M9", 274.76, 159.96], ["M9", 274.76, 163.96],
    ["M9", 307.16,  50.76], ["M9", 307.16,  54.76], ["M9", 307.16,  58.76], ["M9", 307.16,  62.76], ["M9", 307.16,  66.76],
    ["M9", 307.16, 115.56], ["M9", 307.16, 119.56], ["M9", 307.16, 123.56], ["M9", 307.16, 127.56], ["M9", 307.16, 131.56],
    ["M9", 307.16, 180.36], ["M9", 307.16, 184.36], ["M9", 307.16, 188.36], ["M9", 307.16, 192.36], ["M9", 307.16, 196.36],
    ["M9", 339.56,  18.36], ["M9", 339.56,  22.36], ["M9", 339.56,  26.36], ["M9", 339.56,  30.36], ["M9", 339.56,  34.36],
    ["M9", 339.56,  83.16], ["M9", 339.56,  87.16], ["M9", 339.56,  91.16], ["M9", 339.56,  95.16], ["M9", 339.56,  99.16],
    ["M9", 339.56, 147.96], ["M9", 339.56, 151.96], ["M9", 339.56, 155.96], ["M9", 339.56, 159.96], ["M9", 339.56, 163.96],
]
sources.VSS = [
    ["M9",  20.96,  56.16], ["M9",  20.96,  60.16], ["M9",  20.96,  64.16], ["M9",  20.96,  68.16], ["M9",  20.96,  72.16],
    ["M9",  20.96, 120.96], ["M9",  20.96, 124.96], ["M9",  20.96, 128.96], ["M9",  20.96, 132.96], ["M9",  20.96, 136.96],
    ["M9",  20.96, 185.76], ["M9",  20.96, 189.76], ["M9",  20.96, 193.76], ["M9",  20.96, 197.76], ["M9",  20.96, 201.76],
    ["M9",  53.36,  23.76], ["M9",  53.36,  27.76], ["M9",  53.36,  31.76], ["M9",  53.36,  35.76], ["M9",  53.36,  39.76],
    ["M9",  53.36,  88.56], ["M9",  53.36,  92.56], ["M9",  53.36,  96.56], ["M9",  53.36, 100.56], ["M9",  53.36, 104.56],
    ["M9",  53.36, 153.36], ["M9",  53.36, 157.36], ["M9",  53.36, 161.36], ["M9",  53.36, 165.36], ["M9",  53.36, 169.36],
    ["M9",  85.76,  56.16], ["M9",  85.76,  60.16], ["M9",  85.76,  64.16], ["M9",  85.76,  68.16], ["M9",  85.76,  72.16],
    ["M9",  85.76, 120.96], ["M9",  85.76, 124.96], ["M9",  85.76, 128.96], ["M9",  85.76, 132.96], ["M9",  85.76, 136.96],
    ["M9",  85.76, 185.76], ["M9",  85.76, 189.76], ["M9",  85.76, 193.76], ["M9",  85.76, 197.76], ["M9",  85.76, 201.76],
    ["M9", 118.16,  23.76], ["M9", 118.16,  27.76], ["M9", 118.16,  31.76], ["M9", 118.16,  35.76], ["M9", 118.16,  39.76],
    ["M9", 118.16,  88.56], ["M9", 118.16,  92.56], ["M9", 118.16,  96.56], ["M9", 118.16, 100.56], ["M9", 118.16, 104.56],
    ["M9", 118.16, 153.36], ["M9", 118.16, 157.36], ["M9", 118.16, 161.36], ["M9", 118.16, 165.36], ["M9", 118.16, 169.36],
    ["M9", 150.56,  56.16], ["M9", 150.56,  60.16], ["M9", 150.56,  64.16], ["M9", 150.56,  68.16], ["M9", 150.56,  72.16],
    ["M9", 150.56, 120.96], ["M9", 150.56, 124.96], ["M9", 150.56, 128.96], ["M9", 150.56, 132.96], ["M9", 150.56, 136.96],
    ["M9", 150.56, 185.76], ["M9", 150.56, 189.76], ["M9", 150.56, 193.76], ["M9", 150.56, 197.76], ["M9", 150.56, 201.76],
    ["M9", 182.96,  23.76], ["M9", 182.96,  27.76], ["M9", 182.96,  31.76], ["M9", 182.96,  35.76], ["M9", 182.96,  39.76],
    ["M9", 182.96,  88.56], ["M9", 182.96,  92.56], ["M9", 182.96,  96.56], ["M9", 182.96, 100.56], ["M9", 182.96, 104.56],
    ["M9", 182.96, 153.36], ["M9", 182.96, 157.36], ["M9", 182.96, 161.36], ["M9", 182.96, 165.36], ["M9", 182.96, 169.36],
    ["M9", 215.36,  56.16], ["M9", 215.36,  60.16], ["M9", 215.36,  64.16], ["M9", 215.36,  68.16], ["M9", 215.36,  72.16],
    ["M9", 215.36, 120.96], ["M9", 215.36, 124.96], ["M9", 215.36, 128.96], ["M9", 215.36, 132.96], ["M9", 215.36, 136.96],
    ["M9", 215.36, 185.76], ["M9", 215.36, 189.76], ["M9", 215.36, 193.76], ["M9", 215.36, 197.76], ["M9", 215.36, 201.76],
    ["M9", 247.76,  23.76], ["M9", 247.76,  27.76], ["M9", 247.76,  31.76], ["M9", 247.76,  35.76], ["M9", 247.76,  39.76],
    ["M9", 247.76,  88.56], ["M9", 247.76,  92.56], ["M9", 247.76,  96.56], ["M9", 247.76, 100.56], ["M9", 247.76, 104.56],
    ["M9", 247.76, 153.36], ["M9", 247.76, 157.36], ["M9", 247.76, 161.36], ["M9", 247.76, 165.36], ["M9", 247.76, 169.36],
    ["M9", 280.16,  56.16], ["M9", 280.16,  60.16], ["M9", 280.16,  64.16], ["M9", 280.16,  68.16], ["M9", 280.16,  72.16],
    ["M9", 280.16, 120.96], ["M9", 280.16, 124.96], ["M9", 280.16, 128.96], ["M9", 280.16, 132.96], ["M9", 280.16, 136.96],
    ["M9", 280.16, 185.76], ["M9", 280.16, 189.76], ["M9", 280.16, 193.76], ["M9", 280.16, 197.76], ["M9", 280.16, 201.76],
    ["M9", 312.56,  23.76], ["M9", 312.56,  27.76], ["M9", 312.56,  31.76], ["M9", 312.56,  35.76], ["M9", 312.56,  39.76],
    ["M9", 312.56,  88.56], ["M9", 312.56,  92.56], ["M9", 312.56,  96.56], ["M9", 312.56, 100.56], ["M9", 312.56, 104.56],
    ["M9", 312.56, 153.36], ["M9", 312.56, 157.36], ["M9", 312.56, 161.36], ["M9", 312.56, 165.36], ["M9", 312.56, 169.36],
]

# ==========================================================================
# Metal-only change
# ==========================================================================

# The same cells in the same places, fill included, and the same pins and
# outline as the derivative's routed block
[frozen]
start = "build/hau_5x5/flow/final.def"
keep  = ["base_layers", "pins", "pin_order", "outline"]
