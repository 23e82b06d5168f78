set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
if {[info exists ::env(PICTURE_LEF)]} {
  foreach lef $::env(PICTURE_LEF) {
    read_lef $lef
  }
}
set layout build/final/rebun_tlp.def
set picture build/picture/final.png
if {[info exists ::env(PICTURE_DEF)]} {
  set layout $::env(PICTURE_DEF)
  set picture $::env(PICTURE_PNG)
}
read_def $layout

# the M7 supply straps hide the routing below, so they are taken out of this copy
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution 0.1 $picture
