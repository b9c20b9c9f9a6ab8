# Bank placement: a first placement for the scan chains, then timing-driven placement, repair and
# legalization

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/options.tcl

set out $::env(BANK_OUT)
set platform [kit_dir]

read_kit_liberty SS
read_db $out/floorplan.odb
read_sdc_strict constraints/scache_bank.sdc
source $platform/setRC.tcl
kit_dont_use

# Scan chains
# A placement by wire length alone gives the flop positions for the chain order.
global_placement -density 0.6 -skip_io
set chains [llength [get_ports scan_in*]]
stitch_scan_chains $chains 1000

# Placement
global_placement -timing_driven -density 0.6 -skip_io
write_db $out/global_placed.odb
write_def $out/global_placed.def

# Repair
# Every port that switches gets a buffer of its own, which keeps the top's wires off the bank's logic and
# gives the timing views one cell at each pin. scan_en, rst_n and the wide selects reach hundreds of pins,
# so the repair keeps every net under a fanout of 24, which builds each of them into a buffer tree.
buffer_ports
set_opt_config {*}[tool_option PNR_DEFAULT_FANOUT 24]
estimate_parasitics -placement
repair_design
repair_timing -setup
kit_placement_padding
detailed_placement
improve_placement
check_placement -verbose

# Checks
check_macros
check_supplies
check_constraints
check_scan_chains $chains

# Reports
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/place_limits.rpt
report_design_area
puts [format "place: worst setup slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts [format "place: worst hold slack %.1f ps" [worst_slack -min]]

# Cell mix, for the Vt share and the counts in the run table
set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 slvt 0 gates 0 buffers 0 fractional 0]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $name]} continue
    dict incr counts cells
    set area [expr {$area + [micron [micron [$master getArea]]]}]
    if {[string match SDF* $name]} { dict incr counts flops }
    if {[string match ICG* $name]} { dict incr counts gates }
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[regexp {^BUF|^HB} $name]} { dict incr counts buffers }
    if {[regexp {xp[0-9]} $name]} { dict incr counts fractional }
}
set core [$block getCoreArea]
set core_area [expr {[micron [expr {[$core dx]}]] * [micron [expr {[$core dy]}]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [micron [micron [[$inst getMaster] getArea]]]}]
    }
}
puts [format "place: %d cells (%d scan flops, %d clock gates, %d buffers, %d fractional), %.0f um2" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts gates] [dict get $counts buffers] \
    [dict get $counts fractional] $area]
puts [format "place: SLVT %.1f%% of cells" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts [format "place: utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * ($area + $macro_area) / $core_area}] $area $macro_area $core_area]

write_db $out/placed.odb
write_def $out/placed.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $out/placed.v
