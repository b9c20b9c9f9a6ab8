# Bank clock tree: the register tree from the north clock pin, the SRAM clocks tapped early, then setup
# and hold repair

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/options.tcl
source flow/bank/macro_clock.tcl

set out $::env(BANK_OUT)
set platform [kit_dir]

read_kit_corners {SS FF}
read_db $out/placed.odb
read_sdc_strict constraints/scache_bank.sdc
source $platform/setRC.tcl
kit_dont_use

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own and balance it coarsely against the
# registers, so their clock pins leave the clock net here and are hung on the register tree afterwards.
set macro_pins [macro_clock_pins]
if {[llength $macro_pins] != 4} {
    error "cts: expected the four clock pins of the three macros, found [llength $macro_pins]"
}
foreach iterm $macro_pins {
    $iterm disconnect
}

# Clock layers and rule
# The builder prices each trunk by the layers that it will be routed on, so these are set ahead of the
# tree. Every level above the registers gets the double-spacing rule, so that all trunks route alike.
# With the rule on the upper half of the levels alone, the ruled trunks routed faster and the unruled
# trunks of the gated branches slower than the builder had priced them, and routing spread the registers
# from 11 to 21 ps.
set_routing_layers -signal M2-M5 -clock M2-M5

# Register tree
# Skew is bounded so that the builder does not trade it for slack, and the tree uses buffers alone, so
# that every net of it carries the clock upright and can feed a macro.
# The buffers are of whole drive: the ECO keeps the tree, and the coming kit update bans the HB delay cells,
# which the builder had put on two leaves.
set tree_skew 20
set tree_buffers [lmap cell [get_lib_cells BUFx*_ASAP7_75t_L] { get_name $cell }]
clock_tree_synthesis {*}[tool_option PNR_TREE_SKEW $tree_skew] {*}[tool_option PNR_TREE_BUFFERS] -apply_ndr full \
    -buf_list $tree_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan order by clock leaf
# The chains were stitched by location before the tree existed, so neighbours in a chain often hang on
# different gated branches. Shift paths across branches miss hold at FF by up to 25 ps and took about
# 3,500 hold buffers. Ordered by leaf, nearly all shift paths stay within one leaf net.
order_scan_chains_by_clock [llength [get_ports scan_in*]]

# Early taps for the SRAMs
# Each macro is clocked from a net of the register tree through buffers of its own, chosen so that it
# leads the mean register arrival by 25 ps at FF, where its 50 ps hold check binds. That covers most of
# the check with few hold buffers. The lead comes to about 40 ps at SS, which the tag compare into the
# macro address pays and the read path into S5 gains.
set lead 25.0
hang_macro_clocks $macro_pins $lead FF {estimate_parasitics -placement}

# Constraints again, now that the port budgets can refer to the tree's mean arrival
set ::clock_tree_built 1
read_sdc_strict constraints/scache_bank.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
set hold_margin 5
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}[tool_option PNR_HOLD_MISSED]
kit_placement_padding
detailed_placement
check_placement -verbose

# Checks
check_macros
check_supplies
check_constraints
check_scan_chains [llength [get_ports scan_in*]]

# Reports
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > $reports/cts_hold.rpt
report_macro_clocks $macro_pins {SS FF} $reports/cts_macro_clocks.rpt
foreach corner {SS FF} {
    puts [format "cts: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

write_db $out/cts.odb
write_def $out/cts.def
