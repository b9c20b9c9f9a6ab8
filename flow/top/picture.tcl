# Picture of a placed top, from its DEF

source $::env(FLOW_COMMON)/kit.tcl
read_kit_lef
read_lef $::env(BANK_VIEWS)/scache_bank.lef
read_def $::env(PICTURE_DEF)

# Cells are drawn only where they span a few pixels, so the picture is taken at 0.15 um a pixel and scaled
# down afterwards. The grid would cover the cells and is left out.
set hidden {}
foreach layer {M1 M2 M3 M5 M6 M7 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.15 {*}$hidden $::env(PICTURE_PNG)
