# Kit-update ECO, repair: setup at SS and hold at FF on global routes with the updated wire values

source flow/eco/common.tcl

eco_open $::env(ECO_OUT)/placed.odb {SS FF}
eco_constraints
eco_dont_use
eco_routing_layers
set block [ord::get_db_block]
set reports $::env(ECO_OUT)/reports
file mkdir $reports

# Clock tree held
# The repair would otherwise size tree buffers where a path misses narrowly, and the tree is frozen.
set tree 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstDriverInst]
    if {$driver ne "NULL" && ![$driver isDoNotTouch] && [regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
        $driver setDoNotTouch 1
        incr tree
    }
}
puts "repair: $tree clock tree buffers held"

# Port nets held
# Each port that switches keeps the buffer of its own that placement gave it. On the top the setup repair
# otherwise moved loads of five north op ports in front of their hold buffers, onto the port nets.
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    incr port_nets
}
puts "repair: $port_nets port nets held"

# Global route
# Every net is routed globally again, so that the repair times the remapped and the unchanged nets alike
# with the new capacitance. The detailed wires of the unchanged nets stay in the database.
global_route -congestion_report_file $reports/repair_congestion.rpt
estimate_parasitics -global_routing
eco_slack_line "repair: before repair"

# Repair
# The margins are those of the frozen flow's repair on global routes. Only the nets that the repair
# touched are routed again at the end of the incremental session.
if {[eco_level] eq "top"} {
    set setup_margin 20
    set hold_margin 5
} else {
    set setup_margin 0
    set hold_margin 10
}
set before [instance_states]
set nets_before [net_states]
set moving [dict create]
foreach file {remap_instances.txt place_instances.txt} {
    dict for {name value} [read_names $::env(ECO_OUT)/$file 1] {
        dict set moving $name 1
    }
}

# The first round's routes, once updated, read some paths slower than the repair saw them, so a second
# round repairs again on the updated routes.
foreach round {1 2} {
    global_route -start_incremental
    if {$round == 1} {
        repair_design
    }
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin {*}[tool_option PNR_HOLD_MISSED]

    # Cells that neither the remap nor a repair changed are held through legalization.
    foreach name [changed_instances $before] {
        dict set moving $name 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    kit_placement_padding
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt
    estimate_parasitics -global_routing
    eco_slack_line "repair: round $round"
}
check_placement -verbose

set changed [changed_instances $before]
eco_write_names $::env(ECO_OUT)/repair_instances.txt $changed
eco_write_names $::env(ECO_OUT)/repair_nets.txt [changed_nets $nets_before]

# Reports
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/repair_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > $reports/repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/repair_limits.rpt
eco_slack_line repair
puts [format "repair: %d cells added or changed, cell area %.1f um2, %d banned" [llength $changed] [cell_area] [banned_count]]

write_db $::env(ECO_OUT)/repaired.odb
