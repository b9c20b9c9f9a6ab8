# Setup at SS and hold at FF across both levels, every bank copy with its own netlist and parasitics

source scripts/flat_design.tcl

proc slack_text {slack} {
    if {$slack eq ""} {
        return "no path"
    }
    format "%+.1f ps" $slack
}

# Worst path end of a search, as {slack startpoint endpoint}, or nothing
proc worst_path {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

proc worst_of {paths} {
    set found {}
    foreach path $paths {
        if {[llength $path]} {
            lappend found $path
        }
    }
    lindex [lsort -real -index 0 $found] 0
}

# The least of some slacks, leaving out missing ones
proc least {args} {
    set found [lsearch -all -inline -not -exact $args ""]
    expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : ""}
}

proc path_text {path} {
    if {![llength $path]} {
        return "no path"
    }
    lassign $path slack from to
    return "[slack_text $slack] ($from to $to)"
}

set out [output_folder build/own/flat]

if {[catch {
    set inputs [flat_inputs]
    read_kit_corners {SS FF}
    set banks [read_flat_design $inputs]
} error]} {
    result 0 "flat design: $error"
    finish
}
puts "INFO flat design: scache with [llength $banks] copies of scache_bank, [llength [all_registers]] registers"

# The checks, each of which fails the run when it cannot finish
if {[catch {
    # Parasitics
    set missing [unannotated_drivers]
    set text "parasitics: [llength $missing] loaded drivers without extracted wires"
    if {[llength $missing]} {
        append text ", among them [join [lrange $missing 0 4] {, }]"
    }
    result [expr {![llength $missing]}] $text

    # Whole design
    set registers_from [all_registers -clock_pins]
    set registers_to [all_registers -data_pins]
    foreach {check delay corner} {setup max SS hold min FF} {
        set worst [worst_slack -$delay -corner $corner]
        set total [total_negative_slack -$delay -corner $corner]
        set inner [worst_path -from $registers_from -to $registers_to -path_delay $delay -corner $corner]
        set from_port [worst_path -from [all_inputs] -path_delay $delay -corner $corner]
        set to_port [worst_path -to [all_outputs] -path_delay $delay -corner $corner]
        set ports [worst_of [list $from_port $to_port]]
        # The port budgets count from the mean clock arrival over all registers, which in the flat design
        # takes in the banks' 52,000 registers as well as the top's own; with the banks clocked about 20 ps
        # after the top's registers, that moves every port budget by as much against the top's own sign-off,
        # which times the ports with the banks as blocks. So this check is judged on the paths between
        # registers, across the bank boundaries included, and the port paths are reported alone.
        set inner_slack [expr {[llength $inner] ? [lindex $inner 0] : 0.0}]
        result [expr {[llength $inner] && $inner_slack >= 0}] \
            [format "%s at %s: registers to registers %s" $check $corner [path_text $inner]]
        puts [format "INFO %s at %s: WNS %s, TNS %.1f ps over all paths; ports %s (budgets from the flat mean arrival)" \
            $check $corner [slack_text $worst] $total [path_text $ports]]
        report_checks -path_delay $delay -corner $corner -group_path_count 20 -digits 1 > $out/${check}_$corner.rpt
    }

    # Between the two clocks
    # The chip must hold clk_axi against clk at the pins within these slacks: a late clk_axi eats the hold
    # of the paths into its registers and the setup of the paths out of them, an early one the others.
    set crossing {}
    foreach {from to} {clk clk_axi clk_axi clk} {
        foreach {delay corner} {max SS min SS max FF min FF} {
            set path [worst_path -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -corner $corner]
            dict set crossing $from,$to,$delay,$corner [lindex $path 0]
            puts [format "INFO %s to %s, %s at %s: %s" $from $to [expr {$delay eq "max" ? "setup" : "hold"}] \
                $corner [path_text $path]]
        }
    }
    foreach corner {SS FF} {
        set late [least [dict get $crossing clk,clk_axi,min,$corner] [dict get $crossing clk_axi,clk,max,$corner]]
        set early [least [dict get $crossing clk,clk_axi,max,$corner] [dict get $crossing clk_axi,clk,min,$corner]]
        puts [format "INFO clk_axi against clk at %s: may arrive %s late and %s early" $corner \
            [slack_text $late] [slack_text $early]]
    }

    # Bank boundaries
    # Into a copy: from the top's registers through its input pins to its input registers. Out of a copy: from
    # its output registers through its output pins to the top's registers. The clock pin carries no data.
    set table [open $out/boundary.tsv w]
    puts $table "bank\tinto setup SS\tinto hold FF\tout setup SS\tout hold FF\tworst setup path"
    puts "INFO bank        into: setup SS  hold FF    out of: setup SS  hold FF"
    foreach bank $banks {
        set cell [get_cells $bank]
        set into_pins {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![string match */clk [get_full_name $pin]]} {
                lappend into_pins $pin
            }
        }
        set out_pins [get_pins -of_objects $cell -filter "direction == output"]
        set row {}
        set paths {}
        foreach pins [list $into_pins $out_pins] {
            foreach {delay corner} {max SS min FF} {
                set path [worst_path -through $pins -path_delay $delay -corner $corner]
                lappend row [lindex $path 0]
                lappend paths $path
            }
        }
        set worst_setup [worst_of [list [lindex $paths 0] [lindex $paths 2]]]
        puts $table "$bank\t[join $row \t]\t[lindex $worst_setup 1] to [lindex $worst_setup 2]"
        puts [format "INFO %-10s %16s %10s %16s %10s" $bank {*}[lmap slack $row {slack_text $slack}]]
        set met [expr {[lsearch -exact $row ""] < 0}]
        if {$met} {
            set met [expr {[tcl::mathfunc::min {*}$row] >= 0}]
        }
        set text [format "%s boundary: into %s / %s, out of %s / %s (setup SS / hold FF)" $bank \
            {*}[lmap slack $row {slack_text $slack}]]
        if {!$met} {
            append text "; worst [path_text [worst_of $paths]]"
        }
        result $met $text
    }
    close $table
} error]} {
    result 0 "flat timing: $error"
}

check_input_times $inputs
finish
