source [file join [file dirname [info script]] common.tcl]

read_lefs
read_def $::env(PICTURE_DEF)

# the grid covers the whole die, so supplies are hidden to show the cells
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
