# Early clock taps of the SRAMs on the register tree, and their report

# Clock arrival at a pin, midway between early and late, for the rising edge of clk at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "macro clocks: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Mean arrival over the registers, leaving out macros and clock gates as the port budgets do
proc mean_register_arrival {corner} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set master [get_property [$pin instance] ref_name]
        if {![string match SDF* $master]} continue
        set sum [expr {$sum + [clock_arrival $pin $corner]}]
        incr count
    }
    expr {$sum / $count}
}

# The nets of the buffer tree below the clock port, root first, without the macros' own branches
proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [string match *_clock_* [$inst getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc net_arrival {net corner} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0.0
    }
    clock_arrival [get_pins [$driver getName]] $corner
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The clock pins of the macros, which the clock reaches
proc macro_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
            if {[get_property [get_pins [pin_name $iterm]] is_clock]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# The buffer of a given kind (tap or feed) that drives a pin, if an earlier stage put one there
proc driver_of {iterm kind} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![string match *_clock_${kind}* [$driver getName]]} {
        return ""
    }
    return $driver
}

# The pin of a net nearest a point: {distance x y}, in um
proc nearest_pin {net x y} {
    set best {1e9 0 0}
    foreach iterm [$net getITerms] {
        lassign [iterm_centre $iterm] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return $best
}

proc place_at {inst x y} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
}

# Each macro gets two buffers of its own. The tap buffer (BUFx12f) stands at the macro and drives its
# clock pins, whose load is large. The feed buffer (BUFx4f) stands at the nearest pin of a net of the
# register tree and drives the wire to the tap buffer, so the tree net gains one short branch with a
# small load and its registers keep their time. The feed buffer moves between tree nets, taking each
# time the net whose arrival, plus the delay that the last try measured (scaled by the distance), comes
# nearest the target, until the macro lands within 5 ps of it. The best of these tries is kept. The
# refresh script brings the wire estimates up to date after each move. A later stage calls this again
# with its own estimates, and then moves the feed buffers that are there.
proc hang_macro_clocks {pins lead corner refresh} {
    set block [ord::get_db_block]
    set nets [lrange [tree_nets [$block findNet clk]] 1 end]
    set per_um 0.25
    set by_macro [dict create]
    foreach iterm $pins {
        dict lappend by_macro [[$iterm getInst] getName] $iterm
    }

    dict for {name iterms} $by_macro {
        set probe [get_pins [pin_name [lindex $iterms 0]]]
        lassign [iterm_centre [lindex $iterms 0]] x y
        set tap [driver_of [lindex $iterms 0] tap]
        set feed [expr {$tap eq "" ? "" : [driver_of [$tap findITerm A] feed]}]
        set place_of [dict create]
        set arrival_of [dict create]
        foreach net $nets {
            if {$tap ne "" && $net eq [[$tap findITerm A] getNet]} continue
            dict set place_of $net [nearest_pin $net $x $y]
            dict set arrival_of $net [net_arrival $net $corner]
        }
        set target [expr {[mean_register_arrival $corner] - $lead}]
        puts [format "macro clocks: %s, target %.1f ps at %s" $name $target $corner]

        set base 20.0
        set tried {}
        set best_gap 1e9
        if {$feed ne ""} {
            unset_dont_touch [get_cells [list [$tap getName] [$feed getName]]]
        }
        for {set round 0} {$round < 8} {incr round} {
            set net ""
            set nearest 1e9
            dict for {candidate arrival} $arrival_of {
                set distance [lindex [dict get $place_of $candidate] 0]
                set gap [expr {abs($arrival + $base + $per_um * $distance - $target)}]
                if {$gap < $nearest && [lsearch -exact $tried $candidate] < 0} {
                    set net $candidate
                    set nearest $gap
                }
            }
            if {$net eq ""} break
            lappend tried $net
            lassign [dict get $place_of $net] distance px py

            if {$feed eq ""} {
                foreach iterm $iterms {
                    $iterm connect $net
                }
                set stem [lindex [split $name .] 0]
                set added [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
                    -load_pins [lmap iterm $iterms {get_pins [pin_name $iterm]}] \
                    -location [list $x $y] -buffer_name ${stem}_clock_tap -net_name ${stem}_clock]
                set tap [$block findInst [get_full_name $added]]
                set added [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L \
                    -load_pins [get_pins [$tap getName]/A] \
                    -location [list $px $py] -buffer_name ${stem}_clock_feed -net_name ${stem}_clock_branch]
                set feed [$block findInst [get_full_name $added]]
            } else {
                [$feed findITerm A] disconnect
                [$feed findITerm A] connect $net
                place_at $feed $px $py
            }
            uplevel #0 $refresh
            set reached [clock_arrival $probe $corner]
            set base [expr {$reached - [dict get $arrival_of $net] - $per_um * $distance}]
            set target [expr {[mean_register_arrival $corner] - $lead}]
            set gap [expr {abs($reached - $target)}]
            puts [format "macro clocks: %s from %s, %.0f um away, reaches %.1f ps" $name [$net getName] $distance $reached]
            if {$gap < $best_gap} {
                set best_gap $gap
                set best [list $net $px $py]
            }
            if {$gap <= 5.0} break
        }
        lassign $best net px py
        if {[[$feed findITerm A] getNet] ne $net} {
            [$feed findITerm A] disconnect
            [$feed findITerm A] connect $net
            place_at $feed $px $py
            uplevel #0 $refresh
        }
        puts [format "macro clocks: %s fed from %s, %.1f ps off the target" $name [$net getName] $best_gap]
        set_dont_touch [get_cells [list [$tap getName] [$feed getName]]]
    }
}

# Arrival of each macro clock pin against the mean register arrival, at the given corners
proc report_macro_clocks {pins corners file} {
    set report [open $file w]
    foreach corner $corners {
        set mean [mean_register_arrival $corner]
        puts $report [format "%s: mean register arrival %.1f ps" $corner $mean]
        foreach iterm $pins {
            set name [pin_name $iterm]
            set arrival [clock_arrival [get_pins $name] $corner]
            puts $report [format "%s: %-28s %.1f ps, %.1f ps ahead" $corner $name $arrival [expr {$mean - $arrival}]]
        }
    }
    close $report
}
