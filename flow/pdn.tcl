# Power grid
#
# The cell rails on M1 and M2 run east to west, as M8 does, so vertical M5 straps cross every rail and carry
# it up. M8 straps cross the M5 straps through via stacks, and vertical M9 straps over them are the block's
# supply pins. Over the macros the core M5 straps and denser M5 stripes of each macro's own cross the macros'
# M4 supply stripes, and one M8 pair is set to run across the middle of the macro row.
source [file join [file dirname [info script]] settings.tcl]
set results $::env(RESULTS_DIR)

read_db $results/2_1_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 offset that centres one pair on the payload macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set macro_middle {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $PAYLOAD_MACRO} {
        set box [$inst getBBox]
        set macro_middle [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
    }
}
set pair_half [expr {$PDN_M8_WIDTH + $PDN_M8_SPACING / 2.0}]
set m8_offset [expr {fmod($macro_middle - $core_bottom - $pair_half, $PDN_M8_PITCH)}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING -pitch $PDN_M5_PITCH \
    -offset [expr {$PDN_M5_PITCH / 2.0}]
add_pdn_stripe -grid core -layer M8 -width $PDN_M8_WIDTH -spacing $PDN_M8_SPACING -pitch $PDN_M8_PITCH \
    -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $PDN_M9_WIDTH -spacing $PDN_M9_SPACING -pitch $PDN_M9_PITCH \
    -offset [expr {$PDN_M9_PITCH / 2.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stock via arrays above M6 break the cut spacing rules, so these stacks get the kit's cut pitches.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $PDN_M6_M7_CUT_PITCH
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $PDN_M8_M9_CUT_PITCH

# Macros
define_pdn_grid -name macros -macro -cells [list $PAYLOAD_MACRO $DESCRIPTOR_MACRO] -voltage_domains CORE \
    -halo [list $MACRO_ROWS_HALO_X $MACRO_ROWS_HALO_Y]
# The core straps cross each SRAM only once or twice, which funnels its current through a few vias. Each
# SRAM gets stripes of its own, which end short of its pin edge and join the M8 straps above it.
add_pdn_stripe -grid macros -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING -pitch $PDN_MACRO_M5_PITCH \
    -offset $PDN_MACRO_M5_OFFSET
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $PDN_M6_M7_CUT_PITCH

pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $results/2_2_pdn.odb
write_def $results/2_2_pdn.def
