# Placement of the top's own cells

source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/scan.tcl

read_db $::env(TOP_BUILD)/floorplan.odb
read_sdc_strict $::env(TOP_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

# First placement, ports free
global_placement -skip_io -density 0.55

# Scan chains
# Seven core-domain chains on scan_in[70:64] and the clk_axi chain on scan_in[71], each in the order of a
# serpentine over 5.4 um bands of the die.
puts "place: scan chain lengths [scan_stitch 64 7 71 5.4]"

# Pins
# Requests and store status on the north edge, returns on the south edge, the L2 link on the east edge, and
# AXI, clocks, resets and scan on the west edge.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# The channel between the bank rows divides the side edges. The L2 link belongs to the south strip, so its
# pins take the east edge below the channel, and the AXI block to the west end of the north strip, so its
# pins take the west edge above it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_tops [lsort -integer -unique [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "scache_bank"} continue
    [$inst getBBox] yMax
}]]
set bank_bottoms [lsort -integer -unique [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "scache_bank"} continue
    [$inst getBBox] yMin
}]]
set channel_middle [expr {([lindex $bank_tops 0] + [lindex $bank_bottoms end]) / 2.0 / $dbu}]
set die_top [expr {[[[ord::get_db_block] getDieArea] yMax] / double($dbu)}]
set_io_pin_constraint -pin_names [ports_matching {req*}] -region top:*
set_io_pin_constraint -pin_names [ports_matching {ret*}] -region bottom:*
set_io_pin_constraint -pin_names [ports_matching {l2_*}] -region right:0-$channel_middle
set_io_pin_constraint -pin_names [ports_matching {axi_*}] -region left:$channel_middle-$die_top
set_io_pin_constraint -pin_names [ports_matching {clk_axi rst_n rst_axi_n scan_*}] -region left:*

# The clock enters at the height of the channel, where its trunk runs east to the banks' clock pins.
place_pin -pin_name clk -layer M4 -location [list 0 $channel_middle] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# Placement
global_placement -timing_driven -routability_driven -density 0.45

# Repair on placement estimates
# Every port that switches gets a buffer of its own next to its pin.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
repair_timing -setup
detailed_placement

# Repair on trial routes
# Wires over the bank array detour around the grid and the banks' pins, so placement estimates read up to
# 150 ps better than routes on the longest paths. One more round on routed estimates closes most of that,
# and the routes are then updated only for the nets that it changed.
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "place: routed estimates: worst setup slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"

# Checks
# Each check of the constraints may list only the names given with it. The resets are bounded by
# set_max_delay instead of an input delay. The chains' first scan inputs and the banks' scan_in pins are
# reached only from scan_in, whose paths the constraints cut in functional mode and time in shift mode.
proc check_gaps {check allowed} {
    with_output_to_variable report {
        check_setup -verbose $check
    }
    set names [lrange [split [string trim $report] \n] 1 end]
    set gaps [lsearch -all -inline -not -regexp $names $allowed]
    if {[llength $gaps]} {
        puts [join $gaps \n]
        error "place: check_setup $check lists [llength $gaps] names"
    }
}
check_gaps -no_input_delay {^\s*rst(_axi)?_n$}
check_gaps -unconstrained_endpoints {/SI$|/scan_in\[}
foreach check {-no_output_delay -multiple_clock -no_clock -loops -generated_clocks} {
    check_gaps $check {^$}
}
check_placement -verbose
check_macros
check_supplies
report_design_area

write_db $::env(TOP_BUILD)/placed.odb
write_def $::env(TOP_BUILD)/placed.def
write_verilog $::env(TOP_BUILD)/placed.v

# Reports
# The two long crossings of the array: S6 at a bank's south edge to S7 in the south strip, and S2 in the
# north strip to S3 behind a bank's north edge.
set bank_cells [get_cells -filter "ref_name == scache_bank" *]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/worst.rpt
report_checks -path_delay max -through [get_pins -of_objects $bank_cells -filter "name =~ rsp_*"] \
    -group_path_count 8 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/s6_s7.rpt
report_checks -path_delay max -to [get_pins -of_objects $bank_cells -filter "name =~ req_*"] \
    -group_path_count 8 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/s2_s3.rpt
report_cell_usage > $reports/cells.rpt
estimate_parasitics -placement
puts "place: placement estimates: worst setup slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"
