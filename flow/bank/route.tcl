# Bank detailed route

source flow/common/kit.tcl
source flow/common/checks.tcl

set out $::env(BANK_OUT)
set platform [kit_dir]

read_kit_corners {SS FF}
read_db $out/groute.odb
set ::clock_tree_built 1
read_sdc_strict constraints/scache_bank.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
kit_dont_use

# The layout tool's own repair on routed wires is named in PNR_HOOKS, with its other commands
if {![info exists ::env(PNR_HOOKS)] || $::env(PNR_HOOKS) eq ""} {
    error "route: PNR_HOOKS names no file of layout hooks"
}
source $::env(PNR_HOOKS)

# Detailed route
set reports $out/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

# Repair on extracted wires
# The global route left scan_in[0] 17 ps of hold into the first flop of its chain, and sign-off read the
# detailed route 7 ps short at SS. The repair extracts the routed wires, keeps 10 ps of setup and 5 ps of
# hold in hand, and the router then connects the cells it changed.
layout_repair_routed 10 5 $platform/rcx_patterns.rules
layout_finish_route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -check_only

# Antennas
# The technology LEF of the kit has no antenna rules, so the check can only confirm that nothing is found.
check_antennas -report_file $reports/route_antenna.rpt

set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $violations violations left"

write_db $out/routed.odb
write_def $out/routed.def
if {$violations} {
    error "route: $violations violations left, listed in $reports/route_drc.rpt"
}
