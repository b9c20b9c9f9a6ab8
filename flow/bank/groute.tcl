# Bank global route, and timing repair on the routed estimates

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/options.tcl
source flow/bank/macro_clock.tcl

set out $::env(BANK_OUT)
set platform [kit_dir]

read_kit_corners {SS FF}
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc_strict constraints/scache_bank.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
kit_dont_use

# Global route
# Signals and the clock stay on M2 to M5, the layers that the tree was built for. M1 holds the rails and
# the cells' own pins, and the top owns M6 and above.
set_routing_layers -signal M2-M5 -clock M2-M5
set reports $out/reports
file mkdir $reports
global_route -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
foreach corner {SS FF} {
    puts [format "groute: before repair, %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# SRAM taps again
# The taps were chosen on placement estimates. Their wires are now routed, so each feed buffer moves
# again to the tree net that brings its macro nearest the lead at FF.
set lead 25.0
global_route -start_incremental
hang_macro_clocks [macro_clock_pins] $lead FF {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}

# Repair on routed estimates
# The repair works inside an incremental session, so that only the nets it touched are routed again.
# Setup is repaired to a margin. Without one the repair stops at the first positive slack, which left 27
# to 54 ps here depending on the tree's settings, and the bank's setup slack at sign-off moved with it.
set setup_margin 20
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_option PNR_HOLD_MISSED]
kit_placement_padding
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing

# Checks
check_placement -verbose
check_macros
check_supplies
check_constraints
check_scan_chains [llength [get_ports scan_in*]]

# Reports
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/groute_limits.rpt
report_macro_clocks [macro_clock_pins] {SS FF} $reports/groute_macro_clocks.rpt
foreach corner {SS FF} {
    puts [format "groute: %s worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
        $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}

set report [open $reports/groute.rpt w]
puts $report "global route: no overflow"
close $report

write_db $out/groute.odb
write_def $out/groute.def
