# ----------------------------------------------------------------------------
# picture.tcl    Picture of a layout stage from its DEF
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cell density in 30 um bins shows the placement at a size that a small
# picture can hold, where single cells would not be drawn.
gui::set_heatmap Placement GridX 30
gui::set_heatmap Placement GridY 30

save_image -width 700 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $::env(PICTURE)
