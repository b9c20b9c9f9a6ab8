# Libraries, views and wire values shared by every stage of the top's layout

source $::env(FLOW_COMMON)/kit.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/options.tcl
set platform [kit_dir]
set_thread_count $::env(TOP_THREADS)

# Settings and checks that only the layout tool knows are kept with its commands in tools/, which names
# them in PNR_HOOKS: layout_repair_settings, layout_routability, layout_repair_routed and
# layout_finish_route.
if {![info exists ::env(PNR_HOOKS)] || $::env(PNR_HOOKS) eq ""} {
    error "setup: PNR_HOOKS names no file of layout hooks"
}
source $::env(PNR_HOOKS)

# Kit and bank views
# Placement times the slow corner alone. The stages from the clock tree on set top_corners to {SS FF}
# before sourcing this file, so that hold is repaired at FF while setup is kept at SS.
if {![info exists top_corners]} {
    set top_corners {SS}
}
read_kit_lef
read_lef $::env(BANK_VIEWS)/scache_bank.lef
if {[llength $top_corners] == 1} {
    read_kit_liberty $top_corners
    read_liberty $::env(BANK_VIEWS)/scache_bank_${top_corners}.lib
} else {
    read_kit_corners $top_corners
    foreach corner $top_corners {
        read_liberty -corner $corner $::env(BANK_VIEWS)/scache_bank_${corner}.lib
    }
}
kit_dont_use

# Wires
source $platform/setRC.tcl
# The platform leaves M8 and M9 without resistance, which the grid's drop analysis refuses. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The bank's insertion delay, from its timing view at SS: the latest clock tree path at the sharpest clock
# edge. The earliest path of the view ends at the SRAMs' taps, which lead the registers on purpose, so it
# says nothing of the registers; the latest lies about half the bank's register skew (6 ps) after their mean.
# The top's own registers are clocked this much after the banks' clock pins.
proc bank_insertion {} {
    set file [open $::env(BANK_VIEWS)/scache_bank_SS.lib]
    set text [read $file]
    close $file
    set at [string first "timing_type : max_clock_tree_path;" $text]
    if {$at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> first]} {
        error "setup: no max_clock_tree_path in the bank's SS view"
    }
    return $first
}

# Flat timing of the routed bank in its eight places reads the banks' registers earlier than the clock pins'
# arrival plus that insertion: release 1.0's clock report put them 12 to 17 ps before the top's mean at SS
# and 12 to 14 ps at FF, where the balance on extracted wires had them 3 ps before it. The balances
# therefore count the banks this much earlier than the view gives.
set bank_view_lead 13.0

# The cell of the delay chains ahead of the clock taps. A chain of LVT buffers gave 0.57 of its SS delay at FF,
# and the trunk's repeated runs, whose wire delay does not shrink, 0.65: a tap fed through a long trunk came
# out late at FF against one balanced by a long chain. SLVT cells lose less speed at SS.
set delay_cell BUFx4f_ASAP7_75t_SL

proc bank_clock_pins {} {
    get_pins -of_objects [get_cells -filter "ref_name == scache_bank" *] -filter "name == clk"
}

proc bank_clock_iterms {} {
    set iterms {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "scache_bank"} {
            lappend iterms [$inst findITerm clk]
        }
    }
    return $iterms
}

# Centre of an instance pin, in um
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
