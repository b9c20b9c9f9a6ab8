# The routed top with every bank as its routed netlist and parasitics, for timing across both levels

source flow/common/kit.tcl

# Result lines, and the count that ends every run
set passed 0
set failed 0

proc result {ok text} {
    if {$ok} {
        incr ::passed
        puts "PASS $text"
    } else {
        incr ::failed
        puts "FAIL $text"
    }
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed || !$::passed ? 1 : 0}]
}

proc output_folder {default} {
    set out $default
    if {[info exists ::env(FLAT_OUT)] && $::env(FLAT_OUT) ne ""} {
        set out $::env(FLAT_OUT)
    }
    file mkdir $out
    return $out
}

# Inputs, which the fault runs point at copies
proc flat_input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set path $::env($name)
    } else {
        set path $default
    }
    if {![file readable $path]} {
        error "$name: cannot read $path"
    }
    return $path
}

proc flat_inputs {} {
    set inputs [dict create \
        bank_netlist [flat_input FLAT_BANK_NETLIST build/scache_bank/final.v] \
        bank_spef [flat_input FLAT_BANK_SPEF build/scache_bank/final.spef] \
        bank_sdc [flat_input FLAT_BANK_SDC constraints/scache_bank.sdc] \
        top_netlist [flat_input FLAT_TOP_NETLIST build/scache/final.v] \
        top_spef [flat_input FLAT_TOP_SPEF build/scache/final.spef] \
        top_sdc [flat_input FLAT_TOP_SDC constraints/scache.sdc]]
    dict for {name path} $inputs {
        puts "INFO input $name: $path, [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}]"
    }
    set ::flat_times [lmap path [dict values $inputs] {file mtime $path}]
    return $inputs
}

# A level's SPEF comes from the same run as its netlist, after it. A SPEF older than its netlist, or an input
# that changes while the design is read, means a layout run wrote them meanwhile.
proc check_input_times {inputs} {
    set fresh 1
    foreach level {bank top} {
        set netlist [dict get $inputs ${level}_netlist]
        set spef [dict get $inputs ${level}_spef]
        if {[file mtime $spef] < [file mtime $netlist]} {
            result 0 "inputs: $spef is older than $netlist"
            set fresh 0
        }
    }
    if {[lmap path [dict values $inputs] {file mtime $path}] ne $::flat_times} {
        result 0 "inputs: a file changed while this run read it"
        set fresh 0
    }
    if {$fresh} {
        result 1 "inputs: each SPEF is as new as its netlist, and no file changed during the run"
    }
}

# Drivers of loaded nets that no SPEF file annotates, which must be none. A driver with no load (a spare
# tie cell, say) has nothing to time.
proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found \d+ unannotated drivers} $text]} {
        error "no count in the parasitic annotation report"
    }
    set loaded {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set object [get_pins -quiet $name]
        if {![llength $object]} {
            set object [get_ports -quiet $name]
        }
        if {![llength $object]} {
            lappend loaded $name
            continue
        }
        # An output that the netlist leaves unconnected, such as a full adder's unused sum, drives nothing.
        set net [get_nets -quiet -of_objects $object]
        if {![llength $net]} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend loaded $name
        }
    }
    return $loaded
}

proc functional_constraints {sdc} {
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# The bank alone, in functional mode, as its own sign-off times it
proc read_bank_alone {inputs} {
    read_verilog [dict get $inputs bank_netlist]
    set ::flat_bank_read 1
    link_design scache_bank
    read_spef [dict get $inputs bank_spef]
    functional_constraints [dict get $inputs bank_sdc]
}

# The flat design. The constraints are read after the parasitics, so that the port budgets take their
# reference register from extracted clock arrivals, and the parasitics once more after them, because a
# load that the constraints set after a SPEF is not timed until the SPEF is read again.
proc read_flat_design {inputs} {
    if {![info exists ::flat_bank_read]} {
        read_verilog [dict get $inputs bank_netlist]
    }
    read_verilog [dict get $inputs top_netlist]
    link_design -hier scache
    set banks [lsort [lmap cell [get_cells -filter "ref_name == scache_bank" *] {get_full_name $cell}]]
    if {![llength $banks]} {
        error "no scache_bank instance in [dict get $inputs top_netlist]"
    }
    foreach round {parasitics again} {
        foreach bank $banks {
            read_spef -path $bank [dict get $inputs bank_spef]
        }
        read_spef [dict get $inputs top_spef]
        if {$round eq "parasitics"} {
            functional_constraints [dict get $inputs top_sdc]
        }
    }

    # The top's constraints have no macro of their own. The SRAMs inside the banks have a typical view
    # only, so they carry 10% here as in the bank's constraints.
    foreach macro {fakeram7_64x256 fakeregfile_64x64} {
        set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
        set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
    }
    return $banks
}
