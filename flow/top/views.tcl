# Views of the routed top for the chip: LEF, and a timing view of one corner (TOP_CORNER)

set top_corners [list $::env(TOP_CORNER)]
source $::env(TOP_FLOW)/setup.tcl

set corner $::env(TOP_CORNER)
set views $::env(TOP_BUILD)/views
file mkdir $views

# One corner a session: with several loaded, the fast view would take the slow clock-to-output.
read_db $::env(TOP_BUILD)/final.odb
if {![info exists ::env(TOP_TIMING_VIEW)]} {
    error "views: TOP_TIMING_VIEW must be set, so that the constraints leave out the input drivers"
}
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_BUILD)/final.spef

write_timing_model -library_name scache_$corner -cell_name scache $views/scache_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/scache.lef
}
