# ==========================================================================
# hau_block.toml : bumps and coverage of the released outline, shared by
# both speed grades
# ==========================================================================

# ==========================================================================
# Power
# ==========================================================================

# The receiver's bumps over the block: a 32.4 um checkerboard, VDD and VSS by
# turns, each bump a 16 um pad over a crossing of its own rail's M8 and M9
# straps, five feed points along the M9 strap under each pad
[power]
# Written by scripts/bump_sources from the flow's bump lists
sources.VDD = [
    ["M9",  15.56,  18.36], ["M9",  15.56,  22.36], ["M9",  15.56,  26.36], ["M9",  15.56,  30.36], ["M9",  15.56,  34.36],
    ["M9",  15.56,  83.16], ["M9",  15.56,  87.16], ["M9",  15.56,  91.16], ["M9",  15.56,  95.16], ["M9",  15.56,  99.16],
    ["M9",  15.56, 147.96], ["M9",  15.56, 151.96], ["M9",  15.56, 155.96], ["M9",  15.56, 159.96], ["M9",  15.56, 163.96],
    ["M9",  47.96,  50.76], ["M9",  47.96,  54.76], ["M9",  47.96,  58.76], ["M9",  47.96,  62.76], ["M9",  47.96,  66.76],
    ["M9",  47.96, 115.56], ["M9",  47.96, 119.56], ["M9",  47.96, 123.56], ["M9",  47.96, 127.56], ["M9",  47.96, 131.56],
    ["M9",  80.36,  18.36], ["M9",  80.36,  22.36], ["M9",  80.36,  26.36], ["M9",  80.36,  30.36], ["M9",  80.36,  34.36],
    ["M9",  80.36,  83.16], ["M9",  80.36,  87.16], ["M9",  80.36,  91.16], ["M9",  80.36,  95.16], ["M9",  80.36,  99.16],
    ["M9",  80.36, 147.96], ["M9",  80.36, 151.96], ["M9",  80.36, 155.96], ["M9",  80.36, 159.96], ["M9",  80.36, 163.96],
    ["M9", 112.76,  50.76], ["M9", 112.76,  54.76], ["M9", 112.76,  58.76], ["M9", 112.76,  62.76], ["M9", 112.76,  66.76],
    ["M9", 112.76, 115.56], ["M9", 112.76, 119.56], ["M9", 112.76, 123.56], ["M9", 112.76, 127.56], ["M9", 112.76, 131.56],
    ["M9", 145.16,  18.36], ["M9", 145.16,  22.36], ["M9", 145.16,  26.36], ["M9", 145.16,  30.36], ["M9", 145.16,  34.36],
    ["M9", 145.16,  83.16], ["M9", 145.16,  87.16], ["M9", 145.16,  91.16], ["M9", 145.16,  95.16], ["M9", 145.16,  99.16],
    ["M9", 145.16, 147.96], ["M9", 145.16, 151.96], ["M9", 145.16, 155.96], ["M9", 145.16, 159.96], ["M9", 145.16, 163.96],
    ["M9", 177.56,  50.76], ["M9", 177.56,  54.76], ["M9", 177.56,  58.76], ["M9", 177.56,  62.76], ["M9", 177.56,  66.76],
    ["M9", 177.56, 115.56], ["M9", 177.56, 119.56], ["M9", 177.56, 123.56], ["M9", 177.56, 127.56], ["M9", 177.56, 131.56],
]
sources.VSS = [
    ["M9",  20.96,  56.16], ["M9",  20.96,  60.16], ["M9",  20.96,  64.16], ["M9",  20.96,  68.16], ["M9",  20.96,  72.16],
    ["M9",  20.96, 120.96], ["M9",  20.96, 124.96], ["M9",  20.96, 128.96], ["M9",  20.96, 132.96], ["M9",  20.96, 136.96],
    ["M9",  53.36,  23.76], ["M9",  53.36,  27.76], ["M9",  53.36,  31.76], ["M9",  53.36,  35.76], ["M9",  53.36,  39.76],
    ["M9",  53.36,  88.56], ["M9",  53.36,  92.56], ["M9",  53.36,  96.56], ["M9",  53.36, 100.56], ["M9",  53.36, 104.56],
    ["M9",  53.36, 153.36], ["M9",  53.36, 157.36], ["M9",  53.36, 161.36], ["M9",  53.36, 165.36], ["M9",  53.36, 169.36],
    ["M9",  85.76,  56.16], ["M9",  85.76,  60.16], ["M9",  85.76,  64.16], ["M9",  85.76,  68.16], ["M9",  85.76,  72.16],
    ["M9",  85.76, 120.96], ["M9",  85.76, 124.96], ["M9",  85.76, 128.96], ["M9",  85.76, 132.96], ["M9",  85.76, 136.96],
    ["M9", 118.16,  23.76], ["M9", 118.16,  27.76], ["M9", 118.16,  31.76], ["M9", 118.16,  35.76], ["M9", 118.16,  39.76],
    ["M9", 118.16,  88.56], ["M9", 118.16,  92.56], ["M9", 118.16,  96.56], ["M9", 118.16, 100.56], ["M9", 118.16, 104.56],
    ["M9", 118.16, 153.36], ["M9", 118.16, 157.36], ["M9", 118.16, 161.36], ["M9", 118.16, 165.36], ["M9", 118.16, 169.36],
    ["M9", 150.56,  56.16], ["M9", 150.56,  60.16], ["M9", 150.56,  64.16], ["M9", 150.56,  68.16], ["M9", 150.56,  72.16],
    ["M9", 150.56, 120.96], ["M9", 150.56, 124.96], ["M9", 150.56, 128.96], ["M9", 150.56, 132.96], ["M9", 150.56, 136.96],
    ["M9", 182.96,  23.76], ["M9", 182.96,  27.76], ["M9", 182.96,  31.76], ["M9", 182.96,  35.76], ["M9", 182.96,  39.76],
    ["M9", 182.96,  88.56], ["M9", 182.96,  92.56], ["M9", 182.96,  96.56], ["M9", 182.96, 100.56], ["M9", 182.96, 104.56],
    ["M9", 182.96, 153.36], ["M9", 182.96, 157.36], ["M9", 182.96, 161.36], ["M9", 182.96, 165.36], ["M9", 182.96, 169.36],
]

# ==========================================================================
# Coverage
# ==========================================================================

[[coverage.exclude]]
module = "hau_select"
text   = ["3'(left_scale) + 3'd1", "3'(d_record_scale) + 3'd1"]
reason = "at WINDOW = 3 the left-neighbour and last-scale limits are at least 1, the top scale, so they never bind"
