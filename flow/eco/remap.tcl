# Kit-update ECO, remap: fractional drives out of the frozen routed database

source flow/eco/common.tcl
source flow/eco/remap_table.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# Fillers go back in after routing, FILLERxp5 among them, since the update bans no filler.
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fillers
    }
}
remove_fillers
puts "remap: $fillers fillers removed"

# Banned masters and the functions that have no allowed drive
set banned [read_names $::env(ECO_BANNED)]
set rebuilt_function [dict create]
foreach line [split [read_text $::env(ECO_XP_ONLY)] \n] {
    if {[llength $line] < 2 || [string match #* $line]} continue
    foreach master [lrange $line 1 end] {
        dict set rebuilt_function $master [lindex $line 0]
    }
}
foreach function [lsort -unique [dict values $rebuilt_function]] {
    if {![dict exists $remap_table $function]} {
        error "remap: no rebuild of $function in the remap table"
    }
}

# Allowed masters by function and flavour, smallest first
proc function_of {name} {
    regsub {x(p?[0-9]+(p[0-9]+)?)[A-Za-z]*$} [lindex [split $name _] 0] {} function
    return $function
}
proc flavour_of {name} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        error "remap: $name is not a kit cell"
    }
    return $flavour
}
set allowed [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![regexp {_ASAP7_75t_(SL|L)$} $name] || [dict exists $banned $name]} continue
        dict lappend allowed [list [function_of $name] [flavour_of $name]] \
            [list [expr {[$master getWidth] * [$master getHeight]}] $name]
    }
}

proc pin_names {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    return [lsort $names]
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "remap: no master $name in the database"
    }
    return $master
}

# The same function with an allowed drive and the same pins, in the same flavour
proc swap_target {master} {
    set name [$master getName]
    set key [list [function_of $name] [flavour_of $name]]
    if {![dict exists $::allowed $key]} {
        return ""
    }
    foreach entry [lsort -integer -index 0 [dict get $::allowed $key]] {
        set candidate [find_master [lindex $entry 1]]
        if {[pin_names $candidate] eq [pin_names $master]} {
            return $candidate
        }
    }
    return ""
}

proc micron2 {master} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

# Remap
# A rebuild leaves its cells stacked on the old cell's place; the place stage legalizes them. Swapped cells
# keep their name, and rebuilt ones take the old name with a suffix, so the equivalence check and the
# frozen comparison can pair them.
set nets_before [net_states]
set touched [open $::env(ECO_OUT)/remap_instances.txt w]
set swaps [dict create]
set by_master [dict create]
set by_master_count [dict create]
set swapped 0
set rebuilt 0
set added 0
set area_before 0.0
set area_after 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $banned $name] || [string match FILLER* $name]} continue
    set before [micron2 $master]
    set area_before [expr {$area_before + $before}]

    if {![dict exists $rebuilt_function $name]} {
        set target [swap_target $master]
        if {$target eq ""} {
            error "remap: no allowed master of the function of $name"
        }
        if {![$inst swapMaster $target]} {
            error "remap: [$inst getName] refuses $name -> [$target getName]"
        }
        puts $touched [$inst getName]
        set after [micron2 $target]
        set replacement [$target getName]
        incr swapped
    } else {
        set flavour [flavour_of $name]
        set cells [dict get $remap_table [dict get $rebuilt_function $name]]
        set old_name [$inst getName]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set nets [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }

        # One cell of a single stage with the old pins keeps the instance, as a swap does.
        if {[llength $cells] == 1} {
            lassign [lindex $cells 0] base bindings
            set target [find_master ${base}_ASAP7_75t_$flavour]
            if {[pin_names $target] ne [pin_names $master] || ![$inst swapMaster $target]} {
                error "remap: $old_name refuses $name -> [$target getName]"
            }
            puts $touched $old_name
            set after [micron2 $target]
            set replacement [$target getName]
            incr swapped
        } else {
            odb::dbInst_destroy $inst
            set after 0.0
            set replacement {}
            set offset 0
            set index 0
            foreach cell $cells {
                lassign $cell base bindings
                set target [find_master ${base}_ASAP7_75t_$flavour]
                set new [odb::dbInst_create $block $target ${old_name}_remap$index]
                $new setOrient $orient
                $new setLocation [expr {$x + $offset}] $y
                $new setPlacementStatus PLACED
                incr offset [$target getWidth]
                foreach {pin signal} $bindings {
                    if {![dict exists $nets $signal]} {
                        if {![regexp {^n[0-9]+$} $signal]} {
                            # A pin of the old cell that was left open stays open.
                            continue
                        }
                        dict set nets $signal [odb::dbNet_create $block ${old_name}_remap_$signal]
                    }
                    [$new findITerm $pin] connect [dict get $nets $signal]
                }
                puts $touched [$new getName]
                lappend replacement [$target getName]
                set after [expr {$after + [micron2 $target]}]
                incr index
                incr added
            }
            incr rebuilt
        }
    }
    if {$replacement eq [lindex $replacement 0]} {
        dict set swaps "$name $replacement" 1
    }
    set area_after [expr {$area_after + $after}]
    dict set by_master $name replacement $replacement
    dict incr by_master_count $name
    dict set by_master $name before $before
    dict set by_master $name after $after
}
close $touched
eco_write_names $::env(ECO_OUT)/remap_swaps.txt [lsort [dict keys $swaps]]

# Report by master
set reports $::env(ECO_OUT)/reports
file mkdir $reports
set report [open $reports/remap.rpt w]
puts $report [format "%-28s %7s  %-40s %10s %10s" master count replacement "before um2" "after um2"]
foreach name [lsort [dict keys $by_master]] {
    set count [dict get $by_master_count $name]
    puts $report [format "%-28s %7d  %-40s %10.3f %10.3f" $name $count [join [dict get $by_master $name replacement] " + "] \
        [expr {$count * [dict get $by_master $name before]}] [expr {$count * [dict get $by_master $name after]}]]
}
close $report

set left [banned_count]
if {$left} {
    error "remap: $left banned instances left"
}
puts [format "remap: %d banned instances, %d swapped, %d rebuilt into %d cells" [expr {$swapped + $rebuilt}] \
    $swapped $rebuilt $added]
puts [format "remap: banned cells %.1f um2, replacements %.1f um2, %+.1f um2" $area_before $area_after \
    [expr {$area_after - $area_before}]]

eco_write_names $::env(ECO_OUT)/remap_nets.txt [changed_nets $nets_before]

write_db $::env(ECO_OUT)/remap.odb
