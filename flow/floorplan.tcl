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
# The core is 2,304 x 1,536 um, 3:2. The cells of the routed netlist of the sign-off run of 51c21f6
# took 869,889 um2 after scan, tree and repair, 1.36 times the synthesized cells with their scan
# flops, and with the macros they fill 52.8% of this core. The figure below is the same estimate
# for the netlist at hand, so that a change of size shows before placement.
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
set expected_cell_area [expr {1.36 * ($cell_area + $scan_growth)}]

set site_width 0.48
set row_height 3.78
set core_width 2304.0
set core_height [expr {ceil(1536.0 / $row_height) * $row_height}]
# The die keeps about 10 um around the core, on the site and row grids.
set core_x0 [expr {21 * $site_width}]
set core_y0 [expr {3 * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2 expected %.0f um2, macros %.0f um2, expected utilization %.1f%%" \
    $core_width $core_height $cell_area $expected_cell_area $macro_area \
    [expr {100.0 * ($macro_area + $expected_cell_area) / ($core_width * $core_height)}]]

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
# their pins facing it (R0 above, MX below) and meet the next pair back to back. Channels of
# 100 um crowded Metal2 at their mouths, so they take 10 um each of the height that the larger
# core adds, and the south band the rest.
set north_band 240.0
set channel 110.0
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
        # The odd bank ends at the core's east edge and the spine takes the rest of the width.
        # A column of 60 um east of it, once kept for its channels' wiring, carried 8 long
        # north-south routes at channel T's height in run det19_a, while the spine's Metal4
        # tracks there were full.
        set bank_x0 [expr {floor(($core_x1 - $data_width) / 0.48) * 0.48}]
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
# The odd bank sits on the site grid and ends 0.32 um short of the core's east edge, so the last
# site of each row beside the stack reaches past it. A blockage keeps cells off that site.
cut_rows -halo_width_x $halo -halo_width_y $halo

set odd_x1 0.0
foreach inst $macros {
    set odd_x1 [expr {max($odd_x1, [[$inst getBBox] xMax] / double($dbu))}]
}
set stack_top [expr {[lindex $row_tops 0] + $halo}]
set stack_bottom [expr {[lindex $row_tops 5] - $macro_height - $halo}]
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

# The channels open into the west column and the spine, where every channel net turns north or
# south. Half density in a strip at each mouth leaves room for that wiring and for repair.
set mouth 30.0
set even_x0 [expr {$core_x0 + $west_column}]
set odd_x0 [expr {$odd_x1 - $data_width}]
foreach pair {0 2 4} {
    set channel_top [expr {[lindex $row_tops $pair] - $macro_height - $halo}]
    set channel_bottom [expr {[lindex $row_tops [expr {$pair + 1}]] + $halo}]
    foreach x [list $even_x0 [expr {$even_x0 + $data_width - $mouth}] $odd_x0] {
        create_blockage -region [list $x $channel_bottom [expr {$x + $mouth}] $channel_top] -max_density 50
    }
}

# SPINE EDGES
# Over the macros no north-south track is free, so the spine's strips beside each bank carry
# the channels' traffic. The strips were once held at 45% density from 40 to 105 um off each
# bank, but the detailed placer treats a partial blockage as a full one and emptied them, so
# that every cell that the placer had put there stood within 40 um of the bank instead: 1,282
# cells beside bank 0's rows and 1,009 beside bank 1's (run int5_overflow). Their nets ran
# north-south in those columns, where the first global-route pass overflowed by 600 of the 645
# beside bank 0, and the later passes sent the worst nets 3.5 to 4.3 mm round the stack. Beside
# the macro rows the first 40 um are now kept free of cells, so that those columns carry only
# wires, and beside the channels they stay open for the mouth buffers and exits.
set edge_keepout 40.0
set spine_x0 [expr {$even_x0 + $data_width}]
set spine_x1 $odd_x0
puts [format "floorplan: west column %.2f um, spine %.2f um" $west_column [expr {$spine_x1 - $spine_x0}]]
set beside_rows {}
set low $stack_bottom
foreach pair {4 2 0} {
    lappend beside_rows [list $low [expr {[lindex $row_tops [expr {$pair + 1}]] + $halo}]]
    set low [expr {[lindex $row_tops $pair] - $macro_height - $halo}]
}
lappend beside_rows [list $low $stack_top]
foreach span $beside_rows {
    lassign $span low high
    create_blockage -region [list $spine_x0 $low [expr {$spine_x0 + $edge_keepout}] $high]
    create_blockage -region [list [expr {$spine_x1 - $edge_keepout}] $low $spine_x1 $high]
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
# Every port sits where the pin order file puts it. Pins are 1 um deep from the die's edge.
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

set pin_order constraints/pin_order.txt
set handle [open $pin_order]
set placed_names {}
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line edge layer start pitch
    set patterns [lrange $line 4 end]
    if {$edge ni {north south west} || ![string is double -strict $start] || ![string is double -strict $pitch] || ![llength $patterns]} {
        utl::error FLW 8 "$pin_order: cannot read the line '$line'"
    }
    set names {}
    foreach name [ports_with_prefix $patterns] {
        if {$name ni $placed_names} {
            lappend names $name
        }
    }
    if {![llength $names]} {
        utl::error FLW 9 "$pin_order: no port matches $patterns"
    }
    set index 0
    foreach name $names {
        set position [expr {$start + $index * $pitch}]
        incr index
        if {$edge eq "west"} {
            set limit $die_y1
            set location [list 0.5 $position]
            set size {1.0 0.2}
        } else {
            set limit $die_x1
            set location [list $position [expr {$edge eq "north" ? $die_y1 - 0.5 : 0.5}]]
            set size {0.2 1.0}
        }
        if {$position < 1.0 || $position > $limit - 1.0} {
            utl::error FLW 10 "$pin_order: port $name at $position um lies off the $edge edge"
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        lappend placed_names $name
    }
}
close $handle

set placed_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 7 "port [$bterm getName] is not in the pin order file"
    }
    incr placed_pins
}
puts "floorplan: $placed_pins pins placed"

write_db $build/floorplan.odb
