# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a saved stage
# ----------------------------------------------------------------------------
source flow/settings/mcr_top.tcl
source flow/mcr_top/libraries.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid, the taps and the filler would hide the cells and the
# regions. PICTURE_RESOLUTION gives the um a pixel (default 0.2).
set resolution 0.2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Welltap false} \
    -display_option [list "Instances/Physical/Fill cell" false] -display_option {Misc/Regions true} \
    $::env(PICTURE_PNG)
