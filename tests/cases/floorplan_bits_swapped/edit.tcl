# The placed design with bits 0 and 1 of pl_seg_rsp_data in each other's place
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set places {}
foreach name {pl_seg_rsp_data[0] pl_seg_rsp_data[1]} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lappend places [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBPin_destroy $bpin
}
foreach name {pl_seg_rsp_data[1] pl_seg_rsp_data[0]} place $places {
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $bpin {*}$place
  $bpin setPlacementStatus FIRM
}
write_def $::env(CASE_DEF)
