# Scan flops in place of the plain ones, by master name. The kit's scan flops have QN alone, so every stage of a
# chain inverts the shifted data.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set unscannable {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      lappend unscannable "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_flop
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $unscannable] > 0} {
  error "registers without a scan twin: [join [lrange $unscannable 0 19] {, }]"
}
puts "Scan swap: $swapped flops"
