source flow/settings.tcl
read_db $build/pdn.odb
read_constraints

# TIE CELLS
# Synthesis leaves one tie-high on the reset pins of every flop without a reset, some 5,000
# loads. Each load gets a tie of its own beside it.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
join_channel_fences

# MACRO FAN-OUT
source flow/fanout.tcl

# GLOBAL PLACEMENT
# A target density of 0.55 leaves room beside the macro pins and the port registers for the
# buffers that repair and hold fixing will add. Routability-driven placement, which served
# while the channel mouths overflowed, inflated the cells by 69% inside the fences and cost
# 0.6 ns of placed setup slack, so it is off. On the core of 2,304 x 1,538 um the placer's own
# grid of 128 x 128 bins stopped every run with GPL-0307 at about the 250th iteration: the
# channel fences' overflow crept up while the whole design's wirelength grew as it spread,
# which the placer reads as divergence. A grid of 256 x 256 bins of about 9 x 6 um placed it.
# The bank fences' regions stall at an overflow of 0.115 to 0.125 once the rest of the design has
# reached 0.1, and with the default target their density penalty then grows until the step length
# is lost (GPL-0305, after some 2,500 iterations, on the RTL of the fifth change). The target of
# 0.15 lies above that floor. The cells still left over the macro rows are moved below.
#
# SPINE BAND AT CHANNEL T
# The spine's north-south tracks are full at channel T's height, where the lookups' logic and
# both channel T mouths' east-west lines cross them. In run east_flush 76% of the detailed
# route's markers lay there, 7,283 of the spine's 7,325 markers after its eighth iteration between
# die y 640 and 840 um, and the route did not converge. During global placement only, a partial
# blockage of 80% over the spine's whole width from die y 640 to 860 um thins the cells there: the
# global placer counts it as fixed fill, so the band held 47% cell area after the tree against
# 56% (run band_80). It is removed before the detailed placer, which would read it as a full
# blockage and empty the band. The band's height is the markers' band of that run, not a
# derived figure, so it must still lie in the spine and span channel T's mouth.
set band_y0 640.0
set band_y1 860.0
set band_density 80
set spine_x0 0
set spine_x1 inf
set mouth_y0 0
set mouth_y1 inf
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match "u_bank0.*" [$inst getName]]} {
        set spine_x0 [expr {max($spine_x0, [$box xMax])}]
    } else {
        set spine_x1 [expr {min($spine_x1, [$box xMin])}]
    }
    # Channel T lies between the ECC row below and the tag row above.
    if {[string match "*u_ecc_*" [$inst getName]]} {
        set mouth_y0 [expr {max($mouth_y0, [$box yMax])}]
    } elseif {[string match "*u_tag.*" [$inst getName]]} {
        set mouth_y1 [expr {min($mouth_y1, [$box yMin])}]
    }
}
set dbu_per_um [$block getDbUnitsPerMicron]
set band_dbu_y0 [expr {round($band_y0 * $dbu_per_um)}]
set band_dbu_y1 [expr {round($band_y1 * $dbu_per_um)}]
if {$spine_x1 eq "inf" || $spine_x1 <= $spine_x0 || $band_dbu_y0 > $mouth_y0 || $band_dbu_y1 < $mouth_y1} {
    utl::error FLW 41 [format "spine band y %.2f-%.2f um does not span channel T (y %.2f-%.2f um) in a spine of x %.2f-%.2f um" \
        $band_y0 $band_y1 [expr {$mouth_y0 / double($dbu_per_um)}] [expr {$mouth_y1 / double($dbu_per_um)}] \
        [expr {$spine_x0 / double($dbu_per_um)}] [expr {$spine_x1 / double($dbu_per_um)}]]
}
set spine_band [odb::dbBlockage_create $block $spine_x0 $band_dbu_y0 $spine_x1 $band_dbu_y1]
$spine_band setMaxDensity $band_density
puts [format "place: spine band x %.2f-%.2f um, y %.2f-%.2f um at %d%% during global placement" \
    [expr {$spine_x0 / double($dbu_per_um)}] [expr {$spine_x1 / double($dbu_per_um)}] $band_y0 $band_y1 $band_density]
global_placement -timing_driven -density 0.55 -bin_grid_count 256 -overflow 0.15
odb::dbBlockage_destroy $spine_band

# SCAN CHAINS
source flow/stitch.tcl

# The fences have served once the cells are spread. The detailed placer often fails inside
# them, so they are removed before repair and legalizing.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# PORT BUFFERS
# scan_en and test_mode are held by case analysis in every mode, which buffer_ports skips.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $port] -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# CELLS OVER THE MACROS
# Global placement stops at an overflow near 0.2 (GPL-0999) and leaves some 3,300 cells over the
# macro rows, where no row lies. Legalizing then scattered each bank cone between the spine and
# the channels, up to 157 um, and cost the bank's SEL paths 4 ns. Each such cell is moved first
# to a spot beside the row, so that the repair judges a placement that legalizing keeps, and the
# channel exits are drawn from there. A bank's own cells go to one of its channels, and every
# other cell also to the band north or south of the stack, or the spine or west column beside
# the row. Each goes where its nets are shortest. Sent to the nearest channel, the lookup units'
# way select of int_released alternated between the north band and channel A of the odd bank,
# across the way-0 low row, four times on one path. The cells are placed a second time from
# their first spots, so that a chain that stood over a row follows its own first cells.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set macro_boxes {}
set bank_spans [dict create]
set stack_low inf
set stack_high -inf
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes $box
    set bank [macro_bank $inst]
    set low [expr {[$box xMin] / double($dbu)}]
    set high [expr {[$box xMax] / double($dbu)}]
    if {[dict exists $bank_spans $bank]} {
        lassign [dict get $bank_spans $bank] span_low span_high
        set low [expr {min($low, $span_low)}]
        set high [expr {max($high, $span_high)}]
    }
    dict set bank_spans $bank [list $low $high]
    set stack_low [expr {min($stack_low, [$box yMin] / double($dbu))}]
    set stack_high [expr {max($stack_high, [$box yMax] / double($dbu))}]
}

proc over_macro {inst} {
    upvar #0 macro_boxes macro_boxes halo halo dbu dbu
    set clearance [expr {round($halo * $dbu)}]
    set box [$inst getBBox]
    foreach macro $macro_boxes {
        if {[$box xMax] > [$macro xMin] - $clearance && [$box xMin] < [$macro xMax] + $clearance
            && [$box yMax] > [$macro yMin] - $clearance && [$box yMin] < [$macro yMax] + $clearance} {
            return 1
        }
    }
    return 0
}

# Spots for a cell of the given size that stands at x y (um, lower left) over a row of the bank,
# each as {kind x y}. Beside the rows the floorplan keeps the first 40 um of the spine free of
# cells, so a spot in the spine starts past that keep-out.
set edge_keepout 40.0
proc macro_exits {bank x y width height bank_cell} {
    upvar #0 bank_spans bank_spans channel_rows channel_rows halo halo stack_low stack_low stack_high stack_high \
        edge_keepout edge_keepout
    lassign [dict get $bank_spans $bank] span_low span_high
    set across [expr {min(max($x, $span_low), $span_high - $width)}]
    set spots {}
    dict for {channel rows} $channel_rows {
        lappend spots [list channel $across [expr {min(max($y, [dict get $rows bottom]), [dict get $rows top] - $height)}]]
    }
    if {$bank_cell} {
        return $spots
    }
    lappend spots [list band $across [expr {$stack_high + $halo}]] [list band $across [expr {$stack_low - $halo - $height}]]
    if {$bank == 0} {
        lappend spots [list side [expr {$span_high + $edge_keepout}] $y] [list side [expr {$span_low - $halo - $width}] $y]
    } else {
        lappend spots [list side [expr {$span_low - $edge_keepout - $width}] $y]
    }
    return $spots
}

# Box of a net's points {x y} as the route must run it. No track crosses a macro row, so a net
# with points in a channel and points elsewhere leaves by a mouth of the channel: the even bank's
# by the one that adds less, the odd bank's by the spine, since its channels end at the core edge. By half-perimeter alone, the cells of the memory-test
# read word that join the captures of channels A, B and T were set down in the even bank's
# channels T and A, and 35 of the 47 exits that fed channel T from its spine mouth came from
# channels A and B (rtl6_clock_routes).
proc routed_box {points} {
    upvar #0 bank_spans bank_spans channel_spans channel_spans
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set zones [lsort -unique [lmap point $points {macro_zone {*}$point}]]
    if {[llength $zones] < 2} {
        return [list $x0 $y0 $x1 $y1]
    }
    foreach zone $zones {
        if {![regexp {^([0-9])([A-Z])$} $zone -> bank channel]} continue
        lassign [dict get $bank_spans $bank] low high
        lassign [dict get $channel_spans $channel] bottom top
        set mouth [expr {$bank == 1 || max(0.0, $x0 - $low) <= max(0.0, $high - $x1) ? $low : $high}]
        set x0 [expr {min($x0, $mouth)}]
        set x1 [expr {max($x1, $mouth)}]
        set y0 [expr {min($y0, $top)}]
        set y1 [expr {max($y1, $bottom)}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# Length of the cell's nets with the cell's centre at x y (um), each by its routed box. A net of
# more than 32 pins, such as a clock gate's output or the scan enable, barely moves with one
# cell, so its box is taken once.
proc net_length {inst x y} {
    upvar #0 dbu dbu large_boxes large_boxes
    set length 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getITermCount] > 32} {
            if {![dict exists $large_boxes $net]} {
                set xs {}
                set ys {}
                foreach other [$net getITerms] {
                    lassign [$other getAvgXY] found other_x other_y
                    if {$found} {
                        lappend xs [expr {$other_x / $dbu}]
                        lappend ys [expr {$other_y / $dbu}]
                    }
                }
                dict set large_boxes $net [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
            }
            lassign [dict get $large_boxes $net] x0 y0 x1 y1
            set length [expr {$length + max($x1, $x) - min($x0, $x) + max($y1, $y) - min($y0, $y)}]
            continue
        }
        set points [list [list $x $y]]
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [$other getAvgXY] found other_x other_y
            if {!$found} continue
            lappend points [list [expr {$other_x / $dbu}] [expr {$other_y / $dbu}]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
        lassign [routed_box $points] x0 y0 x1 y1
        set length [expr {$length + $x1 - $x0 + $y1 - $y0}]
    }
    return $length
}

proc pull_off_macros {} {
    upvar #0 bank_spans bank_spans dbu dbu large_boxes large_boxes
    set large_boxes [dict create]
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![over_macro $inst]} continue
        set box [$inst getBBox]
        set x [expr {[$box xMin] / $dbu}]
        set y [expr {[$box yMin] / $dbu}]
        set width [expr {[$box getDX] / $dbu}]
        set height [expr {[$box getDY] / $dbu}]
        set bank [expr {$x + $width / 2 < ([lindex [dict get $bank_spans 0] 1] + [lindex [dict get $bank_spans 1] 0]) / 2 ? 0 : 1}]
        set bank_cell [string match "u_bank${bank}.*" [$inst getName]]
        lappend cells [list $inst [macro_exits $bank $x $y $width $height $bank_cell] $width $height]
    }
    set moved [dict create channel 0 band 0 side 0]
    foreach round {1 2} {
        foreach cell $cells {
            lassign $cell inst spots width height
            set best {}
            foreach spot $spots {
                lassign $spot kind x y
                set cost [net_length $inst [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $kind $x $y]
                }
            }
            lassign $best cost kind x y
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            if {$round == 2} {
                dict incr moved $kind
            }
        }
    }
    return [format "%d cells moved, %d into a channel, %d to the north or south band, %d beside the stack" \
        [llength $cells] [dict get $moved channel] [dict get $moved band] [dict get $moved side]]
}
puts "over macros: [pull_off_macros]"

# LOADS BACK INTO THEIR CHANNEL
# A buffer outside a channel that drives loads inside it, from a driver in that channel, takes
# its net out by a mouth and back in. In rtl6_clock_routes 11 of the 47 exits that fed the even
# bank's channel T from its spine mouth had a flop of channel T ahead of them, through a placement
# buffer in the spine. Such loads are joined to the net ahead of the buffers, and a buffer left
# without a load is removed.
proc point_zone {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [macro_zone [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc movable_buffer {inst} {
    return [expr {[string match "sg13g2_buf_*" [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc return_channel_loads {} {
    set block [ord::get_db_block]
    set moved 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0} continue
        set driver [net_driver $net]
        if {$driver eq {} || ![movable_buffer [$driver getInst]]} continue
        set own [point_zone $driver]
        set groups [dict create]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set zone [point_zone $iterm]
            if {$zone ne $own && [regexp {^[0-9][A-Z]$} $zone]} {
                dict lappend groups $zone $iterm
            }
        }
        if {[dict size $groups] == 0} continue

        # Drivers ahead of the buffer, through movable buffers
        set upstream {}
        set inst [$driver getInst]
        while {[movable_buffer $inst]} {
            set input_net [[$inst findITerm A] getNet]
            if {$input_net eq "NULL" || [$input_net getBTermCount] > 0} break
            set source [net_driver $input_net]
            if {$source eq {}} break
            lappend upstream [list $input_net [point_zone $source]]
            set inst [$source getInst]
        }
        dict for {zone iterms} $groups {
            foreach entry $upstream {
                lassign $entry input_net source_zone
                if {$source_zone ne $zone} continue
                foreach iterm $iterms {
                    $iterm disconnect
                    $iterm connect $input_net
                }
                incr moved [llength $iterms]
                incr nets
                break
            }
        }
    }

    # remove_buffers strips every buffer of the design when it is given no name.
    set removed 0
    for {set round 0} {$round < 8} {incr round} {
        set idle {}
        foreach inst [$block getInsts] {
            if {![movable_buffer $inst]} continue
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL" || ([$output getITermCount] == 1 && [$output getBTermCount] == 0)} {
                lappend idle [$inst getName]
            }
        }
        if {$idle eq {}} break
        remove_buffers {*}$idle
        incr removed [llength $idle]
    }
    return "$moved loads on $nets nets joined to their channel's driver, $removed buffers removed"
}
puts "channel loads: [return_channel_loads]"

# CHANNEL EXITS
# Each net that crosses a macro row is split at the channel mouths, so that its estimate runs
# out of the channel and back in as the route must.
set crossing [crossing_nets]
set exits 0
foreach net $crossing {
    incr exits [split_at_mouths $net]
}
puts "crossings: [llength $crossing] nets cross a macro row after global placement, $exits buffers at the channel mouths, [llength [crossing_nets]] cross after them"

# FAN-OUT TREES
# Timing-driven placement leaves each large fan-out with one or two levels of buffers at the
# driver, which serve its critical loads, and below them chains of buf_1 that each drive up to
# 7 loads and the next buffer, up to 11 deep. On every net of 64 loads or more, the buffers
# below the second level are replaced by a tree. Its loads are halved across the longer side
# until each part holds at most 8 within 150 um, with a buffer at the part's centre, and the
# buffers are grouped alike upward. A net that reaches a macro, a fixed buffer or a clock pin
# keeps its buffers, and so does a net from a port, such as scan_en.
proc tree_buffer {inst} {
    set name [$inst getName]
    return [expr {[string match "sg13g2_buf_*" [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"
        && ![string match "input*" $name] && ![string match "output*" $name]}]
}

proc tree_loads {net} {
    set buffers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_buffer $inst]} {
            lassign [tree_loads [[$inst findITerm X] getNet]] below_buffers below_loads
            lappend buffers $inst {*}$below_buffers
            lappend loads {*}$below_loads
        } else {
            lappend loads $iterm
        }
    }
    return [list $buffers $loads]
}

proc tree_outputs {output} {
    set outputs {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal] && [tree_buffer [$iterm getInst]]} {
            lappend outputs [[$iterm getInst] findITerm X]
        }
    }
    return $outputs
}

set block [ord::get_db_block]
set tree_roots {}
set chain_buffers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [tree_buffer [$driver getInst]]} continue
    lassign [tree_loads $net] buffers loads
    if {[llength $loads] < 64} continue
    set skip 0
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"
            || [sta::is_clock [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]} {
            set skip 1
        }
    }
    if {$skip} continue
    set outputs [concat {*}[lmap output [tree_outputs $driver] {tree_outputs $output}]]
    foreach output $outputs {
        lassign [tree_loads [$output getNet]] buffers loads
        if {[llength $loads] > 8 && $buffers ne {}} {
            lappend tree_roots $output
            lappend chain_buffers {*}[lmap buffer $buffers {$buffer getName}]
        }
    }
}
# remove_buffers strips every buffer of the design when it is given no name.
if {$chain_buffers ne {}} {
    remove_buffers {*}$chain_buffers
}

proc pin_location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Splits {iterm x y} items into parts of at most 8 within the span, cutting across the longer side.
proc split_loads {items span} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count == 1 || ($count <= 8 && $width + $height <= $span)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set parts [expr {max(2, ($count + 7) / 8)}]
    set first [expr {$count <= 8 ? $count / 2 : 8 * ($parts / 2)}]
    set sorted [lsort -real -index $axis $items]
    return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $span] [split_loads [lrange $sorted $first end] $span]]
}

# Above the first level, a buffer stands halfway between its part's centre and the point of
# the part's box nearest the root, so that the tree does not run out to a centre and back.
set tree_buffers 0
foreach root $tree_roots {
    set root_pin [sta::find_pin "[[$root getInst] getName]/[[$root getMTerm] getName]"]
    lassign [pin_location $root] root_x root_y
    set level 0
    set loads [lmap iterm [[$root getNet] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    while {[llength $loads] > 8} {
        set inputs {}
        foreach part [split_loads [lmap iterm $loads {concat [list $iterm] [pin_location $iterm]}] [lindex {150 300 1e9} [expr {min($level, 2)}]]] {
            if {[llength $part] == 1} {
                lappend inputs [lindex $part 0 0]
                continue
            }
            set xs [lmap item $part {lindex $item 1}]
            set ys [lmap item $part {lindex $item 2}]
            set x [expr {[tcl::mathop::+ 0.0 {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]}]
            if {$level > 0} {
                set x [expr {($x + min(max($root_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])) / 2}]
                set y [expr {($y + min(max($root_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])) / 2}]
            }
            set pins [lmap item $part {sta::find_pin "[[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName]"}]
            set buffer [insert_buffer -buffer_cell [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}] \
                -net [get_nets -of_objects $root_pin] -load_pins $pins -location [list $x $y] \
                -buffer_name fanout_tree -net_name fanout_tree_net]
            lappend inputs [[$block findInst [get_full_name $buffer]] findITerm A]
            incr tree_buffers
        }
        if {[llength $inputs] == [llength $loads]} break
        set loads $inputs
        incr level
    }
}
puts "fanout trees: [llength $chain_buffers] chain buffers removed, $tree_buffers buffers in [llength $tree_roots] trees"

# CELLS OVER THE MACROS
# A second pass takes the tree buffers that stand over a macro row.
puts "over macros: [pull_off_macros]"

# The cone audit and CI start from this database, with the trees in place.
global_connect
check_constraints $build/place_check_setup.rpt
write_db $build/global_place.odb
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} {
    exit
}

# TIMING REPAIR
# Both corners are loaded, so every repair holds at the slow and the fast views.
estimate_parasitics -placement

# scan_en and test_mode are constants under every mode's case analysis, so repair would leave
# their nets of some 5,600 scan enables unbuffered. They switch in test and the fanout limit
# binds there too, so their nets are repaired with the case analysis lifted.
# Design repair aims at two thirds of each slew limit (0.6 ns of 0.9 ns at slow), which the
# ECO revision must meet, and which leaves room for routes longer than their estimate.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 33
set_case_analysis 0 [get_ports {scan_en test_mode}]

# REPAIR CELLS OVER THE MACROS
# Repair buffers a net along its straight tree, so some of its buffers stand over the macro rows,
# and legalizing dropped each into the nearest channel row. In rtl6_clock_routes 103 of them
# stood in the even bank's channel T, most on nets from the bands and the west column with no
# pin there, and their nets ran across the macro rows with no exit. Every repair is therefore
# followed by the move of the cells over the macros and the split of the nets that cross a row.
# The split nets are repaired once more.
proc clear_macro_rows {label} {
    set moved [pull_off_macros]
    set returned [return_channel_loads]
    set crossing [crossing_nets]
    set exits 0
    foreach net $crossing {
        incr exits [split_at_mouths $net]
    }
    puts "over macros after $label: $moved; $returned; [llength $crossing] nets split by $exits buffers at the channel mouths"
}
clear_macro_rows "design repair"
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 33
set_case_analysis 0 [get_ports {scan_en test_mode}]
clear_macro_rows "second design repair"

# Setup repair runs without its rebuffering move, which strung up to 35 one-load buf_1 in
# series at one spot and only added delay once they were legalized. Long wires and large
# fan-outs are buffered by repair_design above and by the load split here.
estimate_parasitics -placement
set setup_moves unbuffer,sizeup,swap,clone,split
repair_timing -setup -repair_tns 100 -sequence $setup_moves
clear_macro_rows "setup repair"
detailed_placement

# Legalizing moves cells off their ideal spots, so setup is repaired once more.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -sequence $setup_moves
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair cells join the supply nets by the rules of the grid stage, and every cell must then
# reach the grid.
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/place_$net.rpt
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_wns -max
report_tns -max
foreach corner $::corners {
    report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {fanout cap slew} -digits 3 -sort_by_slack > $build/place_setup_$corner.rpt
    report_checks -path_delay max -corner $corner -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max 0 -format end > $build/place_violators_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt

# BUFFER CHAINS
# The longest series of buffers and inverters on the worst 100 paths, with the distance that
# it covers. A long series over a few microns is a chain that only adds delay. A path lists
# its pins from the endpoint back.
set block [ord::get_db_block]
set path_ends [lrange [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] 0 99]
set longest {}
set chained_paths 0
foreach path_end $path_ends {
    set series {}
    set path_longest 0
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} continue
        set cell [[$pin instance] liberty_cell]
        if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            lappend series [$block findInst [get_full_name [$pin instance]]]
            set path_longest [expr {max($path_longest, [llength $series])}]
            if {[llength $series] > [llength $longest]} {
                set longest $series
            }
        } else {
            set series {}
        }
    }
    if {$path_longest >= 4} {
        incr chained_paths
    }
}
if {$longest eq {}} {
    puts "chains: no buffer or inverter on the worst [llength $path_ends] paths"
} else {
    set xs {}
    set ys {}
    foreach inst $longest {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    puts [format "chains: longest series on the worst %d paths %d cells (%s to %s) over %.0f um, %d paths with 4 or more" \
        [llength $path_ends] [llength $longest] [[lindex $longest end] getName] [[lindex $longest 0] getName] $span $chained_paths]
}

# CROSSINGS LEFT
set exits_left 0
foreach inst [$block getInsts] {
    if {[string match "channel_exit_*" [$inst getName]]} {
        incr exits_left
    }
}
puts "crossings: [llength [crossing_nets]] nets cross a macro row in the placed database, $exits_left channel exit buffers left"

# The mouth and pin buffers are firm only through this stage's repair. Left firm, one that the
# tree stage sized in place grew into a firm tree buffer beside it, which legalization could not
# mend (DPL-0033).
set released 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"
        && [regexp {^(channel_exit|macro_fanout|macro_pin|memory_test_root)_} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "place: $released firm buffers released for the later stages"

write_db $build/place.odb
write_def $build/place.def
