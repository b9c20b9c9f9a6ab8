# Clock taps of the top: their registers, their delay chains, and a fine trim of the chains at both corners.
# The route stage and the kit-update ECO of the top source it.

proc pin_latency {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock balance: no arrival of $clock at $pin"
    }
    expr {($early + $late) / 2.0}
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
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
            if {[string match clk_skew_* [$load getName]]} {
                # The line count's register is clocked late on purpose (cts.tcl), and is not balanced.
                continue
            } elseif {[regexp {^(BUF|INV)} $master]} {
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

# The taps: a dict of each tap's clock, and a dict of each tap's registers
proc clock_taps {} {
    set tap_clock [dict create]
    set tap_members [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^clk(_axi)?_tap_} $name] && ![string match *_delay_* $name]} {
            dict set tap_clock $name [expr {[string match clk_axi_* $name] ? "clk_axi" : "clk"}]
            dict set tap_members $name [tap_registers $name]
        }
    }
    list $tap_clock $tap_members
}

# The delay buffers ahead of a pin, nearest first
proc chain_of {inst} {
    set chain {}
    while 1 {
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match *_delay_* [$driver getName]]} {
            return $chain
        }
        lappend chain $driver
        set inst $driver
    }
}

# For each tap, {mean earliest latest} of its registers' clock arrival at SS, then the same at FF
proc tap_spreads {tap_clock tap_members} {
    set spreads [dict create]
    dict for {tap clock} $tap_clock {
        set spread {}
        foreach corner {SS FF} {
            set values [lmap pin [dict get $tap_members $tap] { pin_latency $pin $clock $corner }]
            lappend spread [list [mean_of $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
        dict set spreads $tap $spread
    }
    return $spreads
}

# The clock plan's bound: each of the top's registers within 15 ps of its clock's mean at SS and 10 ps at FF.
# The cost of a tap is its farthest register's distance from the mean, as a share of the bound, with its
# chain moved by shift (ps at SS and at FF); the means are those of the registers, weighted by count.
proc clock_means {tap_clock tap_members spreads shifts} {
    set sums [dict create]
    dict for {tap clock} $tap_clock {
        set weight [llength [dict get $tap_members $tap]]
        foreach corner {0 1} {
            set value [expr {[lindex [dict get $spreads $tap] $corner 0] + [lindex [dict get $shifts $tap] $corner]}]
            dict set sums $clock,$corner,sum [expr {([dict exists $sums $clock,$corner,sum] ? \
                [dict get $sums $clock,$corner,sum] : 0.0) + $weight * $value}]
            dict incr sums $clock,$corner,weight $weight
        }
    }
    set means [dict create]
    foreach key [dict keys $sums *,sum] {
        set base [string range $key 0 end-4]
        dict set means $base [expr {[dict get $sums $key] / [dict get $sums $base,weight]}]
    }
    return $means
}

proc tap_cost {spread shift clock means} {
    set cost 0.0
    foreach corner {0 1} bound {15.0 10.0} {
        lassign [lindex $spread $corner] mean earliest latest
        set aim [dict get $means $clock,$corner]
        foreach value [list $earliest $latest] {
            set cost [expr {max($cost, abs($value + [lindex $shift $corner] - $aim) / $bound)}]
        }
    }
    return $cost
}

# The side on which a tap's farthest register lies: +1 where it is late, -1 where it is early
proc tap_side {spread shift clock means} {
    set cost 0.0
    set side 0
    foreach corner {0 1} bound {15.0 10.0} {
        lassign [lindex $spread $corner] mean earliest latest
        set aim [dict get $means $clock,$corner]
        foreach value [list $earliest $latest] {
            set offset [expr {($value + [lindex $shift $corner] - $aim) / $bound}]
            if {abs($offset) > $cost} {
                set cost [expr {abs($offset)}]
                set side [expr {$offset > 0 ? 1 : -1}]
            }
        }
    }
    return $side
}

# The number of a chain's buffers that have the given master
proc chain_count {chain cell} {
    llength [lsearch -all [lmap buffer $chain { [$buffer getMaster] getName }] $cell]
}

# A cell's master swapped for one of the same footprint and pins, its dont_touch kept
proc swap_master {inst master} {
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $keep
}

# Fine trim
# A chain buffer moves its tap by about 14 ps at SS and 9 ps at FF, and a tap whose registers spread by up to
# 19 ps at SS can then sit outside the bound at every count. An LVT and an SLVT buffer of the same drive have
# the same footprint and pins, so swapping a chain buffer between them moves its tap by a few ps at both
# corners without a new wire. The trim measures that move on one chain, then gives each tap the number of
# LVT buffers in its chain that brings its farthest register closest in, in two passes, each on fresh
# arrivals. Returns the swapped buffers.
proc clock_trim {tag slow_cell fast_cell} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set slow_master [$db findMaster $slow_cell]
    set fast_master [$db findMaster $fast_cell]
    lassign [clock_taps] tap_clock tap_members
    set chains [dict create]
    set longest ""
    dict for {tap clock} $tap_clock {
        dict set chains $tap [chain_of [$block findInst $tap]]
        if {$clock eq "clk" && ($longest eq "" || [llength [dict get $chains $tap]] > [llength [dict get $chains $longest]])} {
            set longest $tap
        }
    }
    # The move of one swap, measured on the longest chain's second buffer
    set probe [lindex [dict get $chains $longest] 1]
    set was [[$probe getMaster] getName]
    set other [expr {$was eq $fast_cell ? $slow_master : $fast_master}]
    set pin [lindex [dict get $tap_members $longest] 0]
    set before [lmap corner {SS FF} { pin_latency $pin clk $corner }]
    swap_master $probe $other
    set after [lmap corner {SS FF} { pin_latency $pin clk $corner }]
    swap_master $probe [$db findMaster $was]
    set sign [expr {$was eq $fast_cell ? 1.0 : -1.0}]
    set move [lmap b $before a $after { expr {$sign * ($a - $b)} }]
    puts [format "%s: trim, an LVT chain buffer in place of an SLVT one adds %.1f ps at SS and %.1f ps at FF" $tag {*}$move]
    if {[lindex $move 0] <= 0.5} {
        error "$tag: trim, a swap moved the tap by [lindex $move 0] ps at SS"
    }

    set swapped [dict create]
    for {set pass 1} {$pass <= 2} {incr pass} {
        set spreads [tap_spreads $tap_clock $tap_members]
        set shifts [dict map {tap clock} $tap_clock { list 0.0 0.0 }]
        set means [clock_means $tap_clock $tap_members $spreads $shifts]
        set worst_before [tcl::mathfunc::max {*}[dict values [dict map {tap clock} $tap_clock {
            tap_cost [dict get $spreads $tap] {0.0 0.0} $clock $means }]]]
        set choice [dict create]
        for {set round 0} {$round < 3} {incr round} {
            dict for {tap clock} $tap_clock {
                set chain [dict get $chains $tap]
                set slow [llength [lsearch -all [lmap buffer $chain { [$buffer getMaster] getName }] $slow_cell]]
                set fast [expr {[llength $chain] - $slow}]
                set best 0
                set best_cost [tap_cost [dict get $spreads $tap] {0.0 0.0} $clock $means]
                for {set k [expr {-min($slow, 4)}]} {$k <= min($fast, 4)} {incr k} {
                    set shift [lmap value $move { expr {$k * $value} }]
                    set cost [tap_cost [dict get $spreads $tap] $shift $clock $means]
                    if {$cost < $best_cost - 0.02} {
                        set best $k
                        set best_cost $cost
                    }
                }
                dict set choice $tap $best
                dict set shifts $tap [lmap value $move { expr {$best * $value} }]
            }
            set means [clock_means $tap_clock $tap_members $spreads $shifts]
        }
        set count 0
        dict for {tap k} $choice {
            if {$k == 0} continue
            # k > 0: that many SLVT buffers become LVT, nearest the tap first; k < 0: LVT become SLVT
            set from [expr {$k > 0 ? $fast_cell : $slow_cell}]
            set to [expr {$k > 0 ? $slow_master : $fast_master}]
            set left [expr {abs($k)}]
            foreach buffer [dict get $chains $tap] {
                if {$left == 0} break
                if {[[$buffer getMaster] getName] ne $from} continue
                swap_master $buffer $to
                dict set swapped [$buffer getName] [$to getName]
                incr left -1
                incr count
            }
        }
        puts [format "%s: trim pass %d, worst register at %.2f of the bound before, %d chain buffers swapped" \
            $tag $pass $worst_before $count]
        if {!$count} break
    }
    # Mean shift
    # A tap whose chain has no buffer left to swap the way it needs stays where it is, and its farthest
    # register can still lie outside the bound: the latest tap has the shortest chain, all SLVT. The other
    # taps of its clock then move the other way by one swap each, where they can, which moves the mean.
    set spreads [tap_spreads $tap_clock $tap_members]
    set shifts [dict map {tap clock} $tap_clock { list 0.0 0.0 }]
    set extra [dict map {tap clock} $tap_clock { expr 0 }]
    for {set round 0} {$round < 4} {incr round} {
        set means [clock_means $tap_clock $tap_members $spreads $shifts]
        set worst_tap ""
        set worst_cost 0.0
        dict for {tap clock} $tap_clock {
            set cost [tap_cost [dict get $spreads $tap] [dict get $shifts $tap] $clock $means]
            if {$cost > $worst_cost} {
                set worst_tap $tap
                set worst_cost $cost
            }
        }
        if {$worst_cost <= 0.95} break
        set clock [dict get $tap_clock $worst_tap]
        set side [tap_side [dict get $spreads $worst_tap] [dict get $shifts $worst_tap] $clock $means]
        set trial_shifts $shifts
        set trial_extra $extra
        dict for {tap tap_clock_name} $tap_clock {
            if {$tap eq $worst_tap || $tap_clock_name ne $clock} continue
            set chain [dict get $chains $tap]
            set used [dict get $extra $tap]
            set room [expr {$side > 0 ? [chain_count $chain $fast_cell] - $used : [chain_count $chain $slow_cell] + $used}]
            if {$room <= 0} continue
            dict set trial_extra $tap [expr {$used + $side}]
            dict set trial_shifts $tap [lmap value [dict get $shifts $tap] step $move { expr {$value + $side * $step} }]
        }
        set trial_means [clock_means $tap_clock $tap_members $spreads $trial_shifts]
        set trial_worst [tcl::mathfunc::max {*}[dict values [dict map {tap clock} $tap_clock {
            tap_cost [dict get $spreads $tap] [dict get $trial_shifts $tap] $clock $trial_means }]]]
        puts [format "%s: trim, mean shift %d around %s: worst register from %.2f to %.2f of the bound" $tag $side \
            $worst_tap $worst_cost $trial_worst]
        if {$trial_worst >= $worst_cost - 0.01} break
        set shifts $trial_shifts
        set extra $trial_extra
    }
    dict for {tap k} $extra {
        if {$k == 0} continue
        set from [expr {$k > 0 ? $fast_cell : $slow_cell}]
        set to [expr {$k > 0 ? $slow_master : $fast_master}]
        set left [expr {abs($k)}]
        foreach buffer [dict get $chains $tap] {
            if {$left == 0} break
            if {[[$buffer getMaster] getName] ne $from} continue
            swap_master $buffer $to
            dict set swapped [$buffer getName] [$to getName]
            incr left -1
        }
    }

    set spreads [tap_spreads $tap_clock $tap_members]
    set means [clock_means $tap_clock $tap_members $spreads [dict map {tap clock} $tap_clock { list 0.0 0.0 }]]
    set worst [tcl::mathfunc::max {*}[dict values [dict map {tap clock} $tap_clock {
        tap_cost [dict get $spreads $tap] {0.0 0.0} $clock $means }]]]
    puts [format "%s: trim done, worst register at %.2f of the bound, %d chain buffers changed in all" $tag $worst \
        [dict size $swapped]]
    return [dict keys $swapped]
}

# Leaf trim
# The chain trim moves whole taps, so a register can still lie outside the bound when its own leaf sits away
# from its tap's mean. A leaf buffer behind a clock gate copy that drives a few registers close by is early,
# and one whose registers lie 50 um from it is late. Swapping that leaf buffer, or the gate copy above it,
# between Vt flavours of one footprint moves only its own registers, by a few ps at both corners, and moves no
# wire. For every leaf with a register beyond the given share of the bound, the trim tries those swaps in the
# direction the register needs and keeps each one that brings the leaf's farthest register closer.
# Returns the swapped cells.
# The next flavour, slower for a positive direction: SLVT, LVT or RVT, where a timing view of it is read
proc vt_step {master direction} {
    set flavours {SL L R}
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
        return ""
    }
    set index [expr {[lsearch $flavours $flavour] + $direction}]
    if {$index < 0 || $index >= [llength $flavours]} {
        return ""
    }
    set name $stem[lindex $flavours $index]
    if {![llength [get_lib_cells -quiet */$name]]} {
        return ""
    }
    return $name
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_driver {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc registers_below {inst} {
    set registers {}
    set front [list [output_net $inst]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend front [output_net $load]
            } elseif {[string match ICG* $master]} {
                lappend front [[$load findITerm GCLK] getNet]
            } else {
                lappend registers "[$load getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $registers
}

# The farthest of the registers from their clock's mean, as a share of the bound, and its side
proc register_cost {pins clock means} {
    set cost 0.0
    set side 0
    foreach pin $pins {
        foreach corner {SS FF} index {0 1} bound {15.0 10.0} {
            set offset [expr {([pin_latency $pin $clock $corner] - [dict get $means $clock,$index]) / $bound}]
            if {abs($offset) > $cost} {
                set cost [expr {abs($offset)}]
                set side [expr {$offset > 0 ? 1 : -1}]
            }
        }
    }
    list $cost $side
}

proc leaf_trim {tag share} {
    set db [ord::get_db]
    lassign [clock_taps] tap_clock tap_members
    set spreads [tap_spreads $tap_clock $tap_members]
    set means [clock_means $tap_clock $tap_members $spreads [dict map {tap clock} $tap_clock { list 0.0 0.0 }]]

    # Leaves with a register outside the share of the bound
    set leaves [dict create]
    set worst_before 0.0
    dict for {tap clock} $tap_clock {
        lassign [lindex [dict get $spreads $tap] 0] ss_mean ss_min ss_max
        lassign [lindex [dict get $spreads $tap] 1] ff_mean ff_min ff_max
        if {max(abs($ss_min - [dict get $means $clock,0]), abs($ss_max - [dict get $means $clock,0])) / 15.0 <= $share
            && max(abs($ff_min - [dict get $means $clock,1]), abs($ff_max - [dict get $means $clock,1])) / 10.0 <= $share} {
            continue
        }
        foreach pin [dict get $tap_members $tap] {
            lassign [register_cost [list $pin] $clock $means] cost side
            set worst_before [expr {max($worst_before, $cost)}]
            if {$cost <= $share} continue
            lassign [split $pin /] name mterm
            set driver [clock_driver [[ord::get_db_block] findInst $name] $mterm]
            dict set leaves [$driver getName] $clock
        }
    }

    set swapped [dict create]
    set block [ord::get_db_block]
    dict for {leaf clock} $leaves {
        set driver [$block findInst $leaf]
        set candidates [list $driver]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set upstream [clock_driver $driver $input]
        if {$upstream ne "NULL" && [regexp {^(BUF|INV|ICG)} [[$upstream getMaster] getName]]
            && ![string match *_delay_* [$upstream getName]] && ![regexp {^clk(_axi)?_tap_} [$upstream getName]]} {
            lappend candidates $upstream
        }
        foreach cell $candidates {
            set pins [registers_below $cell]
            for {set step 0} {$step < 2} {incr step} {
                lassign [register_cost $pins $clock $means] before side
                if {$before <= $share} break
                # a late leaf needs a faster flavour, an early one a slower
                set was [[$cell getMaster] getName]
                set name [vt_step $was [expr {-$side}]]
                if {$name eq "" || [$db findMaster $name] eq "NULL"} break
                swap_master $cell [$db findMaster $name]
                set after [lindex [register_cost $pins $clock $means] 0]
                if {$after >= $before - 0.02} {
                    swap_master $cell [$db findMaster $was]
                    break
                }
                dict set swapped [$cell getName] $name
            }
        }
    }

    set spreads [tap_spreads $tap_clock $tap_members]
    set worst_after 0.0
    dict for {tap clock} $tap_clock {
        set worst_after [expr {max($worst_after, [tap_cost [dict get $spreads $tap] {0.0 0.0} $clock $means])}]
    }
    puts [format "%s: leaf trim, %d leaves beyond %.2f of the bound, %d cells swapped, worst register from %.2f to %.2f of the bound" \
        $tag [dict size $leaves] $share [dict size $swapped] $worst_before $worst_after]
    dict keys $swapped
}
