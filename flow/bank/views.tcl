# Views of the routed bank for the top: LEF, and a timing view of one corner (BANK_CORNER)

source flow/common/kit.tcl
source flow/common/checks.tcl

set out $::env(BANK_OUT)
set corner $::env(BANK_CORNER)
set views $out/abstract
file mkdir $views

# One corner a session: with several loaded, the fast view would take the slow clock-to-output.
read_kit_liberty $corner
read_db $out/final.odb
if {![info exists ::env(BANK_TIMING_VIEW)]} {
    error "views: BANK_TIMING_VIEW must be set, so that the constraints leave out the input drivers"
}
set ::clock_tree_built 1
read_sdc_strict constraints/scache_bank.sdc
set_propagated_clock [all_clocks]
source [kit_dir]/setRC.tcl
read_spef $out/final.spef

write_timing_model -library_name scache_bank_$corner -cell_name scache_bank $views/scache_bank_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/scache_bank.lef
}
