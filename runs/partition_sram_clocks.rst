Partition SRAM clock pins on a branch of their own
=================================================

The first layout failed the partition's clock slew (167.2 ps against 60 ps at 22 pins in func and shift at TT) and
its port skew (62.4 ps against 57.1 ps at ``u_parse.capture_keep[3]``), both in run signoff_first_pass::

   fail slew/func/TT: 167.2 ps (at most 60), u_parse.capture_keep[3]$_DFF_P_/CLK; 22 of 16947 pins over

Cause
-----

The clock pins of the two packet buffer SRAMs are taken off the clock before the tree is built, because the tree
builder would put them on a macro tree of their own that arrives far from the registers. After the tree, each pin
joined the leaf net of the nearest register. All four joined ``clknet_leaf_60_clk``, a BUFx10 leaf that already
drove 18 registers. Each fakeregfile clock pin loads 25 fF, about fifty flop clock pins, and the leaf buffer was not
resized for them, so the whole leaf was slow and its registers arrived late.

Fix
---

flow/scripts/post_cts.tcl now gives each SRAM a clock buffer of its own (SRAM_CLOCK_BUFFER, BUFx12f RVT as the
tree's buffers), built in the clock-tree stage. The buffer hangs on the parent net of the nearest register's leaf
buffer, so it stands at the same depth of the tree as that leaf, and it is placed beside the SRAM's clock pins and
legalized with the tree::

   [INFO FLW-0952] naiad_sram_clkbuf_0 (BUFx12f_ASAP7_75t_R) drives u_buffer.u_ram_even.u_macro/{wclk,rclk}, beside the leaf clknet_leaf_23_clk of u_parse.capture_data\[10\]$_DFF_P_, 16.6 um away
   [INFO FLW-0952] naiad_sram_clkbuf_1 (BUFx12f_ASAP7_75t_R) drives u_buffer.u_ram_odd.u_macro/{wclk,rclk}, beside the leaf clknet_leaf_23_clk of u_parse.capture_data\[10\]$_DFF_P_, 12.2 um away

Figures
-------

Measured on the routed partition of commit f36ad71 with its extracted parasitics at TT in func (an own timing
session, not the sign-off command); the sign-off figures of the same layout are in runs/signoff_release.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (signoff_first_pass)
     - this layout
   * - worst clock pin slew, TT
     - 167.2 ps at 22 pins
     - 43.2 ps (an SRAM clock pin)
   * - SRAM clock pin slew, TT
     - about 167 ps
     - 42.1 to 43.2 ps
   * - SRAM clock pin arrival against the registers' mean, TT
     - not recorded
     - +15.3 ps (283.6 against 268.3 ps)
   * - tree latency at the clock-tree stage (estimate)
     - 315.3 to 329.8 ps
     - 342.4 to 353.6 ps (first build of this change)

The partition's flow timing after the ECO on this change's first build was +36.1 ps setup and +8.3 ps hold.
Not checked here: the SRAM pins' arrival at SS and FF, which only the sign-off run reads.

Sign-off's clocks check on the first build of this change (commit 59cf8c8, whose context pins were not yet in
their final order; ``--only slack,electrical,clocks``, run chk_sw, 6,519 s for the clocks and their audit) passed
all 10 items::

   pass slew/func/TT: 32.465 ps (at most 60), u_engine[1].u_chacha.state[65]$_DFFE_PP_/CLK; 0 of 16943 pins over
   pass port_skew/func/SS/clk_core: 0.013711 ns (at most 0.05714), u_engine[3].u_chacha.g_unit[2].final_high$_SDFF_PP0_/CLK at 0.3708, mean 0.3571; 0 of 2916 port registers over
   pass port_skew/func/FF/clk_core: 0.0074756 ns (at most 0.05714), u_parse.capture_data[17]$_DFF_P_/CLK at 0.2014, mean 0.1939; 0 of 2916 port registers over

The same run passed slack (+43.7 ps setup, +11.8 ps hold) and electrical. Sign-off's slew covers the registers'
clock pins; the SRAM pins' 43 ps comes from the own session above.

