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

# Mesh
# M6 and M7 are the signal layers over the bank array, where the buses between the banks and the strips
# cross, so they get a pair of straps only every 10.8 um (M6) and 21.6 um (M7). At half those pitches the
# placed top's trial routes had half as much crowding again, for 0.13 points less static drop. M8 carries
# no signals and is dense instead, to spread the current between the feed points. M6 still crosses every
# bank's M5 straps each 10.8 um.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.4 -pitch 10.8 -offset 1.0

# Feed straps
# The chip feeds the top on its M9 straps at points 50 um apart for each net: VDD at x and y multiples of
# 50 um, VSS halfway between, at (25, 25) + 50 um steps. Each net has two straps every 50 um, so every feed
# point lies on a strap of its own net: VSS at 25 and 37.5, VDD at 50 and 62.5, and so on. 2 um is the
# widest that M9 allows. pdngen's offset places a strap's centre, counted from the core's corner.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set feed_width 2.0
set feed_pitch 50.0
foreach {net centre} {VSS 25.0 VSS 37.5 VDD 50.0 VDD 62.5} {
    add_pdn_stripe -grid top -layer M9 -nets $net -width $feed_width -pitch $feed_pitch \
        -offset [expr {$centre - $core_x}]
}

# Vias
# Cut pitches above M6 keep the via arrays inside the kit's spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Banks, joined from the top's M6 straps to their M5 supply pins
define_pdn_grid -name banks -macro -cells {scache_bank} -voltage_domains CORE -halo {1.08 1.08}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
