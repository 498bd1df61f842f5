source flow/settings.tcl
read_db $build/place.odb
read_constraints

# CLOCK WIRES
# Clock nets keep to Metal4 and Metal5. On Metal3 the tree came out about 0.8 ns slower, which
# left too little margin under the insertion limit. Their estimate is the clock value that the
# settings fit to routed clock nets.
proc clock_wires {} {
    set_routing_layers -signal Metal1-Metal5 -clock Metal4-Metal5
}
clock_wires
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set leaf_buffer sg13g2_buf_8
set trunk_buffer sg13g2_buf_8
set tree_leaf_buffer sg13g2_buf_4
set pad_buffer sg13g2_buf_2

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [um $x] [um $y]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc timing_pins {iterms} {
    return [lmap iterm $iterms {sta::find_pin [pin_name $iterm]}]
}

# Buffers the given pins of a net, or all of its loads, and returns the new instance. The tool
# appends a number to the buffer's and the net's name, and the two must differ for the netlist.
proc add_buffer {cell net iterms location name} {
    set pins {}
    if {[llength $iterms]} {
        set pins [list -load_pins [timing_pins $iterms]]
    }
    set inst [insert_buffer -buffer_cell $cell -net $net {*}$pins -location $location -buffer_name $name -net_name ${name}_net]
    return [[ord::get_db_block] findInst [get_full_name $inst]]
}

# MACRO ROWS
# Macros that share a vertical extent form a row. A gap of more than 40 um between two rows is
# a channel (A, T and B from north to south), and the rows' outer edges bound the north and
# south bands.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 14} {
    utl::error CTS 901 "expected 14 macros, found [llength $macros]"
}
set rows {}
foreach inst $macros {
    set box [$inst getBBox]
    dict set rows [$box yMin] [$box yMax]
}
set edges {}
foreach bottom [lsort -integer -decreasing [dict keys $rows]] {
    lappend edges [list $bottom [dict get $rows $bottom]]
}
set regions [list north [expr {([lindex $edges 0 1] + [$core yMax]) / 2}]]
set channel_names {channel_a channel_t channel_b}
for {set i 1} {$i < [llength $edges]} {incr i} {
    set upper_bottom [lindex $edges [expr {$i - 1}] 0]
    set lower_top [lindex $edges $i 1]
    if {$upper_bottom - $lower_top > 40 * $dbu} {
        set channel_names [lassign $channel_names name]
        if {$name eq ""} {
            utl::error CTS 906 "more than three channels between the macro rows"
        }
        dict set regions $name [expr {($upper_bottom + $lower_top) / 2}]
    }
}
dict set regions south [expr {([lindex $edges end 0] + [$core yMin]) / 2}]

# SPINE
# The spine runs between the even bank's east edge and the odd bank's west edge, and the west
# column between the core's edge and the even bank.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMin]
set east_edge [$core xMax]
set column_edge $middle
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
        set column_edge [expr {min($column_edge, [$box xMin])}]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
    }
}
set spine_x [um [expr {($west_edge + $east_edge) / 2}]]
puts [format "cts: spine at x %.1f um, %d regions" $spine_x [dict size $regions]]

# EARLIER BUFFERS
# Port buffering or repair may have put buffers on a clock ahead of the tree. They are taken
# out, so that every tree is built from its port.
proc clock_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
        lappend found [$inst getName]
        lappend found {*}[clock_buffers [[$inst findITerm X] getNet]]
    }
    return $found
}
foreach port {clk ring_clk} {
    set names [clock_buffers [[$block findBTerm $port] getNet]]
    if {[llength $names]} {
        set before [llength [$block getInsts]]
        remove_buffers $names
        if {[llength [$block getInsts]] != $before - [llength $names]} {
            utl::error CTS 910 "removing the buffers on $port removed others too"
        }
        puts "cts: removed [llength $names] buffers from $port ahead of the tree"
    }
}

# CLOCK SINKS
# Every pin on the clk port's net must be a register, clock gate or macro clock pin, so that the
# tree below is built from scratch.
set clock_net [[$block findBTerm clk] getNet]
set register_sinks {}
set gate_sinks {}
set macro_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        utl::error CTS 902 "clk is driven by [pin_name $iterm] ahead of the tree"
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend macro_sinks $iterm
    } elseif {[$master getName] in $clock_gate_masters} {
        lappend gate_sinks $iterm
    } elseif {[$master isSequential]} {
        lappend register_sinks $iterm
    } else {
        utl::error CTS 903 "clk reaches [pin_name $iterm] ([$master getName]) ahead of the tree"
    }
}
puts "cts: [llength $register_sinks] register, [llength $gate_sinks] clock gate and [llength $macro_sinks] macro clock pins on clk"

proc nearest_region {y} {
    set best ""
    foreach {region tap_y} $::regions {
        set distance [expr {abs($y - [um $tap_y])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $region
            set best_distance $distance
        }
    }
    return $best
}

proc centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc span {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Splits {iterm x y} items into groups of at most 8 by cutting across the longer side.
proc partition {items max_span} {
    set count [llength $items]
    lassign [span $items] width height
    if {$count == 1 || ($count <= 8 && max($width, $height) <= $max_span)} {
        return [list $items]
    }
    set parts [expr {max(2, ($count + 7) / 8)}]
    set first_count [expr {max(1, min($count - 1, round(double($count) * ($parts / 2) / $parts)))}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    return [concat [partition [lrange $sorted 0 [expr {$first_count - 1}]] $max_span] \
        [partition [lrange $sorted $first_count end] $max_span]]
}

# REGION TAPS
# Each register joins the band or channel nearest to it in height, and the even bank, the
# spine or the odd bank across it. A branch buffer on the spine feeds the band's parts, and
# each part gets a tap buffer at its sinks' centre, which the tree builder takes as the root of
# that part's tree.
set region_pins {}
foreach iterm $register_sinks {
    lassign [pin_location $iterm] x y
    if {$x < [um $west_edge]} {
        set side west
    } elseif {$x > [um $east_edge]} {
        set side east
    } else {
        set side spine
    }
    dict lappend region_pins [nearest_region $y],$side $iterm
}
set tree_roots {}
set branch_buffers {}
set fixed_buffers {}
foreach {region tap_y} $regions {
    set branch_loads {}
    foreach side {west spine east} {
        if {![dict exists $region_pins $region,$side]} continue
        set pins [dict get $region_pins $region,$side]
        set location [list [lindex [centre $pins] 0] [um $tap_y]]
        set tap [add_buffer $trunk_buffer clk $pins $location clk_tap_${region}_$side]
        lappend fixed_buffers $tap
        lappend tree_roots [[$tap findITerm X] getNet]
        lappend branch_loads [$tap findITerm A]
        puts [format "cts: %-9s %-5s tap at %.0f, %.0f um, %d sinks" $region $side {*}$location [llength $pins]]
    }
    if {[llength $branch_loads] > 8} {
        utl::error CTS 908 "the $region branch would drive [llength $branch_loads] loads"
    }
    if {[llength $branch_loads]} {
        lappend branch_buffers [add_buffer $trunk_buffer clk $branch_loads [list $spine_x [um $tap_y]] clk_branch_$region]
    }
}

# MACRO BRANCH
# The macro clock pins sit mid-channel, next to the channel's tap. Each channel side gets a leaf
# buffer for its macros and each channel a buffer on the spine, so that the macros are clocked
# ahead of the registers with short, sharp edges.
set macro_groups {}
foreach iterm $macro_sinks {
    lassign [pin_location $iterm] x y
    set side [expr {$x < $spine_x ? "west" : "east"}]
    dict lappend macro_groups [nearest_region $y],$side $iterm
}
set macro_channel_buffers {}
set macro_leaf_buffers {}
foreach {region tap_y} $regions {
    set leaf_inputs {}
    foreach side {west east} {
        if {![dict exists $macro_groups $region,$side]} continue
        set pins [dict get $macro_groups $region,$side]
        if {[llength $pins] > 8} {
            utl::error CTS 904 "[llength $pins] macro clock pins on the $side side of $region exceed a fanout of 8"
        }
        set leaf [add_buffer $leaf_buffer clk $pins [centre $pins] clk_macro_${region}_$side]
        lappend macro_leaf_buffers $leaf
        lappend leaf_inputs [$leaf findITerm A]
    }
    if {[llength $leaf_inputs]} {
        lappend macro_channel_buffers [add_buffer $trunk_buffer clk $leaf_inputs [list $spine_x [um $tap_y]] clk_macro_$region]
        puts [format "cts: %-9s macro branch, %d leaf buffers" $region [llength $leaf_inputs]]
    }
}

# TRUNK
# The root sits inside the north edge at the clk pin. Trunk buffers at the middle of the spine
# drive the branches above and below it and, apart, the macro channels.
set spine_middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set register_trunks {}
foreach half {north south} offset {10 -10} {
    set branch_inputs {}
    foreach inst $branch_buffers {
        set above [expr {[lindex [pin_location [$inst findITerm A]] 1] > $spine_middle}]
        if {$above == ($half eq "north")} {
            lappend branch_inputs [$inst findITerm A]
        }
    }
    if {[llength $branch_inputs]} {
        set location [list [expr {$spine_x - 10}] [expr {$spine_middle + $offset}]]
        lappend register_trunks [add_buffer $trunk_buffer clk $branch_inputs $location clk_trunk_$half]
    }
}

# GATE PLACEMENT
# Each clock gate moves from its enable's driver toward the centre of the registers that it
# clocks, so that the long clock wire is the trunk's and the gate driver's. It moves only as far
# as its enable slack pays for the longer enable net. With the gates at their registers' centre
# (run tree_repair), the repaired enable nets cost up to 1.8 ns per mm, and a gate's clock came
# up to 1.6 ns ahead of its registers. Kept by its driver, the trees of the store pipe's late
# stages arrived 0.2 ns later, and every register with them (run gate_stay). The slack here is
# read with ideal clocks, and 1.0 ns is kept for routes that run longer than their estimate.
set gate_advance 1.6
set enable_margin 1.0
set enable_ns_per_um 0.0018
foreach iterm $gate_sinks {
    set gate [$iterm getInst]
    set registers [loads [[$gate findITerm GCLK] getNet]]
    lassign [centre $registers] x y
    set enable [$gate findITerm GATE]
    set driver ""
    foreach pin [[$enable getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set driver $pin
        }
    }
    set share 1.0
    set slack [get_property [sta::find_pin [pin_name $enable]] slack_max]
    if {$driver ne ""} {
        lassign [pin_location $driver] driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set reach [expr {max(0.0, $slack - $gate_advance - $enable_margin) / $enable_ns_per_um}]
        if {$distance > $reach} {
            set share [expr {$reach / $distance}]
        }
        set x [expr {$driver_x + $share * ($x - $driver_x)}]
        set y [expr {$driver_y + $share * ($y - $driver_y)}]
    }
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    puts [format "cts: gate %-46s enable slack %.3f ns at placement, moved %.0f%% of the way to its registers" \
        [$gate getName] $slack [expr {100 * $share}]]
}

# Clock gates hang one level higher, on trunk buffers of their own in groups of up to 8 by
# location, since a gate and the buffer after it take the place of a branch and a tap. The gates
# above the spine's middle are grouped apart from those below it. A group above sits at its
# gates' centre, close to the root at the north edge, and a group below sits at the spine's
# middle, where the root's wire ends. With every group on the spine's middle, the group that
# held u_load1's gate in the north-east corner drove 1.4 mm of wire, and its far end read
# 0.69 ns at slow against the 0.6 ns clock limit (run mend_route).
proc clear_of_macros {x y} {
    foreach inst $::macros {
        set box [$inst getBBox]
        if {$x > [um [$box xMin]] && $x < [um [$box xMax]] && $y > [um [$box yMin]] && $y < [um [$box yMax]]} {
            return [list $x [um [dict get $::regions [nearest_region $y]]]]
        }
    }
    return [list $x $y]
}

set gate_groups {}
foreach half {north south} {
    set items {}
    foreach iterm $gate_sinks {
        set location [pin_location $iterm]
        if {([lindex $location 1] > $spine_middle) == ($half eq "north")} {
            lappend items [concat [list $iterm] $location]
        }
    }
    if {[llength $items]} {
        foreach group [partition $items 800.0] {
            lappend gate_groups [list $half $group]
        }
    }
}
set index 0
foreach half_group $gate_groups {
    lassign $half_group half group
    set pins [lmap item $group {lindex $item 0}]
    lassign [centre $pins] x y
    if {$half eq "south"} {
        set y [expr {$spine_middle - 20 - 10 * $index}]
    }
    set location [clear_of_macros $x $y]
    lappend register_trunks [add_buffer $trunk_buffer clk $pins $location clk_trunk_gates_$index]
    puts [format "cts: %d clock gates on clk_trunk_gates_%d at %.0f, %.0f um" [llength $pins] $index {*}$location]
    incr index
}

set macro_inputs [lmap inst $macro_channel_buffers {$inst findITerm A}]
set macro_trunk [add_buffer $trunk_buffer clk $macro_inputs [list [expr {$spine_x + 10}] $spine_middle] clk_trunk_macros]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[um [$core yMax]] - 10}]
if {[llength $register_trunks] + 1 > 8} {
    utl::error CTS 908 "the root would drive [expr {[llength $register_trunks] + 1}] trunks"
}
set root [add_buffer $trunk_buffer clk {} [list $root_x $root_y] clk_root]

# Inserted buffers land off the rows: legalize them now and fix them for the tree builder.
detailed_placement
foreach inst [concat $root $register_trunks $macro_trunk $branch_buffers $fixed_buffers $macro_channel_buffers $macro_leaf_buffers] {
    $inst setPlacementStatus FIRM
}

# REGION TREES
# Below each tap, each clock gate and the ring_clk root, the sinks are grouped by location into
# clusters of at most 8, the clusters' buffers again into groups of 8, and so on, so that every
# sink of a tree sits at the same depth with the fewest levels that the fanout limit allows.
# A leaf cluster also splits when it spans more than 300 um, and a group of leaf buffers when it
# spans more than 400 um. Leaf buffers of a clock gate whose registers spread over 1,000 um took
# 0.68 ns edges at the slow corner from one buffer above them.
# A leaf cluster whose width and height add up to more than 300 um gets the trunk's buf_8. In
# run route_new_core, 15 register clock pins read over the 150 ps clock slew at the typical
# corner (worst 183 ps), all behind buf_4 leaves whose 8 registers spread over up to 220 x 270 um.
# Above the leaves, a buffer whose loads span more than 600 um (width and height added) is a
# buf_16, and so is a gate driver whose top net does. The store pipe's gated registers cover
# most of the core, and in run route_sized the buf_8 above them gave 1.351 ns edges at the slow
# corner. A level more for those trees, tried first, read worse and padded every other tree.
# A tree that needs a third level is grouped by region from the leaf groups up, since a net
# above them that crosses a macro row outside the spine or the west column is routed round it.
# Leaf groups keep to one region, and those in the west column to the column and the nearer
# band. Their buffers are grouped by region on the spine at the region's tap, except those of
# the driver's own region when the driver lies outside the spine, which sit at their loads'
# centre. Grouped by location, the store pipe's stage 3 tree put a buf_16 in channel T over the
# even bank for loads from the south band to the north band by the spine. On the global routes
# of run int5_final its net ran up the west column and back east, 0.43 ns at the slow corner
# against 0.21 ns estimated, and the stage 3 registers by the spine were clocked 0.6 ns after
# the store pipe registers that feed them. A group in the west column fed through channel T's
# mouth beside the spine was routed round the north band (0.60 ns against 0.15 ns estimated).
set wide_leaf_span 300.0
set wide_tree_span 600.0
set wide_buffer sg13g2_buf_16
proc region_of {x y} {
    if {$x < [um $::column_edge]} {
        set north [um [dict get $::regions north]]
        set south [um [dict get $::regions south]]
        return [expr {abs($y - $north) < abs($y - $south) ? "north" : "south"}]
    }
    return [nearest_region $y]
}

# Groups {iterm x y} items by region, and by the west column too at the leaf groups' level.
proc region_groups {items level max_span} {
    set by_key {}
    foreach item $items {
        lassign $item iterm x y
        set key [list [region_of $x $y] [expr {$level == 1 && $x < [um $::column_edge]}]]
        dict lappend by_key $key $item
    }
    set groups {}
    dict for {key members} $by_key {
        foreach group [partition $members $max_span] {
            lappend groups [list [lindex $key 0] $group]
        }
    }
    return $groups
}

proc build_tree {sinks name driver_location} {
    lassign $driver_location driver_x driver_y
    set own_region ""
    if {$driver_x < [um $::west_edge] || $driver_x > [um $::east_edge]} {
        set own_region [region_of $driver_x $driver_y]
    }
    set by_region 0
    set level 0
    set buffers 0
    while {1} {
        set items [lmap iterm $sinks {concat [list $iterm] [pin_location $iterm]}]
        set max_span [expr {$level == 0 ? 300.0 : ($level == 1 ? 400.0 : 1e9)}]
        set groups [lmap group [partition $items $max_span] {list "" $group}]
        if {$level == 1 && [llength $groups] > 8} {
            set by_region 1
        }
        if {$by_region && $level <= 2} {
            set groups [region_groups $items $level $max_span]
        }
        if {[llength $groups] == 1} break
        set sinks {}
        set index 0
        foreach region_group $groups {
            lassign $region_group region group
            set pins [lmap item $group {lindex $item 0}]
            set location [centre $pins]
            if {$by_region && $level == 2 && $region ne $own_region} {
                set location [list $::spine_x [um [dict get $::regions $region]]]
            }
            set cell [expr {$level == 0 ? $::tree_leaf_buffer : $::trunk_buffer}]
            lassign [span [concat $group [list [concat [list ""] $location]]]] width height
            if {$level == 0 && $width + $height > $::wide_leaf_span} {
                set cell $::trunk_buffer
            }
            if {$level > 0 && $width + $height > $::wide_tree_span} {
                set cell $::wide_buffer
            }
            set net [[[lindex $pins 0] getNet] getName]
            set buffer [add_buffer $cell $net $pins $location ${name}_l${level}_$index]
            lappend sinks [$buffer findITerm A]
            incr index
            incr buffers
        }
        incr level
    }
    return [list $level $buffers $sinks $by_region]
}

# ring_clk gets a root buffer inside the west edge at its pin.
set ring_net [[$block findBTerm ring_clk] getNet]
set port_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_location [list [expr {[um [$core xMin]] + 10}] [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
set ring_root [add_buffer $trunk_buffer [$ring_net getName] [loads $ring_net] $ring_location ring_clk_root]
lappend tree_roots [[$ring_root findITerm X] getNet]
set unbalanced_roots [list [[$ring_root findITerm X] getNet]]
# A clock gate is a small cell, so a trunk buffer beside it drives its tree.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_gate_masters} {
        set net [[$inst findITerm GCLK] getNet]
        set driver [add_buffer $trunk_buffer [$net getName] [loads $net] [pin_location [$inst findITerm GCLK]] clk_gate_driver]
        lappend tree_roots [[$driver findITerm X] getNet]
        if {[$inst findITerm CLK] ni $gate_sinks} {
            lappend unbalanced_roots [[$driver findITerm X] getNet]
        }
    }
}
# The subtrees just below each clk root are the units that the balance below pads. A root
# without a level of its own is padded whole.
set balance_inputs {}
set unit_levels {}
set tap_levels 0
foreach net $tree_roots {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set sinks [loads $net]
    lassign [build_tree $sinks clk_tree_[$driver getName] [pin_location [$driver findITerm X]]] levels count top by_region
    if {$levels > 0} {
        lassign [span [lmap iterm $top {concat [list $iterm] [pin_location $iterm]}]] width height
        if {$width + $height > $wide_tree_span && [$driver getPlacementStatus] ne "FIRM"} {
            $driver swapMaster [[ord::get_db] findMaster $wide_buffer]
        }
    }
    puts [format "cts: tree below %-28s %4d sinks, %d levels, %d buffers%s" [$driver getName] [llength $sinks] $levels $count \
        [expr {$by_region ? ", grouped by region" : ""}]]
    if {$net in $unbalanced_roots} continue
    if {$driver in $fixed_buffers} {
        set tap_levels [expr {max($tap_levels, $levels)}]
    }
    if {$levels == 0} {
        lappend balance_inputs [$driver findITerm A]
        dict set unit_levels [$driver findITerm A] 0
    } else {
        lappend balance_inputs {*}$top
        foreach input $top {
            dict set unit_levels $input $levels
        }
    }
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK ARRIVALS
# Late arrival at the slow corner, which the tree is balanced to.
proc arrival {iterm} {
    return [get_property [sta::find_pin [pin_name $iterm]] arrival_max_rise]
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# Sinks of a tree root: register and macro clock pins found below it through buffers and gates.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && [$master getName] ni $::clock_gate_masters)} {
            lappend sinks $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend sinks {*}[tree_sinks [$output getNet]]
            }
        }
    }
    return $sinks
}

# Sinks behind the input pin of a tap, gate or trunk buffer.
proc unit_sinks {input} {
    set sinks {}
    foreach output [[$input getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend sinks {*}[tree_sinks [$output getNet]]
        }
    }
    return $sinks
}

# Adds buffers in front of an input pin until the sinks behind it arrive within half a pad
# buffer's delay of the target. The first guess takes a pad at 0.1 ns.
proc pad_branch {input sinks target} {
    set name [[$input getInst] getName]
    set pads {}
    set step 0.1
    for {set round 0} {$round < 6} {incr round} {
        set early [expr {$target - [mean_arrival $sinks]}]
        set count [expr {int(round($early / $step))}]
        if {$count == 0} break
        if {$count > 0} {
            for {set i 0} {$i < $count} {incr i} {
                lassign [pin_location $input] x y
                lappend pads [add_buffer $::pad_buffer [[$input getNet] getName] [list $input] [list [expr {$x - 4}] $y] ${name}_pad]
            }
        } else {
            set count [expr {min(-$count, [llength $pads])}]
            if {$count == 0} break
            set names [lmap pad [lrange $pads end-[expr {$count - 1}] end] {$pad getName}]
            set pads [lrange $pads 0 end-$count]
            set before [llength [[ord::get_db_block] getInsts]]
            remove_buffers $names
            if {[llength [[ord::get_db_block] getInsts]] != $before - $count} {
                utl::error CTS 907 "removing $names removed other buffers too"
            }
        }
        estimate_parasitics -placement
        set after [expr {$target - [mean_arrival $sinks]}]
        if {[llength $pads] && $after != $early} {
            set step [expr {max(0.03, abs(($early - $after) / $count))}]
        }
    }
    return [llength $pads]
}

# TREE BALANCE
# Subtrees differ in depth and wire. Those whose sinks arrive early on average are padded to
# the latest: the first pass counts a pad as 0.1 ns, the later ones correct by the delay that
# the pads really added.
# Gate trees a level deeper than any tap's are balanced only among themselves and stay later.
# The two wide store pipe stages are such trees, and padding every other subtree to them put
# 0.33 ns more on every register and its non-common clock path.
report_checks -path_delay max > /dev/null
set unit_sinks {}
set unit_pads {}
set unit_means {}
set late_units {}
set latest 0.0
set late_latest 0.0
foreach input $balance_inputs {
    set sinks [unit_sinks $input]
    if {![llength $sinks]} continue
    dict set unit_sinks $input $sinks
    dict set unit_pads $input {}
    if {[dict get $unit_levels $input] <= $tap_levels} {
        set latest [expr {max($latest, [mean_arrival $sinks])}]
    } else {
        set late_latest [expr {max($late_latest, [mean_arrival $sinks])}]
        lappend late_units [format "%s %.3f ns" [[$input getInst] getName] [mean_arrival $sinks]]
    }
    lappend unit_means [list [mean_arrival $sinks] [[$input getInst] getName]]
}
set unit_means [lsort -real -index 0 $unit_means]
puts [format "cts: subtrees' mean arrivals before the balance %.3f to %.3f ns, median %.3f ns" [lindex $unit_means 0 0] \
    [lindex $unit_means end 0] [lindex $unit_means [expr {[llength $unit_means] / 2}] 0]]
foreach unit [lrange [lreverse $unit_means] 0 3] {
    puts [format "cts:   %.3f ns below %s" {*}$unit]
}
puts "cts: left late, below trees deeper than the taps': [join $late_units {, }]"
set step 0.1
set unit_before {}
for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    set inserted 0
    dict for {input sinks} $unit_sinks {
        set mean [mean_arrival $sinks]
        set target [expr {[dict get $unit_levels $input] <= $tap_levels ? $latest : $late_latest}]
        set count [expr {int(round(($target - $mean) / $step))}]
        set pads [dict get $unit_pads $input]
        if {$count > 0} {
            for {set i 0} {$i < $count} {incr i} {
                lassign [pin_location $input] x y
                lappend pads [add_buffer $pad_buffer [[$input getNet] getName] [list $input] [list [expr {$x - 4}] $y] \
                    [[$input getInst] getName]_pad]
            }
            dict set unit_pads $input $pads
            dict set unit_before $input $mean
            incr inserted $count
            incr changed
        } elseif {$count < 0 && [llength $pads]} {
            set count [expr {min(-$count, [llength $pads])}]
            set names [lmap pad [lrange $pads end-[expr {$count - 1}] end] {$pad getName}]
            set before [llength [$block getInsts]]
            remove_buffers $names
            if {[llength [$block getInsts]] != $before - $count} {
                utl::error CTS 907 "removing $names removed other buffers too"
            }
            dict set unit_pads $input [lrange $pads 0 end-$count]
            incr changed
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
    if {$pass == 0 && $inserted} {
        set gained 0.0
        dict for {input mean} $unit_before {
            set gained [expr {$gained + [mean_arrival [dict get $unit_sinks $input]] - $mean}]
        }
        set step [expr {max(0.03, $gained / $inserted)}]
    }
}
set pad_count 0
dict for {input pads} $unit_pads {
    incr pad_count [llength $pads]
}
puts [format "cts: %d subtrees balanced to %.3f ns with %d pad buffers of %.3f ns" \
    [dict size $unit_sinks] $latest $pad_count $step]

# SHARED PADS
# The balance pads each subtree on its own, so registers under one tap passed up to nine pads
# of their own, and the derates acted on all of them. Pads that every subtree below a buffer
# carries move above that buffer, from the gate drivers and taps up to the trunks, where the
# registers below share them. Below a clock gate they move above the gate, so that its clock
# comes later and its enable has that much more time.
proc is_pad {inst} {
    return [expr {[[$inst getMaster] getName] eq $::pad_buffer && [string match "*_pad*" [$inst getName]]}]
}

# Each load of the driver's output as {input pads}: the first cell that is not a private pad
# and the pads in front of it.
proc pad_chains {driver output} {
    set chains {}
    foreach iterm [loads [[$driver findITerm $output] getNet]] {
        set pads {}
        while {[is_pad [$iterm getInst]]} {
            set next [loads [[[$iterm getInst] findITerm X] getNet]]
            if {[llength $next] != 1} break
            lappend pads [$iterm getInst]
            set iterm [lindex $next 0]
        }
        lappend chains [list $iterm $pads]
    }
    return $chains
}

proc remove_pads {pads} {
    set names [lmap pad $pads {$pad getName}]
    if {![llength $names]} return
    set before [llength [[ord::get_db_block] getInsts]]
    remove_buffers {*}$names
    if {[llength [[ord::get_db_block] getInsts]] != $before - [llength $names]} {
        utl::error CTS 912 "removing [llength $names] pads removed other buffers too"
    }
}

proc hoist_pads {driver input output} {
    set chains [pad_chains $driver $output]
    set shared [tcl::mathfunc::min {*}[lmap chain $chains {llength [lindex $chain 1]}]]
    if {$shared == 0} {
        return 0
    }
    remove_pads [concat {*}[lmap chain $chains {lrange [lindex $chain 1] 0 [expr {$shared - 1}]}]]
    set input_pin [$driver findITerm $input]
    for {set i 0} {$i < $shared} {incr i} {
        lassign [pin_location $input_pin] x y
        add_buffer $::pad_buffer [[$input_pin getNet] getName] [list $input_pin] [list [expr {$x - 4}] $y] clk_shared_pad
    }
    return [expr {$shared * ([llength $chains] - 1)}]
}

set hoisted 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_masters} continue
    set driver [[lindex [pad_chains $inst GCLK] 0 0] getInst]
    incr hoisted [hoist_pads $driver A X]
    incr hoisted [hoist_pads $inst CLK GCLK]
}
set register_branches [concat $fixed_buffers $branch_buffers \
    [lmap inst $register_trunks {expr {[string match "clk_trunk_gates_*" [$inst getName]] ? [continue] : $inst}}]]
foreach inst $register_branches {
    incr hoisted [hoist_pads $inst A X]
}
estimate_parasitics -placement
set shared_latest 0.0
dict for {input sinks} $unit_sinks {
    set shared_latest [expr {max($shared_latest, [mean_arrival $sinks])}]
}
puts [format "cts: %d pads fewer once shared, latest subtree mean %.3f ns" $hoisted $shared_latest]

# LEAF BALANCE
# The balance above evens out the subtrees' means, but inside one subtree the leaves still
# spread by up to 0.45 ns, since their branches differ in wire. Paths from a late leaf to an
# early one lost that much (a late line-fill select launching into early line-fill buffer
# registers). Leaves that clock registers only, and whose registers arrive early, are padded
# once toward the 85th percentile of the leaves' means, so that the latest arrival, and with it
# the insertion delay, stays as it is.
set leaf_means {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "clk_tree_*_l0_*" $name] || [string match "*ring_clk*" $name]} continue
    set sinks [loads [[$inst findITerm X] getNet]]
    set registers_only 1
    foreach iterm $sinks {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [$master getName] in $clock_gate_masters} {
            set registers_only 0
        }
    }
    if {$registers_only && [llength $sinks]} {
        dict set leaf_means [$inst findITerm A] [mean_arrival $sinks]
    }
}
set sorted [lsort -real [dict values $leaf_means]]
set leaf_target [lindex $sorted [expr {int(0.85 * ([llength $sorted] - 1))}]]
set leaf_pads 0
dict for {input mean} $leaf_means {
    set count [expr {min(6, int(round(($leaf_target - $mean) / $step)))}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [pin_location $input] x y
        add_buffer $pad_buffer [[$input getNet] getName] [list $input] [list [expr {$x - 4}] $y] [[$input getInst] getName]_pad
        incr leaf_pads
    }
}
estimate_parasitics -placement
puts [format "cts: %d leaves padded toward %.3f ns with %d pad buffers, leaf means were %.3f to %.3f ns" \
    [dict size $leaf_means] $leaf_target $leaf_pads [lindex $sorted 0] [lindex $sorted end]]

# MACRO OFFSET
# The macros are clocked 0.8 ns before the registers' mean arrival, which gives the RAM stage
# the time that the ARB stage gives up. If the macro branch is late, the register trunk is padded.
set all_register_sinks [concat {*}[dict values $unit_sinks]]
set macro_offset 0.8
set register_mean [mean_arrival $all_register_sinks]
set macro_mean [mean_arrival $macro_sinks]
if {$macro_mean > $register_mean - $macro_offset} {
    set target [expr {$macro_mean + $macro_offset}]
    foreach trunk $register_trunks {
        pad_branch [$trunk findITerm A] [unit_sinks [$trunk findITerm A]] $target
    }
    set register_mean [mean_arrival $all_register_sinks]
}
pad_branch [$macro_trunk findITerm A] $macro_sinks [expr {$register_mean - $macro_offset}]
set register_mean [mean_arrival $all_register_sinks]
set macro_mean [mean_arrival $macro_sinks]
puts [format "cts: registers' mean arrival %.3f ns, macros' %.3f ns, offset %.3f ns" \
    $register_mean $macro_mean [expr {$register_mean - $macro_mean}]]

# TREE FIGURES
set arrivals [lmap iterm $all_register_sinks {arrival $iterm}]
puts [format "cts: register arrivals %.3f to %.3f ns at the slow corner" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
set latest_units {}
dict for {input sinks} $unit_sinks {
    set times [lmap iterm $sinks {arrival $iterm}]
    lappend latest_units [list [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times] [[$input getInst] getName]]
}
foreach unit [lrange [lsort -real -decreasing -index 0 $latest_units] 0 4] {
    puts [format "cts: latest below %-30s %.3f to %.3f ns" [lindex $unit 2] [lindex $unit 1] [lindex $unit 0]]
}
set macro_slew 0.0
foreach iterm $macro_sinks {
    set macro_slew [expr {max($macro_slew, [get_property [sta::find_pin [pin_name $iterm]] slew_max])}]
}
puts [format "cts: macro clock pins' slew at most %.3f ns" $macro_slew]
if {$macro_slew > 0.2} {
    utl::warn CTS 909 [format "macro clock slew %.3f ns is over 0.2 ns" $macro_slew]
}

detailed_placement

# The tree's cells stay where the balance put them. In run route_sized, legalization after the
# route stage's repair moved 277 of them, pads by up to 124 um, and hold at the global routes
# went from -0.147 to -0.567 ns at the fast corner.
foreach inst [$block getInsts] {
    if {[string match clk_* [$inst getName]] || [string match ring_clk_* [$inst getName]] \
        || [[$inst getMaster] getName] in $clock_gate_masters} {
        $inst setPlacementStatus FIRM
    }
}

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_constraints
clock_wires
estimate_parasitics -placement

# CLOCK PATHS OF THE WORST PATHS
# For each of the worst setup paths at the slow corner, the cells and the delay of the launch and
# capture clock paths below the last cell that the two share. Derates act on that part only.
proc clock_path {sink} {
    set path {}
    set net [$sink getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set path [linsert $path 0 $driver]
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $path
}

proc clock_pin {inst} {
    foreach name {CLK A_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_common_depth {label count} {
    # Pin arrivals are read after the path search, which they can invalidate.
    set ends {}
    foreach path_end [find_timing_paths -corner slow -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [sta::sta_to_db_pin [get_property $path_end startpoint]] [sta::sta_to_db_pin [get_property $path_end endpoint]]]
    }
    set figures {launch_cells {} launch_ns {} capture_cells {} capture_ns {} skew_ns {}}
    set worst ""
    foreach pair [lrange $ends 0 [expr {$count - 1}]] {
        lassign $pair start end
        if {$start eq "NULL" || $end eq "NULL"} continue
        set launch [clock_pin [$start getInst]]
        set capture [clock_pin [$end getInst]]
        if {$launch eq "" || $capture eq ""} continue
        set launch_path [clock_path $launch]
        set capture_path [clock_path $capture]
        set shared 0
        while {$shared < min([llength $launch_path], [llength $capture_path])
               && [lindex $launch_path $shared] eq [lindex $capture_path $shared]} {
            incr shared
        }
        if {$shared == 0} continue
        set common [lindex $launch_path [expr {$shared - 1}]]
        dict lappend figures launch_cells [expr {[llength $launch_path] - $shared}]
        dict lappend figures capture_cells [expr {[llength $capture_path] - $shared}]
        dict lappend figures launch_ns [expr {[arrival $launch] - [arrival $common]}]
        dict lappend figures capture_ns [expr {[arrival $capture] - [arrival $common]}]
        dict lappend figures skew_ns [expr {[arrival $launch] - [arrival $capture]}]
        if {$worst eq ""} {
            set worst [format "%s to %s, below %s: launch %d cells %.3f ns, capture %d cells %.3f ns" \
                [pin_name $launch] [pin_name $capture] [[$common getInst] getName] \
                {*}[lmap key {launch_cells launch_ns capture_cells capture_ns} {lindex [dict get $figures $key] end}]]
        }
    }
    set measured [llength [dict get $figures skew_ns]]
    if {$measured == 0} {
        utl::error CTS 911 "no path between registers among the worst $count to measure the clock paths of"
    }
    puts [format "cts: %s, non-common clock path of the worst %d setup paths (%d between registers):" $label $count $measured]
    foreach side {launch capture} {
        set cells [dict get $figures ${side}_cells]
        set delays [dict get $figures ${side}_ns]
        puts [format "cts:   %-7s %.1f cells %.3f ns mean, %d cells %.3f ns most" $side \
            [mean $cells] [mean $delays] [tcl::mathfunc::max {*}$cells] [tcl::mathfunc::max {*}$delays]]
    }
    set skews [dict get $figures skew_ns]
    puts [format "cts:   launch after capture %.3f ns mean, %.3f to %.3f ns" [mean $skews] \
        [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
    puts "cts:   worst $worst"
}

# Setup slack of each clock gate's enable against its clock, and the registers' mean arrival.
proc report_gate_enables {label} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::clock_gate_masters} continue
        set slack [get_property [sta::find_pin [pin_name [$inst findITerm GATE]]] slack_max]
        set registers [unit_sinks [$inst findITerm CLK]]
        puts [format "cts: %s, enable %-50s slack %7.3f ns, clock %.3f ns, registers %.3f ns" $label [$inst getName] \
            $slack [arrival [$inst findITerm CLK]] [mean_arrival $registers]]
    }
}

# USEFUL SKEW
# A clock gate or a leaf whose registers miss setup as captures while their outputs have slack
# is padded later, and one whose outputs miss while their inputs have slack loses pads of its
# own, by half the difference and at most three pads. A gate's enable counts as a capture.
# Hold at the fast corner (a pad there takes about 0.6 of its slow delay) and the port skew
# window, kept to 0.25 ns of the registers' mean, bound the shift. No register is moved past
# 2.75 ns, since the routed tree of run route_firm_tree read 2.717 ns where its estimate here
# read 2.575 ns, and the specification's insertion limit is 3.0 ns.
proc pin_slacks {inst clock} {
    set slacks {capture 1e9 launch 1e9 capture_hold 1e9 launch_hold 1e9}
    foreach iterm [$inst getITerms] {
        if {$iterm eq $clock || [$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        set pin [sta::find_pin [pin_name $iterm]]
        set side [expr {[$iterm isOutputSignal] ? "launch" : "capture"}]
        foreach {key property} [list $side slack_max ${side}_hold slack_min] {
            set value [get_property $pin $property]
            if {[string is double -strict $value] && $value < [dict get $slacks $key]} {
                dict set slacks $key $value
            }
        }
    }
    return $slacks
}

proc own_pads {input} {
    set pads {}
    set net [$input getNet]
    while {1} {
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
        set upstream [lindex $drivers 0]
        if {$upstream eq "" || ![is_pad $upstream] || [llength [loads $net]] != 1} break
        lappend pads $upstream
        set net [[$upstream findITerm A] getNet]
    }
    return $pads
}

# Returns the pads added (positive) or taken out (negative) in front of the input.
proc skew_unit {input registers gate_enable} {
    set slacks {capture 1e9 launch 1e9 capture_hold 1e9 launch_hold 1e9}
    foreach iterm $registers {
        dict for {key value} [pin_slacks [$iterm getInst] $iterm] {
            dict set slacks $key [expr {min($value, [dict get $slacks $key])}]
        }
    }
    if {$gate_enable ne ""} {
        set pin [sta::find_pin [pin_name $gate_enable]]
        dict set slacks capture [expr {min([dict get $slacks capture], [get_property $pin slack_max])}]
        dict set slacks capture_hold [expr {min([dict get $slacks capture_hold], [get_property $pin slack_min])}]
    }
    dict with slacks {}
    set times [lmap iterm $registers {arrival $iterm}]
    set step $::step
    set hold_step [expr {$::fast_pad_ratio * $step}]
    if {$capture < 0 && $launch - $capture > 2 * $step} {
        set latest [expr {min($::register_mean + $::skew_window, $::latest_arrival) - [tcl::mathfunc::max {*}$times]}]
        set count [expr {min(int(min(($launch - $capture) / 2, -$capture) / $step), 3,
                             int(($capture_hold - 0.05) / $hold_step), int($latest / $step))}]
        for {set i 0} {$i < $count} {incr i} {
            lassign [pin_location $input] x y
            add_buffer $::pad_buffer [[$input getNet] getName] [list $input] [list [expr {$x - 4}] $y] clk_skew_pad
        }
        return [expr {max($count, 0)}]
    }
    if {$launch < 0 && $capture - $launch > 2 * $step} {
        set pads [own_pads $input]
        set earliest [expr {[tcl::mathfunc::min {*}$times] - ($::register_mean - $::skew_window)}]
        set count [expr {min(int(min(($capture - $launch) / 2, -$launch) / $step), [llength $pads],
                             int(($launch_hold - 0.05) / $hold_step), int($earliest / $step))}]
        if {$count > 0} {
            remove_pads [lrange $pads 0 [expr {$count - 1}]]
            return [expr {-$count}]
        }
    }
    return 0
}

set register_mean [mean_arrival $all_register_sinks]
set skew_window 0.25
set latest_arrival 2.75
set fast_pad_ratio 0.6
set skew_counts {gate_later 0 gate_earlier 0 leaf_later 0 leaf_earlier 0}
proc count_shift {kind shift} {
    if {$shift > 0} {
        dict incr ::skew_counts ${kind}_later $shift
    } elseif {$shift < 0} {
        dict incr ::skew_counts ${kind}_earlier [expr {-$shift}]
    }
}

# Gates first, so that the leaves below them see the gate's shift.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_masters} continue
    set input [$inst findITerm CLK]
    count_shift gate [skew_unit $input [unit_sinks $input] [$inst findITerm GATE]]
}
estimate_parasitics -placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "clk_tree_*_l0_*" $name] || [string match "*ring_clk*" $name] || [is_pad $inst]} continue
    set sinks [loads [[$inst findITerm X] getNet]]
    set registers_only [llength $sinks]
    foreach iterm $sinks {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [$master getName] in $clock_gate_masters} {
            set registers_only 0
        }
    }
    if {$registers_only} {
        count_shift leaf [skew_unit [$inst findITerm A] $sinks ""]
    }
}
puts [format "cts: useful skew, gates %d pads later and %d earlier, leaves %d pads later and %d earlier" \
    {*}[dict values $skew_counts]]
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
read_constraints
clock_wires
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build/cts_latency.rpt
report_clock_skew > $build/cts_skew.rpt
set arrivals [lmap iterm $all_register_sinks {arrival $iterm}]
puts [format "cts: register arrivals %.3f to %.3f ns, mean %.3f ns after the useful skew" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]

report_common_depth "before repair" 100
report_gate_enables "before repair"

# Setup is repaired by sizing, pin swaps and cloning, without new buffers. With buffering the
# repair built chains of buf_1 (127 cells in chains of four or more on the tree of
# rtl_store_miss). Two trials on one placement and tree read -0.813 ns and TNS 42.7 at the slow
# corner without buffering, and -0.885 ns and TNS 180.4 with it (runs record Tree cells held, wide
# tree nets and repair without buffer chains, section Trials at the tree).
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffering

# DESIGN REPAIR
# Worst slew of every signal pin, which is the slow corner's, against the limit of the base
# revision (0.9 ns) and that of the ECO revision (0.6 ns).
proc report_slew_pins {label} {
    set counts {0.9 0 0.6 0}
    set nets {0.9 {} 0.6 {}}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
            set slew [get_property [sta::find_pin [pin_name $iterm]] slew_max]
            foreach limit {0.9 0.6} {
                if {$slew > $limit} {
                    dict incr counts $limit
                    dict set nets $limit [[$iterm getNet] getName] 1
                }
            }
        }
    }
    puts [format "cts: %s, %d pins over 0.9 ns on %d nets, %d pins over 0.6 ns on %d nets" $label \
        [dict get $counts 0.9] [dict size [dict get $nets 0.9]] [dict get $counts 0.6] [dict size [dict get $nets 0.6]]]
}

proc slow_setup {} {
    set scene [sta::find_scene slow]
    return [list [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
        [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
}

# Master of every tree cell and the pin count of each net on its clock pins.
proc tree_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match clk_* $name] && ![string match ring_clk_* $name]
            && [[$inst getMaster] getName] ni $::clock_gate_masters} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {A X CLK GCLK} && [$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName] [llength [[$iterm getNet] getITerms]]
            }
        }
        dict set state $name [list [[$inst getMaster] getName] $nets]
    }
    return $state
}

# Each clock gate moved to its registers' centre drags its enable and scan enable nets along
# (net37603 went from 43 to 1,351 um in run int_released, which ended with 91 pins over 0.9 ns
# where its placement had none outside the clock nets). Design repair follows the setup repair
# with the placement's margin, so that data nets aim at 0.6 ns. scan_en and test_mode are lifted
# from case analysis for it, as at placement, or their nets would stay unrepaired.
report_slew_pins "before design repair"
lassign [slow_setup] setup_wns setup_tns
set tree_before [tree_state]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 33
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[tree_state] ne $tree_before} {
    utl::error CTS 913 "the design repair changed a clock tree cell or clock net"
}
detailed_placement
estimate_parasitics -placement
report_slew_pins "after design repair"

# Setup is repaired once more on the repaired nets, by sizing, swaps and cloning. The unbuffer
# move is left out, since it would take the new buffers out again.
lassign [slow_setup] wns tns
puts [format "cts: slow setup WNS %.3f TNS %.3f ns before the design repair, %.3f and %.3f after it" $setup_wns $setup_tns $wns $tns]
set start [clock seconds]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence sizeup,swap,clone
lassign [slow_setup] wns tns
puts [format "cts: slow setup WNS %.3f TNS %.3f ns after the second setup repair, %d s" $wns $tns [expr {[clock seconds] - $start}]]

repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "cts: %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner \
        [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
        [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
report_common_depth "after repair" 100
report_gate_enables "after repair"
report_clock_skew
report_slew_pins "stage ends"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_drv.rpt

# The routed tree of run mend_route read up to 0.07 ns more at its far ends than this estimate,
# so the stage stops where a clock pin reads over 0.5 ns here, against the 0.6 ns clock limit.
set clock_slew_bar 0.5
set clock_slews {}
foreach pin [get_pins -of_objects [get_cells *]] {
    if {[llength [get_property $pin clocks]]} {
        lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
}
set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
puts [format "cts: %d clock pins, slew at most %.3f ns at %s" [llength $clock_slews] {*}[lindex $clock_slews 0]]
set clock_over 0
foreach item $clock_slews {
    if {[lindex $item 0] <= $clock_slew_bar} break
    puts [format "cts:   %s %.3f ns" [lindex $item 1] [lindex $item 0]]
    incr clock_over
}
if {$clock_over} {
    utl::error CTS 914 "$clock_over clock pins over $clock_slew_bar ns at the slow corner"
}

write_db $build/cts.odb
