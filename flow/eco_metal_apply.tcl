# Metal-only ECO, first step: the spares' new connections on the routed layout, with the changed nets unrouted

source flow/settings.tcl

file mkdir $reports
read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# The patch, checked in full before anything changes
source $::env(ECO_PATCH_TCL)
foreach name {eco_new_nets eco_spare_uses eco_rewires} {
  if {![info exists $name]} {
    error "ECO patch $::env(ECO_PATCH_TCL) sets no $name"
  }
}
set unresolved {}
set new_net_names {}
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL" || [dict exists $new_net_names $name]} {
    lappend unresolved "new net $name: the name is taken"
  }
  dict set new_net_names $name 1
}
proc net_resolves {name} {
  global block new_net_names
  if {[dict exists $new_net_names $name]} {
    return 1
  }
  set net [$block findNet $name]
  return [expr {$net ne "NULL" && ![$net isSpecial]}]
}

# A used spare must be free: its inputs on its cluster's tie net and its output open
set used {}
foreach use $eco_spare_uses {
  lassign $use name pins
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![is_spare $inst]} {
    lappend unresolved "spare $name: no spare cell of that name"
    continue
  }
  if {[dict exists $used $name]} {
    lappend unresolved "spare $name: used twice"
  }
  dict set used $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend unresolved "spare $name: its output is on [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_low [$net getName]])} {
      lappend unresolved "spare $name: [[$iterm getMTerm] getName] is not tied"
    }
  }
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      lappend unresolved "spare $name: no pin $pin"
    } elseif {$net ne "const0" && ![net_resolves $net]} {
      lappend unresolved "spare $name/$pin: no signal net $net"
    }
  }
}
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin old_net new_net
  set inst [$block findInst $inst_name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
  if {$iterm eq "NULL"} {
    lappend unresolved "rewire of $inst_name/$pin: no such pin"
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $old_net} {
    lappend unresolved "rewire of $inst_name/$pin: the pin is not on $old_net"
  }
  if {![net_resolves $new_net]} {
    lappend unresolved "rewire of $inst_name/$pin: no signal net $new_net"
  }
}
if {[llength $unresolved]} {
  error "ECO patch: [llength $unresolved] entries do not resolve\n  [join $unresolved "\n  "]"
}

# Pins of every signal net before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# Edits: a tied input that the patch leaves at 0 stays on its tie net
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
# Spares and their tie nets are held against the flow's repairs; the hold is lifted for the edit alone
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
  } else {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}
foreach use $eco_spare_uses {
  lassign $use name pins
  set inst [$block findInst $name]
  foreach {pin net} $pins {
    if {$net ne "const0"} {
      reconnect [$inst findITerm $pin] [$block findNet $net]
    }
  }
}
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin old_net new_net
  reconnect [[$block findInst $inst_name] findITerm $pin] [$block findNet $new_net]
}

# Nets whose pins changed lose their wires
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: [llength $eco_spare_uses] spares used, [llength $eco_rewires] pins rewired,\
  [llength $changed] nets changed"

set channel [open $results/changed_nets.txt w]
puts $channel [join [lsort $changed] "\n"]
close $channel
write_def $results/patched.def
