# Kit-update ECO, place: legal places for the remapped cells, every other cell held

source flow/eco/common.tcl

eco_open $::env(ECO_OUT)/remap.odb SS
set block [ord::get_db_block]

# Unchanged cells held
# Locked cells stay where the frozen layout has them, so only the new and swapped cells move. They go
# back to PLACED afterwards, so that the repair stage can size and move them.
set remapped [read_names $::env(ECO_OUT)/remap_instances.txt]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $remapped [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
puts "place: [llength $held] unchanged cells locked, [dict size $remapped] to place"

set before [instance_states]
set nets_before [net_states]

# Spreading before legalization
# Legalized at their old places, the new and larger cells filled the logic beside the data macros' pin
# edge to over 90% in 10 um tiles, and the detailed router left 4,500 markers there. The placer first
# spreads them around the locked cells, with room for routes. The top's channels get a lower density.
set density [expr {[eco_level] eq "top" ? 0.6 : 0.7}]
global_placement -incremental -routability_driven -density $density
kit_placement_padding
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved [changed_instances $before]
eco_write_names $::env(ECO_OUT)/place_instances.txt $moved
eco_write_names $::env(ECO_OUT)/place_nets.txt [changed_nets $nets_before]
puts [format "place: %d cells moved, cell area %.1f um2" [llength $moved] [cell_area]]

write_db $::env(ECO_OUT)/placed.odb
