source flow/settings.tcl
read_db $build/scan.odb
read_constraints

# SUPPLY NETS
# The SRAMs bring VDD! for their periphery, VDDARRAY! for the array and VSS!, all on one supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows, TopMetal1 north-south and TopMetal2 east-west. The rails reach
# TopMetal1 through via stacks where they cross it. Metal5 straps along the rows would put such
# stacks every strap pitch and take a third of the Metal2 and Metal4 tracks, which the
# north-south nets need (see the first global route record). The TopMetal2 straps reach the
# die edge and carry the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The SRAM supply pins run north-south on Metal4 across each macro. Metal5 straps cross them,
# and the TopMetal1 straps above pick them up. Metal5 is the only signal layer over a macro, so
# the straps stay narrow and sparse.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 30.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# GRID CHECKS
# Every supply pin of every cell and macro must reach the grid.
foreach net {VDD VSS} {
    file delete $build/pdn_$net.rpt
    check_power_grid -net $net -error_file $build/pdn_$net.rpt
}

write_db $build/pdn.odb
