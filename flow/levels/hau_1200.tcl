# ==========================================================================
# hau_1200.tcl : routing gate of the released 1.2 GHz grade
# ==========================================================================

# The grade's released layout (release 1.4, run 030) was detail-routed from
# 12 tracks of global-route overflow, which the router absorbed with no
# violation. The grade keeps that layout, so its gate stands there.
set route_gate_overflow 12
