# Trial global route of the placed bank, for congestion

source flow/common/kit.tcl

set out $::env(BANK_OUT)
read_kit_liberty SS
read_db $out/placed.odb
source [kit_dir]/setRC.tcl

set_routing_layers -signal M2-M5 -clock M2-M5
set reports $out/reports
file mkdir $reports
set failed [catch {global_route -congestion_report_file $reports/congestion.rpt -verbose} message]

set report [open $reports/groute.rpt w]
if {$failed} {
    puts $report "global route: overflow remains ($message)"
} else {
    puts $report "global route: no overflow"
}
close $report
if {$failed} {
    error "global route: $message"
}
