# Scan insertion by odb: flop swap after the floorplan, chains stitched by location after a first placement

proc net_of_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Removes a cell, as a rule a tie cell, that has nothing left to drive.
proc remove_if_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return
            }
        }
    }
    odb::dbInst_destroy $inst
}

# DFFHQNxN becomes SDFHxN of the same Vt. Both store !D on QN, so the function is unchanged. The new cell
# has no pin that the old one lacks but SE and SI, which swapMaster refuses, so the instance is made anew
# under its own name.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [net_of_port $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} continue
        set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan eq "NULL"} {
            error "scan: no scan twin for $master"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    }

    # Clock gates that synthesis added have their test enable tied low.
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SE]
        set net [$pin getNet]
        if {$net eq $enable} continue
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstDriverInst]}]
        $pin disconnect
        $pin connect $enable
        if {$driver ne "NULL"} {
            remove_if_unloaded $driver
        }
        incr gates
    }

    # Reset synchronizers (DFFASRHQN) stay off the chains, since no scan flop of the kit has a reset.
    set left [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF(?!ASRHQN)}]
    if {[llength $left]} {
        error "scan: [llength $left] flops without a scan twin remain"
    }
    puts "scan: $swapped flops swapped, $gates clock gates given the test enable"
    return $swapped
}

proc scan_flops {} {
    lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : ""}
    }] ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The flops are cut into as many vertical stripes of equal count as there are chains, west to east in the
# order of the chains. Each chain runs north to south down the western half of its stripe and back up the
# eastern half, so both its ends lie at the north edge, where the floorplan put its ports. Every chain
# inverts at each stage, since SDFH has only QN.
# The number of chains is fixed by the ports. Chains longer than the specification's bound are stitched
# all the same and reported, since only a change of the RTL or of the chain count can shorten them.
proc stitch_scan_chains {chains longest} {
    set block [ord::get_db_block]
    set flops [lsort -integer -index 1 [lmap inst [scan_flops] {
        list $inst {*}[centre_of $inst]
    }]]
    set count [llength $flops]
    set length [expr {($count + $chains - 1) / $chains}]
    if {$length > $longest} {
        puts "scan: WARNING $count flops give chains of $length, over the $longest of the specification"
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set stripe [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set stripe [lsort -integer -index 1 $stripe]
        set half [expr {[llength $stripe] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set up [lsort -integer -index 2 [lrange $stripe $half end]]
        set order [concat $down $up]

        set previous [net_of_port scan_in\[$chain\]]
        foreach entry $order {
            set inst [lindex $entry 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $previous
            }
        }

        set out [$block findBTerm scan_out\[$chain\]]
        set old [$out getNet]
        if {$old ne "NULL"} {
            set driver [$old getFirstDriverInst]
            $out disconnect
            if {$driver ne "NULL"} {
                remove_if_unloaded $driver
            }
            if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
                odb::dbNet_destroy $old
            }
        }
        $out connect $previous
        puts "scan: chain $chain of [llength $order] flops"
    }
}

# Follows each chain from its scan_in port to its scan_out port through the buffers and inverters that
# repair may have put on the way, and stops at a chain that breaks, forks or misses a scan flop.
proc check_scan_chains {chains} {
    set block [ord::get_db_block]
    set seen [dict create]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set end [$block findBTerm scan_out\[$chain\]]
        set length 0
        while 1 {
            set front [list $net]
            set next {}
            set reached_end 0
            while {[llength $front]} {
                set current [lindex $front 0]
                set front [lrange $front 1 end]
                if {[lsearch -exact [$current getBTerms] $end] >= 0} {
                    set reached_end 1
                }
                foreach iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                        lappend next $inst
                    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                                lappend front [$out getNet]
                            }
                        }
                    }
                }
            }
            if {[llength $next] > 1} {
                error "scan: chain $chain forks after $length flops"
            }
            if {![llength $next]} {
                if {!$reached_end} {
                    error "scan: chain $chain breaks after $length flops"
                }
                break
            }
            set flop [lindex $next 0]
            if {[dict exists $seen $flop]} {
                error "scan: chain $chain meets [$flop getName] a second time"
            }
            dict set seen $flop $chain
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        puts "scan: chain $chain traced, $length flops"
    }
    set missing [expr {[llength [scan_flops]] - [dict size $seen]}]
    if {$missing} {
        error "scan: $missing scan flops are on no chain"
    }
}

# The SI pins that a net reaches directly or through buffers and inverters
proc scan_loads {net} {
    set front [list $net]
    set found {}
    while {[llength $front]} {
        set current [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend front $out
                }
            }
        }
    }
    return $found
}

# Removes the buffers and inverters that drive nothing, and then what fed only them.
proc remove_dead_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

# Orders each chain again once the clock tree stands, so that the flops on one leaf net of the tree
# follow each other. A chain keeps its flops, and its leaf groups keep the order of the location
# stitching. A shift path between flops of one leaf has no skew and no derate between launch and
# capture, so it needs no hold buffer. Each SI is joined straight to the QN net of its new predecessor,
# the first to the net that fed the old first flop, and the path to scan_out moves to the new last flop.
# Buffers that then feed nothing are removed.
proc order_scan_chains_by_clock {chains} {
    set block [ord::get_db_block]

    # Present order and ends of each chain
    set orders {}
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set loads [scan_loads [net_of_port scan_in\[$chain\]]]
        set head [[lindex $loads 0] getNet]
        set flops {}
        while {[llength $loads] == 1} {
            set flop [[lindex $loads 0] getInst]
            lappend flops $flop
            set loads [scan_loads [[$flop findITerm QN] getNet]]
        }
        if {[llength $loads] > 1 || ![llength $flops]} {
            error "scan: chain $chain forks or is empty after [llength $flops] flops"
        }

        # The path to scan_out is cut where its buffers stop being its own.
        set tail [$block findBTerm scan_out\[$chain\]]
        while 1 {
            set net [$tail getNet]
            set driver [$net getFirstDriverInst]
            set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] || $loads > 1} break
            set tail [$driver findITerm A]
        }
        lappend orders $flops
        lappend heads $head
        lappend tails $tail
    }

    for {set chain 0} {$chain < $chains} {incr chain} {
        set flops [lindex $orders $chain]
        set groups [dict create]
        set rank 0
        foreach flop $flops {
            dict lappend groups [[$flop findITerm CLK] getNet] [list $rank $flop]
            incr rank
        }
        set keyed {}
        dict for {leaf members} $groups {
            set sum 0
            foreach member $members {
                incr sum [lindex $member 0]
            }
            lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
        }

        set previous [lindex $heads $chain]
        foreach entry [lsort -real -index 0 $keyed] {
            foreach member [lindex $entry 1] {
                set flop [lindex $member 1]
                set pin [$flop findITerm SI]
                $pin disconnect
                $pin connect $previous
                set previous [[$flop findITerm QN] getNet]
            }
        }
        set tail [lindex $tails $chain]
        $tail disconnect
        $tail connect $previous
        puts "scan: chain $chain of [llength $flops] flops in [dict size $groups] leaf groups"
    }
    puts "scan: [remove_dead_buffers] buffers left without loads removed"
}
