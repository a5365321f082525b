# Rundu-VST sign-off configuration of a metal-only ECO on the spare cells. Release 1.7 used it for the NCQ priority,
# which release 1.8 carries in its sources. It stays for a later change, which patches eco/, sets [frozen].start to
# the routed layout that it changes and gives its own faults and goals here.

include = "signoff/rundu_vst.limits.toml"
name = "rundu_vst-eco"
design = "$build/eco/src/design.json"
patience = 3

[vars]
build = "build"

# The patched RTL resynthesized, and the layout that the metal-only ECO stage wrote
[files]
synth = "$build/eco/synth/rundu_vst.v"
def = "$build/eco/flow/final.def"
gds = "$build/eco/flow/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports the locked budgets leave out: the core clock and reset, every port in shift mode, and scan

[[timing.port]]
name = ["clk", "rst_n"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["pl_*"]
modes = ["shift"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["vq_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Macros with the project's own behavioural models

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Clock-domain crossings of the register port and the two resets

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_active", "u_regs.core_acknowledge"]
reason = "the four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_address", "u_regs.held_write", "u_regs.held_write_data"]
to = ["u_regs.access_address", "u_regs.access_write", "u_regs.access_write_data"]
reason = "held in register-clock flops from the request's start until the request and the synchronized acknowledge are both low; the core loads its copies on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regs.reg_rdata"]
reason = "the core holds the read data from its acknowledge until the request falls; reg_rdata loads on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
reason = "the core reset enters through its own synchronizer and acts synchronously"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_reset.first_stage"]
reason = "the register-domain reset enters through its own synchronizer and acts synchronously"

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after a first global placement"

# The start is the release 1.6 routed layout as make rebuilds it from the committed sources. Only wires and vias
# may change, and none on the layers that carry power alone. M1 is not held: every cell pin is an M1 shape that
# the router reaches through a V1 via, whose lower enclosure lies on M1, so each connection made to a spare and
# each one taken off a tie net changes M1 (plan, Metal-only ECO).
[frozen]
start = "$build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "base_layers: the change reuses every base mask, so each cell, spare and fill cell keeps its master and place; pins, pin_order, outline and ports: the chip has placed and wired to them; clock_tree: the change needs no register, so the tree keeps its cells, places and sinks; layers: V7, M8, V8 and M9 carry power alone"

# Power

[power]
workload = "test=workload"
# Feed points written by scripts/power_sources.py (make power-sources): an 85 um checkerboard of VDD and VSS bumps,
# each at its net's nearest M9 strap crossing, as the chip's bump map feeds the block. 85 um is the sparsest pitch
# at which both rails passed in the sweep of run 16 (make ir-sweep); 90 um put VDD over the limit.
sources.VDD = [["M9", 21.6, 10.8], ["M9", 21.6, 183.6], ["M9", 97.2, 97.2], ["M9", 183.6, 10.8], ["M9", 183.6, 183.6], ["M9", 270, 97.2]]
sources.VSS = [["M9", 16.2, 91.8], ["M9", 102.6, 16.2], ["M9", 102.6, 178.2], ["M9", 189, 91.8], ["M9", 275.4, 16.2], ["M9", 275.4, 178.2]]

# The ECO's own goals (plan, Metal-only ECO): no cell added, removed, resized or moved, few nets rerouted, and
# release 1.6's setup and power goals. The hold cells are held by the project's own check.

[[goal]]
figure = "cells_added"
max = 0.0

[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

# The plan's bound for release 1.7's change (plan, Metal-only ECO for the NCQ priority)
[[goal]]
figure = "nets_rerouted"
max = 40.0

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "power_mw"
max = 49.0
