# Rundu-VST sign-off configuration (implementation side)

include = "signoff/rundu_vst.limits.toml"
design = "$design"
patience = 3

# The build folder, so that a second layout can be judged beside the main one (-D build=FOLDER), and the design
# file and functional SDC, which the power run at 900 MHz replaces (make power-900)
[vars]
build = "build"
design = "design.json"
func_sdc = "constraints/func.sdc"

[files]
synth = "$build/synth/rundu_vst.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["$func_sdc"]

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
reason = "the core loads the read data on the edge at which it raises its acknowledge and holds it until the synchronized request falls, across a core reset too, since that reset keeps a raised acknowledge; reg_rdata loads on the synchronized acknowledge"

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

# Last flags across a core reset

[[extra_bench]]
top = "reset_outputs_tb"
files = ["tests/reset_outputs_tb.sv"]
inc = ["tb"]
plusargs = ["+reset_cycles=16", "+reset_cycles=40"]

# Register handshake across each reset, and the apply's depth sum
[[extra_bench]]
top = "register_faults_tb"
files = ["tests/register_faults_tb.sv"]
inc = ["tb"]
plusargs = ["+test=core_reset", "+test=core_reset +clock_phase_ns=0.5", "+test=apply", "+test=register_reset"]

# Planted faults

[[fault]]
patch = "tests/faults/ncq_choice_stale.patch"
fails = "bench"

# The same fault is also caught by the scoreboard, so this entry asks the run's output for the assertion's name
[[fault]]
name = "ncq_choice_stale_assertion"
patch = "tests/faults/ncq_choice_stale.patch"
command = "make check-bench-run"
says = "ncq_tag_not_free"

# The two mutant survivors that the ports can show, each kept with the run that now catches it

[[fault]]
patch = "tests/faults/outstanding_group_kept.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/free_count_bit7_lost.patch"
fails = "bench:run/test=apply"

# The six-byte commands, one fault for each hazard of their decode

[[fault]]
patch = "tests/faults/six_byte_fua_from_lba.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/six_byte_zero_length_good.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/six_byte_sas_decoded.patch"
fails = "bench:run/test=errors"

# One fault for each hazard of the NCQ priority field

[[fault]]
patch = "tests/faults/prio_ordered_too.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/prio_low_bit.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/prio_on_sas.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/faults/prio_from_prio_byte.patch"
fails = "bench:run/test=errors"

# Power

[power]
workload = "test=workload"
# Feed points written by scripts/power_sources.py (make power-sources): an 85 um checkerboard of VDD and VSS bumps,
# each at its net's nearest M9 strap crossing, as the chip's bump map feeds the block. 85 um is the sparsest pitch
# at which both rails passed in the sweep of run 16 (make ir-sweep); 90 um put VDD over the limit.
sources.VDD = [["M9", 21.6, 10.8], ["M9", 21.6, 183.6], ["M9", 97.2, 97.2], ["M9", 183.6, 10.8], ["M9", 183.6, 183.6], ["M9", 270, 97.2]]
sources.VSS = [["M9", 16.2, 91.8], ["M9", 102.6, 16.2], ["M9", 102.6, 178.2], ["M9", 189, 91.8], ["M9", 275.4, 16.2], ["M9", 275.4, 178.2]]

# Release 1.8's goals beside the specification's (plan, Speed grade of release 1.8): the core clock at 1.000 ns with
# the setup margin of releases 1.5 to 1.7, power at 1.0 GHz, and placed cells with room for the faster grade's
# repair. The spares' reach and the hold cells are held by the project's own checks (make check-spares,
# make checks), since a goal here takes only the sign-off's figures. Release 1.7 asked for 900 MHz, at most
# 57,000 placed cells and at most 49.0 mW.

[[goal]]
figure = "period_ns"
max = 1.000

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "power_mw"
max = 54.0

[[goal]]
figure = "placed_cells"
max = 60000.0
