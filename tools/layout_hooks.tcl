# Settings and commands of the layout tool that the top's flow calls by name (PNR_HOOKS)

# The tool's repair also buffers nets into and over hardened blocks against crosstalk, which no limit of the
# specification asks for; on the top it took thousands of repeaters on the bank buses.
proc layout_repair_settings {} {
    set_signoff_parts -noise_cures 0
}

proc layout_routability {file} {
    check_routability -allow_congestion -report_file $file
}

# Setup and hold repair on extracted wires, with the routes and extraction done again after each round.
# Rounds are kept for any gain, since a near miss otherwise ends after one round.
proc layout_repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -all_gains
}

proc layout_finish_route {} {
    finish_route
}

# The last repairs aim at the sign-off command's reading of the long wires, still without crosstalk cures.
proc layout_signoff_aim {} {
    set_signoff_aim
    set_signoff_parts -noise_cures 0
}
