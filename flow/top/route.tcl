# Global route with timing repair on its estimates, then detailed route

set top_corners {SS FF}
source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/scan.tcl

read_db $::env(TOP_BUILD)/cts.odb
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]
layout_repair_settings

# The constraints cut every path from scan_in in functional mode, so no repair saw the paths from scan_in
# to the first flop of each of the top's chains, and shift mode found their hold short by up to 92 ps.
# Here the cut is narrowed to the banks' scan inputs, whose views keep their arcs whatever scan_en is.
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -from [get_ports scan_in*] \
    -to [get_pins -of_objects [get_cells -filter "ref_name == scache_bank" *] -filter "name =~ scan_in*"]

# Global route
# Signals route on M2 to M7, with M1 for the cells' own pins, and the clock on M4 to M7. M8 and M9 carry
# only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
foreach corner {SS FF} {
    puts [format "route: before repair, %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Setup repair on routed estimates
# Only the nets that the repair touched are routed again when the session ends. Hold is repaired on
# extracted wires after the last clock balance, but for the L2 response inputs below: put in here, the
# buffers stayed where they were after the later balances, and some inputs kept 30 ps more hold delay than
# their final clocks needed. Repairs here and on extracted wires take whole-drive cells only, since the
# coming kit update removes every cell of a fractional drive and the HB delay cells with them.
set setup_margin 20
set_dont_use [get_lib_cells *xp*]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold of the L2 response inputs
# The port budgets count from the mean register, and with the 5% derates on either side each input from
# l2_rsp_* into the L2 link's response registers needs about 70 ps of hold delay at FF. Put in on extracted
# wires, those 300 inputs' buffers crowded the routed east edge, and in two of three layouts many of them
# did not route. They go in here, while placement can still spread them, with every other hold path cut for
# this repair alone. The repair on extracted wires then adds the lead and the margin.
set response_inputs [get_ports -filter "direction == input" l2_rsp_*]
set other_inputs [get_ports -filter "direction == input" *]
foreach port [concat $response_inputs [get_ports {clk clk_axi rst_n rst_axi_n}]] {
    set other_inputs [lsearch -all -inline -not -exact $other_inputs $port]
}
set_false_path -hold -from [all_registers -clock_pins]
set_false_path -hold -from $other_inputs
repair_timing -hold -hold_margin 0 {*}[tool_option PNR_HOLD_MISSED]
unset_path_exceptions -hold -from [all_registers -clock_pins]
unset_path_exceptions -hold -from $other_inputs

kit_placement_padding
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
foreach corner {SS FF} {
    puts [format "route: after repair, %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Antennas
# The kit's technology LEF has no antenna rules, so the check can only confirm that there is nothing to
# repair. It stays in the flow for a kit that has them.
set antennas [check_antennas -report_file $reports/route_antenna_global.rpt]
if {$antennas > 0} {
    repair_antennas
}

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Clock balance on extracted wires
# The taps were balanced on global routes, which read the trunk wires of the south strip up to 40 ps slower
# than extraction does, and the H-tree 20 ps slower. Here each tap's registers and the banks' registers
# are brought together again on the routed and extracted top. The common arrival is the latest of the
# earliest that each tap (and the banks) could reach with its delay chain cut to one buffer. Each chain then
# gains or loses buffers next to its tap. The round is repeated once on the new routes.
source $::env(TOP_FLOW)/clock_balance.tcl

proc interpolate {points values at} {
    set last [expr {[llength $points] - 2}]
    for {set i 0} {$i < $last && $at > [lindex $points [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $points $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

# The bank's insertion delay at SS from its released view, its latest clock tree path at the slew of the
# banks' clock pins (setup.tcl says why)
proc view_insertion {slew} {
    set file [open $::env(BANK_VIEWS)/scache_bank_SS.lib]
    set text [read $file]
    close $file
    set values {}
    foreach kind {max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $text -> template table]} {
            error "route: no $kind in the bank's SS view"
        }
        set head [string first "lu_table_template($template)" $text]
        if {$head < 0 || ![regexp -start $head {index_1\("([^"]+)"} $text -> index]} {
            error "route: no index of $template in the bank's SS view"
        }
        lappend values [interpolate [split $index ,] [split $table ,] $slew]
    }
    lindex $values 0
}

proc bank_target {} {
    set pins [bank_clock_pins]
    set latency [mean_of [lmap pin $pins { pin_latency [get_full_name $pin] clk SS }]]
    set slew [mean_of [lmap pin $pins { get_property $pin slew_max_rise }]]
    expr {$latency + [view_insertion $slew] - $::bank_view_lead}
}

set block [ord::get_db_block]
lassign [clock_taps] tap_clock tap_members
foreach inst [$block getInsts] {
    if {[string match clk_h0* [$inst getName]]} {
        set bank_root [$inst getName]
    }
}
set rules $platform/rcx_patterns.rules

# What one delay buffer of the taps' chains gives at SS and at FF, as the mean over every chain buffer but
# the first of its chain, whose input wire varies
proc chain_steps {} {
    set slow {}
    set fast {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^clk_tap_.*_delay_} $name]} continue
        set driver [[[$inst findITerm A] getNet] getFirstDriverInst]
        if {$driver eq "NULL" || ![string match *_delay_* [$driver getName]]} continue
        foreach corner {SS FF} list {slow fast} {
            lappend $list [expr {[pin_latency $name/Y clk $corner] - [pin_latency $name/A clk $corner]}]
        }
    }
    if {[llength $slow] < 10} {
        error "route: only [llength $slow] delay buffers to measure the chains' step"
    }
    list [mean_of $slow] [mean_of $fast]
}
# A buffer taken out of a chain: its loads move to its input net, and its output net goes with it.
proc cut_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    $buffer setDoNotTouch 0
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load eq $buffer} continue
        set keep [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $keep
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    return $input
}

# Each tap is also judged at FF. A tap whose path has more wire than the others comes out late at FF when
# it is balanced at SS, because the wire delay stays the same while the cells are a third faster. A tap's
# count may move by one buffer from the SS balance where that brings its registers closer to the clock
# plan's bound: 15 ps at SS and 10 ps at FF from the mean of the top's registers of its clock. A tap is
# judged by its earliest and latest registers, not by its mean, since the registers of one tap spread by
# up to 15 ps. What a buffer gives at each corner is measured on the chains in every round.
proc chain_floors {counts} {
    set floors [dict create]
    dict for {tap count} $counts {
        dict set floors $tap [expr {-max([llength [chain_of [[ord::get_db_block] findInst $tap]]] - 1, 0)}]
    }
    return $floors
}

# spreads: for each tap, {mean earliest latest} of its registers at SS, then the same at FF
proc judge_corners {counts spreads floors} {
    global step fast_step tap_clock tap_members
    set balanced_counts $counts
    for {set pass 0} {$pass < 3} {incr pass} {
        set aims [dict create]
        foreach corner {0 1} corner_step [list $step $fast_step] {
            set sums [dict create]
            dict for {tap clock} $tap_clock {
                set weight [llength [dict get $tap_members $tap]]
                set value [expr {[lindex [dict get $spreads $tap] $corner 0] + [dict get $counts $tap] * $corner_step}]
                dict incr sums $clock,weight $weight
                if {![dict exists $sums $clock,sum]} {
                    dict set sums $clock,sum 0.0
                }
                dict set sums $clock,sum [expr {[dict get $sums $clock,sum] + $weight * $value}]
            }
            foreach clock {clk clk_axi} {
                dict set aims $clock,$corner [expr {[dict get $sums $clock,sum] / [dict get $sums $clock,weight]}]
            }
        }
        dict for {tap clock} $tap_clock {
            set base [dict get $balanced_counts $tap]
            set best $base
            set best_cost ""
            foreach count [list $base [expr {$base - 1}] [expr {$base + 1}]] {
                if {$count < [dict get $floors $tap]} continue
                set cost 0.0
                foreach corner {0 1} corner_step [list $step $fast_step] bound {15.0 10.0} {
                    lassign [lindex [dict get $spreads $tap] $corner] mean earliest latest
                    set aim [dict get $aims $clock,$corner]
                    foreach value [list $earliest $latest] {
                        set cost [expr {max($cost, abs($value + $count * $corner_step - $aim) / $bound)}]
                    }
                }
                if {$best_cost eq "" || $cost < $best_cost - 0.05} {
                    set best $count
                    set best_cost $cost
                }
            }
            dict set counts $tap $best
        }
    }
    set moved 0
    dict for {tap count} $counts {
        if {$count != [dict get $balanced_counts $tap]} {
            incr moved
        }
    }
    puts [format "route: %d tap counts moved by one for both corners, aims at SS and FF: %s" $moved \
        [join [lmap clock {clk clk_axi} { format "%s %.1f / %.1f" $clock [dict get $aims $clock,0] [dict get $aims $clock,1] }] ", "]]
    return $counts
}

for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -ext_model_file $rules
    write_spef $reports/balance.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $reports/balance.spef
    }
    lassign [chain_steps] step fast_step
    puts [format "route: round %d, a delay buffer gives %.1f ps at SS and %.1f ps at FF" $round $step $fast_step]
    set means [dict create]
    set spreads [dict create]
    set floors {}
    dict for {tap clock} $tap_clock {
        set spread {}
        foreach corner {SS FF} {
            set values [lmap pin [dict get $tap_members $tap] { pin_latency $pin $clock $corner }]
            lappend spread [list [mean_of $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
        dict set spreads $tap $spread
        set mean [lindex $spread 0 0]
        set chain [chain_of [$block findInst $tap]]
        dict set means $tap $mean
        lappend floors [list [expr {$mean - max([llength $chain] - 1, 0) * $step}] [llength [dict get $tap_members $tap]]]
    }
    set bank [bank_target]
    set bank_chain [chain_of [$block findInst $bank_root]]
    set late [tcl::mathfunc::max {*}[lmap floor $floors { lindex $floor 0 }]]
    set target [expr {max($bank - max([llength $bank_chain] - 1, 0) * $step, $late)}]
    set values [dict values $means]
    puts [format "route: round %d on extracted wires, banks at %.1f, taps from %.1f over %.1f to %.1f ps at SS, aim %.1f" \
        $round $bank [tcl::mathfunc::min {*}$values] [mean_of $values] [tcl::mathfunc::max {*}$values] $target]

    # Buffers to add (a positive count) or to take out (negative) next to each tap and the H-tree's root
    set plan {}
    set counts [dict create]
    dict set means $bank_root $bank
    dict for {tap mean} $means {
        set count [expr {int(round(($target - $mean) / $step))}]
        set chain [chain_of [$block findInst $tap]]
        set count [expr {max($count, -max([llength $chain] - 1, 0))}]
        dict set counts $tap $count
    }
    set counts [judge_corners $counts $spreads [chain_floors $counts]]
    dict for {tap count} $counts {
        if {$count != 0} {
            lappend plan $tap $count
        }
    }
    if {![llength $plan] || $round == 3} break

    global_route -start_incremental
    set touched {}
    set added {}
    foreach {tap count} $plan {
        set inst [$block findInst $tap]
        if {$count > 0} {
            lassign [iterm_centre [$inst findITerm A]] x y
            set name [expr {$tap eq $bank_root ? "clk_bank_delay" : "${tap}_delay"}]
            $inst setDoNotTouch 0
            for {set i 0} {$i < $count} {incr i} {
                set buffer [get_full_name [insert_buffer -buffer_cell $::delay_cell \
                    -load_pins [get_pins [$inst getName]/A] -location [list $x $y] -buffer_name ${name}_ \
                    -net_name ${name}_]]
                lappend added $buffer
            }
            $inst setDoNotTouch 1
            lappend touched [[[$block findInst [lindex $added end]] findITerm A] getNet]
        } else {
            foreach buffer [lrange [chain_of $inst] 0 [expr {-$count - 1}]] {
                set net [cut_buffer $buffer]
            }
            lappend touched $net
        }
    }

    # Only the new buffers move in the legalization, since everything else is routed.
    set status [dict create]
    set new [dict create]
    foreach buffer $added {
        dict set new $buffer 1
    }
    foreach inst [$block getInsts] {
        if {[dict exists $new [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set status $inst PLACED
            $inst setPlacementStatus LOCKED
        }
    }
    kit_placement_padding
    detailed_placement
    dict for {inst was} $status {
        $inst setPlacementStatus $was
    }
    foreach buffer $added {
        set inst [$block findInst $buffer]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    puts [format "route: round %d added %d and took out %d delay buffers" $round [llength $added] \
        [tcl::mathop::+ 0 {*}[lmap {tap count} $plan { expr {$count < 0 ? -$count : 0} }]]]
}

# Fine trim of the chains, then of the leaves that still hold a register near the bound, on the last round's
# extraction: only masters change, so no wire moves. The leaves aim at 0.9 of the bound, since sign-off's
# extraction reads the leaves up to about a picosecond away from this session's.
set trimmed [clock_trim route BUFx4f_ASAP7_75t_L $::delay_cell]
set leaves [leaf_trim route 0.9]

# Repair on extracted wires
# Global-route estimates read the bank-to-L2-link paths up to 30 ps better than extraction, which left
# four of them short at SS. The repair routes and extracts again after each round, and keeps 20 ps of
# setup and 5 ps of hold in hand for the fillers and for extraction at sign-off. A margin of 20 ps on every
# path had given nearly every scan shift path a hold buffer, since a shift path between two flops of one
# leaf keeps only about 14 ps at FF.
# Inputs are asked for 12 ps more hold than the constraints ask. With 10 ps of hold in hand, sign-off read
# 23 input paths from l2_rsp_data into the L2 link's response register up to 2.2 ps short at FF, 12 ps
# below this tool's reading: those registers sit behind a clock gate 77 ps after the register that the
# port budgets count from, so their hold rests on the repair's buffers alone.
# The lead is for those inputs and the scan inputs alone: on the others every extra buffer lands in the
# strips' crowded pin rows, and 12 ps on every input left twelve of port 1's request inputs short of hold,
# whose buffers did not route.
# Shift mode times the scan inputs into the banks, whose scan_in pins ask for about 110 ps of hold at FF,
# and the functional constraints cut them. Here only their setup stays cut, and they take the same lead:
# with both checks cut, sign-off's shift mode read scan_in[1] into bank 0 6.3 ps short in layout H.
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]
set input_lead 12
set lead_inputs [get_ports -filter "direction == input" {l2_rsp_* scan_in*}]
set_input_delay {*}[at_mean_arrival clk] -min -$input_lead $lead_inputs
layout_repair_routed 20 5 $platform/rcx_patterns.rules
set left [layout_finish_route]
check_antennas -report_file $reports/route_antenna.rpt
puts "route: $left violations left after the detailed route"

check_placement -verbose
write_db $::env(TOP_BUILD)/routed.odb
write_def $::env(TOP_BUILD)/routed.def
