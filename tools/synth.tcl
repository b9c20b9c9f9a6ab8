# Synthesis of one level at the SS corner, for gatesyn; settings come from the environment (see tools.mk)

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set sdc [setting SYNTH_SDC]
set sources [setting SYNTH_SOURCES]
set lib_dir [setting LIB_DIR]
file mkdir $out

# Libraries
# The sequential LVT file comes first because it sets the units (ps, fF). RVT is read only for the BUFx4
# that drives the inputs in the constraints.
set libs [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT SLVT} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
}
lappend libs $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
lappend libs {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
lappend libs {*}[setting SYNTH_EXTRA_LIBS " "]
lappend libs $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_64x64.lib
read_liberty {*}$libs

# Cells
# Flops must have a scan twin of the same polarity, so DFFHQx4 and the falling-edge flops stay out. Scan
# flops come from the swap after the floorplan. ICGx1 is the one clock gate that synthesis may add.
set_dont_use {
    *_ASAP7_75t_R
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Design
set blackboxes [setting SYNTH_BLACKBOXES " "]
set options {}
foreach box $blackboxes {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

set_thread_count [setting SYNTH_THREADS 8]
synthesize -stages $out/stages
write_hints $out/hints

# Results
write_netlist $out/synth.v
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 10 -digits 1 > $out/timing.txt
report_wns -digits 1 >> $out/timing.txt
report_tns -digits 1 >> $out/timing.txt
