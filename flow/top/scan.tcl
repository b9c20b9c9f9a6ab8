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

# The SI pins that a net reaches directly or through repeaters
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

# Orders the top's chains again once the clock tree stands, so that the flops of one leaf net follow each
# other and their shift paths need no hold buffers. Leaf groups keep the order of the location stitching.
# Unlike order_scan_chains_by_clock, this takes the chains by their scan_in bits, since the top's first
# 64 bits pass through the banks.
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
        set rank 0
        foreach flop $flops {
            dict lappend groups [[$flop findITerm CLK] getNet] [list $rank $flop]
            incr rank
        }
        set keyed [lmap {leaf members} $groups {
            list [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}] $members
        }]
        set previous $head
        foreach entry [lsort -real -index 0 $keyed] {
            foreach member [lindex $entry 1] {
                set flop [lindex $member 1]
                set pin [$flop findITerm SI]
                $pin disconnect
                $pin connect $previous
                set previous [[$flop findITerm QN] getNet]
            }
        }
        $tail disconnect
        $tail connect $previous
        puts "scan: chain $bit of [llength $flops] flops in [dict size $groups] leaf groups"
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
