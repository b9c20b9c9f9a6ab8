# Reading the ASAP7 kit where it lies: LEF once per session, Liberty for one corner or several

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
proc kit_liberty_files {corner} {
    set lib [kit_dir]/lib/NLDM
    set files {}
    foreach vt {LVT SLVT} {
        lappend files {*}[glob $lib/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_${vt}_${corner}_nldm_*.lib*]
    }
    # RVT buffers, and RVT clock gates for the top's leaf trim. kit_dont_use keeps every RVT cell out of repair.
    lappend files {*}[glob $lib/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
    lappend files {*}[glob $lib/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib*]
    lappend files $lib/fakeram7_64x256.lib $lib/fakeregfile_64x64.lib
    return $files
}

proc read_kit_liberty {corner} {
    foreach file [kit_liberty_files $corner] {
        read_liberty $file
    }
}

# Several corners in one session, so that hold is repaired at FF while setup is kept at SS
proc read_kit_corners {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [kit_liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# Cells that no step may add. Fractional drives stay allowed until the kit update.
proc kit_dont_use {} {
    set_dont_use [get_lib_cells {*_ASAP7_75t_R DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}]
}

# OAI31xp67 abutted on its right by a scan flop left an M2 end-of-line keep-out violation at the pin
# between them that the router could not clear, in two layouts out of two. One site of room on either
# side removes the pair. Call before every legalization.
proc kit_placement_padding {} {
    set_placement_padding -masters [get_lib_cells OAI31xp67_*] -left 1 -right 1
}

