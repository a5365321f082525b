# The placed design with vq_req_valid moved from the west edge to the north edge
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set top [expr {[[$block getDieArea] yMax] / double([$block getDefUnits])}]
place_pin -pin_name vq_req_valid -layer M5 -location [list 140.0 $top] -pin_size {0.024 0.2}
write_def $::env(CASE_DEF)
