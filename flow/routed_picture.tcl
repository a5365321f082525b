source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]

# Cells and the upper signal wiring, with the supply mesh and the dense M1 to M4 left out
set routing {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Layers/M1 Layers/M2 Layers/M3 Layers/M4} {
  lappend routing -display_option [list $control false]
}
save_image -resolution $resolution {*}$routing $::env(PICTURE_PNG)

# Clock nets and macros alone, which show the trunk and its taps
set clock {}
foreach {control visible} {Nets/* false Nets/Clock true Instances/StdCells/* false} {
  lappend clock -display_option [list $control $visible]
}
save_image -resolution $resolution {*}$clock $::env(PICTURE_CLOCK_PNG)
