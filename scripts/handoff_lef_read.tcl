# Reads the hand-off LEF back on the kit's technology LEF and lists what the router sees of the block

source flow/settings.tcl
read_lef $tech_lef
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
  error "the LEF holds no macro $design"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set pins 0
set supply_layers {}
set pin_layers {}
foreach terminal [$master getMTerms] {
  incr pins
  foreach port [$terminal getMPins] {
    foreach shape [$port getGeometry] {
      set layer [[$shape getTechLayer] getName]
      if {[$terminal getSigType] in {POWER GROUND}} {
        dict incr supply_layers $layer
      } else {
        dict incr pin_layers $layer
      }
    }
  }
}
set obstructions [lsort -unique [lmap shape [$master getObstructions] {[$shape getTechLayer] getName}]]
puts [format "LEF read back: %s, class %s, %.3f x %.3f um, %d pins" $design [$master getType] \
  [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] $pins]
puts "Signal pin shapes by layer: $pin_layers"
puts "Supply pin shapes by layer: $supply_layers"
puts "Obstructions on: [join $obstructions { }]"
