# Bank floorplan: outline, macros, keep-outs, taps, pins, power grid and the scan swap

source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl

set out $::env(BANK_OUT)
set platform [kit_dir]

read_kit_lef
read_kit_liberty SS
read_verilog $::env(BANK_NETLIST)
link_design scache_bank
read_sdc_strict constraints/scache_bank.sdc
source $platform/setRC.tcl
kit_dont_use

# Outline
# Cells and macros fill 54% of the core, in a core of width to height 1:1.5. The plan took 24,000 cells of
# 0.13 um2 (3,120 um2) and came to 90 x 135 um. The first synthesis of the bank gave 17,363 cells with
# 6,354 flops in 2,811 um2, which moved the core to 90.4 x 135.6 um. The RTL then grew to 19,663 cells with
# 7,083 flops in 3,110 um2 (0.158 um2 a cell). The scan swap adds 0.073 um2 a flop (516 um2), so the cells
# take 3,626 um2 and the macros 3,346 um2: 6,972 / 0.54 = 12,911 um2, or 92.8 x 139.2 um, in a die of
# 94.986 x 141.480 um with 1.08 um round the core.
# The die stays at that size, since the top is laid out round it. The late-beat skid of the RTL change took
# the placed cells and taps to 3,778 um2, 55.1% of that core, so the core now reaches to 0.54 um (two rows)
# of the die edge, which gives 93.906 x 140.400 um and brings the placed bank back to 54%.
set site 0.054
set row 0.27
set die_width 94.986
set die_height 141.480
set margin 0.54
set core_width [expr {round(($die_width - 2 * $margin) / $site) * $site}]
set core_height [expr {round(($die_height - 2 * $margin) / $row) * $row}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# M1 carries the rails and the cells' own pins, so signals route on M2 to M5.
set_routing_layers -signal M2-M5 -clock M2-M5

# Macros
# The data macros stand one above the other on the west edge and the dirty macro below them at the south
# edge. All three are mirrored (MY), which brings their pins, all on the left edge of the master, round to
# face the logic. Heights snap to the M4 pitch, so every pin lands on a track. The macros stand two M4
# pitches apart: abutted, the lowest pin of the upper data macro (0.048 um above its edge) broke the
# 0.072 um spacing of M4 to the obstruction of the macro below.
set block [ord::get_db_block]
proc macros_of {master} {
    lsort -dictionary [lmap inst [get_cells -filter "ref_name == $master"] {get_full_name $inst}]
}
set data [macros_of fakeram7_64x256]
set dirty [macros_of fakeregfile_64x64]
if {[llength $data] != 2 || [llength $dirty] != 1} {
    error "floorplan: expected two fakeram7_64x256 and one fakeregfile_64x64, found $data $dirty"
}

set pitch 0.048
proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-6) * $pitch}
}
set macro_gap [expr {2 * $pitch}]
set y [snap_up $margin $pitch]
foreach name [concat $dirty $data] {
    set master [[$block findInst $name] getMaster]
    place_macro -macro_name $name -location [list $margin $y] -orientation MY -exact
    [$block findInst $name] setPlacementStatus FIRM
    set y [snap_up [expr {$y + [micron [$master getHeight]] + $macro_gap}] $pitch]
}
set stack_top $y
set pin_edge [expr {$margin + [micron [[[$block findInst [lindex $data 0]] getMaster] getWidth]]}]

# Keep-outs
# Rows stop 2 um short of every macro. A band of 4 um beyond that and the row ends, along the data
# macros' pin edge, is held to half density, so the 523 pins a macro has there can reach the logic.
set halo 2.0
set band_left [expr {$pin_edge + $halo + 0.5}]
set data_bottom [micron [[[$block findInst [lindex $data 0]] getBBox] yMin]]
create_blockage -region [list $band_left $data_bottom [expr {$band_left + 4.0}] $stack_top] -max_density 50

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Pins
# Requests and the bank's status come in and go out on the north edge, with the clock at its middle.
# Responses and write-backs leave on the south edge, fills enter on the east. Nothing uses the west edge,
# which the macros fill.
set clock_x [expr {$pitch * round($die_width / 2 / $pitch) + 0.012}]
# The pin is of the least M5 width, since the width table of M5 allows no width between 0.024 and 0.12 um.
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.4} -force_to_die_boundary

# The scan ports stand in pairs spread over the logic east of the macros, one pair a chain, so that each
# chain can run down its own stripe of the bank and back to its pair. They keep the places that the 1.08 um
# core margin gave them, like the other pins.
set chains [llength [get_ports scan_in*]]
set pin_margin 1.08
set logic_left [expr {$pin_edge - $margin + $pin_margin + $halo}]
set stripe [expr {($die_width - $pin_margin - $logic_left) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$logic_left + ($chain + 0.5) * $stripe}]
    place_pin -pin_name scan_in\[$chain\] -layer M5 -location [list [expr {$x - 1.0}] $die_height] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer M5 -location [list [expr {$x + 1.0}] $die_height] -force_to_die_boundary
}

# The other pins stand where release 1.1 placed them, so that a change inside the bank leaves the top's
# routes into it alone. A free placement after the late-beat change moved them, and the top's hold repair at
# the L2 pins then could not route. flow/bank/pins.tcl is generated by make bank-pins.
source flow/bank/pins.tcl

# req_share came after release 1.1, so it is placed here, on the free M5 track four pitches east of req_port
place_pin -pin_name req_share -layer M5 -location {68.364 141.438} -pin_size {0.024 0.084}

# Scan flops
# The constraints are checked first, since the scan inputs of the new flops stay open until the chains are
# stitched after a first placement.
check_constraints
swap_scan_flops scan_en

# Power grid
# M1 and M2 rails along the rows, and M5 straps over the whole core that are the bank's supply pins. The
# top joins the straps from M6. The straps cross the macros' M4 supply bars, which is where the macros
# take their supply.
# The straps stand in pairs, VDD 0.24 um east of VSS, one pair every 2.7 um, with a VDD strap over the
# middle of the dirty macro. With one strap of each net every 5.4 um the static drop reached 0.85%
# against the bank's 0.4%, at the dirty macro (7 mW in 8.4 um of width) and at the macros' clock
# buffers, whose row ends lay 3 to 4 um from the nearest strap with vias. Evenly spread at 2.7 um, the
# straps still left 0.48% on VDD at the dirty macro, whose current the analysis takes in at its middle.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name bank -voltage_domains CORE -pins M5
add_pdn_stripe -grid bank -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.12 -pitch 2.7 -offset 1.24
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_64x64} -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Checks
check_macros
check_supplies -floorplanning

# The outline is fixed for the top, so growth of the logic shows here. Above 60% the placement density
# that the next stage aims at can no longer be met, and the outline must be derived again.
set area 0.0
foreach inst [$block getInsts] {
    set area [expr {$area + [micron [micron [[$inst getMaster] getArea]]]}]
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100 * $area / $core_area}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells and macros %.0f um2, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $area $utilization]
if {$utilization > 60} {
    error "floorplan: utilization over 60%"
}

write_db $out/floorplan.odb
write_def $out/floorplan.def
