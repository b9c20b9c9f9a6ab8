# Picture of a placed or routed top, from its DEF

source $::env(FLOW_COMMON)/kit.tcl
read_kit_lef
read_lef $::env(BANK_VIEWS)/scache_bank.lef
read_def $::env(PICTURE_DEF)

# Cells are drawn only where they span a few pixels, so the picture is taken at 0.15 um a pixel and scaled
# down afterwards. The grid would cover the cells, so the supply wiring is deleted in this session, and
# only the layers named in PICTURE_LAYERS are drawn (M4, with the pins, by default).
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        $net destroySWires
    }
}
set shown {M4}
if {[info exists ::env(PICTURE_LAYERS)]} {
    set shown $::env(PICTURE_LAYERS)
}
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $shown} {
        lappend hidden -display_option [list Layers/$layer false]
    }
}
save_image -resolution 0.15 {*}$hidden $::env(PICTURE_PNG)
