# Picture of a bank layout, for openroad: IMAGE_DEF in, IMAGE_PNG out

source flow/common/kit.tcl
read_kit_lef
read_def $::env(IMAGE_DEF)

# The rails and straps hide the cells at this scale, so the picture leaves the supply wiring and its pins
# out. Below 0.25 um a pixel the cells are no longer drawn.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        $net destroySWires
    }
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
save_image -resolution 0.25 $::env(IMAGE_PNG)
