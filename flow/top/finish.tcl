# Fillers, last checks, the final database, DEF and netlist, and timing on extracted wires

set top_corners {SS FF}
source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/scan.tcl

read_db $::env(TOP_BUILD)/routed.odb
set ::clock_tree_built 1
read_sdc_strict $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Fillers
# Plain fillers of every flavour, since a gap beside an SLVT cell takes an SLVT filler. Decap cells carry
# metal that can come too close to the wires already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# Checks
check_macros
check_supplies
set scan_width [llength [get_ports scan_in*]]
scan_check_chains [lmap offset {8 7 6 5 4 3 2 1} { expr {$scan_width - $offset} }]

# The database and the DEF go out before extraction, which drops the router's patches.
write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog -remove_cells [get_lib_cells {TAPCELL_ASAP7_75t_L FILLER*}] $::env(TOP_BUILD)/final.v

# Timing on extracted wires, one set of rules for both corners
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/final.spef
read_spef -corner SS $::env(TOP_BUILD)/final.spef
read_spef -corner FF $::env(TOP_BUILD)/final.spef
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/final_limits.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt
foreach corner {SS FF} {
    puts [format "final: %s worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
        $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
