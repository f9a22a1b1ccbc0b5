# ----------------------------------------------------------------------------
# picture.tcl    Picture of a layout stage from its DEF
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply wires and filler cells would cover the signal routes at this
# size, so only cells with logic and the signal and clock nets are drawn.
save_image -width 600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
