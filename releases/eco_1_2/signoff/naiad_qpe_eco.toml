include = "signoff/naiad_qpe.limits.toml"
design = "designs/naiad_qpe_eco.json"

[vars]
build = "build"

[files]
synth = "$build/eco/naiad_qpe/synth/naiad_qpe.synth.v"
def = "$build/eco/naiad_qpe/final/naiad_qpe.def"
gds = "$build/eco/naiad_qpe/final/naiad_qpe.gds"

[[mode]]
name = "func"
sdc = ["constraints/naiad_qpe.func.sdc"]

[[mode]]
name = "sw_off"
sdc = ["constraints/naiad_qpe.sw_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/naiad_qpe.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "naiad_sw"
lef = "$build/eco/naiad_sw/views/naiad_sw.lef"
gds = "$build/eco/naiad_sw/final/naiad_sw.gds"
lib = { slow = "$build/eco/naiad_sw/views/naiad_sw_SS.lib", typical = "$build/eco/naiad_sw/views/naiad_sw_TT.lib", fast = "$build/eco/naiad_sw/views/naiad_sw_FF.lib" }
report = "build/signoff/naiad_sw_eco/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# hand-off views of release 1.2, written by make handoff-eco
[[rebuilt]]
committed = "views/eco/naiad_qpe.lef"
built = "$build/eco/handoff/naiad_qpe/lef/naiad_qpe.lef"

[[rebuilt]]
committed = "views/eco/naiad_qpe_func_SS.lib"
built = "$build/eco/handoff/naiad_qpe/lib/naiad_qpe_func_SS.lib"

[[rebuilt]]
committed = "views/eco/naiad_qpe_func_FF.lib"
built = "$build/eco/handoff/naiad_qpe/lib/naiad_qpe_func_FF.lib"

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# sources written by scripts/power_sources.py from the top's floorplan
sources.VDD_AO = [
  ["M9", 48.480, 22.110], ["M9", 48.480, 25.610], ["M9", 48.480, 29.110], ["M9", 48.480, 32.610],
  ["M9", 48.480, 36.110], ["M9", 58.480, 22.110], ["M9", 58.480, 25.610], ["M9", 58.480, 29.110],
  ["M9", 58.480, 32.610], ["M9", 58.480, 36.110], ["M9", 48.480, 122.110], ["M9", 48.480, 125.610],
  ["M9", 48.480, 129.110], ["M9", 48.480, 132.610], ["M9", 48.480, 136.110], ["M9", 58.480, 122.110],
  ["M9", 58.480, 125.610], ["M9", 58.480, 129.110], ["M9", 58.480, 132.610], ["M9", 58.480, 136.110],
  ["M9", 98.480, 72.110], ["M9", 98.480, 75.610], ["M9", 98.480, 79.110], ["M9", 98.480, 82.610],
  ["M9", 98.480, 86.110], ["M9", 108.480, 72.110], ["M9", 108.480, 75.610], ["M9", 108.480, 79.110],
  ["M9", 108.480, 82.610], ["M9", 108.480, 86.110], ["M9", 148.480, 22.110], ["M9", 148.480, 25.610],
  ["M9", 148.480, 29.110], ["M9", 148.480, 32.610], ["M9", 148.480, 36.110], ["M9", 148.480, 122.110],
  ["M9", 148.480, 125.610], ["M9", 148.480, 129.110], ["M9", 148.480, 132.610], ["M9", 148.480, 136.110],
  ["M9", 298.480, 72.110], ["M9", 298.480, 75.610], ["M9", 298.480, 79.110], ["M9", 298.480, 82.610],
  ["M9", 298.480, 86.110], ["M9", 308.480, 72.110], ["M9", 308.480, 75.610], ["M9", 308.480, 79.110],
  ["M9", 308.480, 82.610], ["M9", 308.480, 86.110]
]
sources.VDD_SW = [
  ["M9", 196.552, 72.110], ["M9", 196.552, 75.610], ["M9", 196.552, 79.110], ["M9", 196.552, 82.610],
  ["M9", 196.552, 86.110], ["M9", 206.552, 72.110], ["M9", 206.552, 75.610], ["M9", 206.552, 79.110],
  ["M9", 206.552, 82.610], ["M9", 206.552, 86.110], ["M9", 246.552, 22.110], ["M9", 246.552, 25.610],
  ["M9", 246.552, 29.110], ["M9", 246.552, 32.610], ["M9", 246.552, 36.110], ["M9", 256.552, 22.110],
  ["M9", 256.552, 25.610], ["M9", 256.552, 29.110], ["M9", 256.552, 32.610], ["M9", 256.552, 36.110],
  ["M9", 246.552, 122.110], ["M9", 246.552, 125.610], ["M9", 246.552, 129.110], ["M9", 246.552, 132.610],
  ["M9", 246.552, 136.110], ["M9", 256.552, 122.110], ["M9", 256.552, 125.610], ["M9", 256.552, 129.110],
  ["M9", 256.552, 132.610], ["M9", 256.552, 136.110]
]
sources.VSS = [
  ["M9", 43.480, 72.110], ["M9", 43.480, 75.610], ["M9", 43.480, 79.110], ["M9", 43.480, 82.610],
  ["M9", 43.480, 86.110], ["M9", 53.480, 72.110], ["M9", 53.480, 75.610], ["M9", 53.480, 79.110],
  ["M9", 53.480, 82.610], ["M9", 53.480, 86.110], ["M9", 93.480, 22.110], ["M9", 93.480, 25.610],
  ["M9", 93.480, 29.110], ["M9", 93.480, 32.610], ["M9", 93.480, 36.110], ["M9", 103.480, 22.110],
  ["M9", 103.480, 25.610], ["M9", 103.480, 29.110], ["M9", 103.480, 32.610], ["M9", 103.480, 36.110],
  ["M9", 93.480, 122.110], ["M9", 93.480, 125.610], ["M9", 93.480, 129.110], ["M9", 93.480, 132.610],
  ["M9", 93.480, 136.110], ["M9", 103.480, 122.110], ["M9", 103.480, 125.610], ["M9", 103.480, 129.110],
  ["M9", 103.480, 132.610], ["M9", 103.480, 136.110], ["M9", 143.480, 72.110], ["M9", 143.480, 75.610],
  ["M9", 143.480, 79.110], ["M9", 143.480, 82.610], ["M9", 143.480, 86.110], ["M9", 153.480, 72.110],
  ["M9", 153.480, 75.610], ["M9", 153.480, 79.110], ["M9", 153.480, 82.610], ["M9", 153.480, 86.110],
  ["M9", 201.552, 22.110], ["M9", 201.552, 25.610], ["M9", 201.552, 29.110], ["M9", 201.552, 32.610],
  ["M9", 201.552, 36.110], ["M9", 201.552, 122.110], ["M9", 201.552, 125.610], ["M9", 201.552, 129.110],
  ["M9", 201.552, 132.610], ["M9", 201.552, 136.110], ["M9", 251.552, 72.110], ["M9", 251.552, 75.610],
  ["M9", 251.552, 79.110], ["M9", 251.552, 82.610], ["M9", 251.552, 86.110], ["M9", 303.480, 22.110],
  ["M9", 303.480, 25.610], ["M9", 303.480, 29.110], ["M9", 303.480, 32.610], ["M9", 303.480, 36.110],
  ["M9", 303.480, 122.110], ["M9", 303.480, 125.610], ["M9", 303.480, 129.110], ["M9", 303.480, 132.610],
  ["M9", 303.480, 136.110]
]

[[coverage.exclude]]
module = "qpe_chacha"
text = ["end else if (out_ready) begin"]
reason = "The scheduler hands out at most one job a cycle and every block takes the same 44 cycles, so no two engines reach OUTPUT in the same cycle. The keystream store takes each block in its first OUTPUT cycle, so an engine never waits there for out_ready."

[[coverage.exclude]]
module = "qpe_pwr_seq"
text = ["hold_count <= (reset_hold < MIN_HOLD) ? MIN_HOLD : reset_hold;", "default: begin"]
reason = "RST_HOLD resets to 16 on both sides of the crossing, and the APB register raises every written value below 8 to 8, so the sequencer never sees a hold below its minimum. The state register only ever takes the seven named codes."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop but the synchronizers for its scan twin after the floorplan and stitches the chains by location after the first global placement (flow/scripts/scan_swap.tcl, scan_stitch.tcl); the synthesized netlist has plain flops, and scan_in and scan_out are tied off in it."

[[crossing]]
scheme = "static"
modes = ["shift"]
from = ["presetn", "rst_core_n"]
reason = "In scan shift the tester holds every functional input, presetn and rst_core_n among them, at 0 (the interface specification, Ports), so neither reset changes while scan_clk runs."

[[crossing]]
scheme = "reset"
modes = ["func", "sw_off"]
from = ["presetn"]
to = ["u_preset_sync.stage1", "u_preset_sync.stage2"]
reason = "presetn is asynchronous; it is asserted at once and released through its two-stage pclk reset synchronizer."

[[crossing]]
scheme = "reset"
modes = ["func", "sw_off"]
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_egress_reset_sync.stage1", "u_egress_reset_sync.stage2"]
reason = "rst_core_n is asynchronous; it is asserted at once and released through two-stage clk_core reset synchronizers, one for the core and one for the egress clamps in the east strip."

[[crossing]]
scheme = "synchroniser"
from = ["pm_sw_off_req"]
to = ["u_apb.g_status_sync[*].u_sync.stage1"]
reason = "The power status register reads the power manager's request, a level held until pm_sw_off_ack answers, through a two-stage pclk synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_acknowledge_q", "u_apb.core_idle_q", "u_apb.request_q", "u_pwr_seq.iso_en_reg", "u_pwr_seq.partition_running", "u_pwr_seq.pm_sw_off_ack", "u_pwr_seq.sw_clock_enable", "u_pwr_seq.sw_rst_n"]
reason = "The APB request and acknowledge of the command handshake and the sequencer's status levels each pass a two-stage synchronizer into the other clock (the interface specification, APB register map and power handshake)."

[[crossing]]
scheme = "qualified"
from = ["u_apb.stage_q", "u_apb.code_q", "u_apb.word_q", "u_apb.index_q", "u_apb.ctrl_q", "u_apb.reset_hold_q"]
reason = "The staging data, command, control and reset-hold registers are held by the APB side from the request until the acknowledge returns; clk_core takes them only in the cycle that the synchronized request selects."

[[crossing]]
scheme = "qualified"
from = ["u_ctx_store.read_data", "u_counters.snapshot_counts"]
to = ["u_apb.stage_q", "u_apb.count_q"]
reason = "The context read data and the counters' snapshot are held by clk_core until the request falls; the APB side takes them only when the synchronized acknowledge returns."

# release 1.2 is an ECO on release 1.1's final database
[frozen]
start = "$build/naiad_qpe/results/asap7/naiad_qpe/eco/6_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  "_2928_", "_2932_", "_2933_", "_2945_", "_2946_", "_2948_", "rebuffer1881", "rebuffer1882",
  "_2030_", "_2040_", "_2155_", "_2170_", "_2176_", "net6273", "net6323"
]
reason = "The ECO replaces the cone of apb_prdata[8] and [9] with the one that synthesis writes for version 2, so the eight cells of the old cone that drive nothing else are removed. Its nets are routed on M2 to M4 with every other net's wires on M5 to M9 held, so the only changes there are the old upper wires of seven nets whose pins changed, two of them the removed buffers' outputs."

# ECO bounds: twice the upper estimate of the plan (Release 1.2: status flags by ECO)
[[goal]]
figure = "cells_moved"
max = 0

# 10 logic cells of the resynthesized read multiplexer and up to 4 repair buffers, doubled
[[goal]]
figure = "cells_added"
max = 28

# 8 cells of the old read multiplexer, doubled
[[goal]]
figure = "cells_removed"
max = 16

# up to 45 nets whose pins change or that the router moves, doubled; the plan's first estimate of 15 was missed
[[goal]]
figure = "nets_rerouted"
max = 90
