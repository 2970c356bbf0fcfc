# ==========================================================================
# floorplan.tcl : outline, rows, tracks and routing layers
# ==========================================================================

source [file join [file dirname [info script]] kit.tcl]

read_lefs
read_libs
read_verilog $netlist
link_design $design

# ==========================================================================
# Area of the netlist
# ==========================================================================

set block       [ord::get_db_block]
set cell_area   0.0
set macro_area  0.0
set cell_count  0
set flop_count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
        if {[string match DFF* [$master getName]]} {
            incr flop_count
        }
    }
}

# ==========================================================================
# Outline
# ==========================================================================

initialize_floorplan -rows $core_rows -sites $core_sites -core_space $core_margin -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $signal_layers

# ==========================================================================
# Figures
# ==========================================================================

set die       [$block getDieArea]
set core      [$block getCoreArea]
set die_w     [um [$die dx]]
set die_h     [um [$die dy]]
set core_w    [um [$core dx]]
set core_h    [um [$core dy]]
set core_area [expr {$core_w * $core_h}]

puts [format "floorplan: cells            %8d" $cell_count]
puts [format "floorplan: flops            %8d" $flop_count]
puts [format "floorplan: cell area        %10.1f um2" $cell_area]
puts [format "floorplan: macro area       %10.1f um2" $macro_area]
puts [format "floorplan: die              %8.3f x %8.3f um, %10.1f um2" $die_w $die_h [expr {$die_w * $die_h}]]
puts [format "floorplan: core             %8.3f x %8.3f um, %10.1f um2" $core_w $core_h $core_area]
puts [format "floorplan: rows and sites   %8d x %8d" $core_rows $core_sites]
puts [format "floorplan: aspect           %10.3f" [expr {$core_w / $core_h}]]
puts [format "floorplan: utilisation      %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage floorplan
