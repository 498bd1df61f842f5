source flow/settings.tcl

# NETLIST
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_verilog $build/synth.v
link_design dcu

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core is 2,160 x 1,440 um, 3:2, with 53% utilization for the planned netlist. A larger
# netlist scales it up at the same ratio. Scan flops and the later tree and repair are counted in.
set macro_area 0.0
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$master getName] eq "sg13g2_dfrbpq_1"} {
        incr flop_count
    }
}
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set plain_flop [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set scan_growth [expr {$flop_count * double([$scan_flop getWidth] - [$plain_flop getWidth]) * [$plain_flop getHeight] / $dbu / $dbu}]
set expected_cell_area [expr {1.2 * ($cell_area + $scan_growth)}]
set needed_area [expr {($macro_area + $expected_cell_area) / 0.53}]
set scale [expr {max(1.0, sqrt($needed_area / (2160.0 * 1440.0)))}]

set site_width 0.48
set row_height 3.78
set core_width [expr {ceil(2160.0 * $scale / $site_width) * $site_width}]
set core_height [expr {ceil(1440.0 * $scale / $row_height) * $row_height}]
# The die keeps about 10 um around the core, on the site and row grids.
set core_x0 [expr {21 * $site_width}]
set core_y0 [expr {3 * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2 expected %.0f um2, macros %.0f um2" \
    $core_width $core_height $cell_area $expected_cell_area $macro_area]

# TRACKS
# Metal1 to Metal5 on the cells' own grid (0.48 um across, 0.42 um up), which the kit's default
# tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# CONSTRAINTS
read_constraints
check_constraints $build/floorplan_check_setup.rpt

# MACRO LOOKUP
# Each macro is found by its master and the words of its instance path (bank0, way1, low).
proc find_macro {master_name args} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set name [$inst getName]
        set matched 1
        foreach word $args {
            if {![string match "*$word*" $name]} {
                set matched 0
            }
        }
        if {$matched} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 2 "expected one $master_name instance with $args, found [llength $found]"
    }
    return [lindex $found 0]
}

# MACRO STACK
# Both banks stack six macro rows from the north band down. Rows pair across a channel with
# their pins facing it (R0 above, MX below) and meet the next pair back to back.
set north_band 240.0
set channel 100.0
set back_to_back 10.0
set west_column 120.0
set side_gap 10.5
set halo 10.0

set data_master RM_IHPSG13_1P_256x64_c2_bm_bist
set tag_master RM_IHPSG13_1P_256x48_c2_bm_bist
set ecc_master RM_IHPSG13_1P_256x16_c2_bm_bist
set macro_height [expr {[[[ord::get_db] findMaster $data_master] getHeight] / double($dbu)}]
set data_width [expr {[[[ord::get_db] findMaster $data_master] getWidth] / double($dbu)}]
set tag_width [expr {[[[ord::get_db] findMaster $tag_master] getWidth] / double($dbu)}]
set ecc_width [expr {[[[ord::get_db] findMaster $ecc_master] getWidth] / double($dbu)}]

# The odd bank stops short of the core's east edge by a column for wiring only, so that its
# channels open east as well as into the spine, as the even bank's open into the west column.
# With its channels closed to the east the odd bank overflowed global routing at its mouths.
# The spine takes the rest of the width.
set east_column 60.0
set spine [expr {$core_width - $west_column - $east_column - 2 * $data_width}]
puts [format "floorplan: west column %.2f um, spine %.2f um, east column %.2f um" $west_column $spine $east_column]

set row_tops {}
set top [expr {$core_y1 - $north_band}]
foreach gap [list $channel $back_to_back $channel $back_to_back $channel 0] {
    lappend row_tops $top
    set top [expr {$top - $macro_height - $gap}]
}

# Macro origins are kept on the site grid across and on the 0.01 um grid up.
proc put_macro {inst x y orientation} {
    set x [expr {floor($x / 0.48) * 0.48}]
    set y [expr {round($y * 100) / 100.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

foreach bank {0 1} {
    if {$bank == 0} {
        set bank_x0 [expr {$core_x0 + $west_column}]
        set inner_x [expr {$bank_x0 + $data_width}]
        set direction -1
    } else {
        set bank_x0 [expr {floor(($core_x1 - $east_column - $data_width) / 0.48) * 0.48}]
        set inner_x $bank_x0
        set direction 1
    }
    set bottoms [lmap top $row_tops {expr {$top - $macro_height}}]

    put_macro [find_macro $data_master bank$bank way0 low] $bank_x0 [lindex $bottoms 0] R0
    put_macro [find_macro $data_master bank$bank way1 low] $bank_x0 [lindex $bottoms 1] MX
    put_macro [find_macro $data_master bank$bank way0 high] $bank_x0 [lindex $bottoms 4] R0
    put_macro [find_macro $data_master bank$bank way1 high] $bank_x0 [lindex $bottoms 5] MX

    # The tag and ECC macros keep to the spine side, next to the compare and select logic.
    set tag_x [expr {$bank == 0 ? $inner_x - $tag_width : $inner_x}]
    put_macro [find_macro $tag_master bank$bank] $tag_x [lindex $bottoms 2] R0
    set ecc_x [expr {$bank == 0 ? $inner_x - $ecc_width : $inner_x}]
    put_macro [find_macro $ecc_master bank$bank way0] $ecc_x [lindex $bottoms 3] MX
    set ecc_x [expr {$ecc_x + $direction * ($ecc_width + $side_gap)}]
    put_macro [find_macro $ecc_master bank$bank way1] $ecc_x [lindex $bottoms 3] MX
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        lappend macros $inst
    }
}
if {[llength $macros] != 14} {
    utl::error FLW 3 "expected 14 macros, found [llength $macros]"
}

# MACRO LEGALITY
# Every macro lies in the core and on the manufacturing grid, and no two halos overlap.
set grid [expr {round(0.005 * $dbu)}]
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 4 "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 5 "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        set clearance [expr {round(($halo - 0.01) * $dbu)}]
        if {[$box xMin] < [$near xMax] + $clearance && [$near xMin] < [$box xMax] + $clearance
            && [$box yMin] < [$near yMax] + $clearance && [$near yMin] < [$box yMax] + $clearance} {
            utl::error FLW 6 "[$inst getName] and [$other getName] are closer than the halo"
        }
    }
}

# ROWS
# Rows are cut under each macro and its halo. In the east column the short pieces of rows
# beside the macros reach no grid strap, so they are removed, and a blockage keeps cells off
# the channel rows that cross it.
cut_rows -halo_width_x $halo -halo_width_y $halo

set odd_x1 0.0
foreach inst $macros {
    set odd_x1 [expr {max($odd_x1, [[$inst getBBox] xMax] / double($dbu))}]
}
set stack_top [expr {[lindex $row_tops 0] + $halo}]
set stack_bottom [expr {[lindex $row_tops 5] - $macro_height - $halo}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= round($odd_x1 * $dbu) && [$box yMin] >= round($stack_bottom * $dbu) && [$box yMax] <= round($stack_top * $dbu)} {
        odb::dbRow_destroy $row
    }
}
create_blockage -region [list $odd_x1 $stack_bottom $core_x1 $stack_top]

# PLACEMENT BLOCKAGES
# The space beside the tag and ECC rows opens only onto channel T, so logic placed there
# would have no way north or south. It is blocked for cells.
foreach bank {0 1} {
    set outer_x [expr {$bank == 0 ? $core_x0 + $west_column : $odd_x1}]
    foreach {row master} [list 2 $tag_master 3 $ecc_master] {
        set bottom [expr {[lindex $row_tops $row] - $macro_height}]
        set row_top [lindex $row_tops $row]
        set nearest {}
        foreach inst $macros {
            if {[[$inst getMaster] getName] ne $master || ![string match "*bank$bank*" [$inst getName]]} continue
            set box [$inst getBBox]
            set edge [expr {($bank == 0 ? [$box xMin] : [$box xMax]) / double($dbu)}]
            if {$nearest eq "" || ($bank == 0 && $edge < $nearest) || ($bank == 1 && $edge > $nearest)} {
                set nearest $edge
            }
        }
        set x_low [expr {min($outer_x, $nearest)}]
        set x_high [expr {max($outer_x, $nearest)}]
        create_blockage -region [list $x_low [expr {$bottom - $halo}] $x_high [expr {$row_top + $halo}]]
    }
}

# The channels open into the west column, the spine and the east column, where every channel
# net turns north or south. Half density in a strip at each mouth leaves room for that wiring
# and for repair.
set mouth 30.0
set even_x0 [expr {$core_x0 + $west_column}]
set odd_x0 [expr {$odd_x1 - $data_width}]
foreach pair {0 2 4} {
    set channel_top [expr {[lindex $row_tops $pair] - $macro_height - $halo}]
    set channel_bottom [expr {[lindex $row_tops [expr {$pair + 1}]] + $halo}]
    foreach x [list $even_x0 [expr {$even_x0 + $data_width - $mouth}] $odd_x0 [expr {$odd_x0 + $data_width - $mouth}]] {
        create_blockage -region [list $x $channel_bottom [expr {$x + $mouth}] $channel_top] -max_density 50
    }
}

# CHANNEL FENCES
# The three channels of a bank are fenced for that bank's own cells, and no other cell may
# enter them. Logic of other units placed there left the channel mouths with more nets than
# they have tracks. One fence per channel would be tighter, but the global placer diverges on
# fences of a single box here (GPL-0305).
foreach bank {0 1} {
    set bank_x0 [expr {$bank == 0 ? $even_x0 : $odd_x0}]
    set region [odb::dbRegion_create $block bank${bank}_channels]
    $region setRegionType EXCLUSIVE
    foreach pair {0 2 4} {
        set channel_top [expr {[lindex $row_tops $pair] - $macro_height - $halo}]
        set channel_bottom [expr {[lindex $row_tops [expr {$pair + 1}]] + $halo}]
        set fence_x0 [expr {ceil(($bank_x0 - $core_x0) / $site_width) * $site_width + $core_x0}]
        set fence_x1 [expr {floor(($bank_x0 + $data_width - $core_x0) / $site_width) * $site_width + $core_x0}]
        set fence_y0 [expr {ceil(($channel_bottom - $core_y0) / $row_height) * $row_height + $core_y0}]
        set fence_y1 [expr {floor(($channel_top - $core_y0) / $row_height) * $row_height + $core_y0}]
        odb::dbBox_create $region [expr {round($fence_x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
            [expr {round($fence_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $region bank${bank}_cells]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [string match "u_bank${bank}.*" [$inst getName]]} {
            $group addInst $inst
        }
    }
    puts "floorplan: [llength [$group getInsts]] cells fenced into the channels of bank $bank"
}

# PINS
# Each port goes to the edge that its prefix names, in the order of the prefixes and then by
# name and bit. North and south pins are on Metal2, west pins on Metal3, each on a track.
proc ports_with_prefix {patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name] && $name ni $found} {
                lappend names $name
            }
        }
        lappend found {*}[lsort -dictionary $names]
    }
    return $found
}

proc spread_pins {names edge low high} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($high - $low) / ($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set position [expr {$low + $index * $step}]
        incr index
        if {$edge eq "west"} {
            set y [expr {round($position / 0.42) * 0.42}]
            place_pin -pin_name $name -layer Metal3 -location [list 0.5 $y] -pin_size {1.0 0.2}
        } else {
            set x [expr {round($position / 0.48) * 0.48}]
            set y [expr {$edge eq "north" ? $::die_y1 - 0.5 : 0.5}]
            place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 1.0}
        }
    }
}

set spine_center [expr {$core_x0 + $west_column + $data_width + $spine / 2.0}]
set north_west [ports_with_prefix {ld0_* st_*}]
set north_east [ports_with_prefix {ld_* ld1_*}]
spread_pins $north_west north [expr {$core_x0 + 20}] [expr {$spine_center - 10}]
spread_pins {clk} north $spine_center $spine_center
spread_pins {rst_n} north [expr {$spine_center + 4.8}] [expr {$spine_center + 4.8}]
spread_pins $north_east north [expr {$spine_center + 10}] [expr {$core_x1 - 20}]

spread_pins [ports_with_prefix {fill_*}] south [expr {$core_x0 + 20}] [expr {$spine_center - 10}]
spread_pins [ports_with_prefix {evict_*}] south [expr {$spine_center + 10}] [expr {$core_x1 - 20}]

# The ring node sits at the west end of the north band, the memory-test registers and scan
# ports along the west column.
set ring_ports [ports_with_prefix {ring_*}]
spread_pins [lreverse $ring_ports] west [expr {$core_y1 - $north_band + 10}] [expr {$core_y1 - 10}]
spread_pins [lreverse [ports_with_prefix {mbist_* scan_* test_mode}]] west [expr {$core_y0 + 20}] [expr {$core_y1 - $north_band - 10}]

set placed_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 7 "port [$bterm getName] has no edge"
    }
    incr placed_pins
}
puts "floorplan: $placed_pins pins placed"

write_db $build/floorplan.odb
