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
  ["M9", 4.780, 27.645], ["M9", 4.780, 31.145], ["M9", 4.780, 34.645], ["M9", 4.780, 38.145],
  ["M9", 4.780, 41.645], ["M9", 8.480, 27.645], ["M9", 8.480, 31.145], ["M9", 8.480, 34.645],
  ["M9", 8.480, 38.145], ["M9", 8.480, 41.645], ["M9", 18.480, 27.645], ["M9", 18.480, 31.145],
  ["M9", 18.480, 34.645], ["M9", 18.480, 38.145], ["M9", 18.480, 41.645], ["M9", 4.780, 127.645],
  ["M9", 4.780, 131.145], ["M9", 4.780, 134.645], ["M9", 4.780, 138.145], ["M9", 4.780, 141.645],
  ["M9", 8.480, 127.645], ["M9", 8.480, 131.145], ["M9", 8.480, 134.645], ["M9", 8.480, 138.145],
  ["M9", 8.480, 141.645], ["M9", 18.480, 127.645], ["M9", 18.480, 131.145], ["M9", 18.480, 134.645],
  ["M9", 18.480, 138.145], ["M9", 18.480, 141.645], ["M9", 58.480, 77.645], ["M9", 58.480, 81.145],
  ["M9", 58.480, 84.645], ["M9", 58.480, 88.145], ["M9", 58.480, 91.645], ["M9", 68.480, 77.645],
  ["M9", 68.480, 81.145], ["M9", 68.480, 84.645], ["M9", 68.480, 88.145], ["M9", 68.480, 91.645],
  ["M9", 108.480, 27.645], ["M9", 108.480, 31.145], ["M9", 108.480, 34.645], ["M9", 108.480, 38.145],
  ["M9", 108.480, 41.645], ["M9", 118.480, 27.645], ["M9", 118.480, 31.145], ["M9", 118.480, 34.645],
  ["M9", 118.480, 38.145], ["M9", 118.480, 41.645], ["M9", 108.480, 127.645], ["M9", 108.480, 131.145],
  ["M9", 108.480, 134.645], ["M9", 108.480, 138.145], ["M9", 108.480, 141.645], ["M9", 118.480, 127.645],
  ["M9", 118.480, 131.145], ["M9", 118.480, 134.645], ["M9", 118.480, 138.145], ["M9", 118.480, 141.645]
]
sources.VDD_SW = [
  ["M9", 166.552, 77.645], ["M9", 166.552, 81.145], ["M9", 166.552, 84.645], ["M9", 166.552, 88.145],
  ["M9", 166.552, 91.645], ["M9", 206.552, 27.645], ["M9", 206.552, 31.145], ["M9", 206.552, 34.645],
  ["M9", 206.552, 38.145], ["M9", 206.552, 41.645], ["M9", 216.552, 27.645], ["M9", 216.552, 31.145],
  ["M9", 216.552, 34.645], ["M9", 216.552, 38.145], ["M9", 216.552, 41.645], ["M9", 206.552, 127.645],
  ["M9", 206.552, 131.145], ["M9", 206.552, 134.645], ["M9", 206.552, 138.145], ["M9", 206.552, 141.645],
  ["M9", 216.552, 127.645], ["M9", 216.552, 131.145], ["M9", 216.552, 134.645], ["M9", 216.552, 138.145],
  ["M9", 216.552, 141.645], ["M9", 256.552, 77.645], ["M9", 256.552, 81.145], ["M9", 256.552, 84.645],
  ["M9", 256.552, 88.145], ["M9", 256.552, 91.645], ["M9", 266.552, 77.645], ["M9", 266.552, 81.145],
  ["M9", 266.552, 84.645], ["M9", 266.552, 88.145], ["M9", 266.552, 91.645], ["M9", 306.552, 27.645],
  ["M9", 306.552, 31.145], ["M9", 306.552, 34.645], ["M9", 306.552, 38.145], ["M9", 306.552, 41.645],
  ["M9", 306.552, 127.645], ["M9", 306.552, 131.145], ["M9", 306.552, 134.645], ["M9", 306.552, 138.145],
  ["M9", 306.552, 141.645]
]
sources.VSS = [
  ["M9", 13.480, 77.645], ["M9", 13.480, 81.145], ["M9", 13.480, 84.645], ["M9", 13.480, 88.145],
  ["M9", 13.480, 91.645], ["M9", 63.480, 27.645], ["M9", 63.480, 31.145], ["M9", 63.480, 34.645],
  ["M9", 63.480, 38.145], ["M9", 63.480, 41.645], ["M9", 63.480, 127.645], ["M9", 63.480, 131.145],
  ["M9", 63.480, 134.645], ["M9", 63.480, 138.145], ["M9", 63.480, 141.645], ["M9", 113.480, 77.645],
  ["M9", 113.480, 81.145], ["M9", 113.480, 84.645], ["M9", 113.480, 88.145], ["M9", 113.480, 91.645],
  ["M9", 161.552, 27.645], ["M9", 161.552, 31.145], ["M9", 161.552, 34.645], ["M9", 161.552, 38.145],
  ["M9", 161.552, 41.645], ["M9", 161.552, 127.645], ["M9", 161.552, 131.145], ["M9", 161.552, 134.645],
  ["M9", 161.552, 138.145], ["M9", 161.552, 141.645], ["M9", 211.552, 77.645], ["M9", 211.552, 81.145],
  ["M9", 211.552, 84.645], ["M9", 211.552, 88.145], ["M9", 211.552, 91.645], ["M9", 261.552, 27.645],
  ["M9", 261.552, 31.145], ["M9", 261.552, 34.645], ["M9", 261.552, 38.145], ["M9", 261.552, 41.645],
  ["M9", 261.552, 127.645], ["M9", 261.552, 131.145], ["M9", 261.552, 134.645], ["M9", 261.552, 138.145],
  ["M9", 261.552, 141.645], ["M9", 311.552, 77.645], ["M9", 311.552, 81.145], ["M9", 311.552, 84.645],
  ["M9", 311.552, 88.145], ["M9", 311.552, 91.645]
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
