# Bank finish: fillers, last checks, the final database, DEF and netlist, and timing on extracted wires

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/bank/macro_clock.tcl

set out $::env(BANK_OUT)
set platform [kit_dir]

read_kit_corners {SS FF}
read_db $out/routed.odb
set ::clock_tree_built 1
read_sdc_strict constraints/scache_bank.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Fillers
# Plain fillers of every flavour in the rows, since a gap beside an SLVT cell takes an SLVT filler. Decap
# cells carry metal that can come too close to wires already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

# Checks
check_macros
check_supplies
check_constraints
check_scan_chains [llength [get_ports scan_in*]]

# The database and the DEF go out before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [get_lib_cells {TAPCELL_ASAP7_75t_L FILLER*}] $out/final.v

# Timing on extracted parasitics, one file for both corners as the kit has one set of rules
set reports $out/reports
file mkdir $reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner SS $out/final.spef
read_spef -corner FF $out/final.spef
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/final_limits.rpt
report_macro_clocks [macro_clock_pins] {SS FF} $reports/final_macro_clocks.rpt
foreach corner {SS FF} {
    puts [format "final: %s worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
        $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
