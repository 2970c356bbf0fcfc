# ==========================================================================
# config.tcl : layout settings of hau by stage
# ==========================================================================

# ==========================================================================
# Design and kit
# ==========================================================================

set design           hau
set level            [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne "" ? $::env(GRADE) : "hau"}]
set window           [expr {[info exists ::env(LEVEL_WINDOW)] && $::env(LEVEL_WINDOW) ne "" ? $::env(LEVEL_WINDOW) : 3}]
set root_dir         [file normalize [file join [file dirname [info script]] ..]]
set flow_dir         $root_dir/flow
set platform_dir     $::env(FLOW_HOME)/platforms/asap7

# The make include passes its own paths; these are the defaults
set build_dir        $root_dir/build/flow
set netlist          $root_dir/build/synth/hau.v
set sdc_file         $root_dir/constraints/func.sdc
foreach {name variable} {FLOW_BUILD build_dir FLOW_SYNTH netlist FLOW_SDC sdc_file} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set $variable [file normalize $::env($name)]
    }
}

# Synthesis maps to LVT and SLVT at the slow corner
set vt_tags          {L SL}
set lib_corner       SS
set bank_master      fakeram_256x128
set record_master    fakeram7_2048x39
set site_name        asap7sc7p5t
set tap_master       TAPCELL_ASAP7_75t_L
set dont_use         {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*}

# ==========================================================================
# Floorplan
# ==========================================================================

# 634 rows give the 171.18 um of the upright record macro and its clearance,
# and 3,840 sites the 207.36 um at which the frozen netlist starts at 54%
set core_sites       3840
set core_rows        634
set core_margin      2.16
set signal_layers    M1-M7

# ==========================================================================
# Macros and taps
# ==========================================================================

set macro_halo       2.16
set pin_channel      8.64
set pair_gap         0.216
set lane_band        34.56
set tap_distance     25
set tap_limit        30
set row_min_width    14

# ==========================================================================
# Pins
# ==========================================================================

# Eight lane strips end west of the record macro's halo, and a bin pitch of
# 48 M5 tracks keeps every hist_bins pin on a track. With no result pitch,
# framing and result pins spread evenly over the rest of the south edge.
set pin_layer        M5
set lane_pitch       23.04
set north_pitch      1.2
set result_pitch     {}

# ==========================================================================
# Power grid
# ==========================================================================

# The M5 pairs stay clear of the ends of the banks' M4 supply pins, which
# a strap that overlaps them only in part cannot reach by a via
set rail_width       0.018
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         5.4
set m5_offset        1.0
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         5.4
set m6_offset        0.513

# The mesh straps take the widest M8 and M9 allow. At 1.6 um, the south-west
# corner, furthest from a VSS bump in the 54% outline, dropped 1.91% (run 012).
set mesh_width       2.0
set mesh_spacing     3.4
set mesh_pitch       10.8
set mesh_offset      2.6

# M6 and M8 both run east to west. M7 straps under the M9 straps, centred
# alike, join them; stacked vias from M5 to M8 left M6 pads over the deck's
# 640 nm limit and V7 cuts without their M7 enclosure. The mesh and the M7
# straps repeat every 10.8 um, which cut the flow's drop estimate by two
# fifths against 21.6 um.
set m7_width         0.544
set m7_spacing       4.856
set m7_pitch         10.8
set cut_pitch_m6     0.078
set cut_pitch_m8     0.114

# ==========================================================================
# Scan
# ==========================================================================

set scan_chains      16
set scan_band        5.4
set scan_en_fanout   64
set port_buffer      BUFx2_ASAP7_75t_L
set scan_en_port     scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out

# ==========================================================================
# Slices
# ==========================================================================

# Register groups of the lane datapath, south to north. Each group's bit
# width and register count follow from the window, below.
set slice_order      {stage1 stage2 read forward write colsum line copy sum}
# A level's order may name 'paths' instead, each closing path's drain
# copies, window sums and delay lines in the order of path_parts
set path_parts       {copy sum line}
set path_order       {}
set slice_lanes      8
set slice_margin     1.08
set slice_file       $build_dir/slices.tsv
# FIRM is the database's word for a FIXED place in the DEF
set slice_status     FIRM
set slice_tolerance  2.0

# ==========================================================================
# Placement
# ==========================================================================

set place_density    0.62
set place_seed       1

# ==========================================================================
# Spare cells
# ==========================================================================

# Kind, cell and number in each cluster. The kit has no 2:1 multiplexer, so
# an AO22 with a spare inverter on its select stands in for one.
set spare_kinds {
    inv    INVx1    4
    buf    BUFx2    2
    nand2  NAND2x1  4
    nor2   NOR2x1   4
    aoi21  AOI21x1  3
    oai21  OAI21x1  3
    xor2   XOR2x1   2
    xnor2  XNOR2x1  2
    ao22   AO22x1   3
    dff    SDFHx1   2
    tiehi  TIEHIx1  1
    tielo  TIELOx1  2
}
set spare_vt         L

# Clusters are chosen so that every lattice point of the rows lies within the
# cover radius of one; the rest of the 30 um reach is left for the lattice
# step and legalization
set spare_lattice    4.32
set spare_cover      20.0
set spare_file       $build_dir/spares.tsv

# ==========================================================================
# Clock tree
# ==========================================================================

# Setup is repaired at the slow corner and hold at the fast one
set repair_corners   {slow SS fast FF}
set core_clock       clk
set ring_clock       ring_clk
set clock_layer      M5
set macro_clock_pin  clk

# The tree is built of SLVT buffers in four sizes, which the builder picks by
# load, and every clock gate is taken to ICGx4. Against one LVT BUFx12 for
# every level this cut the placed tree from 10 levels to 8, the latest
# register from 317 to 234 ps at SS and the tree's power by a quarter
# (run 030). Leaves aim at a 40 ps slew at SS, where the builder's own aim
# of 33 ps asked for larger leaf cells.
set clock_vt         SL
set clock_buffers    {BUFx4f BUFx6f BUFx8 BUFx12f}
set clock_gate       ICGx4
set clock_max_skew   25
set clock_sink_slew  55
set clock_slew_aim   40

# Hold is repaired to the constraints' uncertainty alone, at each stage only
# where it is missed. The memories' inputs and the registers that take an
# input port get this hold uncertainty in the repairs instead of 8 ps: the
# memories have typical views only, with a 50 ps hold time at every corner,
# and the receiver times the port paths again in its own flat reading.
set hold_margin      0
set hold_guard       20
set delay_cells      {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# Setup repair on estimated wires stops at this slack. At 10 ps the long
# paths of the filters and the ranking kept their LVT cells and ended 35 ps
# from the limit after extraction in the 54% outline (run 012).
set setup_margin     30

# Electrical repair keeps this share of each slew and load limit in hand,
# percent, for the step from estimated to extracted wires
set slew_margin      10
set cap_margin       10

# Registers at ports against the mean arrival of their clock's registers
set port_skew_limit  30
set clock_slew_limit 60

# Most buffers that the ring tree takes at its root for scan_en hold
set balance_buffers  24

# A level may clock the registers of the result ports this much ahead of
# the mean register arrival at SS, on a branch of their own, and give the
# cells between them and the ports these sizes. Empty leaves both as built.
set result_lead      {}
set result_fanout    24
set result_drivers   {}

# Height of the result registers' region over the south edge of the core,
# um; empty gives all the rows under the record macro
set result_band      {}

# ==========================================================================
# Routing
# ==========================================================================

# Signals stay off M1, which holds the cells' pins, and under M8, which
# holds the power mesh; trunks of the clock tree take M4 and up
set route_layers     M2-M7
set clock_layers     M4-M7
set route_adjustment 0.25

# Detailed routing starts only when global routing leaves this much slack,
# and no more overflow in tracks than this
set route_gate_setup    -10
set route_gate_hold     0
set route_gate_overflow 2

# ==========================================================================
# Timing repair on extracted wires
# ==========================================================================

# Hold slack that the repair of the routed layout aims for. The flow's last
# hold figure and the sign-off's differed by at most 0.4 ps (run 029).
set eco_hold_margin  1

# ==========================================================================
# Finish
# ==========================================================================

# Decap cells first, widest first, then plain fill for the last gaps, in
# both thresholds, since a gap takes fill of its neighbours' implant
set fill_masters     {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
set extraction_rules $platform_dir/rcx_patterns.rules

# The platform gives the mesh layers no resistance; the extraction rules'
# values stand in for the flow's own drop estimate
set mesh_resistance  {M8 8.4e-3 M9 8.9e-3}

# Bumps of the receiver over the block, as the sign-off's power sources: a
# checkerboard from the first VDD bump's centre, VDD and VSS by turns, each
# VSS bump shifted onto the crossing of VSS straps beside its site
set bump_origin      {15.56 26.36}
set bump_pitch       32.4
set bump_shift       5.4
set bump_pad         16.0
set supply_voltage   0.7

# ==========================================================================
# Level
# ==========================================================================

# A derivative's own outline and layout settings replace those above
set level_file       $flow_dir/levels/$level.tcl
if {[file exists $level_file]} {
    source $level_file
}

# ==========================================================================
# Slice groups
# ==========================================================================

# Pattern, bit width and register count of each group in slice_order. The
# widths are the package's colsum_width and window_width of each scale; a
# closing path has every scale, and a delay line of scale s holds four beats
# of each of its scales - 1 + s columns, as do its drain copies.
set scales           [expr {($window + 1) / 2}]
set lane_count       8
set bank_word        [expr {$lane_count * 16}]
proc clog2 {value} {
    set bits 0
    while {(1 << $bits) < $value} {
        incr bits
    }
    return $bits
}
# One scale's group of a window kind, of every closing path or of one
proc scale_group {kind scale {path ""}} {
    global scales lane_count
    set side  [expr {2 * $scale + 1}]
    set index [expr {$path eq "" ? "\\d+" : $path}]
    set paths [expr {$path eq "" ? $scales : 1}]
    switch -- $kind {
        colsum {
            set width [clog2 [expr {$side * 1023 + 1}]]
            return [list "^u_colsum\\.g_path\\\[$index\\\]\\.g_scale\\\[$scale\\\]\\.sum_q\$" \
                $width [expr {$paths * $lane_count * $width}]]
        }
        sum {
            set width [clog2 [expr {$side * $side * 1023 + 1}]]
            return [list "^g_path\\\[$index\\\]\\.u_path\\.u_window\\.g_scale\\\[$scale\\\]\\.sum_q\$" \
                $width [expr {$paths * $lane_count * $width}]]
        }
        line - copy {
            set width   [clog2 [expr {$side * 1023 + 1}]]
            set columns [expr {$scales - 1 + $scale}]
            return [list "^g_path\\\[$index\\\]\\.u_path\\.u_window\\.g_scale\\\[$scale\\\]\\.$kind\$" \
                $width [expr {$paths * 4 * $columns * $lane_count * $width}]]
        }
    }
}

set slice_groups {}
foreach kind $slice_order {
    switch -- $kind {
        stage1 - stage2 {
            lappend slice_groups "^u_prefix\\.${kind}_bins\$" 10 [expr {$lane_count * 10}]
        }
        read {
            lappend slice_groups {^u_prefix\.read_data$} 16 [expr {($window + 1) * $bank_word}]
        }
        forward {
            lappend slice_groups {^u_prefix\.forward$} 16 [expr {3 * $bank_word}]
        }
        write {
            lappend slice_groups {^u_prefix\.write_data$} 16 $bank_word
        }
        colsum - sum - line - copy {
            for {set scale 0} {$scale < $scales} {incr scale} {
                lappend slice_groups {*}[scale_group $kind $scale]
            }
        }
        paths {
            set order $path_order
            if {![llength $order]} {
                for {set path 0} {$path < $scales} {incr path} {
                    lappend order $path
                }
            }
            foreach path $order {
                foreach part $path_parts {
                    for {set scale 0} {$scale < $scales} {incr scale} {
                        lappend slice_groups {*}[scale_group $part $scale $path]
                    }
                }
            }
        }
        default {
            error "config: unknown slice group $kind"
        }
    }
}
