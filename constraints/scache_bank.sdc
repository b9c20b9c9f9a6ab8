# scache_bank constraints in ps and fF; SIGNOFF_MODE picks func (default) or shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "scache_bank.sdc: unknown mode $mode"
}

# Clock
set period [expr {$mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they carry 10% where other cells carry 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Test mode
# The layout flow runs without SIGNOFF_MODE and leaves scan_en free, so that the shift paths between scan
# flops get their hold repair in the same runs as the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # scan_en is low in functional operation and high while the chains shift.
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Port groups
set north_inputs [get_ports {req_valid req_kind* req_port req_share req_op* req_addr* req_data* req_be* req_wave*
                             req_dest* req_line* req_invalidate}]
set north_outputs [get_ports {req_ready late_valid* done_valid done_wave* stat_hit stat_miss idle}]
set east_inputs [get_ports {fill_valid fill_entry* fill_half fill_data*}]
set south_rsp [get_ports {rsp_valid rsp_port rsp_wave* rsp_dest* rsp_data*}]
set south_wb [get_ports {wb_valid wb_write wb_line* wb_half wb_part wb_data* wb_mask* wb_entry*}]
set wb_accept [get_ports wb_ready]
set control_inputs [get_ports {rst_n scan_en}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Drivers and loads
set_load 5 [all_outputs]
# Timing views of the bank are written with BANK_TIMING_VIEW set, because a driving cell on the clock port
# would be counted into every arc of the view.
if {![info exists ::env(BANK_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets
# Each delay is the top's part of a register-to-register path between the two levels, for the bank in the
# array position farthest from the top's register. The figures assume the top's floorplan (two rows of
# four 95 x 141 um banks, 12 um channels, 22 um strips north and south of the array) and these rates at SS:
#   repeated wire on M6/M7 with BUFx12f every 100 to 200 um   40 to 45 ps per 100 um, 45 used
#   clock-to-output of the top's register (DFFHQNx2, 5 fF)    65 ps
#   setup of the top's register                               20 ps
#   skew between a register of the top and one of the bank   30 ps
#
# req_*: the S2 register of a bank sits in the north strip above its column. The farthest pins are the
# north edge of a lower-row bank, 11 + 141 + 12 = 164 um down and up to 90 um along: 254 um, 114 ps.
# 65 + 114 + 30 = 209 ps, taken as 250 ps.
#
# req_ready, late_valid, done_*, stat_*, idle: back over the same 254 um (114 ps) into the S2 choice and the
# S1 ready logic of the north strip, about six gates (150 ps). 114 + 150 + 20 + 30 = 314 ps, taken as 350 ps.
#
# rsp_*: S6 is at the south edge of an upper-row bank, 164 um above the south strip, and the S7 register of
# a port can lie up to 200 um along the strip: 364 um, 164 ps. The eight-to-one return choice takes about
# 75 ps. 164 + 75 + 20 + 30 = 289 ps, taken as 300 ps.
#
# wb_*: into the top's write-back buffer of the bank, below its column: 254 um (114 ps), about four gates
# of buffer control (100 ps). 114 + 100 + 20 + 30 = 264 ps, taken as 300 ps. wb_ready comes back from a
# register of that buffer over the same 254 um: 65 + 114 + 30 = 209 ps, taken as 250 ps.
#
# fill_*: the L2 response register stands at the east end of the south strip. The farthest east edge is that
# of bank 0, 321 um west and 234 um up to its middle: 555 um, 250 ps. 65 + 250 + 30 = 345 ps, taken as 350 ps.
#
# rst_n and scan_en: the top's synchronized reset and its scan enable are buffered over the whole die to
# nine loads. 400 ps leaves the bank 570 ps for its own tree to about a thousand flops.
#
# scan_in and scan_out: the chains run from and to the top's west edge. They are not in a budget of the
# top, and take 30% of the period each way, so 3 ns in shift mode.
#
# Hold: the top's registers are clocked from the same tree. Early arrivals are taken at 0 ps, which leaves
# the top's clock-to-output as margin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set scan_budget [expr {0.3 * $period}]

set_input_delay {*}$outside -max 250 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_input_delay {*}$outside -max 350 $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_input_delay {*}$outside -max 250 $wb_accept
set_input_delay {*}$outside -min 0 $wb_accept
set_input_delay {*}$outside -max 400 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

set_output_delay {*}$outside -max 350 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
set_output_delay {*}$outside -max 300 $south_rsp
set_output_delay {*}$outside -min 0 $south_rsp
set_output_delay {*}$outside -max 300 $south_wb
set_output_delay {*}$outside -min 0 $south_wb
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
