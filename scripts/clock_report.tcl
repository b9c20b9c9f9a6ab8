# Clock latency and skew of each level at SS and FF, and the SRAM clock taps' lead over the registers

source scripts/flat_design.tcl

set corners {SS FF}
set bank_skew_limit 20.0
set level_offset_limit 30.0
set top_offset_limits {SS 15.0 FF 10.0}

puts "INFO bound: skew within a bank at most $bank_skew_limit ps (specification, Clock plan: the bank's tree\
      is built with its skew bounded at 20 ps), alone and at every position"
puts "INFO bound: each bank copy's mean register latency within $level_offset_limit ps of the top's own\
      (specification, Clock plan: a top register and a bank register see the same clock; the bank's port\
      budgets, derived in its constraints, allow 30 ps of skew between the levels)"
puts "INFO bound: every SRAM clock pin ahead of its bank's mean register latency (specification, Clock plan:\
      each macro hangs on a tap that leads the mean register arrival)"
puts "INFO bound: every top register within [dict get $top_offset_limits SS] ps of the mean of the top's registers\
      on its clock at SS and [dict get $top_offset_limits FF] ps at FF, u_l2_link.line_written left out (specification,\
      Clock plan: port budgets count from the mean arrival, and skew beyond 14 ps at FF turns into hold buffers)"
puts "INFO latency is taken at each register's clock pin midway between early and late arrival, skew is the\
      spread of those latencies, and clock gates and SRAMs are no registers here"

# Rising-edge latency at a pin, midway between early and late, as {clock ps}
proc latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return {}
    }
    list $clock [expr {($early + $late) / 2.0}]
}

# {group {corner {clock {latencies}}}} of the registers, and {group {corner {pin latency}}} of the SRAM
# clock pins. A register or SRAM under a bank copy belongs to that copy's group, the rest to the named one.
proc measure {corners banks rest} {
    set registers {}
    set macros {}
    set ::named {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [$pin instance]
        if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            continue
        }
        set group [level_of [get_full_name $pin] $banks $rest]
        foreach corner $corners {
            set found [latency $pin $corner]
            if {![llength $found]} {
                error "no rising clock arrival at [get_full_name $pin] at $corner"
            }
            dict lappend registers $group $corner [lindex $found 0] [lindex $found 1]
            if {$group eq $rest} {
                dict lappend ::named $corner [lindex $found 0] [get_full_name $pin] [lindex $found 1]
            }
        }
    }
    foreach cell [get_cells -hierarchical -filter "is_memory" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![sta::is_clock $pin]} {
                continue
            }
            set group [level_of [get_full_name $pin] $banks $rest]
            foreach corner $corners {
                set found [latency $pin $corner]
                if {![llength $found]} {
                    error "no rising clock arrival at [get_full_name $pin] at $corner"
                }
                dict set macros $group $corner [get_full_name $pin] [lindex $found 1]
            }
        }
    }
    list [regroup $registers] $macros
}

proc level_of {name banks rest} {
    foreach bank $banks {
        if {[string match $bank/* $name]} {
            return $bank
        }
    }
    return $rest
}

# {group {corner {clock {latencies}}}} from the flat lists that measure gathers
proc regroup {registers} {
    set grouped {}
    dict for {group flat} $registers {
        foreach {corner clock value} $flat {
            dict lappend grouped $group,$corner,$clock $value
        }
    }
    set result {}
    dict for {key values} $grouped {
        lassign [split $key ,] group corner clock
        dict set result $group $corner $clock $values
    }
    return $result
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
    format "%d registers, latency %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps" [llength $values] \
        [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc skew {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Lead of each SRAM clock pin over the mean register latency of its bank
proc macro_leads {name corner pins register_mean} {
    if {![dict size $pins]} {
        result 0 "$name $corner: no SRAM clock pin found"
        return
    }
    set leads {}
    foreach {pin value} $pins {
        lappend leads [expr {$register_mean - $value}]
    }
    set low [tcl::mathfunc::min {*}$leads]
    result [expr {$low > 0}] [format "%s %s: %d SRAM clock pins lead the mean register latency by %.1f to %.1f ps\
        (more than 0)" $name $corner [llength $leads] $low [tcl::mathfunc::max {*}$leads]]
}

# Each top register against the mean of the top's registers on its clock
# The bound can be tightened, never loosened, through CLOCK_TOP_LIMIT_SS and CLOCK_TOP_LIMIT_FF.
proc top_offset_limit {corner default} {
    set name CLOCK_TOP_LIMIT_$corner
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        return $default
    }
    set value $::env($name)
    if {![string is double -strict $value] || $value < 0 || $value > $default} {
        error "$name is $value, which is not a bound between 0 and the clock plan's $default ps"
    }
    return $value
}

proc top_offsets {corner clock pairs limit excluded} {
    set kept {}
    set left_out {}
    foreach {name value} $pairs {
        if {[string match $excluded $name]} {
            lappend left_out $name
        } else {
            lappend kept $name $value
        }
    }
    if {$clock eq "clk" && [llength $left_out] != 1} {
        result 0 "top $corner $clock: [llength $left_out] registers match $excluded, expected exactly one"
    }
    if {![llength $kept]} {
        result 0 "top $corner $clock: no register to judge"
        return
    }
    set centre [mean [dict values $kept]]
    set offsets {}
    foreach {name value} $kept {
        lappend offsets [list $name [expr {$value - $centre}]]
    }
    set offsets [lsort -real -index 1 $offsets]
    set table [open [output_folder build/own/clocks]/top_${corner}_${clock}.tsv w]
    puts $table "register\toffset ps"
    foreach pair $offsets {
        puts $table [format "%s\t%.1f" {*}$pair]
    }
    close $table
    lassign [lindex $offsets 0] early_name early
    lassign [lindex $offsets end] late_name late
    set outside {}
    foreach pair $offsets {
        if {abs([lindex $pair 1]) > $limit} {
            lappend outside $pair
        }
    }
    puts [format "INFO top %s %s: earliest %s %+.1f ps, latest %s %+.1f ps from the mean %.1f ps" $corner $clock \
        $early_name $early $late_name $late $centre]
    foreach pair [lrange [lsort -real -decreasing -index 1 [lmap pair $outside {
            list [lindex $pair 0] [expr {abs([lindex $pair 1])}] [lindex $pair 1] }]] 0 9] {
        puts [format "INFO top %s %s outside: %s %+.1f ps" $corner $clock [lindex $pair 0] [lindex $pair 2]]
    }
    result [expr {![llength $outside]}] [format "top %s %s: %d registers, offsets %+.1f to %+.1f ps from their\
        mean, %d more than %.1f ps from it (%d left out)" $corner $clock [llength $offsets] $early $late \
        [llength $outside] $limit [llength $left_out]]
}

# Bank alone, with its own constraints
if {[catch {
    set inputs [flat_inputs]
    read_kit_corners $corners
    read_bank_alone $inputs
    lassign [measure $corners {} bank] registers macros
} error]} {
    result 0 "bank alone: $error"
    finish
}
foreach corner $corners {
    if {![dict exists $registers bank $corner clk]} {
        result 0 "bank $corner: no register on clk"
        continue
    }
    set values [dict get $registers bank $corner clk]
    result [expr {[skew $values] <= $bank_skew_limit}] "bank $corner: [spread $values] (at most $bank_skew_limit)"
    macro_leads bank $corner [expr {[dict exists $macros bank $corner] ? [dict get $macros bank $corner] : {}}] \
        [mean $values]
}

# Flat, with the top's constraints
if {[catch {
    set banks [read_flat_design $inputs]
    lassign [measure $corners $banks top] registers macros
    set named $::named
} error]} {
    result 0 "flat design: $error"
    finish
}
if {[catch {
    set table [open [output_folder build/own/clocks]/latency.tsv w]
    puts $table "level\tcorner\tclock\tregisters\tmin ps\tmean ps\tmax ps\tskew ps"
    dict for {group corners_found} $registers {
        dict for {corner clocks} $corners_found {
            dict for {clock values} $clocks {
                puts $table [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $group $corner $clock [llength $values] \
                    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] [skew $values]]
            }
        }
    }
    close $table

    foreach corner $corners {
        if {![dict exists $registers top $corner clk]} {
            result 0 "top $corner: no register of its own on clk"
            continue
        }
        set top_values [dict get $registers top $corner clk]
        set top_mean [mean $top_values]
        dict for {clock values} [dict get $registers top $corner] {
            puts "INFO top $corner $clock: [spread $values]"
        }

        # u_l2_link.line_written is clocked about 50 ps late on purpose, to give its compare of the banks'
        # write-back lines more time (runs record, Top: clock trees and their balance against the banks), so
        # it is left out of the judged registers and of their mean.
        if {[catch {top_offset_limit $corner [dict get $top_offset_limits $corner]} limit]} {
            result 0 "top $corner: $limit"
        } else {
            set pairs [dict create]
            foreach {clock name value} [dict get $named $corner] {
                dict lappend pairs $clock $name $value
            }
            dict for {clock flat} $pairs {
                top_offsets $corner $clock $flat $limit {u_l2_link.line_written*}
            }
        }
        foreach bank $banks {
            if {![dict exists $registers $bank $corner clk]} {
                result 0 "$bank $corner: no register on clk"
                continue
            }
            set values [dict get $registers $bank $corner clk]
            result [expr {[skew $values] <= $bank_skew_limit}] "$bank $corner: [spread $values] (at most $bank_skew_limit)"
            set offset [expr {[mean $values] - $top_mean}]
            set both [concat $values $top_values]
            result [expr {abs($offset) <= $level_offset_limit}] [format "%s %s: mean register latency %+.1f ps from\
                the top's own (at most %.0f either way), skew across both levels %.1f ps" $bank $corner $offset \
                $level_offset_limit [skew $both]]
            macro_leads $bank $corner [expr {[dict exists $macros $bank $corner] ? [dict get $macros $bank $corner] : {}}] \
                [mean $values]
        }
    }
} error]} {
    result 0 "clock report: $error"
}

check_input_times $inputs
finish
