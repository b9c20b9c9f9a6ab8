# Checks that stop a layout run: constraints that match nothing or leave an endpoint open, illegal macros,
# supplies left unconnected

set ::sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

# A query in the constraints that finds nothing is an error while the file is read, unless it says -quiet.
proc read_sdc_strict {file} {
    foreach query $::sdc_queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraints: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    try {
        read_sdc $file
    } finally {
        foreach query $::sdc_queries {
            rename ::$query {}
            rename ::loose_$query ::$query
        }
    }
}

proc check_constraints {} {
    with_output_to_variable report {
        check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
            -unconstrained_endpoints -loops -generated_clocks
    }
    if {[string trim $report] ne ""} {
        puts $report
        error "check_setup: the constraints leave gaps"
    }
    puts "check_setup: clean"
}

proc micron {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Each macro is fixed inside the core, overlaps no other, and has its signal pins on the routing tracks
# of their layer.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? $inst : ""}
    }] ""]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set rect [$other getBBox]
            if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] &&
                [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    set grid [$block findTrackGrid $layer]
                    if {$grid eq "NULL"} continue
                    set transform [odb::dbTransform]
                    $transform setOrient [$inst getOrient]
                    $transform setOffset [$inst getOrigin]
                    set rect [odb::Rect]
                    $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                    $transform apply $rect
                    if {[$layer getDirection] eq "HORIZONTAL"} {
                        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
                        set tracks [$grid getGridY]
                    } else {
                        set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
                        set tracks [$grid getGridX]
                    }
                    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
                        lappend faults "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
                    }
                }
            }
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 20] \n]
        error "[llength $faults] macro placement faults"
    }
    puts "macros: [llength $macros] legal"
}

# Every supply pin of every instance on a net of its kind, and each supply net one connected grid.
proc check_supplies {args} {
    set block [ord::get_db_block]
    set faults 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                incr faults
                if {$faults <= 20} {
                    puts "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
                }
            }
        }
    }
    if {$faults} {
        error "$faults supply pins unconnected"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName] {*}$args
        }
    }
    puts "supplies: connected"
}
