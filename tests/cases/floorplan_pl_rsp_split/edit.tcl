# The placed design with pl_rsp_data[64] moved into the middle of the pl_cmd span
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set positions {}
foreach bterm [$block getBTerms] {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[string match pl_cmd_data* [$bterm getName]] && [[$box getTechLayer] getName] eq "M4"} {
    lappend positions [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set positions [lsort -integer $positions]
set middle [expr {double([lindex $positions [expr {[llength $positions] / 2}]]) / $dbu}]

# The free M4 track beside an M4 pin in the middle of the span
place_pin -pin_name {pl_rsp_data[64]} -layer M4 -location [list $right [expr {$middle + 0.048}]] \
  -force_to_die_boundary
write_def $::env(CASE_DEF)
