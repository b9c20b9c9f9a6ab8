# Kit-update ECO, route: new wires for the changed nets, fillers, and the final database, netlist and SPEF

source flow/eco/common.tcl

eco_open $::env(ECO_OUT)/repaired.odb {SS FF}
eco_constraints
eco_dont_use
eco_routing_layers
set block [ord::get_db_block]
set reports $::env(ECO_OUT)/reports
file mkdir $reports

# Changed nets
# A net needs new wires where a stage changed its pins, their cells or their places. On the bank its old
# wires are removed inside an incremental session, so that global routing gives it guides of its own and
# the detailed router starts it afresh around the wires of the unchanged nets.
# On the top the stages change 34,336 of its 46,131 nets, in every strip and at the banks' pin rows, so every
# signal net is routed afresh there from a new global route, as in the frozen route stage, and only the clock
# nets that no stage changed keep their wires. Routed around the wires of the unchanged nets, the changed
# ones could not reach the pins below the lower banks (runs record, Layouts after the late-beat change,
# section Top after the ECO).
set touched [dict create]
foreach stage {remap place repair} {
    dict for {name value} [read_names $::env(ECO_OUT)/${stage}_nets.txt 1] {
        dict set touched $name 1
    }
}
set cleared 0
if {[eco_level] eq "top"} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    global_route -congestion_report_file $reports/route_congestion.rpt
} else {
    global_route -start_incremental
    dict for {name value} $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt
}
puts "route: [dict size $touched] nets changed, wires of $cleared removed"

# Detailed route
# The time limit lets the router keep starting afresh while the count falls: one bank ECO wanted about
# twenty minutes more when it stopped on its own. Markers that are left get the tool's own mending, and
# the router then goes on from what is there.
proc marker_count {file} {
    set channel [open $file]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}
set route_options [list -bottom_routing_layer M2 -top_routing_layer [eco_top_layer] -verbose 1 -droute_time_limit 3600]
detailed_route -output_drc $reports/route_drc.rpt {*}$route_options
set violations [marker_count $reports/route_drc.rpt]
for {set round 1} {$violations && $round <= 2} {incr round} {
    layout_finish_route
    puts "route: round $round after $violations markers"
    detailed_route -output_drc $reports/route_drc.rpt {*}$route_options
    set violations [marker_count $reports/route_drc.rpt]
}
check_antennas -report_file $reports/route_antenna.rpt

# Clock trim on the updated wires
# The raised wire capacitance slows the taps whose paths carry more wire, and the frozen tree's delay chains
# and leaves were balanced under the old values. On the top each chain may swap buffers between their SLVT
# and LVT masters of the same footprint, and a leaf buffer or clock gate copy with a register near the bound
# may change flavour too (clock_balance.tcl). That moves no wire, and keeps the top's registers within the
# clock plan's bound at both corners. The swapped cells are listed in clock_trim.txt, and the sign-off's
# [frozen] table excepts the chain buffers, the leaf buffers and the clock gates from the frozen clock tree.
if {[eco_level] eq "top"} {
    extract_parasitics -ext_model_file $::env(ECO_RCX)
    write_spef $reports/trim.spef
    read_spef -corner SS $reports/trim.spef
    read_spef -corner FF $reports/trim.spef
    source $::env(TOP_FLOW)/clock_balance.tcl
    set trimmed [clock_trim route BUFx4f_ASAP7_75t_L $::delay_cell]
    lappend trimmed {*}[leaf_trim route 0.9]
    eco_write_names $::env(ECO_OUT)/clock_trim.txt $trimmed
}

# Repair on extracted wires
# The top keeps in hand what its frozen route stage keeps, now with the new rules. The bank's frozen flow
# had no such step, but with the new rules its routed layout read 1.9 ps short at SS, so it keeps 10 ps
# of setup and 5 ps of hold.
# The sign-off's extraction cuts a long net into fewer pieces than this session's and reads the slew at its far
# end higher for the same wire resistance and capacitance: 330.9 against 285.8 ps at SS on a 176 um net from a
# load buffer to a bank's fill input, against the Liberty limit of 320 ps (runs record, Release 1.1's second
# cut). The top's repair on extracted wires therefore holds data slews to 85% of that limit, which asks for
# 170 pins of that layout; the clock tree keeps the limit as it was.
# The same extraction reads the delay of the longest nets slower too. On the top's path from the sweep engine
# in the south strip to u_port0.ready_q in the north strip, whose long nets carry about 2 kohm each, it read
# 55.5 ps more than this session's extraction of the same routes (-22.0 against +33.5 ps of slack at SS),
# where the median endpoint of the 651 worst differs by 0.3 ps (runs record, Layouts after the late-beat
# change, section Top after the ECO). So the top's repair keeps 60 ps of setup in hand.
set data_slew_aim 272
if {[eco_level] eq "top"} {
    set_max_transition $data_slew_aim -data_path [all_clocks]
    # Hold of the scan inputs into the banks, which only shift mode times, as in the frozen route stage
    unset_path_exceptions -from [get_ports scan_in*]
    set_false_path -setup -from [get_ports scan_in*]
    layout_repair_routed 60 20 $::env(ECO_RCX)
} else {
    layout_repair_routed 10 5 $::env(ECO_RCX)
}
layout_finish_route
detailed_route -output_drc $reports/route_drc.rpt -check_only
set violations [marker_count $reports/route_drc.rpt]

puts "route: $violations violations left"
if {$violations} {
    write_db $::env(ECO_OUT)/routed_failed.odb
    error "route: $violations violations left, listed in $reports/route_drc.rpt"
}

# Fillers
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# Checks
check_macros
check_supplies
if {[eco_level] eq "top"} {
    set scan_width [llength [get_ports scan_in*]]
    scan_check_chains [lmap offset {8 7 6 5 4 3 2 1} { expr {$scan_width - $offset} }]
} else {
    check_constraints
    check_scan_chains [llength [get_ports scan_in*]]
}
set left [banned_count]
if {$left} {
    error "route: $left banned instances in the final layout"
}

# The database and the DEF go out before extraction, which drops the router's patches.
write_db $::env(ECO_OUT)/final.odb
write_def $::env(ECO_OUT)/final.def
write_verilog -remove_cells [get_lib_cells {TAPCELL_ASAP7_75t_L FILLER*}] $::env(ECO_OUT)/final.v

# Timing on wires extracted with the updated rules
extract_parasitics -ext_model_file $::env(ECO_RCX)
write_spef $::env(ECO_OUT)/final.spef
read_spef -corner SS $::env(ECO_OUT)/final.spef
read_spef -corner FF $::env(ECO_OUT)/final.spef
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/final_limits.rpt
eco_slack_line final
puts [format "final: cell area %.1f um2, %d banned instances" [cell_area] $left]
