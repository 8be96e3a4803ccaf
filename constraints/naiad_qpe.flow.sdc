set constraints [file dirname [info script]]
source $constraints/naiad_qpe.clocks.sdc
source $constraints/naiad_qpe.scan_clock.sdc
source $constraints/naiad_qpe.derates.sdc

# test clock muxes
# test_mode and scan_en are left free, so that placement and repair see the functional and the shift paths
# together. Only one side of each test clock mux is live at a time.
set_clock_groups -logically_exclusive -group [get_clocks {clk_core pclk}] -group [get_clocks scan_clk]

source $constraints/naiad_qpe.boundary.sdc
source $constraints/naiad_qpe.streams.sdc
source $constraints/naiad_qpe.interfaces.sdc
source $constraints/naiad_qpe.tester.sdc
source $constraints/naiad_qpe.resets.sdc

# In func and sw_off, scan_out is bounded to one clk_core cycle from the launching register (scan_idle.sdc).
# With the test clock groups exclusive, nothing in the flow timed that path, and repair left a 1.17 ns chain
# through the scan_out clamps. The same bound is given here as an output delay of 0 against clk_core.
set_output_delay 0 -max -clock clk_core -add_delay [get_ports {scan_out[*]}]
