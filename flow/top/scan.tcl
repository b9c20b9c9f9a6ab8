# Scan swap and stitching of the top's own flops, beside the shared procs of flow/common/scan.tcl

source $::env(FLOW_COMMON)/scan.tcl

# The port whose clock reaches an instance's CLK pin, through buffers, inverters and clock gates
proc scan_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Swap every plain flop for the scan flop of the same drive and flavour, enable on scan_en
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [net_of_port scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|SL|R)$} $name -> edge drive flavour]} {
            continue
        }
        set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
        if {$master eq "NULL"} {
            error "scan: no scan twin for $name"
        }
        # The scan flop has two more pins, which swapMaster refuses, so the instance is made anew under the
        # same name.
        set instance_name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $instance_name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    }

    # Clock gates that synthesis added have their test enable tied low.
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm SE]
        set old [$pin getNet]
        if {$old eq $enable} {
            continue
        }
        $pin disconnect
        $pin connect $enable
        if {$old ne "NULL"} {
            scan_remove_unread $old
        }
    }
    return $swapped
}

# Order along bands of the die, west to east in one band and back in the next
proc scan_serpentine {insts band} {
    set keyed {}
    set top [[[ord::get_db_block] getDieArea] yMax]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int(($top - $y) / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Join flops into one chain from scan_in[bit] to scan_out[bit]
proc scan_chain {insts bit} {
    set block [ord::get_db_block]
    set previous [net_of_port "scan_in\[$bit\]"]
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties the top's scan outputs low, so the tie and its buffer leave with the old net.
    set out [$block findBTerm "scan_out\[$bit\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL"} {
        scan_remove_unread $old
    }
}

# Remove a net that nothing reads, with the cells that drive only it
proc scan_remove_unread {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        scan_remove_unread $input
    }
}

# Stitch the core-domain flops into the chains on scan_in[first .. first+count-1] and the clk_axi ones on
# scan_in[axi_bit]. Reset synchronizers are no scan flops and stay out.
proc scan_stitch {first count axi_bit band} {
    set core {}
    set axi {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set port [scan_clock_port $inst]
        switch -- $port {
            clk { lappend core $inst }
            clk_axi { lappend axi $inst }
            default { error "scan: [$inst getName] is clocked from '$port', neither clk nor clk_axi" }
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {round($band * $dbu)}]
    set core [scan_serpentine $core $band]
    set axi [scan_serpentine $axi $band]

    set lengths {}
    set total [llength $core]
    for {set chain 0} {$chain < $count} {incr chain} {
        set from [expr {$chain * $total / $count}]
        set to [expr {($chain + 1) * $total / $count - 1}]
        scan_chain [lrange $core $from $to] [expr {$first + $chain}]
        lappend lengths [expr {$to - $from + 1}]
    }
    scan_chain $axi $axi_bit
    lappend lengths [llength $axi]
    return $lengths
}

# Buffers and inverters that repair may have put between a flop and the next one's SI, clock inverters
# (CKINVDC) included, which repair also takes as strong inverters
proc scan_is_repeater {inst} {
    regexp {^(BUF|HB[1-4]|INV|CKINV)} [[$inst getMaster] getName]
}

proc scan_is_lockup {inst} {
    string match DLLx1_* [[$inst getMaster] getName]
}

# The SI pins that a net reaches directly or through repeaters and lockup latches
proc scan_next {net} {
    set front [list $net]
    set found {}
    while {[llength $front]} {
        set current [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[scan_is_lockup $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend front [[$inst findITerm Q] getNet]
            } elseif {[scan_is_repeater $inst]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend front $out
                }
            }
        }
    }
    return $found
}

# The flops of the chain on scan_in[bit], in order
proc scan_chain_flops {bit} {
    set loads [scan_next [net_of_port scan_in\[$bit\]]]
    set flops {}
    while {[llength $loads] == 1} {
        set flop [[lindex $loads 0] getInst]
        lappend flops $flop
        set loads [scan_next [[$flop findITerm QN] getNet]]
    }
    if {[llength $loads] > 1} {
        error "scan: chain $bit forks after [llength $flops] flops"
    }
    return $flops
}

# Each of the top's chains runs from its scan_in to its scan_out, and together they hold every scan flop
# of the top once.
proc scan_check_chains {bits} {
    set block [ord::get_db_block]
    set seen 0
    foreach bit $bits {
        set flops [scan_chain_flops $bit]
        if {![llength $flops]} {
            error "scan: chain $bit is empty"
        }
        set net [[[lindex $flops end] findITerm QN] getNet]
        set front [list $net]
        set reached 0
        while {[llength $front] && !$reached} {
            set current [lindex $front 0]
            set front [lrange $front 1 end]
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq "scan_out\[$bit\]"} {
                    set reached 1
                }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isInputSignal] && [scan_is_repeater [$iterm getInst]]} {
                    lappend front [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        if {!$reached} {
            error "scan: chain $bit ends after [llength $flops] flops, away from scan_out\[$bit\]"
        }
        incr seen [llength $flops]
        puts "scan: chain $bit traced, [llength $flops] flops"
    }
    set total [llength [lsearch -all [lmap inst [$block getInsts] { string match SDF* [[$inst getMaster] getName] }] 1]]
    if {$seen != $total} {
        error "scan: the chains hold $seen of the top's $total scan flops"
    }
}

# The tap above a clock net, through the tree's buffers and clock gates
proc scan_tap_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} {
            return ""
        }
        set name [$driver getName]
        if {[regexp {^clk(_axi)?_tap_} $name] && ![string match *_delay_* $name]} {
            return $name
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Orders the top's chains again once the clock tree stands, so that the flops of one leaf net follow each
# other and their shift paths need no hold buffers, and the leaves of one tap follow each other, so that a
# chain crosses between taps, whose arrivals differ by more than a leaf's, as seldom as it can. Taps and
# the leaves under each keep the order of the location stitching. Unlike order_scan_chains_by_clock, this
# takes the chains by their scan_in bits, since the top's first 64 bits pass through the banks.
proc scan_order_by_clock {bits} {
    set block [ord::get_db_block]
    foreach bit $bits {
        set flops [scan_chain_flops $bit]
        if {![llength $flops]} {
            error "scan: chain $bit is empty"
        }
        set head [[lindex [scan_next [net_of_port scan_in\[$bit\]]] 0] getNet]

        # The path to scan_out begins where its repeaters stop being its own.
        set tail [$block findBTerm scan_out\[$bit\]]
        while 1 {
            set net [$tail getNet]
            set driver [$net getFirstDriverInst]
            set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            if {$driver eq "NULL" || ![scan_is_repeater $driver] || $fanout > 1} break
            set tail [$driver findITerm A]
        }

        set groups [dict create]
        set tap_ranks [dict create]
        set rank 0
        foreach flop $flops {
            set leaf [[$flop findITerm CLK] getNet]
            dict lappend groups $leaf [list $rank $flop]
            dict lappend tap_ranks [scan_tap_of $leaf] $rank
            incr rank
        }
        set keyed [lmap {leaf members} $groups {
            set ranks [dict get $tap_ranks [scan_tap_of $leaf]]
            list [expr {[tcl::mathop::+ {*}$ranks] / double([llength $ranks])}] \
                [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}] \
                $members
        }]
        set previous $head
        foreach entry [lsort -real -index 0 [lsort -real -index 1 $keyed]] {
            foreach member [lindex $entry 2] {
                set flop [lindex $member 1]
                set pin [$flop findITerm SI]
                $pin disconnect
                $pin connect $previous
                set previous [[$flop findITerm QN] getNet]
            }
        }
        $tail disconnect
        $tail connect $previous
        puts "scan: chain $bit of [llength $flops] flops in [dict size $groups] leaf groups under [dict size $tap_ranks] taps"
    }
    puts "scan: [scan_remove_dead] repeaters left without loads removed"
}

# Removes the repeaters that drive nothing, and then those that fed only them
proc scan_remove_dead {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![scan_is_repeater $inst]} continue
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

# Lockup latches
# Where a chain passes from the leaves of one tap to those of another, a latch that is open while the
# clock is low takes the crossing, clocked from the leaf of the flop that launches. Two taps may lie up
# to 20 ps apart at FF within the clock plan's bound, more than the 14 ps that a shift path between two
# flops of one leaf keeps, so each crossing would otherwise need a row of hold buffers. The capturing flop
# then sees the data half a period after the edge, and the shift order is unchanged. The latch stands by
# the launching flop, so that its leaf's wire stays short.
proc scan_lockups {bits} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    set count 0
    foreach bit $bits {
        set flops [scan_chain_flops $bit]
        set previous ""
        foreach flop $flops {
            set tap [scan_tap_of [[$flop findITerm CLK] getNet]]
            if {$previous ne "" && $tap ne [lindex $previous 1]} {
                set launch [lindex $previous 0]
                set latch [odb::dbInst_create $block $master scan_lockup_$count]
                set output [odb::dbNet_create $block scan_lockup_${count}_q]
                set input [$flop findITerm SI]
                set data [$input getNet]
                $input disconnect
                [$latch findITerm D] connect $data
                [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
                [$latch findITerm Q] connect $output
                $input connect $output
                lassign [$launch getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                incr count
            }
            set previous [list $flop $tap]
        }
    }
    global_connect
    puts "scan: $count lockup latches where the chains cross between taps"
    return $count
}
