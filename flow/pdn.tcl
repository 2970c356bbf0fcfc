# ==========================================================================
# pdn.tcl : power grid from the M1 rails to the M9 mesh
# ==========================================================================

source [file join [file dirname [info script]] kit.tcl]

open_stage pins

# ==========================================================================
# Supply nets
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Core grid
# ==========================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8

# ==========================================================================
# Macros
# ==========================================================================

# The core's M5 straps cross the horizontal M4 supply pins of the banks and
# of the upright record macro
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $bank_master $record_master] -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ==========================================================================
# Checks
# ==========================================================================

# Macros have no placed cells beside them yet, so the grid is checked as a
# floorplan; place.tcl checks it again with every cell
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build_dir/pdn_$net.rpt
}

set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    error "pdn: no supply net on [llength $loose] pins, such as [lindex $loose 0]"
}

save_stage pdn
