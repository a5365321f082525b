# Ten-year telecom grade on top of the installed kit. It adds derates and lowers limits, and changes no kit file.

# The kit's Liberty, as the flow and the sign-off find it
if {[info exists ::env(PLATFORM_DIR)]} {
  set grade_liberty_dir [file join $::env(PLATFORM_DIR) lib NLDM]
} elseif {[info exists ::env(FLOW_HOME)]} {
  set grade_liberty_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
} else {
  error "grade: neither PLATFORM_DIR nor FLOW_HOME is set, so the kit's Liberty can't be found"
}

# Library name and default maximum transition in ps, from the lines before the first cell
proc grade_liberty_header {path} {
  set channel [open $path]
  if {[string match *.gz $path]} {
    if {[info commands zlib] eq ""} {
      close $channel
      return {}
    }
    zlib push gunzip $channel
  }
  set header {}
  set scale 1.0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(} $line]} {
      break
    }
    if {[regexp {^\s*library\s*\(\s*"?([^")[:space:]]+)} $line -> name]} {
      dict set header library $name
    }
    if {[regexp {time_unit\s*:\s*"1ns"} $line]} {
      set scale 1000.0
    }
    if {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set transition $value
    }
  }
  close $channel
  if {[info exists transition]} {
    dict set header transition [expr {$transition * $scale}]
  }
  return $header
}

# Libraries in use
set grade_kit_transition {}
set grade_typical_only {}
set grade_unread 0
foreach path [lsort [glob -nocomplain -directory $grade_liberty_dir *.lib *.lib.gz]] {
  set header [grade_liberty_header $path]
  if {![dict exists $header library]} {
    incr grade_unread
    continue
  }
  set library [dict get $header library]
  if {![llength [get_libs -quiet $library]]} {
    continue
  }
  if {[dict exists $header transition]} {
    lappend grade_kit_transition [dict get $header transition]
  }

  # The kit names the corner of each library it has characterised at several (SS, TT, FF)
  if {![regexp {_(SS|TT|FF)_} [file tail $path]]} {
    lappend grade_typical_only $library
  }
}
if {![llength $grade_kit_transition]} {
  error "grade: no library of $grade_liberty_dir is loaded"
}
if {$grade_unread} {
  puts "grade: $grade_unread packed libraries of the kit could not be read here, and the timer holds their own limits"
}

# Cell delays: 5% on-chip variation each way and 8% aging late, on clock and data paths
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.13

# Nets: 5% each way
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# Macros with a single typical view: 10% each way and 8% aging late
foreach library $grade_typical_only {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells $library/*]
  set_timing_derate -cell_delay -late 1.18 [get_lib_cells $library/*]
}

# Transition limits, never above the kit's own
set grade_kit_transition [lindex [lsort -real $grade_kit_transition] 0]
set_max_transition [expr {min(100.0, $grade_kit_transition)}] [current_design]
set_max_transition -clock_path [expr {min(60.0, $grade_kit_transition)}] [all_clocks]
