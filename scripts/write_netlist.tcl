# A stage's netlist without its taps and fillers, for the equivalence check

source flow/settings.tcl

read_db $::env(NETLIST_DB)
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(NETLIST_OUTPUT)
