# Placement of the top's own cells

source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/scan.tcl

read_db $::env(TOP_BUILD)/floorplan.odb
read_sdc_strict $::env(TOP_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

# Estimates
# Long wires of the top run on M6 and M7 over the banks, and those layers have about a third of the
# resistance of the platform's mean signal wire (12 against 32 ohm/um). Priced at the mean, the buses
# between the banks and the strips looked three times slower than they route, and repair cut them into
# chains of three to five repeaters. Short nets hardly feel the resistance either way.
set_wire_rc -signal -layers {M6 M7}

# The layout tool's repairs also buffer nets over and into hardened blocks against crosstalk, which no
# limit of the specification asks for. On the first placement that took several thousand repeaters on the
# bank buses. The hook turns that off; slew, capacitance and timing are still repaired.
layout_repair_settings

# Until the tree exists, the banks' clock pins are taken to be early by the bank's insertion delay, so
# that the paths into and out of the banks are timed as they will be once the top's registers are
# balanced against the banks' own. Without it the routed bank's views made every S6 to S7 path look
# 190 to 220 ps late, and placement wound the request and return logic across the die.
set insertion [bank_insertion]
set_clock_latency [expr {-$insertion}] [bank_clock_pins]
puts [format "place: bank insertion delay %.1f ps" $insertion]

# First placement, ports free
global_placement -skip_io -density 0.55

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

# The channel between the bank rows divides the west edge. The AXI block sits at the west end of the north
# strip, so its pins take the west edge above the channel. The L2 link belongs to the east end of the south
# strip, and its pins take the lowest 150 um of the east edge on M4 and M6, below the channel. With the whole
# lower half of the edge open, the response pins went up to the channel and pulled the response and fill
# registers into it. In the lowest 80 um, the routes between the pins and the response registers closed the
# vertical layers beside the pins, and the hold buffers of the response inputs found no route.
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
set l2_top 150.0
set_io_pin_constraint -pin_names [ports_matching {req*}] -region top:*
set_io_pin_constraint -pin_names [ports_matching {ret*}] -region bottom:*
set_io_pin_constraint -pin_names [ports_matching {l2_*}] -region right:0-$l2_top
set_io_pin_constraint -pin_names [ports_matching {axi_*}] -region left:$channel_middle-$die_top
set_io_pin_constraint -pin_names [ports_matching {clk_axi rst_n rst_axi_n scan_*}] -region left:*

# The clock enters at the height of the centroid of the banks' clock pins, where its trunk runs east.
set clock_y [expr {[tcl::mathop::+ {*}[lmap iterm [bank_clock_iterms] { lindex [iterm_centre $iterm] 1 }]] / 8.0}]
place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2

# Placement
global_placement -timing_driven -routability_driven -density 0.45

# Scan chains
# Seven core-domain chains on scan_in[70:64] and the clk_axi chain on scan_in[71], each in the order of a
# serpentine over 5.4 um bands of the die. They are stitched on this placement, not the first: there the
# links tied each flop to its neighbours of a placement with the ports free, and the timing-driven placement
# then held the L2 link's grant registers on the west edge, 400 um from the L2 pins.
puts "place: scan chain lengths [scan_stitch 64 7 71 5.4]"
scan_check_chains {64 65 66 67 68 69 70 71}

# Repair on placement estimates
# Every port that switches gets a buffer of its own next to its pin.
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
repair_timing -setup
kit_placement_padding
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
kit_placement_padding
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

# Routability, predicted from a copy of the design routed without timing
puts "place: routable [layout_routability $reports/crowd.rpt]"
