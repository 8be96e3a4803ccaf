include = "signoff/naiad_qpe.limits.toml"
design = "designs/naiad_qpe.json"

[vars]
build = "build"

[files]
synth = "$build/naiad_qpe/synth/naiad_qpe.synth.v"
def = "$build/naiad_qpe/final/naiad_qpe.def"
gds = "$build/naiad_qpe/final/naiad_qpe.gds"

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
lef = "$build/naiad_sw/views/naiad_sw.lef"
gds = "$build/naiad_sw/final/naiad_sw.gds"
lib = { slow = "$build/naiad_sw/views/naiad_sw_SS.lib", typical = "$build/naiad_sw/views/naiad_sw_TT.lib", fast = "$build/naiad_sw/views/naiad_sw_FF.lib" }
report = "build/signoff/naiad_sw/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# hand-off views written by make handoff
[[rebuilt]]
committed = "views/naiad_qpe.lef"
built = "$build/handoff/naiad_qpe/lef/naiad_qpe.lef"

[[rebuilt]]
committed = "views/naiad_qpe_func_SS.lib"
built = "$build/handoff/naiad_qpe/lib/naiad_qpe_func_SS.lib"

[[rebuilt]]
committed = "views/naiad_qpe_func_FF.lib"
built = "$build/handoff/naiad_qpe/lib/naiad_qpe_func_FF.lib"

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
module = "qpe_pwr_seq"
text = ["hold_count <= (reset_hold < MIN_HOLD) ? MIN_HOLD : reset_hold;", "default: begin"]
reason = "RST_HOLD resets to 16 on both sides of the crossing under presetn, and the APB register raises every written value below 8 to 8, so after presetn the sequencer never sees a hold below its minimum. Only a start that used the power-up value of the clk_core copy before presetn had reset it could, and the interface specification (Resets) asks for presetn with clk_core running before rst_core_n is released at power-up. The state register only ever takes the seven named codes."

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
to = ["u_preset_sync.stage1", "u_preset_sync.stage2", "u_preset_core_sync.stage1"]
reason = "presetn is asynchronous. It is asserted at once and released through its two-stage pclk reset synchronizer, and reaches the clk_core copies of CTRL and RST_HOLD through a plain two-stage clk_core synchronizer that asserts and releases at clk_core edges."

[[crossing]]
scheme = "reset"
modes = ["func", "sw_off"]
from = ["rst_core_n"]
to = ["u_ingress_reset_sync.stage1", "u_ingress_reset_sync.stage2", "u_egress_reset_sync.stage1", "u_egress_reset_sync.stage2", "u_core_reset_sync.stage1"]
reason = "rst_core_n is asynchronous. It is asserted at once and released through two-stage clk_core reset synchronizers at the ingress ready and egress clamps alone, so that those ports fall at once. Every other register of the top, and the partition through the sequencer, takes it through a plain two-stage clk_core synchronizer (u_core_reset_sync), so that it reaches the context SRAMs' inputs and clock-gate enables only at a clk_core edge."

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
