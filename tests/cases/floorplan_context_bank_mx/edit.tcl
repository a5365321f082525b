# The placed design with the last context bank flipped to MX, its clock pin at the die edge
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp $context_bank_pattern [$inst getName]]} {
    lappend banks [$inst getName]
  }
}
set bank [[ord::get_db_block] findInst [lindex [lsort -dictionary $banks] end]]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setPlacementStatus FIRM
write_def $::env(CASE_DEF)
