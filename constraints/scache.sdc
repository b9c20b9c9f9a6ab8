# Top level scache, modes func and shift (SIGNOFF_MODE); times in ps, capacitance in fF

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "scache.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "func"} {
    set core_period 1000
} else {
    set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]

# AXI clock
# The chip's clock generator divides clk by two with rising edges aligned, so clk_axi is a generated clock
# of clk on its own port and paths between the two domains are timed as synchronous. In shift mode the
# tester drives both clocks at 100 MHz, so the divider becomes one.
if {$mode eq "func"} {
    set axi_divider 2
} else {
    set axi_divider 1
}
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by $axi_divider [get_ports clk_axi]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable
# The layout flow runs without SIGNOFF_MODE and leaves scan_en free, so that the shift paths between scan
# flops are repaired in the same runs as the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # scan_en is low in functional operation and high while the chains shift.
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drivers and loads
set_load 5 [all_outputs]
# Timing views of the top are written with TOP_TIMING_VIEW set, because a driving cell on the clock port
# would be counted into every arc of the view.
if {![info exists ::env(TOP_TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival clk_axi]

# North edge, sequencer
set north_in [get_ports {req0_valid req0_addr* req0_data* req0_be* req0_op* req0_wave* req0_dest*
                         req1_valid req1_addr* req1_data* req1_be* req1_op* req1_wave* req1_dest*}]
set north_out [get_ports {req0_ready req1_ready req_store_pending*}]
set_input_delay {*}$core_reference -max 450 $north_in
set_input_delay {*}$core_reference -min 0 $north_in
set_output_delay {*}$core_reference -max 450 $north_out
set_output_delay {*}$core_reference -min 0 $north_out

# South edge, scalar register file
set south_out [get_ports {ret0_* ret1_*}]
set_output_delay {*}$core_reference -max 500 $south_out
set_output_delay {*}$core_reference -min 0 $south_out

# East edge, L2 link
set east_in [get_ports {l2_req_ready l2_rsp_valid l2_rsp_id* l2_rsp_half l2_rsp_data*}]
set east_out [get_ports {l2_req_valid l2_req_write l2_req_addr* l2_req_data* l2_req_mask* l2_req_id* l2_rsp_ready}]
set_input_delay {*}$core_reference -max 400 $east_in
set_input_delay {*}$core_reference -min 0 $east_in
set_output_delay {*}$core_reference -max 400 $east_out
set_output_delay {*}$core_reference -min 0 $east_out

# West edge, AXI4-Lite on clk_axi
set west_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set west_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi_reference -max 1000 $west_in
set_input_delay {*}$axi_reference -min 0 $west_in
set_output_delay {*}$axi_reference -max 1000 $west_out
set_output_delay {*}$axi_reference -min 0 $west_out

# West edge, scan
# The tester's scan ports have no budget in the specification, so they get two fifths of the core period.
# scan_en is held by case analysis in both sign-off modes. The layout flow leaves it free and times it from
# the clock edge, which keeps its buffer tree to the flops and the banks short.
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_reference -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_input_delay {*}$core_reference 0 [get_ports scan_en]
set_output_delay {*}$core_reference -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]
# Scan data moves only while scan_en is high, which is timed in shift mode. In functional mode the tester
# holds scan_in and ignores scan_out, so paths through the scan ports are cut there. They matter because
# the banks' timing views keep their scan pins' arcs whatever scan_en is.
if {$mode eq "func"} {
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
}

# West edge, resets
# Both resets assert asynchronously and reach only the preset and clear pins of their synchronizer. The
# bound keeps the two stages' arrivals within half a period of their clock, and hold is cut because the
# synchronizer's second stage absorbs a release that lands near an edge.
set_max_delay -ignore_clock_latency [expr {0.5 * $core_period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {0.5 * $axi_divider * $core_period}] -from [get_ports rst_axi_n]
set_false_path -hold -from [get_ports rst_axi_n]
