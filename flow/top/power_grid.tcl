# Power grid of the top

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -starts_with GROUND -pins {M9}

# Rails and M5 straps of the top's own rows. pdngen cuts the M5 straps at the banks, which have their own.
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Mesh of the strips and channels
# The buses between the banks and the strips run there on M6 and M7, so those layers get a pair of straps
# only every 10.8 um (M6) and 21.6 um (M7). Over the banks, the banks' own grid at the end takes their place.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 21.6 -offset 2.0

# Core and banks
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set bank_boxes [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "scache_bank"} continue
    $inst getBBox
}]
set bank_lefts [lsort -real -unique [lmap box $bank_boxes { expr {double([$box xMin]) / $dbu} }]]
set bank_middles [lsort -real -unique [lmap box $bank_boxes { expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu} }]]
set bank_width [expr {double([[[ord::get_db] findMaster scache_bank] getWidth]) / $dbu}]
set bank_height [expr {double([[[ord::get_db] findMaster scache_bank] getHeight]) / $dbu}]

# Column channels
# The M6 of the channels between the bank columns ends at the banks' halos, and the 21.6 um pitch of M7
# leaves the middle and east channels without a strap, so every channel gets an M7 pair at its middle,
# repeated at the column pitch. The clock tree's root and its tap buffers (ten BUFx16f, 0.2 mW in all)
# stand in two rows of the middle channel, and their rails reached the one M5 pair beside them only over
# 2.6 um of M1 and a single stack of vias: 1.8% of drop there. Each channel gets two more M5 pairs,
# halfway between those of the 5.4 um pitch next to its middle.
set column_pitch [expr {[lindex $bank_lefts 1] - [lindex $bank_lefts 0]}]
set channel_middle [expr {([lindex $bank_lefts 0] + $bank_width + [lindex $bank_lefts 1]) / 2.0}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch [format %.3f $column_pitch] \
    -offset [format %.3f [expr {$channel_middle - 0.4 - $core_x}]]

# The two pairs are placed in the middle channel, where the root stands, and repeat at the column pitch.
# In every channel they must keep clear of the halos and of the straps of the 5.4 um pitch.
set m5_pitch 5.4
set m5_first [expr {$core_x + 0.3}]
set root_channel [expr {$channel_middle + $column_pitch}]
set nearest [expr {$m5_first + round(($root_channel - $m5_first) / $m5_pitch) * $m5_pitch}]
foreach x [list [expr {$nearest - $m5_pitch / 2.0}] [expr {$nearest + $m5_pitch / 2.0}]] {
    for {set column 0} {$column < [llength $bank_lefts] - 1} {incr column} {
        set at [expr {$x + ($column - 1) * $column_pitch}]
        set left [expr {[lindex $bank_lefts $column] + $bank_width + 1.08}]
        set right [expr {[lindex $bank_lefts [expr {$column + 1}]] - 1.08}]
        set phase [expr {fmod($at - $m5_first, $m5_pitch)}]
        if {$at - 0.06 < $left || $at + 0.252 > $right || $phase < 0.5 || $phase > $m5_pitch - 0.5} {
            error "power_grid: channel M5 pair at $at um misses channel $column ($left to $right um)"
        }
    }
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch [format %.3f $column_pitch] \
        -offset [format %.3f [expr {fmod($x - $core_x, $column_pitch)}]]
}

# M8
# The drop analysis draws a bank's current into its M5 supply straps at their middles, all on the bank's
# middle line, and from there the current has to reach the M9 feed rows up to 36 um above or below it.
# So M8, like the banks' own M6 below, puts a VSS and VDD pair right over that line, with VSS below. M8
# carries no signals and is as dense as its rules allow: 2 um straps 1 um apart. The pitch is the
# distance between the two bank rows over 24 (6.39 um), so that a pair straddles the middle of every bank.
set m8_pitch [format %.3f [expr {([lindex $bank_middles end] - [lindex $bank_middles 0]) / 24.0}]]
if {$m8_pitch < 6.0} {
    error "power_grid: bank rows [join $bank_middles {, }] leave M8 pairs a pitch of $m8_pitch um, under 6 um"
}
set m8_offset [format %.3f [expr {fmod([lindex $bank_middles 0] - 1.5 - $core_y, $m8_pitch)}]]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset

# Feed straps
# The chip feeds the top on its M9 straps at points 50 um apart for each net: VDD at x and y multiples of
# 50 um, VSS halfway between, at (25, 25) + 50 um steps. Straps of 2 um, the widest that M9 allows,
# alternate every 25/7 um, so VDD lies at 50 and VSS at 25 and 75. The pitch of 50/7 um is rounded to
# 7.143, which moves the straps 1 nm every 50 um against the feed points, well inside their width.
# pdngen's offset places a strap's centre, counted from the core's corner.
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.571 -pitch 7.143 -offset [expr {3.571 - $core_x}]

# Vias
# Cut pitches above M6 keep the via arrays inside the kit's spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks
# Each bank has M6 and M7 of its own grid, with offsets counted from its corner. The M6 pairs keep the
# 10.8 um pitch of the strips, shifted to put one pair on the bank's middle line, which cuts the run
# along the bank's M5 straps to under 0.2 um. M7 pairs stand every 10.8 um instead of 21.6 um: they
# carry the current from the middle line up to M8 and along the bank to the feed rows, and at 21.6 um
# the drop stayed near 1.8%. Denser M7 costs the vertical buses over the banks their tracks.
set bank_m6_offset [format %.3f [expr {fmod($bank_height / 2.0 - 0.192, 10.8)}]]
define_pdn_grid -name banks -macro -cells {scache_bank} -voltage_domains CORE -halo {1.08 1.08}
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset $bank_m6_offset
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

pdngen
