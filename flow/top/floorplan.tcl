# Floorplan of the top

source $::env(TOP_FLOW)/setup.tcl
source $::env(TOP_FLOW)/scan.tcl

read_verilog $::env(TOP_NETLIST)
link_design scache
read_sdc_strict $::env(TOP_SDC)

# Outline
# The die is the bank array with a strip of the top's logic above and below it. The sizes below follow
# from the bank's LEF (95.0 x 141.5 um with its ring) and are worked out again from it at every run:
#
#   width   4.5 + 4 x 95.0 + 3 x 11.7 + 4.3           424.0 um of core
#   height  35.6 + 2 x 141.5 + 11.9 + 21.6            352.2 um of core
#   die     core and a 1.08 um margin for the pins    426.1 x 354.2 um (aspect 1.20)
#
# Each channel is the widest within the 12 um limit that puts every bank on a multiple of 0.432 um in x
# and 2.16 um in y, where the top's M4 and M5 tracks and rows meet the bank's own, so the bank's pins land
# on the top's tracks. That leaves over 9 um of rows between the 1.08 um halos for repeaters and for the
# wires that turn into the banks' east edges.
#
# The strips are set by routing more than by cell area. The top's own logic is under 3,000 um2 of cells
# after synthesis, which would fill a 7 um strip on each side at 55%. The south strip, though, gathers the
# eight banks' rsp_* (269 bits each) into S7 and their wb_* (182 bits each) into the L2 link, so about 1,600
# wires run along its middle. M2, M4 and M6 give about 60 horizontal tracks per um, half of them free of
# pins and the grid, so 35.6 um carries about 1,050 of them and M6 over the lower bank row takes the rest.
# With 24.8 um the trial routes of the placed top overflowed in the middle of the strip, and above 35 um
# the crowding moved into the channels and fell no further. The north strip carries each bank's req_*
# (about 140 bits) from S1 to the S2 registers above its column, for which 21.6 um is enough.
set bank_master [[ord::get_db] findMaster scache_bank]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set grid_x 0.432
set grid_y 2.16
set margin 1.08
set side 4.32
set south_strip 34.56
set north_strip 21.6
set channel 12.0
proc grid_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}
proc grid_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}
set column_pitch [grid_down [expr {$bank_width + $channel}] $grid_x]
set row_pitch [grid_down [expr {$bank_height + $channel}] $grid_y]
set west_x [grid_up [expr {$margin + $side}] $grid_x]
set lower_y [grid_up [expr {$margin + $south_strip}] $grid_y]
set upper_y [expr {$lower_y + $row_pitch}]
set core_right [grid_up [expr {$west_x + 3 * $column_pitch + $bank_width + $side}] 0.054]
set core_top [expr {$margin + [grid_up [expr {$upper_y + $bank_height + $north_strip - $margin}] 0.27]}]
set die_width [expr {$core_right + $margin}]
set die_height [expr {$core_top + $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: bank %.3f x %.3f um, channels %.3f and %.3f um, die %.3f x %.3f um" \
    $bank_width $bank_height [expr {$column_pitch - $bank_width}] [expr {$row_pitch - $bank_height}] \
    $die_width $die_height]

# Bank array
# Banks 0 to 3 form the upper row and 4 to 7 the lower one, west to east, all in R0 so that every bank
# has its pins on the same edges.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "scache_bank"} {
        lappend banks [list [$inst getName] $inst]
    }
}
set banks [lmap item [lsort -dictionary -index 0 $banks] { lindex $item 1 }]
if {[llength $banks] != 8} {
    error "floorplan: found [llength $banks] instances of scache_bank, expected 8"
}
foreach inst $banks index {0 1 2 3 4 5 6 7} {
    set x [expr {$west_x + ($index % 4) * $column_pitch}]
    set y [expr {$index < 4 ? $upper_y : $lower_y}]
    $inst setOrient R0
    $inst setOrigin [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f" [$inst getName] $x $y]
}

# Rows
# The halo keeps rows and cells 1.08 um off the banks' edges, where the top's wires land on their pins.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08

# Channels
# The channels between the banks carry the wires into the banks' edges: fills into the east edges, the
# upper banks' responses and write-backs out of their south edges, the lower banks' requests into their
# north edges and the clock tree's branch points. Without a blockage the placer filled them with the S2
# registers, the ordering counters and the L2 link's response registers, and the first detailed route of
# the channel between banks 5 and 6 was predicted to leave over 7,000 violations. The blockages are soft,
# so that repeaters at the banks' pins may still stand there, and leave the side margins open for the
# clock trunk and the L2 pins.
set bank_right [expr {$west_x + 3 * $column_pitch + $bank_width}]
set lower_top [expr {$lower_y + $bank_height}]
create_blockage -soft -region [list $west_x $lower_top $bank_right $upper_y]
foreach column {0 1 2} {
    set left [expr {$west_x + $column * $column_pitch + $bank_width}]
    set right [expr {$west_x + ($column + 1) * $column_pitch}]
    foreach bottom [list $lower_y $upper_y] {
        create_blockage -soft -region [list $left $bottom $right [expr {$bottom + $bank_height}]]
    }
}

# Scan flops
# The swap comes before placement so that the placer sees the scan flops' size, and before the grid so that
# the new flops join the supply nets. Stitching waits for a first placement.
puts "floorplan: [scan_swap] flops swapped for scan flops"

source $::env(TOP_FLOW)/power_grid.tcl

# Checks
check_macros
check_supplies

write_db $::env(TOP_BUILD)/floorplan.odb
write_def $::env(TOP_BUILD)/floorplan.def
