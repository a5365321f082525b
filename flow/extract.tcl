# Parasitics of a routed layout from its DEF, in OpenROAD, as the sign-off extracts them

source flow/settings.tcl
source flow/backend_settings.tcl

# The via resistances below are given in the Liberty's units, so the Liberty comes first
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source $wire_rc_script

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
