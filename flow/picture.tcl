source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, and macros by their M4 obstruction
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9} {
  lappend options -display_option [list $control false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$options $::env(PICTURE_PNG)
