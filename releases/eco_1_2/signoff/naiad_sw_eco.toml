include = "signoff/naiad_sw.limits.toml"
design = "designs/naiad_sw_eco.json"
# The exceptions and constraint audit walks each of the partition's 1,700 ports and took over an hour.
patience = 8

[vars]
build = "build"

[files]
synth = "$build/eco/naiad_sw/synth/naiad_sw.synth.v"
def = "$build/eco/naiad_sw/final/naiad_sw.def"
gds = "$build/eco/naiad_sw/final/naiad_sw.gds"

[[mode]]
name = "func"
sdc = ["constraints/naiad_sw.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/naiad_sw.shift.sdc"]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["lookup_*", "response_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["writeback_*", "cancel_*", "stop_request", "idle", "gate_enable", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]

[[timing.port]]
name = ["scan_in*", "scan_en", "scan_out*", "s_axis_*", "m_axis_*", "lookup_*", "response_*", "writeback_*", "cancel_*", "stop_request", "idle", "gate_enable", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# the partition's size at synthesis, as for release 1.1
[[goal]]
figure = "synth_cells"
max = 76700

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# sources written by scripts/power_sources.py from the top's floorplan
sources.VDD_SW = [
  ["M7", 128.400, 142.004], ["M7", 128.400, 141.610], ["M7", 123.000, 142.004], ["M7", 123.000, 141.610],
  ["M7", 117.600, 142.004], ["M7", 117.600, 141.610], ["M7", 112.200, 142.004], ["M7", 112.200, 141.610],
  ["M7", 106.800, 142.004], ["M7", 106.800, 141.610], ["M7", 101.400, 142.004], ["M7", 101.400, 141.610],
  ["M7", 96.000, 142.004], ["M7", 96.000, 141.610], ["M7", 90.600, 142.004], ["M7", 90.600, 141.610],
  ["M7", 85.200, 142.004], ["M7", 85.200, 141.610], ["M7", 79.800, 142.004], ["M7", 79.800, 141.610],
  ["M7", 74.400, 142.004], ["M7", 74.400, 141.610], ["M7", 69.000, 142.004], ["M7", 69.000, 141.610],
  ["M7", 63.600, 142.004], ["M7", 63.600, 141.610], ["M7", 58.200, 142.004], ["M7", 58.200, 141.610],
  ["M7", 52.800, 142.004], ["M7", 52.800, 141.610], ["M7", 47.400, 142.004], ["M7", 47.400, 141.610],
  ["M7", 42.000, 142.004], ["M7", 42.000, 141.610], ["M7", 36.600, 142.004], ["M7", 36.600, 141.610],
  ["M7", 31.200, 142.004], ["M7", 31.200, 141.610], ["M7", 25.800, 142.004], ["M7", 25.800, 141.610],
  ["M7", 20.400, 142.004], ["M7", 20.400, 141.610], ["M7", 15.000, 142.004], ["M7", 15.000, 141.610],
  ["M7", 9.600, 142.004], ["M7", 9.600, 141.610], ["M7", 4.200, 142.004], ["M7", 4.200, 141.610],
  ["M7", 128.400, 132.000], ["M7", 123.000, 132.000], ["M7", 117.600, 132.000], ["M7", 112.200, 132.000],
  ["M7", 106.800, 132.000], ["M7", 101.400, 132.000], ["M7", 96.000, 132.000], ["M7", 90.600, 132.000],
  ["M7", 85.200, 132.000], ["M7", 79.800, 132.000], ["M7", 74.400, 132.000], ["M7", 69.000, 132.000],
  ["M7", 63.600, 132.000], ["M7", 58.200, 132.000], ["M7", 52.800, 132.000], ["M7", 47.400, 132.000],
  ["M7", 42.000, 132.000], ["M7", 36.600, 132.000], ["M7", 31.200, 132.000], ["M7", 25.800, 132.000],
  ["M7", 20.400, 132.000], ["M7", 15.000, 132.000], ["M7", 9.600, 132.000], ["M7", 4.200, 132.000],
  ["M7", 128.400, 122.000], ["M7", 123.000, 122.000], ["M7", 117.600, 122.000], ["M7", 112.200, 122.000],
  ["M7", 106.800, 122.000], ["M7", 101.400, 122.000], ["M7", 96.000, 122.000], ["M7", 90.600, 122.000],
  ["M7", 85.200, 122.000], ["M7", 79.800, 122.000], ["M7", 74.400, 122.000], ["M7", 69.000, 122.000],
  ["M7", 63.600, 122.000], ["M7", 58.200, 122.000], ["M7", 52.800, 122.000], ["M7", 47.400, 122.000],
  ["M7", 42.000, 122.000], ["M7", 36.600, 122.000], ["M7", 31.200, 122.000], ["M7", 25.800, 122.000],
  ["M7", 20.400, 122.000], ["M7", 15.000, 122.000], ["M7", 9.600, 122.000], ["M7", 4.200, 122.000],
  ["M7", 128.400, 112.000], ["M7", 123.000, 112.000], ["M7", 117.600, 112.000], ["M7", 112.200, 112.000],
  ["M7", 106.800, 112.000], ["M7", 101.400, 112.000], ["M7", 96.000, 112.000], ["M7", 90.600, 112.000],
  ["M7", 85.200, 112.000], ["M7", 79.800, 112.000], ["M7", 74.400, 112.000], ["M7", 69.000, 112.000],
  ["M7", 63.600, 112.000], ["M7", 58.200, 112.000], ["M7", 52.800, 112.000], ["M7", 47.400, 112.000],
  ["M7", 42.000, 112.000], ["M7", 36.600, 112.000], ["M7", 31.200, 112.000], ["M7", 25.800, 112.000],
  ["M7", 20.400, 112.000], ["M7", 15.000, 112.000], ["M7", 9.600, 112.000], ["M7", 4.200, 112.000],
  ["M7", 128.400, 102.000], ["M7", 123.000, 102.000], ["M7", 117.600, 102.000], ["M7", 112.200, 102.000],
  ["M7", 106.800, 102.000], ["M7", 101.400, 102.000], ["M7", 96.000, 102.000], ["M7", 90.600, 102.000],
  ["M7", 85.200, 102.000], ["M7", 79.800, 102.000], ["M7", 74.400, 102.000], ["M7", 69.000, 102.000],
  ["M7", 63.600, 102.000], ["M7", 58.200, 102.000], ["M7", 52.800, 102.000], ["M7", 47.400, 102.000],
  ["M7", 42.000, 102.000], ["M7", 36.600, 102.000], ["M7", 31.200, 102.000], ["M7", 25.800, 102.000],
  ["M7", 20.400, 102.000], ["M7", 15.000, 102.000], ["M7", 9.600, 102.000], ["M7", 4.200, 102.000],
  ["M7", 128.400, 92.000], ["M7", 123.000, 92.000], ["M7", 117.600, 92.000], ["M7", 112.200, 92.000],
  ["M7", 106.800, 92.000], ["M7", 101.400, 92.000], ["M7", 96.000, 92.000], ["M7", 90.600, 92.000],
  ["M7", 85.200, 92.000], ["M7", 79.800, 92.000], ["M7", 74.400, 92.000], ["M7", 69.000, 92.000],
  ["M7", 63.600, 92.000], ["M7", 58.200, 92.000], ["M7", 52.800, 92.000], ["M7", 47.400, 92.000],
  ["M7", 42.000, 92.000], ["M7", 36.600, 92.000], ["M7", 31.200, 92.000], ["M7", 25.800, 92.000],
  ["M7", 20.400, 92.000], ["M7", 15.000, 92.000], ["M7", 9.600, 92.000], ["M7", 4.200, 92.000],
  ["M7", 128.400, 82.000], ["M7", 123.000, 82.000], ["M7", 117.600, 82.000], ["M7", 112.200, 82.000],
  ["M7", 106.800, 82.000], ["M7", 101.400, 82.000], ["M7", 96.000, 82.000], ["M7", 90.600, 82.000],
  ["M7", 85.200, 82.000], ["M7", 79.800, 82.000], ["M7", 74.400, 82.000], ["M7", 69.000, 82.000],
  ["M7", 63.600, 82.000], ["M7", 58.200, 82.000], ["M7", 52.800, 82.000], ["M7", 47.400, 82.000],
  ["M7", 42.000, 82.000], ["M7", 36.600, 82.000], ["M7", 31.200, 82.000], ["M7", 25.800, 82.000],
  ["M7", 20.400, 82.000], ["M7", 15.000, 82.000], ["M7", 9.600, 82.000], ["M7", 4.200, 82.000],
  ["M7", 128.400, 72.000], ["M7", 123.000, 72.000], ["M7", 117.600, 72.000], ["M7", 112.200, 72.000],
  ["M7", 106.800, 72.000], ["M7", 101.400, 72.000], ["M7", 96.000, 72.000], ["M7", 90.600, 72.000],
  ["M7", 85.200, 72.000], ["M7", 79.800, 72.000], ["M7", 74.400, 72.000], ["M7", 69.000, 72.000],
  ["M7", 63.600, 72.000], ["M7", 58.200, 72.000], ["M7", 52.800, 72.000], ["M7", 47.400, 72.000],
  ["M7", 42.000, 72.000], ["M7", 36.600, 72.000], ["M7", 31.200, 72.000], ["M7", 25.800, 72.000],
  ["M7", 20.400, 72.000], ["M7", 15.000, 72.000], ["M7", 9.600, 72.000], ["M7", 4.200, 72.000],
  ["M7", 128.400, 62.000], ["M7", 123.000, 62.000], ["M7", 117.600, 62.000], ["M7", 112.200, 62.000],
  ["M7", 106.800, 62.000], ["M7", 101.400, 62.000], ["M7", 96.000, 62.000], ["M7", 90.600, 62.000],
  ["M7", 85.200, 62.000], ["M7", 79.800, 62.000], ["M7", 74.400, 62.000], ["M7", 69.000, 62.000],
  ["M7", 63.600, 62.000], ["M7", 58.200, 62.000], ["M7", 52.800, 62.000], ["M7", 47.400, 62.000],
  ["M7", 42.000, 62.000], ["M7", 36.600, 62.000], ["M7", 31.200, 62.000], ["M7", 25.800, 62.000],
  ["M7", 20.400, 62.000], ["M7", 15.000, 62.000], ["M7", 9.600, 62.000], ["M7", 4.200, 62.000],
  ["M7", 128.400, 52.000], ["M7", 123.000, 52.000], ["M7", 117.600, 52.000], ["M7", 112.200, 52.000],
  ["M7", 106.800, 52.000], ["M7", 101.400, 52.000], ["M7", 96.000, 52.000], ["M7", 90.600, 52.000],
  ["M7", 85.200, 52.000], ["M7", 79.800, 52.000], ["M7", 74.400, 52.000], ["M7", 69.000, 52.000],
  ["M7", 63.600, 52.000], ["M7", 58.200, 52.000], ["M7", 52.800, 52.000], ["M7", 47.400, 52.000],
  ["M7", 42.000, 52.000], ["M7", 36.600, 52.000], ["M7", 31.200, 52.000], ["M7", 25.800, 52.000],
  ["M7", 20.400, 52.000], ["M7", 15.000, 52.000], ["M7", 9.600, 52.000], ["M7", 4.200, 52.000],
  ["M7", 128.400, 42.000], ["M7", 123.000, 42.000], ["M7", 117.600, 42.000], ["M7", 112.200, 42.000],
  ["M7", 106.800, 42.000], ["M7", 101.400, 42.000], ["M7", 96.000, 42.000], ["M7", 90.600, 42.000],
  ["M7", 85.200, 42.000], ["M7", 79.800, 42.000], ["M7", 74.400, 42.000], ["M7", 69.000, 42.000],
  ["M7", 63.600, 42.000], ["M7", 58.200, 42.000], ["M7", 52.800, 42.000], ["M7", 47.400, 42.000],
  ["M7", 42.000, 42.000], ["M7", 36.600, 42.000], ["M7", 31.200, 42.000], ["M7", 25.800, 42.000],
  ["M7", 20.400, 42.000], ["M7", 15.000, 42.000], ["M7", 9.600, 42.000], ["M7", 4.200, 42.000],
  ["M7", 128.400, 32.000], ["M7", 123.000, 32.000], ["M7", 117.600, 32.000], ["M7", 112.200, 32.000],
  ["M7", 106.800, 32.000], ["M7", 101.400, 32.000], ["M7", 96.000, 32.000], ["M7", 90.600, 32.000],
  ["M7", 85.200, 32.000], ["M7", 79.800, 32.000], ["M7", 74.400, 32.000], ["M7", 69.000, 32.000],
  ["M7", 63.600, 32.000], ["M7", 58.200, 32.000], ["M7", 52.800, 32.000], ["M7", 47.400, 32.000],
  ["M7", 42.000, 32.000], ["M7", 36.600, 32.000], ["M7", 31.200, 32.000], ["M7", 25.800, 32.000],
  ["M7", 20.400, 32.000], ["M7", 15.000, 32.000], ["M7", 9.600, 32.000], ["M7", 4.200, 32.000],
  ["M7", 128.400, 22.000], ["M7", 123.000, 22.000], ["M7", 117.600, 22.000], ["M7", 112.200, 22.000],
  ["M7", 106.800, 22.000], ["M7", 101.400, 22.000], ["M7", 96.000, 22.000], ["M7", 90.600, 22.000],
  ["M7", 85.200, 22.000], ["M7", 79.800, 22.000], ["M7", 74.400, 22.000], ["M7", 69.000, 22.000],
  ["M7", 63.600, 22.000], ["M7", 58.200, 22.000], ["M7", 52.800, 22.000], ["M7", 47.400, 22.000],
  ["M7", 42.000, 22.000], ["M7", 36.600, 22.000], ["M7", 31.200, 22.000], ["M7", 25.800, 22.000],
  ["M7", 20.400, 22.000], ["M7", 15.000, 22.000], ["M7", 9.600, 22.000], ["M7", 4.200, 22.000],
  ["M7", 128.400, 12.000], ["M7", 123.000, 12.000], ["M7", 117.600, 12.000], ["M7", 112.200, 12.000],
  ["M7", 106.800, 12.000], ["M7", 101.400, 12.000], ["M7", 96.000, 12.000], ["M7", 90.600, 12.000],
  ["M7", 85.200, 12.000], ["M7", 79.800, 12.000], ["M7", 74.400, 12.000], ["M7", 69.000, 12.000],
  ["M7", 63.600, 12.000], ["M7", 58.200, 12.000], ["M7", 52.800, 12.000], ["M7", 47.400, 12.000],
  ["M7", 42.000, 12.000], ["M7", 36.600, 12.000], ["M7", 31.200, 12.000], ["M7", 25.800, 12.000],
  ["M7", 20.400, 12.000], ["M7", 15.000, 12.000], ["M7", 9.600, 12.000], ["M7", 4.200, 12.000],
  ["M7", 128.400, 2.000], ["M7", 123.000, 2.000], ["M7", 117.600, 2.000], ["M7", 112.200, 2.000],
  ["M7", 106.800, 2.000], ["M7", 101.400, 2.000], ["M7", 96.000, 2.000], ["M7", 90.600, 2.000],
  ["M7", 85.200, 2.000], ["M7", 79.800, 2.000], ["M7", 74.400, 2.000], ["M7", 69.000, 2.000],
  ["M7", 63.600, 2.000], ["M7", 58.200, 2.000], ["M7", 52.800, 2.000], ["M7", 47.400, 2.000],
  ["M7", 42.000, 2.000], ["M7", 36.600, 2.000], ["M7", 31.200, 2.000], ["M7", 25.800, 2.000],
  ["M7", 20.400, 2.000], ["M7", 15.000, 2.000], ["M7", 9.600, 2.000], ["M7", 4.200, 2.000]
]
sources.VSS = [
  ["M7", 127.280, 137.000], ["M7", 121.880, 137.000], ["M7", 116.480, 137.000], ["M7", 111.080, 137.000],
  ["M7", 105.680, 137.000], ["M7", 100.280, 137.000], ["M7", 94.880, 137.000], ["M7", 89.480, 137.000],
  ["M7", 84.080, 137.000], ["M7", 78.680, 137.000], ["M7", 73.280, 137.000], ["M7", 67.880, 137.000],
  ["M7", 62.480, 137.000], ["M7", 57.080, 137.000], ["M7", 51.680, 137.000], ["M7", 46.280, 137.000],
  ["M7", 40.880, 137.000], ["M7", 35.480, 137.000], ["M7", 30.080, 137.000], ["M7", 24.680, 137.000],
  ["M7", 19.280, 137.000], ["M7", 13.880, 137.000], ["M7", 8.480, 137.000], ["M7", 3.080, 137.000],
  ["M7", 127.280, 127.000], ["M7", 121.880, 127.000], ["M7", 116.480, 127.000], ["M7", 111.080, 127.000],
  ["M7", 105.680, 127.000], ["M7", 100.280, 127.000], ["M7", 94.880, 127.000], ["M7", 89.480, 127.000],
  ["M7", 84.080, 127.000], ["M7", 78.680, 127.000], ["M7", 73.280, 127.000], ["M7", 67.880, 127.000],
  ["M7", 62.480, 127.000], ["M7", 57.080, 127.000], ["M7", 51.680, 127.000], ["M7", 46.280, 127.000],
  ["M7", 40.880, 127.000], ["M7", 35.480, 127.000], ["M7", 30.080, 127.000], ["M7", 24.680, 127.000],
  ["M7", 19.280, 127.000], ["M7", 13.880, 127.000], ["M7", 8.480, 127.000], ["M7", 3.080, 127.000],
  ["M7", 127.280, 117.000], ["M7", 121.880, 117.000], ["M7", 116.480, 117.000], ["M7", 111.080, 117.000],
  ["M7", 105.680, 117.000], ["M7", 100.280, 117.000], ["M7", 94.880, 117.000], ["M7", 89.480, 117.000],
  ["M7", 84.080, 117.000], ["M7", 78.680, 117.000], ["M7", 73.280, 117.000], ["M7", 67.880, 117.000],
  ["M7", 62.480, 117.000], ["M7", 57.080, 117.000], ["M7", 51.680, 117.000], ["M7", 46.280, 117.000],
  ["M7", 40.880, 117.000], ["M7", 35.480, 117.000], ["M7", 30.080, 117.000], ["M7", 24.680, 117.000],
  ["M7", 19.280, 117.000], ["M7", 13.880, 117.000], ["M7", 8.480, 117.000], ["M7", 3.080, 117.000],
  ["M7", 127.280, 107.000], ["M7", 121.880, 107.000], ["M7", 116.480, 107.000], ["M7", 111.080, 107.000],
  ["M7", 105.680, 107.000], ["M7", 100.280, 107.000], ["M7", 94.880, 107.000], ["M7", 89.480, 107.000],
  ["M7", 84.080, 107.000], ["M7", 78.680, 107.000], ["M7", 73.280, 107.000], ["M7", 67.880, 107.000],
  ["M7", 62.480, 107.000], ["M7", 57.080, 107.000], ["M7", 51.680, 107.000], ["M7", 46.280, 107.000],
  ["M7", 40.880, 107.000], ["M7", 35.480, 107.000], ["M7", 30.080, 107.000], ["M7", 24.680, 107.000],
  ["M7", 19.280, 107.000], ["M7", 13.880, 107.000], ["M7", 8.480, 107.000], ["M7", 3.080, 107.000],
  ["M7", 127.280, 97.000], ["M7", 121.880, 97.000], ["M7", 116.480, 97.000], ["M7", 111.080, 97.000],
  ["M7", 105.680, 97.000], ["M7", 100.280, 97.000], ["M7", 94.880, 97.000], ["M7", 89.480, 97.000],
  ["M7", 84.080, 97.000], ["M7", 78.680, 97.000], ["M7", 73.280, 97.000], ["M7", 67.880, 97.000],
  ["M7", 62.480, 97.000], ["M7", 57.080, 97.000], ["M7", 51.680, 97.000], ["M7", 46.280, 97.000],
  ["M7", 40.880, 97.000], ["M7", 35.480, 97.000], ["M7", 30.080, 97.000], ["M7", 24.680, 97.000],
  ["M7", 19.280, 97.000], ["M7", 13.880, 97.000], ["M7", 8.480, 97.000], ["M7", 3.080, 97.000],
  ["M7", 127.280, 87.000], ["M7", 121.880, 87.000], ["M7", 116.480, 87.000], ["M7", 111.080, 87.000],
  ["M7", 105.680, 87.000], ["M7", 100.280, 87.000], ["M7", 94.880, 87.000], ["M7", 89.480, 87.000],
  ["M7", 84.080, 87.000], ["M7", 78.680, 87.000], ["M7", 73.280, 87.000], ["M7", 67.880, 87.000],
  ["M7", 62.480, 87.000], ["M7", 57.080, 87.000], ["M7", 51.680, 87.000], ["M7", 46.280, 87.000],
  ["M7", 40.880, 87.000], ["M7", 35.480, 87.000], ["M7", 30.080, 87.000], ["M7", 24.680, 87.000],
  ["M7", 19.280, 87.000], ["M7", 13.880, 87.000], ["M7", 8.480, 87.000], ["M7", 3.080, 87.000],
  ["M7", 127.280, 77.000], ["M7", 121.880, 77.000], ["M7", 116.480, 77.000], ["M7", 111.080, 77.000],
  ["M7", 105.680, 77.000], ["M7", 100.280, 77.000], ["M7", 94.880, 77.000], ["M7", 89.480, 77.000],
  ["M7", 84.080, 77.000], ["M7", 78.680, 77.000], ["M7", 73.280, 77.000], ["M7", 67.880, 77.000],
  ["M7", 62.480, 77.000], ["M7", 57.080, 77.000], ["M7", 51.680, 77.000], ["M7", 46.280, 77.000],
  ["M7", 40.880, 77.000], ["M7", 35.480, 77.000], ["M7", 30.080, 77.000], ["M7", 24.680, 77.000],
  ["M7", 19.280, 77.000], ["M7", 13.880, 77.000], ["M7", 8.480, 77.000], ["M7", 3.080, 77.000],
  ["M7", 127.280, 67.000], ["M7", 121.880, 67.000], ["M7", 116.480, 67.000], ["M7", 111.080, 67.000],
  ["M7", 105.680, 67.000], ["M7", 100.280, 67.000], ["M7", 94.880, 67.000], ["M7", 89.480, 67.000],
  ["M7", 84.080, 67.000], ["M7", 78.680, 67.000], ["M7", 73.280, 67.000], ["M7", 67.880, 67.000],
  ["M7", 62.480, 67.000], ["M7", 57.080, 67.000], ["M7", 51.680, 67.000], ["M7", 46.280, 67.000],
  ["M7", 40.880, 67.000], ["M7", 35.480, 67.000], ["M7", 30.080, 67.000], ["M7", 24.680, 67.000],
  ["M7", 19.280, 67.000], ["M7", 13.880, 67.000], ["M7", 8.480, 67.000], ["M7", 3.080, 67.000],
  ["M7", 127.280, 57.000], ["M7", 121.880, 57.000], ["M7", 116.480, 57.000], ["M7", 111.080, 57.000],
  ["M7", 105.680, 57.000], ["M7", 100.280, 57.000], ["M7", 94.880, 57.000], ["M7", 89.480, 57.000],
  ["M7", 84.080, 57.000], ["M7", 78.680, 57.000], ["M7", 73.280, 57.000], ["M7", 67.880, 57.000],
  ["M7", 62.480, 57.000], ["M7", 57.080, 57.000], ["M7", 51.680, 57.000], ["M7", 46.280, 57.000],
  ["M7", 40.880, 57.000], ["M7", 35.480, 57.000], ["M7", 30.080, 57.000], ["M7", 24.680, 57.000],
  ["M7", 19.280, 57.000], ["M7", 13.880, 57.000], ["M7", 8.480, 57.000], ["M7", 3.080, 57.000],
  ["M7", 127.280, 47.000], ["M7", 121.880, 47.000], ["M7", 116.480, 47.000], ["M7", 111.080, 47.000],
  ["M7", 105.680, 47.000], ["M7", 100.280, 47.000], ["M7", 94.880, 47.000], ["M7", 89.480, 47.000],
  ["M7", 84.080, 47.000], ["M7", 78.680, 47.000], ["M7", 73.280, 47.000], ["M7", 67.880, 47.000],
  ["M7", 62.480, 47.000], ["M7", 57.080, 47.000], ["M7", 51.680, 47.000], ["M7", 46.280, 47.000],
  ["M7", 40.880, 47.000], ["M7", 35.480, 47.000], ["M7", 30.080, 47.000], ["M7", 24.680, 47.000],
  ["M7", 19.280, 47.000], ["M7", 13.880, 47.000], ["M7", 8.480, 47.000], ["M7", 3.080, 47.000],
  ["M7", 127.280, 37.000], ["M7", 121.880, 37.000], ["M7", 116.480, 37.000], ["M7", 111.080, 37.000],
  ["M7", 105.680, 37.000], ["M7", 100.280, 37.000], ["M7", 94.880, 37.000], ["M7", 89.480, 37.000],
  ["M7", 84.080, 37.000], ["M7", 78.680, 37.000], ["M7", 73.280, 37.000], ["M7", 67.880, 37.000],
  ["M7", 62.480, 37.000], ["M7", 57.080, 37.000], ["M7", 51.680, 37.000], ["M7", 46.280, 37.000],
  ["M7", 40.880, 37.000], ["M7", 35.480, 37.000], ["M7", 30.080, 37.000], ["M7", 24.680, 37.000],
  ["M7", 19.280, 37.000], ["M7", 13.880, 37.000], ["M7", 8.480, 37.000], ["M7", 3.080, 37.000],
  ["M7", 127.280, 27.000], ["M7", 121.880, 27.000], ["M7", 116.480, 27.000], ["M7", 111.080, 27.000],
  ["M7", 105.680, 27.000], ["M7", 100.280, 27.000], ["M7", 94.880, 27.000], ["M7", 89.480, 27.000],
  ["M7", 84.080, 27.000], ["M7", 78.680, 27.000], ["M7", 73.280, 27.000], ["M7", 67.880, 27.000],
  ["M7", 62.480, 27.000], ["M7", 57.080, 27.000], ["M7", 51.680, 27.000], ["M7", 46.280, 27.000],
  ["M7", 40.880, 27.000], ["M7", 35.480, 27.000], ["M7", 30.080, 27.000], ["M7", 24.680, 27.000],
  ["M7", 19.280, 27.000], ["M7", 13.880, 27.000], ["M7", 8.480, 27.000], ["M7", 3.080, 27.000],
  ["M7", 127.280, 17.000], ["M7", 121.880, 17.000], ["M7", 116.480, 17.000], ["M7", 111.080, 17.000],
  ["M7", 105.680, 17.000], ["M7", 100.280, 17.000], ["M7", 94.880, 17.000], ["M7", 89.480, 17.000],
  ["M7", 84.080, 17.000], ["M7", 78.680, 17.000], ["M7", 73.280, 17.000], ["M7", 67.880, 17.000],
  ["M7", 62.480, 17.000], ["M7", 57.080, 17.000], ["M7", 51.680, 17.000], ["M7", 46.280, 17.000],
  ["M7", 40.880, 17.000], ["M7", 35.480, 17.000], ["M7", 30.080, 17.000], ["M7", 24.680, 17.000],
  ["M7", 19.280, 17.000], ["M7", 13.880, 17.000], ["M7", 8.480, 17.000], ["M7", 3.080, 17.000],
  ["M7", 127.280, 7.000], ["M7", 121.880, 7.000], ["M7", 116.480, 7.000], ["M7", 111.080, 7.000],
  ["M7", 105.680, 7.000], ["M7", 100.280, 7.000], ["M7", 94.880, 7.000], ["M7", 89.480, 7.000],
  ["M7", 84.080, 7.000], ["M7", 78.680, 7.000], ["M7", 73.280, 7.000], ["M7", 67.880, 7.000],
  ["M7", 62.480, 7.000], ["M7", 57.080, 7.000], ["M7", 51.680, 7.000], ["M7", 46.280, 7.000],
  ["M7", 40.880, 7.000], ["M7", 35.480, 7.000], ["M7", 30.080, 7.000], ["M7", 24.680, 7.000],
  ["M7", 19.280, 7.000], ["M7", 13.880, 7.000], ["M7", 8.480, 7.000], ["M7", 3.080, 7.000]
]

[[coverage.exclude]]
module = "qpe_chacha"
text = ["end else if (out_ready) begin"]
reason = "The scheduler hands out at most one job a cycle and every block takes the same 44 cycles, so no two engines reach OUTPUT in the same cycle. The keystream store takes each block in its first OUTPUT cycle, so an engine never waits there for out_ready."

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]"]
reason = "tkeep counts only on the last word, and a last word whose bits 3:1 are clear carries one byte whatever bit 0 says (the interface specification, Ingress stream), so the parser never reads bit 0."

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The partition declares the scan ports in its RTL so that its RTL and LEF agree, but holds no test multiplexer: its clock gates take scan_en as their test enable, and the clamps that test_mode overrides stand in the top."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop but the synchronizers for its scan twin after the floorplan and stitches the chains by location after the first global placement (flow/scripts/scan_swap.tcl, scan_stitch.tcl); the synthesized netlist has plain flops, and scan_in and scan_out are tied off in it."

# release 1.2 is an ECO on release 1.1's final database
[frozen]
start = "$build/naiad_sw/results/asap7/naiad_sw/eco/6_final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "V5", "M6", "V6", "M7"]
except = [
  "u_tx.g_info*.phase*", "u_ctx_queue.front_phase*",
  "u_tx.g_show*.word*$_DFF_P__14*",
  "clknet_leaf_34_u_ctx_queue__1418_", "clknet_leaf_3_u_tx__02104_", "clknet_leaf_5_u_tx__02105_",
  "clknet_leaf_5_u_tx__02106_", "clknet_leaf_5_u_tx__02107_", "net15084", "net3739", "net5100",
  "u_tx._02571_", "u_tx._02578_"
]
reason = "The ECO adds five flops, one phase flop in each packet information entry and one in the context queue's front stage, as new sinks of existing clock gates; no other sink, gate or buffer of the clock tree changes. It removes the four tie cells that held tuser bits 7:6 of the two show entries at 0. Its nets are routed on M2 to M4 with every other net's wires on M5 to M7 held, so the only changes there are the old upper wires of ten nets whose pins changed: the five clock leaf nets and the scan-enable leaf net that gained a flop, two nets that now also feed the new logic, and two nets whose wires crossed an added cell and were routed again."

# ECO bounds: twice the upper estimate of the plan (Release 1.2: status flags by ECO)
[[goal]]
figure = "cells_moved"
max = 0

# 5 flops, up to 25 logic cells and 10 repair buffers, doubled
[[goal]]
figure = "cells_added"
max = 80

# up to 6 tie and logic cells of the old cone, doubled
[[goal]]
figure = "cells_removed"
max = 12

# up to 80 nets whose pins change, doubled
[[goal]]
figure = "nets_rerouted"
max = 160
