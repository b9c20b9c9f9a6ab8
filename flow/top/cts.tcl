# Clock trees of the top, then setup repair at SS and hold repair at FF

set top_corners {SS FF}
source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/scan.tcl

read_db $::env(TOP_BUILD)/placed.odb
read_sdc_strict $::env(TOP_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -signal -layers {M6 M7}
layout_repair_settings

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_cell BUFx16f_ASAP7_75t_L

proc micron_of {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# A buffer of the tree at a given place, driving the given instance pins. It is fixed at once on the nearest
# free sites of the row under that place, so that the legalization after the tree moves the logic out of its
# way instead of moving the buffer: in a full channel it would otherwise be pushed tens of microns along the
# channel, and one branch of the H-tree would come out far longer than its twin.
proc tree_buffer {name location loads} {
    set pins [lmap load $loads { get_pins $load }]
    set buffer [insert_buffer -buffer_cell $::clock_cell -load_pins $pins -location $location -buffer_name $name \
        -net_name $name]
    fix_on_row [[ord::get_db_block] findInst [get_full_name $buffer]] {*}$location
    return $buffer
}

# Place an instance with its centre as near (x, y) in um as the rows there allow, clear of every fixed or
# firm instance, and hold it there. The row under the place is tried first, then the rows above and below it
# in turn.
proc fix_on_row {inst x y} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set target_x [expr {round($x * $dbu) - $width / 2}]
    set target_y [expr {round($y * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$target_x < [$box xMin] || $target_x + $width > [$box xMax]} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend rows [list [expr {abs($centre - $target_y)}] $row]
    }
    set obstacles {}
    foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        set other_box [$other getBBox]
        lappend obstacles [list [$other_box xMin] [$other_box xMax] [$other_box yMin] [$other_box yMax]]
    }
    foreach entry [lrange [lsort -integer -index 0 $rows] 0 19] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_y [$box yMin]
        set row_top [$box yMax]
        set base [expr {[$box xMin] + (($target_x - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 200} {incr step} {
            set left [expr {$base + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
            if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
            set clear 1
            foreach span $obstacles {
                lassign $span x0 x1 y0 y1
                if {$left < $x1 && $left + $width > $x0 && $row_y < $y1 && $row_top > $y0} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                $inst setOrient [$row getOrient]
                $inst setLocation $left $row_y
                $inst setPlacementStatus FIRM
                set moved [expr {hypot($left + $width / 2 - $target_x - $width / 2, $row_y - $target_y) / double($dbu)}]
                if {$moved > 5.0} {
                    puts [format "cts: %s placed %.1f um from %.2f %.2f" [$inst getName] $moved $x $y]
                }
                return
            }
        }
    }
    error "cts: no free sites for [$inst getName] near $x $y"
}

proc cell_name {cell} {
    get_full_name $cell
}

# Bank H-tree
# The eight clock pins sit at the middle of the banks' north edges: the upper row's in the north strip, the
# lower row's in the channel between the rows. Their centroid falls in the channel between banks 1 and 2,
# at mid height of the upper row. From there the tree branches east and west to the channels between
# banks 0 and 1 and between 2 and 3, then up to the north strip and down to the row channel, and each of
# those four buffers drives the two clock pins on either side of it. Every branch of a level has the same
# length to within 3 um, and every branch point lies in a channel or a strip.
set pins {}
foreach iterm [bank_clock_iterms] {
    lassign [iterm_centre $iterm] x y
    lappend pins [list $x $y "[[$iterm getInst] getName]/clk"]
}
set xs [lsort -real -unique [lmap pin $pins { lindex $pin 0 }]]
set ys [lsort -real -unique [lmap pin $pins { lindex $pin 1 }]]
if {[llength $xs] != 4 || [llength $ys] != 2} {
    error "cts: the banks' clock pins do not form two rows of four ($xs / $ys)"
}
set centre_x [expr {([lindex $xs 0] + [lindex $xs 3]) / 2.0}]
set centre_y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2.0}]

# The level-two buffers stand one row above the pins, outside the banks' halo.
set above 2.2
set level_one {}
foreach side {west east} columns {{0 1} {2 3}} {
    set x [expr {([lindex $xs [lindex $columns 0]] + [lindex $xs [lindex $columns 1]]) / 2.0}]
    set level_two {}
    foreach row {lower upper} y $ys {
        set loads [lmap pin $pins {
            if {[lindex $pin 1] != $y || [lsearch -real $xs [lindex $pin 0]] ni $columns} continue
            lindex $pin 2
        }]
        set buffer [tree_buffer clk_h2_${side}_${row} [list $x [expr {$y + $above}]] $loads]
        lappend level_two "[cell_name $buffer]/A"
    }
    set buffer [tree_buffer clk_h1_${side} [list $x $centre_y] $level_two]
    lappend level_one "[cell_name $buffer]/A"
}
set centre [tree_buffer clk_h0 [list $centre_x $centre_y] $level_one]
puts [format "cts: bank H-tree rooted at %.2f %.2f, pins at x %s and y %s" $centre_x $centre_y $xs $ys]

# Clock gates beside their registers
# Placement left many clock gates near the middle of the north strip, and timing-driven placement spreads
# the registers of some gates over much of the die: the 259 fill registers of the L2 link reach from the
# east end of the south strip to the north strip, and the S2 registers of the lower banks lie partly in
# the strips and partly in the side margins. A tree from one gate over such a spread came out 370 ps
# deeper than the others. So the registers of each gate are grouped into squares of 80 um, a group of
# fewer than four joins the nearest group of four or more if that lies within 80 um, and every group but
# the first gets a copy of the gate. Small groups once joined each other in a row, and a few stray
# registers stretched one gate's tree from the south strip to the east margin, 200 ps deep. Each
# gate then stands at the centre of its registers. The copies share the gate's clock, enable and test
# enable, so the logic is unchanged.
proc centre {members} {
    set count [llength $members]
    list [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / $count}]
}
set square [expr {round(80.0 * $dbu)}]
set copies 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set groups [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups [list [expr {$x / $square}] [expr {$y / $square}]] [list $iterm $x $y]
    }
    if {![dict size $groups]} continue
    foreach key [dict keys $groups] {
        set members [dict get $groups $key]
        if {[llength $members] >= 4 || [dict size $groups] == 1} continue
        lassign [centre $members] x y
        set best ""
        set nearest 0
        dict for {other others} $groups {
            if {[llength $others] < 4} continue
            lassign [centre $others] ox oy
            set distance [expr {hypot($ox - $x, $oy - $y)}]
            if {$best eq "" || $distance < $nearest} {
                set best $other
                set nearest $distance
            }
        }
        if {$best ne "" && $nearest <= $square} {
            dict unset groups $key
            dict lappend groups $best {*}$members
        }
    }
    set index 0
    dict for {key members} $groups {
        lassign [centre $members] x y
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block $master "[$inst getName]_copy$index"]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set gated [odb::dbNet_create $block "[$net getName]_copy$index"]
            [$gate findITerm GCLK] connect $gated
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $gated
            }
            incr copies
        }
        $gate setLocation [expr {round($x)}] [expr {round($y)}]
        $gate setPlacementStatus PLACED
        incr index
    }
}
global_connect
kit_placement_padding
detailed_placement
puts "cts: clock gates at their registers, $copies copies for registers more than 80 um apart"

# Trees behind the clock gates
# The tree builder is given every net behind a clock gate first, which it would otherwise leave as it is.
# The gates are then grouped by the depth of their own trees, and the register taps are built for those
# groups in a second pass.
proc gated_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend nets [$net getName]
        }
    }
    return $nets
}
# The trees and every later repair take whole-drive cells only, since the coming kit update removes every
# cell of a fractional drive (xp33, xp5, xp67 and so on), the HB delay cells among them. Two HB1xp67 leaf
# buffers of release 1.0's tree had to be changed by the ECO.
set_dont_use [get_lib_cells *xp*]
set gated [gated_nets]
clock_tree_synthesis -clk_nets $gated {*}[tool_option PNR_TREE_SKEW 20] {*}[tool_option PNR_TREE_BUFFERS]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

proc pin_latency {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "cts: no arrival of $clock at $pin"
    }
    expr {($early + $late) / 2.0}
}

# Depth at SS of a gate's tree, from its output to the mean of a sample of its registers. It is taken from the
# output because the gates' clock pins still hang on the unbuffered port net here, whose slew would add a
# delay to the gate that the finished tree will not have.
proc gate_depth {gate clock} {
    set inst [[ord::get_db_block] findInst $gate]
    set front [list [[$inst findITerm GCLK] getNet]]
    set registers {}
    while {[llength $front] && [llength $registers] < 16} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                lappend front [[$load findITerm Y] getNet]
            } else {
                lappend registers "[$load getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers { pin_latency $pin $clock SS }]] / [llength $registers]}]
    expr {$mean - [pin_latency $gate/GCLK $clock SS]}
}

# Register taps
# The top's own sinks of clk (registers and clock gates) are grouped by place. The middle of the row
# channel divides them between the north and the south strip, and the middles of the column channels
# divide each strip into four segments, one over each column of banks. Registers in the west margin join
# the segment beside them. The east margin beside the banks, where the L2 link's registers climb, is a
# zone of its own: hung on the south strip, its gates sat 100 to 160 um up the margin from their taps and
# came out 20 to 50 ps late, most of it wire, so they were late at FF even where they were on time at SS.
# Within a zone the gates are classed by the depth of their own trees in steps of 15 ps, the ungated
# registers make one more class, and each class gets a tap at the centre of its sinks. The AXI registers,
# at the west end of the north strip, keep their taps by the clk_axi pin.
proc clock_sinks {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }
}

proc micron_box {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { micron_of $value }
}

set bank_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "scache_bank"} {
        lappend bank_boxes [micron_box [$inst getBBox]]
    }
}
set bank_bottoms [lsort -real -unique [lmap box $bank_boxes { lindex $box 1 }]]
set banks_right [tcl::mathfunc::max {*}[lmap box $bank_boxes { lindex $box 2 }]]
set bank_tops [lsort -real -unique [lmap box $bank_boxes { lindex $box 3 }]]
lassign [micron_box [$block getCoreArea]] core_left core_bottom core_right core_top
set split_y [expr {([lindex $bank_tops 0] + [lindex $bank_bottoms end]) / 2.0}]
set north_y [expr {([lindex $bank_tops end] + $core_top) / 2.0}]
set south_y [expr {($core_bottom + [lindex $bank_bottoms 0]) / 2.0}]
set segment_edges [list [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}] $centre_x \
    [expr {([lindex $xs 2] + [lindex $xs 3]) / 2.0}]]

proc zone_of {x y} {
    if {$x > $::banks_right && $y > [lindex $::bank_bottoms 0] && $y < [lindex $::bank_tops end]} {
        return e
    }
    set segment 0
    foreach edge $::segment_edges {
        if {$x > $edge} {
            incr segment
        }
    }
    string cat [expr {$y > $::split_y ? "n" : "s"}] $segment
}

proc sink_centre {sink} {
    lassign [micron_box [[[ord::get_db_block] findInst [file dirname $sink]] getBBox]] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# A place off the banks: a point over a bank moves to the nearest of its edges, 1.5 um outside the halo.
proc off_banks {x y} {
    foreach box $::bank_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 - 1.08 || $x >= $x1 + 1.08 || $y <= $y0 - 1.08 || $y >= $y1 + 1.08} continue
        set moves [list [list [expr {$x - $x0 + 2.6}] [expr {$x0 - 2.6}] $y] \
                       [list [expr {$x1 + 2.6 - $x}] [expr {$x1 + 2.6}] $y] \
                       [list [expr {$y - $y0 + 2.6}] $x [expr {$y0 - 2.6}]] \
                       [list [expr {$y1 + 2.6 - $y}] $x [expr {$y1 + 2.6}]]]
        lassign [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2] x y
    }
    list [expr {min(max($x, $::core_left + 1.0), $::core_right - 1.0)}] \
        [expr {min(max($y, $::core_bottom + 1.0), $::core_top - 1.0)}]
}

proc tap_classes {port clock} {
    set classes [dict create]
    foreach sink [clock_sinks $port] {
        set cell [file dirname $sink]
        if {[string match clk_* $cell]} continue
        if {$port eq "clk"} {
            set zone [zone_of {*}[sink_centre $sink]]
        } else {
            set zone w
        }
        if {[string match ICG* [get_property [get_cells $cell] ref_name]]} {
            set class g[expr {int([gate_depth $cell $clock] / 15.0)}]
        } else {
            set class r
        }
        dict lappend classes ${zone}_$class $sink
    }
    return [split_classes $classes]
}

# A class whose sinks lie in groups more than 40 um apart along its strip gets a tap for each group. One tap's tree over two such groups, 90 um apart in the south strip, came out
# balanced at SS and 10 ps late at FF, since its long wires do not speed up with the cells.
proc split_classes {classes} {
    set split [dict create]
    dict for {key sinks} $classes {
        if {![regexp {^[ns][0-9]_} $key]} {
            dict set split $key $sinks
            continue
        }
        set placed [lsort -real -index 0 [lmap sink $sinks { list [lindex [sink_centre $sink] 0] $sink }]]
        set part 0
        set last ""
        foreach item $placed {
            lassign $item along sink
            if {$last ne "" && $along - $last > 40.0} {
                incr part
            }
            set last $along
            dict lappend split [expr {$part ? "${key}_$part" : $key}] $sink
        }
    }
    return $split
}

proc centre_of_sinks {sinks} {
    set points [lmap sink $sinks { sink_centre $sink }]
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}

set clock_port [[$block findBTerm clk] getBBox]
set root_x [expr {[micron_of [$clock_port xMax]] + 2.5}]
set axi_y [micron_of [[[$block findBTerm clk_axi] getBBox] yMax]]
set taps [dict create]
set zone_taps [dict create]
foreach port {clk clk_axi} {
    dict for {key sinks} [tap_classes $port $port] {
        if {$port eq "clk"} {
            lassign [off_banks {*}[centre_of_sinks $sinks]] x y
        } else {
            lassign [list $root_x $axi_y] x y
        }
        set tap [cell_name [tree_buffer ${port}_tap_${key}_ [list $x $y] $sinks]]
        dict lappend taps $port $tap
        dict lappend zone_taps [lindex [split $key _] 0] $tap
        puts [format "cts: %s tap %s with %d sinks at %.2f %.2f" $port $key [llength $sinks] $x $y]
    }
}

# Strip trunks
# The taps of each strip hang on a trunk along it. A buffer at the middle of the strip, over the middle
# channel, starts a run towards each half, which ends over the channel between the half's two columns, and
# every tap hangs on the buffer of its strip's trunk nearest to it: the middle one, a repeater of a run or
# the buffer at a run's end. The two strip buffers and the banks' H-tree are fed from one buffer beside the
# H-tree's root, which the clock root on the west edge drives.
#
# Every straight run of the trunks gets a repeater at least every 35 um. A long run is mostly wire delay,
# which stays the same from SS to FF while the cells speed up: with one repeater on the 236 um run to the
# south strip, the south taps, balanced at SS, came out 16 ps later than the north ones at FF, and with one
# every 50 um a repeater stage still took 0.65 of its SS delay at FF against 0.57 for a delay buffer. With
# the repeaters, the runs are mostly cell delay, as are the delay chains of the north taps.
set run_spacing 35.0
proc run_points {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set count [expr {int(ceil(hypot($x1 - $x0, $y1 - $y0) / $::run_spacing)) - 1}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * $i / ($count + 1.0)}] \
            [expr {$y0 + ($y1 - $y0) * $i / ($count + 1.0)}]]
    }
    return $points
}

proc repeated_run {name from to pin} {
    set points [run_points $from $to]
    for {set i [llength $points]} {$i >= 1} {incr i -1} {
        set pin "[cell_name [tree_buffer ${name}_${i}_ [lindex $points [expr {$i - 1}]] [list $pin]]]/A"
    }
    return $pin
}

# A tap more than 35 um from the buffer that drives it gets repeaters on its run too. Without them the
# second segment's taps of the south-west half, 45 to 130 um from its buffer, came out 13 to 17 ps late at
# FF when balanced at SS.
proc tap_loads {taps x y} {
    lmap tap $taps {
        set inst [[ord::get_db_block] findInst $tap]
        lassign [iterm_centre [$inst findITerm A]] tap_x tap_y
        repeated_run clk_taprun_[string range $tap 8 end] [list $x $y] [list $tap_x $tap_y] $tap/A
    }
}

# A trunk from a buffer at start through runs to each of ends (a list of name, x, y), with each tap on the
# trunk's buffer nearest to it. A run stops at the last buffer that has a tap, and a run with none is left
# out. Returns the input pin of the buffer at start. Hung at the end of a half's run, the taps of a strip's
# middle segments sat up to 107 um from it and came out late, one group 25 ps past every other tap at both
# corners, since the run to it could not be cut below the repeaters that it needed.
proc tap_trunk {name start ends taps} {
    set points [list [list start {*}$start]]
    foreach end $ends {
        lassign $end label x y
        set index 0
        foreach point [run_points $start [list $x $y]] {
            lappend points [list ${label}_run_[incr index] {*}$point]
        }
        lappend points [list $label $x $y]
    }
    set attached [dict create]
    foreach tap $taps {
        lassign [iterm_centre [[[ord::get_db_block] findInst $tap] findITerm A]] tap_x tap_y
        set best ""
        foreach point $points {
            lassign $point label x y
            set distance [expr {hypot($tap_x - $x, $tap_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $label
                set best_distance $distance
            }
        }
        dict lappend attached $best $tap
    }
    set branches {}
    foreach end $ends {
        lassign $end label
        set run [lmap point $points {
            if {[lindex $point 0] ne $label && ![string match ${label}_run_* [lindex $point 0]]} continue
            set point
        }]
        while {[llength $run] && ![dict exists $attached [lindex $run end 0]]} {
            set run [lrange $run 0 end-1]
        }
        set pin ""
        for {set i [expr {[llength $run] - 1}]} {$i >= 0} {incr i -1} {
            lassign [lindex $run $i] label x y
            set loads [expr {$pin eq "" ? {} : [list $pin]}]
            if {[dict exists $attached $label]} {
                lappend loads {*}[tap_loads [dict get $attached $label] $x $y]
            }
            set pin "[cell_name [tree_buffer ${name}_${label}_ [list $x $y] $loads]]/A"
        }
        if {$pin ne ""} {
            lappend branches $pin
        }
    }
    set loads $branches
    if {[dict exists $attached start]} {
        lappend loads {*}[tap_loads [dict get $attached start] {*}$start]
    }
    puts [format "cts: %s trunk with %s" $name [join [lmap {label list} $attached { format "%s %d" $label [llength $list] }] ", "]]
    return "[cell_name [tree_buffer ${name}_trunk_ $start $loads]]/A"
}

set trunks {}
foreach strip {n s} y [list $north_y $south_y] name {north south} {
    set strip_taps {}
    foreach segment {0 1 2 3} {
        if {[dict exists $zone_taps $strip$segment]} {
            lappend strip_taps {*}[dict get $zone_taps $strip$segment]
        }
    }
    if {![llength $strip_taps]} continue
    set trunk [tap_trunk clk_${name} [list $centre_x $y] \
        [list [list west [lindex $segment_edges 0] $y] [list east [lindex $segment_edges 2] $y]] $strip_taps]
    lappend trunks [repeated_run clk_${name}_feed [list $centre_x $centre_y] [list $centre_x $y] $trunk]
}
# East margin feed
# The east margin's taps hang on a trunk that starts at the margin's end of the row channel and runs up and
# down the margin as far as its taps lie, fed by a run from the middle column channel and along the row
# channel from the spine. That run comes in ahead of the strips' taps, so that the balance gives the east
# taps delay chains of cell delay like every other tap.
if {[dict exists $zone_taps e]} {
    set east_x [expr {($banks_right + $core_right) / 2.0}]
    set east_taps [dict get $zone_taps e]
    set tap_ys [lmap tap $east_taps { lindex [iterm_centre [[$block findInst $tap] findITerm A]] 1 }]
    set ends {}
    if {[tcl::mathfunc::max {*}$tap_ys] > $split_y + $run_spacing / 2.0} {
        lappend ends [list up $east_x [tcl::mathfunc::max {*}$tap_ys]]
    }
    if {[tcl::mathfunc::min {*}$tap_ys] < $split_y - $run_spacing / 2.0} {
        lappend ends [list down $east_x [tcl::mathfunc::min {*}$tap_ys]]
    }
    set pin [tap_trunk clk_east [list $east_x $split_y] $ends $east_taps]
    set pin [repeated_run clk_east_channel [list $centre_x $split_y] [list $east_x $split_y] $pin]
    set pin "[cell_name [tree_buffer clk_east_corner_ [list $centre_x $split_y] [list $pin]]]/A"
    lappend trunks [repeated_run clk_east_feed [list $centre_x $centre_y] [list $centre_x $split_y] $pin]
    puts [format "cts: east margin feed at x %.2f with %d taps" $east_x [llength [dict get $zone_taps e]]]
}
set spine [tree_buffer clk_spine_ [list [expr {$centre_x - 3.0}] $centre_y] \
    [concat [list "[cell_name $centre]/A"] $trunks]]
set root [tree_buffer clk_root [list $root_x $centre_y] [list "[cell_name $spine]/A"]]

# Trees of the taps
set tap_nets [lmap tap [concat {*}[dict values $taps]] {
    [[[$block findInst $tap] findITerm Y] getNet] getName
}]
clock_tree_synthesis -clk_nets $tap_nets {*}[tool_option PNR_TREE_SKEW 20] {*}[tool_option PNR_TREE_BUFFERS]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Spread of the register arrivals of a clock at a corner: earliest, mean and latest
proc arrival_spread {clock corner} {
    set times [dict values [dict get [::clock_arrival::sinks $clock] $corner]]
    list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]
}
foreach clock {clk clk_axi} {
    puts [format "cts: %s registers from %.1f over %.1f to %.1f ps at SS" $clock {*}[arrival_spread $clock SS]]
}
foreach cell [get_cells {clk_root* clk_spine_* clk_north_* clk_south_* clk_east_* clk_h*}] {
    puts [format "cts: %s output at %.1f ps at SS" [get_full_name $cell] \
        [pin_latency [get_full_name $cell]/Y clk SS]]
}

# Balance on global routes
# A bank's registers are clocked its insertion delay after its clock pin, so the top's registers are to be
# clocked that much after the mean arrival at the banks' pins, at SS. The insertion is the latest clock
# tree path of the bank's released SS view (setup.tcl says why), read at the slew of the banks' clock
# pins. The taps are balanced on global routes, since placement estimates read the long trunk and H-tree
# wires apart from their routes by up to 40 ps. In each round every tap whose registers come early gets as
# many buffers ahead of it as its lag is worth, and the H-tree's root gets them where the banks come early.
proc bank_pin_mean {corner} {
    set times [lmap iterm [bank_clock_iterms] { pin_latency "[[$iterm getInst] getName]/clk" clk $corner }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc view_insertion {corner slew} {
    set file [open $::env(BANK_VIEWS)/scache_bank_${corner}.lib]
    set text [read $file]
    close $file
    set values {}
    foreach kind {max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $text -> template table]} {
            error "cts: no $kind in the bank's $corner view"
        }
        set head [string first "lu_table_template($template)" $text]
        if {$head < 0 || ![regexp -start $head {index_1\("([^"]+)"} $text -> index]} {
            error "cts: no index of $template in the bank's $corner view"
        }
        lappend values [interpolate [split $index ,] [split $table ,] $slew]
    }
    lindex $values 0
}

proc interpolate {points values at} {
    set last [expr {[llength $points] - 2}]
    for {set i 0} {$i < $last && $at > [lindex $points [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $points $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

proc bank_slew {} {
    set slews [lmap pin [bank_clock_pins] { get_property $pin slew_max_rise }]
    expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}
}

proc bank_target {corner} {
    expr {[bank_pin_mean $corner] + [view_insertion $corner [bank_slew]] - $::bank_view_lead}
}

# Every register clock pin below a tap, through buffers, inverters and clock gates
proc tap_registers {tap} {
    set registers {}
    set front [list [[[[ord::get_db_block] findInst $tap] findITerm Y] getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend front [[$load findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend front [[$load findITerm GCLK] getNet]
            } else {
                lappend registers "[$load getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $registers
}

proc tap_mean {tap clock corner} {
    set registers [dict get $::tap_members $tap]
    expr {[tcl::mathop::+ {*}[lmap pin $registers { pin_latency $pin $clock $corner }]] / [llength $registers]}
}

# Buffers ahead of a pin, beside it, held in place
proc delay_buffers {load name count} {
    set db_pin [sta::sta_to_db_pin [get_pins $load]]
    lassign [iterm_centre $db_pin] x y
    set added {}
    for {set i 0} {$i < $count} {incr i} {
        set buffer [get_full_name [insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $load] \
            -location [list $x $y] -buffer_name ${name}_ -net_name ${name}_]]
        lappend added $buffer
        set load $buffer/A
    }
    return $added
}

# The latest tap mean. Every tap is raised to it: release 1.1 left the taps above the mean below which nine
# tenths of the registers are clocked late, and once the east margin's fill and response registers (295)
# were among them, they stood 25 ps past the others at FF and their inputs from l2_rsp_data missed hold by
# 74 ps, more than the repair could give within their setup budget.
proc late_tap_mean {means} {
    tcl::mathfunc::max {*}[lmap {tap entry} $means { lindex $entry 1 }]
}

set tap_members [dict create]
dict for {clock names} $taps {
    foreach tap $names {
        dict set tap_members $tap [tap_registers $tap]
    }
}
file mkdir $::env(TOP_BUILD)/reports
kit_placement_padding
detailed_placement
global_route -allow_congestion -congestion_report_file $::env(TOP_BUILD)/reports/cts_congestion.rpt
estimate_parasitics -global_routing
set chains {}
set gains [dict create]
set plan {}
for {set round 1} {$round <= 5} {incr round} {
    set bank [bank_target SS]
    set means [dict create]
    dict for {clock names} $taps {
        foreach tap $names {
            dict set means $tap [list $clock [tap_mean $tap $clock SS]]
        }
    }
    if {$round == 1} {
        set target [expr {max($bank, [late_tap_mean $means])}]
        foreach cell [get_cells {clk_root* clk_spine_* clk_north_* clk_south_* clk_east_* clk_h*}] {
            puts [format "cts: %s output at %.1f ps at SS on global routes" [get_full_name $cell] \
                [pin_latency [get_full_name $cell]/Y clk SS]]
        }
    }
    # What each chain gained per buffer in the last round sets its step in this one.
    set now [dict create]
    dict for {tap entry} $means {
        dict set now $tap/A [lindex $entry 1]
    }
    dict set now "[cell_name $centre]/A" $bank
    foreach {pin name count before} $plan {
        set gain [expr {([dict get $now $pin] - $before) / $count}]
        if {$gain > 4.0} {
            dict set gains $pin $gain
        }
    }
    set plan {}
    dict for {pin mean} $now {
        set step [expr {[dict exists $gains $pin] ? [dict get $gains $pin] : 15.0}]
        set count [expr {int(round(($target - $mean) / $step))}]
        if {$count > 0} {
            set name [expr {[string match clk_h0* $pin] ? "clk_bank_delay" : "[file dirname $pin]_delay"}]
            lappend plan $pin $name $count $mean
        }
    }
    if {$round == 1} {
        dict for {tap entry} $means {
            puts [format "cts: tap %s, %d registers at %.1f ps at SS" $tap [llength [dict get $::tap_members $tap]] \
                [lindex $entry 1]]
        }
    }
    puts [format "cts: round %d, banks at %.1f, taps from %.1f to %.1f ps at SS, %d buffers to add" $round $bank \
        [tcl::mathfunc::min {*}[lmap {tap entry} $means { lindex $entry 1 }]] $target \
        [tcl::mathop::+ 0 {*}[lmap {pin name count mean} $plan { set count }]]]
    if {![llength $plan]} break
    global_route -start_incremental
    set added {}
    foreach {pin name count mean} $plan {
        lappend added {*}[delay_buffers $pin $name $count]
    }
    kit_placement_padding
    detailed_placement
    foreach buffer $added {
        [$block findInst $buffer] setPlacementStatus FIRM
    }
    lappend chains {*}$added
    global_route -end_incremental
    estimate_parasitics -global_routing
}
puts [format "cts: taps and banks balanced at %.1f ps with %d delay buffers" $target [llength $chains]]

# Hand-placed cells stay where they are, and no repair resizes or removes them.
set hand_placed [get_cells {clk_h* clk_root* clk_spine_* clk_north_* clk_south_* clk_east_* clk_taprun_* clk_tap_* clk_axi_tap_* clk_bank_delay_*}]
foreach cell $hand_placed {
    [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}
set_dont_touch $hand_placed
foreach clock {clk clk_axi} {
    puts [format "cts: %s registers from %.1f over %.1f to %.1f ps at SS on global routes" $clock \
        {*}[arrival_spread $clock SS]]
}
puts [format "cts: banks' registers at %.1f ps at SS, %.1f ps at FF on global routes" [bank_target SS] \
    [bank_target FF]]
estimate_parasitics -placement

# Buffers ahead of the given pins, next to the first of them, until gap (a command that gives the time
# still missing, in ps) is met to within half a buffer's delay. Returns the buffers added.
proc delay_chain {loads name gap} {
    set first [sta::sta_to_db_pin [get_pins [lindex $loads 0]]]
    lassign [iterm_centre $first] x y
    set added {}
    set step 0.0
    set missing [{*}$gap]
    while {$missing > $step / 2.0} {
        set count [expr {$step > 0 ? max(1, round($missing / $step)) : 1}]
        set before $missing
        for {set i 0} {$i < $count} {incr i} {
            set buffer ${name}_[llength $added]
            set head [get_full_name [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $loads] \
                -location [list $x $y] -buffer_name $buffer -net_name $buffer]]
            lappend added $head
            set loads [list $head/A]
        }
        estimate_parasitics -placement
        set missing [{*}$gap]
        if {$before - $missing <= 0} {
            error "cts: delay buffers ahead of $head gained nothing"
        }
        set step [expr {($before - $missing) / $count}]
    }
    return $added
}
# Later clock for the sweep's line count
# u_l2_link.line_written compares each bank's write-back line with that bank's last line, 15 gates behind
# the banks' wb_line outputs. Sign-off read it 56 ps and, with more margin in the repairs, 23 ps short at
# SS, while its own outputs into the sweep's line count keep over 200 ps and its hold at FF 47 ps. Its
# clock pin gets a chain of buffers of its own, 45 ps later at SS.
set skewed [get_full_name [get_pins -of_objects [get_cells u_l2_link.line_written*] -filter "name == CLK"]]
set skew_target [expr {[pin_latency $skewed clk SS] + 45.0}]
proc skew_gap {} {
    expr {$::skew_target - [pin_latency $::skewed clk SS]}
}
set skew_chain [delay_chain [list $skewed] clk_skew_line_written skew_gap]
kit_placement_padding
detailed_placement
foreach cell [get_cells $skew_chain] {
    [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}
set_dont_touch [get_cells $skew_chain]
puts [format "cts: %s clocked %.1f ps later with %d buffers" $skewed \
    [expr {[pin_latency $skewed clk SS] - $skew_target + 45.0}] [llength $skew_chain]]

# Constraints again, so that the port budgets count from the tree's mean arrival
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan order by clock leaf
# The chains were stitched by location before the tree existed. Reordered by leaf net, nearly every shift
# path stays within one leaf and needs no hold buffer.
set scan_width [llength [get_ports scan_in*]]
set top_chains [lmap offset {8 7 6 5 4 3 2 1} { expr {$scan_width - $offset} }]
scan_check_chains $top_chains
scan_order_by_clock $top_chains
scan_lockups $top_chains
scan_check_chains $top_chains
estimate_parasitics -placement

# Setup repair
# On placement estimates, which read the short nets of the strips faster than they route. The repair on
# global routes in the next stage closes most of that. Hold waits for the routed and extracted clocks:
# buffers put in here and on global routes stayed where they were after the later balances, and some
# inputs kept 30 ps more hold delay than their final clocks needed.
repair_timing -setup
kit_placement_padding
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Checks
check_macros
check_supplies

# Reports
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > $reports/cts_hold.rpt
foreach corner {SS FF} {
    puts [format "cts: %s worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
foreach clock {clk clk_axi} {
    puts [format "cts: %s mean register arrival %.1f ps at SS, %.1f ps at FF" $clock \
        [mean_clock_arrival $clock SS] [mean_clock_arrival $clock FF]]
}
puts [format "cts: bank clock pins at %.1f ps at SS, %.1f ps at FF" [bank_pin_mean SS] [bank_pin_mean FF]]

write_db $::env(TOP_BUILD)/cts.odb
write_def $::env(TOP_BUILD)/cts.def
