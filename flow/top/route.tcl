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

# Repair on routed estimates
# Only the nets that the repair touched are routed again when the session ends.
set hold_margin 5
set setup_margin 20
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_option PNR_HOLD_MISSED]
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

# Repair on extracted wires
# Global-route estimates read the bank-to-L2-link paths up to 30 ps better than extraction, which left
# four of them short at SS. The repair routes and extracts again after each round, and keeps 20 ps of
# setup and 20 ps of hold in hand for the fillers and for extraction at sign-off. With 10 ps of hold in
# hand, sign-off read 23 input paths from l2_rsp_data into the L2 link's response register up to 2.2 ps
# short at FF, 12 ps below this tool's reading: those registers sit behind a clock gate 77 ps after the
# register that the port budgets count from, so their hold rests on the repair's buffers alone.
layout_repair_routed 20 20 $platform/rcx_patterns.rules
set left [layout_finish_route]
check_antennas -report_file $reports/route_antenna.rpt
puts "route: $left violations left after the detailed route"

check_placement -verbose
write_db $::env(TOP_BUILD)/routed.odb
write_def $::env(TOP_BUILD)/routed.def
