# Clock arrival at every register and macro clock pin of a final layout, at one corner, with the clock gate
# above each pin

source flow/settings.tcl
source flow/backend_settings.tcl

set corner $::env(ARRIVAL_CORNER)
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(ARRIVAL_DB)
set ::clock_tree_built 1
read_spef $::env(ARRIVAL_SPEF)
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# The clock gate that a clock net hangs from, through the tree's buffers and inverters
proc gate_above {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "-"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
      return "-"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set channel [open $::env(ARRIVAL_OUTPUT) w]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "-INF" || $arrival eq "INF"} {
    error "[get_full_name $pin] has no rising clock edge"
  }
  set clock [get_full_name [lindex [get_property $pin clocks] 0]]
  puts $channel [join [list [get_full_name $pin] $master $clock [gate_above [$iterm getNet]] $arrival] "\t"]
}
close $channel
