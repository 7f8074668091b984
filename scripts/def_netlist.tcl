set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

# physical cells have no ports and no model
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} { lappend physical [$cell getName] }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
