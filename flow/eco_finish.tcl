source [file join [file dirname [info script]] common.tcl]

# The spliced DEF becomes the revision's database. Reading and writing DEF leaves it unchanged byte for byte.
read_lefs
read_def $::env(STAGE_IN).def
run_hook CHECK_HOOK
save_stage
