# Sessions of the kit-update ECO for either level (ECO_LEVEL bank or top)

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc read_names {file {may_be_empty 0}} {
    set names [dict create]
    foreach line [split [read_text $file] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            dict set names $line 1
        }
    }
    if {![dict size $names] && !$may_be_empty} {
        error "eco: $file names nothing"
    }
    return $names
}

proc eco_level {} {
    if {![info exists ::env(ECO_LEVEL)] || $::env(ECO_LEVEL) ni {bank top}} {
        error "eco: ECO_LEVEL must be bank or top"
    }
    return $::env(ECO_LEVEL)
}

# Hooks, libraries and the database. The top's setup reads the LEF, the Liberty of its corners and the
# bank's views (BANK_VIEWS), as its own stages do. The layout tool's own commands come from PNR_HOOKS.
proc eco_open {database corners} {
    uplevel #0 {source $::env(PNR_HOOKS)}
    if {[eco_level] eq "top"} {
        set ::top_corners $corners
        uplevel #0 {
            source $::env(TOP_FLOW)/setup.tcl
            source $::env(TOP_FLOW)/scan.tcl
        }
    } else {
        uplevel #0 {
            source flow/common/kit.tcl
            source flow/common/checks.tcl
            source flow/common/scan.tcl
            source flow/common/options.tcl
            source flow/bank/macro_clock.tcl
        }
        if {[llength $corners] == 1} {
            read_kit_liberty $corners
        } else {
            read_kit_corners $corners
        }
    }
    read_db $database
    if {[eco_level] eq "bank"} {
        source [kit_dir]/setRC.tcl
        kit_dont_use
    }
}

# Constraints as the frozen routed stages read them, then the updated wire values
proc eco_constraints {} {
    set ::clock_tree_built 1
    if {[eco_level] eq "top"} {
        read_sdc_strict $::env(TOP_SDC)
        set_propagated_clock [all_clocks]
        layout_repair_settings

        # As in the top's route stage: the cut from scan_in narrowed to the banks' scan inputs
        unset_path_exceptions -from [get_ports scan_in*]
        set_false_path -from [get_ports scan_in*] \
            -to [get_pins -of_objects [get_cells -filter "ref_name == scache_bank" *] -filter "name =~ scan_in*"]
    } else {
        read_sdc_strict constraints/scache_bank.sdc
        set_propagated_clock [all_clocks]
    }
    source $::env(ECO_LAYER_RC)
}

# No repair may bring back a banned master.
proc eco_dont_use {} {
    set cells {}
    foreach name [dict keys [read_names $::env(ECO_BANNED)]] {
        lappend cells {*}[get_lib_cells -quiet */$name]
    }
    if {![llength $cells]} {
        error "eco: none of the banned masters is in the libraries"
    }
    set_dont_use $cells
    puts "eco: [llength $cells] banned library cells set dont_use"
}

proc eco_routing_layers {} {
    if {[eco_level] eq "top"} {
        set_routing_layers -signal M2-M7 -clock M4-M7
    } else {
        set_routing_layers -signal M2-M5 -clock M2-M5
    }
}

proc eco_top_layer {} {
    expr {[eco_level] eq "top" ? "M7" : "M5"}
}

# Master and place of every instance, to tell afterwards which ones a command changed
proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc changed_instances {before} {
    set changed {}
    dict for {name state} [instance_states] {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed $name
        }
    }
    return $changed
}

# Pins of every signal net with their cells' masters and places, to tell which nets need new wires
proc net_states {} {
    set states [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set states [$net getName] [lsort $pins]
    }
    return $states
}

proc changed_nets {before} {
    set changed {}
    dict for {name state} [net_states] {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend changed $name
        }
    }
    return $changed
}

proc eco_write_names {file names} {
    set channel [open $file w]
    foreach name $names {
        puts $channel $name
    }
    close $channel
}

proc cell_area {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    return $area
}

proc banned_count {} {
    set banned [read_names $::env(ECO_BANNED)]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $banned [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

proc eco_slack_line {stage} {
    foreach corner {SS FF} {
        puts [format "%s: %s worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
            $stage $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}
