# asynchronous resets
# rst_core_n and presetn are asserted asynchronously and only reach two-stage synchronizers: reset synchronizers
# for pclk and for the ingress and egress clamps, and plain ones that bring both resets to the top's clk_core
# registers. The bound of one clk_core period keeps each reset's arrival at the stages of its synchronizers
# within one cycle.
set_max_delay 1142.8 -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
# The resets are asynchronous to every clock, so they have no hold relation.
set_false_path -hold -from [get_ports {rst_core_n presetn}]
