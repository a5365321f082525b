# Settings of the stages from the clock tree on, by stage

# Corners: the fast Liberty is the slow one's twin by name
set fast_libs {}
foreach lib $slow_libs {
  set fast_lib [string map {_SS_ _FF_} $lib]
  if {![file exists $fast_lib]} {
    error "no fast twin of [file tail $lib]"
  }
  lappend fast_libs $fast_lib
}
set extraction_rules $platform_dir/rcx_patterns.rules

# Parasitics after routing come from OpenROAD's extraction of the routed DEF, in a process of its own. The
# router's own extraction, with the same rules, read 9% more wire capacitance than the sign-off's in sum and 28%
# more on nets mostly on M2, and its vias 3 to 6% less resistance. It put the sign-off's hold slack up to 5.5 ps
# below the flow's and its setup slack up to 1.3 ps. OpenROAD's gave the sign-off's SPEF line for line (run 26).
set extraction_threads 4
proc extract_routed {spef} {
  global extraction_threads
  write_def $spef.def
  if {[catch {exec env EXTRACT_DEF=$spef.def EXTRACT_SPEF=$spef openroad -threads $extraction_threads -no_init \
      -no_splash -exit flow/extract.tcl > $spef.log 2>@1} message] || ![file exists $spef]} {
    error "extraction of $spef.def failed, see $spef.log"
  }
  file delete $spef.def
}

# Clock tree: the trunk above the leaf buffers stays on M6 and M7
set core_clock_port clk
set register_clock_port reg_clk
set macro_clock_pin clk
set clock_trunk_layers M6-M7
set clock_leaf_layers M2-M5
set clock_rule clock_spaced
# The tree is SLVT. Port budgets count from the mean arrival, and the 5% OCV and 8% aging derates on the part of
# two clock paths that they do not share cost each port path about 0.18 of the latency; LVT buffers and gates
# gave 320 ps of latency at SS.
set clock_trunk_cell BUFx16f_ASAP7_75t_SL
set clock_tap_cell BUFx16f_ASAP7_75t_SL
set macro_clock_buffer_cell BUFx16f_ASAP7_75t_SL
set clock_buffer_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_tree_slew 40
set clock_buffer_distance 120
set clock_regions 2
set clock_region_taps 12

# Ports that meet logic directly. The port layer's 280 ps inside the block take the SLVT buffer, which is
# 10 to 15 ps faster on the port's load.
set port_buffer_cell BUFx4_ASAP7_75t_L
set fast_port_pattern {pl_*}
set fast_port_buffer_cell BUFx4_ASAP7_75t_SL

# Registers behind the input pins are clocked 25 ps ahead of the mean at SS, and never more than 35, inside the
# clock check's 50.0 ps at 1.000 ns. Each keeps 100 ps of setup slack at SS before the move. A clock gate moves with its
# registers where nine in ten of them qualify and every register behind it, and its enable, keep that slack.
# The net they hang from lies within 70 um, with an arrival within 10 ps of the one wanted, and each um counts
# as 0.1 ps against it. Clocks, resets and scan ports lead to none.
set early_port_offset 25
set early_port_limit 35
set early_port_setup_slack 100
set early_gate_share 0.9
set early_search_radius 70
set early_tolerance 10
set early_distance_cost 0.1
# The port layer's ungated registers are brought to this offset before the mean at SS
set port_layer_offset 0.0
set early_port_exclusions {^(clk|reg_clk|rst_n|reg_rst_n|scan_en|scan_in\[[0-9]+\])$}

# A macro is clocked early by twice its worst input's hold miss at FF, as SS delays run about twice FF's, and by
# at most 40 ps at SS. A move that raises its worst input hold slack by less than 2 ps is undone.
set macro_early_limit 40
set macro_early_gain 2.0

# Repair: SLVT is free from here on, fractional drives stay out but for the delay cells of hold repair. Those
# are LVT and SLVT: a delay that FF hold asks for costs about 2.8 times as much at SS in an RVT cell, and about
# 2.4 times in LVT and SLVT cells, and at 1.000 ns the port layer's inputs have no setup slack for the rest.
set repair_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set hold_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}
set hold_barred_cells {*_ASAP7_75t_R}

# Setup repair aims 45 ps past the clock at SS. With the router's own extraction, 10 ps in hand gave the
# sign-off's setup slack +25.6 ps on the new pin plan, below release 1.2's +32.2 (run 21).
set setup_margin 45

# Hold repair keeps 5 ps in hand, on the ends that miss it. The flow's extraction now equals the sign-off's, so
# the margin is what we aim to keep at sign-off. With the router's own extraction, the sign-off read hold up to
# 5.5 ps below the flow, and the margin was 11 ps (run 26).
set hold_margin 5
set eco_hold_margin 5

# Repair on routed wires keeps this share of the slew limit in hand, since the nets that the ECO routes anew
# came out up to 0.5 ps over it
set routed_slew_margin 5

# Hold repair keeps this much setup slack. The port layer's inputs have a hold budget of 0 and a setup budget
# of 720 ps, so the delay cells that their hold needs would otherwise take their setup slack down to nothing.
# With 25 ps the routed layout's hold repair took setup from +36.6 to +31.9 ps (run 21).
set hold_setup_margin 40

# The ECO's last hold pass, for ends that still miss its margin of 2 ps, keeps only 5 ps of setup slack. The
# sign-off read hold at FF 0.7 ps below the flow on a layout of the release 1.8 tries (run 37).
set hold_last_margin 2
set hold_last_setup_margin 5

# The ECO repairs setup where it is under the goal of 30 ps, not only where it misses, and sizes the cells left
# on such paths, port registers and port buffers to these
set eco_setup_goal 30
set goal_flop_cell SDFHx4_ASAP7_75t_SL
set goal_port_buffer_cells {BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

# A swap toward the setup goal keeps the hold pass's margin at both corners, since the wires routed anew after
# it took a path's hold from 0.5 to 0.2 ps
set goal_hold_margin 2.0

# A swap may take hold below that margin where its setup slack, less this many ps for each ps of hold below the
# margin, still keeps the goal. The hold is paid back with small SLVT buffers behind the ports, which cost about
# 2.4 ps at SS for each ps at FF. At the port layer's inputs an SLVT gate gave 28 ps of setup for 5 ps of hold,
# and the margin alone barred it.
set goal_hold_exchange 3.0

# The ECO's final hold pass, after the sizing, aims this far past hold while keeping setup at the goal; the
# wires routed after the sizing took a release 1.8 try's hold from 2 to 0.4 ps
set hold_final_margin 4

# Sizing aims this far past the goal, since the wires routed anew after it moved paths by up to 0.5 ps
set goal_route_margin 3

# Delay on the port layer's input nets, one small SLVT buffer at a time, while the pin's own setup slack keeps
# this margin. Placed at a gate's input, the buffer cost up to 19 ps at SS and gave about 8 ps at FF.
set port_hold_cell BUFx2_ASAP7_75t_SL
set port_hold_cell_cost 20
set port_hold_setup_margin 45

# Global route
set routing_layer_adjustment 0.25

# Fill after routing, largest cells first; the router's checker runs after it
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Layout stream: the kit's cell layouts; the macros have none
set cell_gds {}
foreach flavour $threshold_flavours {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set layout_tech $platform_dir/KLayout/asap7.lyt
set cells_without_layout {fakeram.*}
