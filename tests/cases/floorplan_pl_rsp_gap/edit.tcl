# The placed design with pl_rsp_valid moved 12 um south of the rest of pl_rsp, where no other pin stands
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set box [[lindex [[$block findBTerm pl_rsp_valid] getBPins] 0] getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 12.0}]
place_pin -pin_name pl_rsp_valid -layer M4 -location [list $right $y] -force_to_die_boundary
write_def $::env(CASE_DEF)
