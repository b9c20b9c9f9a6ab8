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

# Detailed route
set reports $out/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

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
