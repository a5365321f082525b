# Synthesis of rundu_vst at the slow corner

# Output folder, then the RTL files
set top rundu_vst
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(PLATFORM_DIR)
set liberty_dir $platform/lib/NLDM
file mkdir $out

set_thread_count 4

# Libraries: LVT first, which sets the units, then RVT and SLVT, and the macros last
foreach flavour {LVT RVT SLVT} {
  read_liberty [lsort [glob -directory $liberty_dir "asap7sc7p5t_*_${flavour}_SS_nldm_\[0-9\]*.lib*"]]
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
foreach macro $macros {
  read_liberty $liberty_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef]
foreach macro $macros {
  read_lef -library $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Paths get 5% on top of the late derates of the constraints, as room for what placement and repair lose
set_layout_estimate -figures {derate 0.05}

# Cells
# Besides the kit's own bars (fractional drives and scan flops, which come in after the floorplan), flops without a
# scan twin are barred: DFFHQx4 and DFFLQx4 have Q where the scan flops have only QN, and no scan flop has set or
# clear. Latches would break full scan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Design
read_rtl -top $top $sources

# Registers as the RTL names them, storing its values, for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Synchronous resets clear unknown values in a four-state simulation of the netlist too
set_reset_gates -where_needed

# The clock gates stay as the RTL places them, also one whose enable turns out constant
foreach cell [get_cells -hierarchical *] {
  set library_cell [get_property $cell liberty_cell]
  if {$library_cell ne "" && [string match ICG* [get_name $library_cell]]} {
    set_dont_touch $cell
  }
}

# Constraints of functional mode
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Port budgets count from the registers' mean clock arrival, so the tree's depth neither helps inputs nor costs outputs
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

# Threshold voltage mix, with SLVT held under a quarter of the cells
set flavours [dict create LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
  switch -glob -- [get_property $cell ref_name] {
    *_ASAP7_75t_L { dict incr flavours LVT }
    *_ASAP7_75t_R { dict incr flavours RVT }
    *_ASAP7_75t_SL { dict incr flavours SLVT }
  }
}
set standard_cells [expr {[dict get $flavours LVT] + [dict get $flavours RVT] + [dict get $flavours SLVT]}]
set report [open $out/flavours.txt w]
dict for {flavour count} $flavours {
  puts $report [format "%-5s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $standard_cells}]]
}
close $report
if {[dict get $flavours SLVT] > 0.25 * $standard_cells} {
  error "SLVT is [dict get $flavours SLVT] of $standard_cells cells, above a quarter"
}

write_netlist $out/$top.v
