set constraints [file dirname [info script]]
source $constraints/naiad_qpe.scan_clock.sdc
source $constraints/naiad_qpe.derates.sdc

# scan shift mode
# test_mode makes the test clock muxes pass scan_clk to every register and overrides the clamps. scan_en stays
# free, so its paths to the scan flops and clock gates are timed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds clk_core and pclk low in scan test. The test clock muxes pass scan_clk whatever they do, but
# synthesis builds each mux with a redundant term that still reads the functional clock.
set_case_analysis 0 [get_ports {clk_core pclk}]

# functional ports under the tester
# The functional ports have budgets only outside scan test. The tester holds their inputs at 0 throughout.
set functional_inputs [get_ports {s_axis_* m_axis_tready pm_sw_off_req apb_*} -filter "direction == input"]
set_case_analysis 0 $functional_inputs
# The tester does not strobe the functional outputs. Each is bounded to one scan_clk period from the register
# that launches it, so that it stays timed without a budget.
set functional_outputs [get_ports {s_axis_* m_axis_* pm_sw_off_ack apb_*} -filter "direction == output"]
set_max_delay 10000 -to $functional_outputs

source $constraints/naiad_qpe.boundary.sdc
source $constraints/naiad_qpe.tester.sdc
source $constraints/naiad_qpe.resets.sdc
