# Reading the ASAP7 kit where it lies: LEF once per session, Liberty for one corner

proc kit_dir {} {
    if {![info exists ::env(PLATFORM_DIR)]} {
        error "PLATFORM_DIR is not set"
    }
    return $::env(PLATFORM_DIR)
}

proc read_kit_lef {} {
    set lef [kit_dir]/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $lef/fakeram7_64x256.lef
    read_lef $lef/fakeregfile_64x64.lef
}

# LVT and SLVT logic, the RVT buffers named as port drivers in the constraints, and the macros, whose one
# view serves every corner.
proc read_kit_liberty {corner} {
    set lib [kit_dir]/lib/NLDM
    set files {}
    foreach vt {LVT SLVT} {
        lappend files {*}[glob $lib/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_${vt}_${corner}_nldm_*.lib*]
    }
    lappend files {*}[glob $lib/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
    lappend files $lib/fakeram7_64x256.lib $lib/fakeregfile_64x64.lib
    foreach file $files {
        read_liberty $file
    }
}

# Cells that no step may add. Fractional drives stay allowed until the kit update.
proc kit_dont_use {} {
    set_dont_use [get_lib_cells {*_ASAP7_75t_R DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}]
}
