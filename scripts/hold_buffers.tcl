# Hold buffers of a routed top by class, with their count per class
# HOLD_DB names the database. A hold buffer is a cell that hold repair inserted (named hold<N>). Each one
# follows its net forward through buffers to the pins that it delays, and back to the driver that starts
# the path. The class goes to the first that applies: the path starts at an input port, it ends on a scan
# flop's SI pin or a lockup latch, it starts or ends at a bank, else it is a path between the top's own
# registers.

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {^(BUF|HB[1-4])} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst]]
        }
    }
    return [list none ""]
}

# The start of the path: the first driver behind the buffers
proc path_start {inst} {
    for {set depth 0} {$depth < 200} {incr depth} {
        set net [[$inst findITerm A] getNet]
        lassign [driver_of $net] kind driver
        if {$kind ne "inst" || ![is_buffer $driver]} {
            if {$kind eq "inst" && [[$driver getMaster] getType] eq "BLOCK"} {
                return bank
            }
            return $kind
        }
        set inst $driver
    }
    error "hold_buffers: no start within 200 buffers of [$inst getName]"
}

# The ends of the path: the pins beyond the buffers
proc path_ends {inst} {
    set ends {}
    set front [list [[$inst findITerm Y] getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach bterm [$net getBTerms] {
            lappend ends port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                lappend front [[$load findITerm Y] getNet]
            } elseif {[[$load getMaster] getType] eq "BLOCK"} {
                lappend ends bank
            } elseif {[[$iterm getMTerm] getName] eq "SI" || [string match DLLx1_* [[$load getMaster] getName]]} {
                lappend ends scan
            } else {
                lappend ends logic
            }
        }
    }
    return [lsort -unique $ends]
}

set counts [dict create "input ports" 0 "scan shift paths" 0 "bank boundaries" 0 "register paths" 0]
set masters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set start [path_start $inst]
    set ends [path_ends $inst]
    if {$start eq "port"} {
        set class "input ports"
    } elseif {"scan" in $ends} {
        set class "scan shift paths"
    } elseif {$start eq "bank" || "bank" in $ends} {
        set class "bank boundaries"
    } else {
        set class "register paths"
    }
    dict incr counts $class
    dict incr masters [[$inst getMaster] getName]
}
set total 0
dict for {class count} $counts {
    puts [format "hold buffers: %-18s %6d" $class $count]
    incr total $count
}
puts [format "hold buffers: %-18s %6d" total $total]
dict for {master count} $masters {
    puts [format "hold buffers: %-26s %6d" $master $count]
}
