source [file join [file dirname [info script]] common.tcl]

read_lefs
read_def $::env(PICTURE_DEF)

# the grid covers the whole die, so supplies are hidden to show the cells
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
