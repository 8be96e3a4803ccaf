East strip clocked through a channel north of the partition
============================================================

Run strip_clock_channel built both levels from commit c670c7f (``make -f flow/flow.mk top-eco NUM_CORES=4``, four
threads) and compares the routed top with release 1.0's layout (the clean checkout's build of f36ad71, runs
signoff_release and strip_clock_two_corners).

Cause
-----

In release 1.0 the partition took the core's full height, so the east strip's registers could be reached from the
clock root, which stands north-west of the partition, only through the die margin. The margin has no rows, so the
flow built that branch by hand after the tree. A BUFx24 at the partition's west edge drove about 200 um of
double-width wire round the partition to a buffer in the strip, and the ECO stage chose its tap again on the routed
top. The wire's delay is the same at every corner while the tree's delay at FF is about half of that at SS, so the
strip fell behind the rest of the tree the faster the corner. On release 1.0's layout the egress clamp enable is
6.4 ps before the mean of the top's clk_core registers at SS and 31.5 ps after it at FF, and 25.9 ps later against
the port registers' mean at FF than at SS.

Fix
---

The partition stops 3.24 um short of the core's north edge, which leaves room for its row halo (1.08 um) and eight
rows of always-on cells. The clk_core port and the clock root lie on the north edge just west of the partition, so a
branch east along the channel and south through the strip is a shortest path to the strip's registers, no longer
than the rectilinear path that the tree builder estimates. The hand-built buffer pair, its double-width rule and the
routed tap search are gone, and the tree builder buffers the branch with the rest of the tree. At the tree it put
the strip's branch on a BUFx24 in the channel::

   clkbuf_2_0__f__2596_   BUFx16f_ASAP7_75t_R   at (150.6, 127.4)
   clkbuf_3_0_0__2596_    BUFx24_ASAP7_75t_R    at (227.9, 160.9)   in the channel
   clkbuf_4_1_0__2596_    BUFx2_ASAP7_75t_R     at (317.1, 106.1)   in the strip
   [INFO CTS-0901]  Latency 58.0 - 461.5 ps, skew 403.5 ps, largest slew at a register 46.1 ps, wire 2150 um

The top's grid moves its M6 pairs by whole rows so that a VDD_AO and VSS pair runs along the channel, because no
strap of M8 fits in it. The bumps and the partition's feed points came out as in release 1.0. The partition
(155.25 x 153.09 um) starts at 64.0% utilization instead of 62.6%. Both levels routed with 5 and 6 gcell edges over
the adjusted capacity, all with free tracks, and no router fault.

Figures
-------

Arrivals are the midpoint of the early and late rising arrival at the register's clock pin, as sign-off takes them,
from own timing sessions of each layout (openroad, one session a corner) on sign-off's exported database and
extracted parasitics, with the func constraints and their derates and the partition by its timing view. The tree
mean is over the top's 787 clk_core registers. The port mean is over the 23 clk_core registers on functional port
paths, which count four of the strip's registers; sign-off counts 21 and holds them to the tree mean. The strip
column is ``u_pwr_seq.egress_iso_en_reg``. The seven strip registers lie within 3.8 ps of each other in both layouts.

.. list-table:: Arrivals (ps), release 1.0 against strip_clock_channel
   :header-rows: 1

   * - corner
     - strip, before
     - port mean, before
     - tree mean, before
     - strip, after
     - port mean, after
     - tree mean, after
   * - SS
     - 515.2
     - 501.0 (+14.2)
     - 521.6 (-6.4)
     - 424.2
     - 431.0 (-6.7)
     - 445.6 (-21.4)
   * - TT
     - 381.6
     - 350.4 (+31.2)
     - 363.4 (+18.2)
     - 299.8
     - 304.0 (-4.2)
     - 312.7 (-12.8)
   * - FF
     - 305.8
     - 265.7 (+40.1)
     - 274.2 (+31.5)
     - 228.1
     - 231.4 (-3.3)
     - 237.7 (-9.7)

From SS to FF the strip now gains 3.4 ps on the port mean and 11.7 ps on the tree mean, against 25.9 and 37.9 ps
before. What is left most likely comes from the wire of about 145 um between the channel's BUFx24 and the strip's
first buffer, which has no repeater.
The whole tree is earlier (445.6 ps at SS against 521.6), because the tree reaches the partition's clock pin 44 ps
sooner (166.4 ps at SS against 210.2, midpoints) and is balanced to that pin and the partition's insertion delay.

Sign-off's clocks check (``signoff run signoff/naiad_qpe.toml --only slack,clocks``, run chk_strip) passed all 21
items. Port skew of the clk_core port registers in func::

   port_skew/func/SS/clk_core: 0.021941 ns (at most 0.05714), u_pwr_seq.iso_en_reg$_SDFF_PP1_/CLK at 0.4237, mean 0.4456
   port_skew/func/TT/clk_core: 0.013072 ns (at most 0.05714), u_pwr_seq.iso_en_reg$_SDFF_PP1_/CLK at 0.2996, mean 0.3127
   port_skew/func/FF/clk_core: 0.0097047 ns (at most 0.05714), u_counters.egress_done$_SDFF_PP0_/CLK at 0.228, mean 0.2377

.. list-table:: Port skew of clk_core in func (ps, at most 57.14)
   :header-rows: 1

   * - corner
     - release 1.0 (chk_top)
     - strip_clock_channel (chk_strip)
   * - SS
     - 24.2 at u_pwr_seq.iso_en_reg
     - 21.9 at u_pwr_seq.iso_en_reg
   * - TT
     - 21.2 at u_egress_reset_sync.stage2
     - 13.1 at u_pwr_seq.iso_en_reg
   * - FF
     - 34.4 at u_egress_reset_sync.stage2
     - 9.7 at u_counters.egress_done

The tree meets the bound at every corner with 35 ps to spare, so no balancing after the tree is kept. The same run's
setup slack is +130.7 ps (+60.5 before) and hold slack +20.1 ps (+21.8) over every mode and corner, and the clock
slew at TT is at most 31.5 ps. The worst setup paths of release 1.0, from pm_sw_off_req into the sequencer's state
and from m_axis_tready into the partition, now have +148.9 and +169.8 ps (+60.5 and +63.5 before). Sign-off's grid
check on the top (run chk_strip_grid) passed its 9 items. The lower partition's own slack check (run chk_strip_sw)
passed its 36 items with setup slack +42.5 ps and hold slack +10.6 ps (+23.7 and +11.5 in release 1.0).

.. list-table:: Flow figures of the run
   :header-rows: 1

   * - level and stage
     - setup WNS (ps)
     - hold WNS (ps)
     - cells
     - area (um2)
   * - partition, after the ECO
     - +32.7
     - +10.8
     - 108,488
     - 15,633
   * - top, clock tree
     - +34.4
     - -19.9
     - 10,328
     - 1,106
   * - top, after the ECO
     - +109.5
     - +10.8
     - 14,916
     - 1,594

Not checked
-----------

The commit that adds the channel alone (32d1ca4, with the hand-built branch still in place) was not built. Neither
level had a whole sign-off run. The drop analysis, DRC, LVS and antennas were not run on the new layouts, nor were
flat timing across the boundary and the hand-off views, and the partition's clocks check had not finished after
25 minutes. The top's registers now lead the partition's clock pin by
about 30 ps more than in release 1.0 against the partition's insertion delay, which sign-off times only through the
partition's view. Sign-off does not accept ``--only port_skew``, because port skew is an item of the clocks check.

On the release 1.1 layout
-------------------------

The same measurement (scripts/strip_arrivals.tcl, one openroad session a corner, with the func constraints, the
partition's views and sign-off's extraction of run q_qpe3) on the layout of run area_layout_third, with the release
1.1 RTL and outline, gives for the strip register ``u_pwr_seq.egress_iso_en_reg``::

   arrivals SS: tree 787 registers mean 480.9 ps, port registers 23 mean 477.4 ps
   strip SS u_pwr_seq.egress_iso_en_reg$_SDFF_PP1_/CLK 478.2 ps, +0.8 from the port mean, -2.8 from the tree mean, port register
   strip TT u_pwr_seq.egress_iso_en_reg$_SDFF_PP1_/CLK 337.3 ps, +2.7 from the port mean, +0.5 from the tree mean, port register
   strip FF u_pwr_seq.egress_iso_en_reg$_SDFF_PP1_/CLK 257.3 ps, +3.6 from the port mean, +2.0 from the tree mean, port register

.. list-table:: Arrivals (ps) on the release 1.1 layout
   :header-rows: 1

   * - corner
     - strip
     - port mean
     - tree mean
   * - SS
     - 478.2
     - 477.4 (+0.8)
     - 480.9 (-2.8)
   * - TT
     - 337.3
     - 334.6 (+2.7)
     - 336.9 (+0.5)
   * - FF
     - 257.3
     - 253.7 (+3.6)
     - 255.3 (+2.0)

From SS to FF the strip gains 2.8 ps on the port mean and 4.8 ps on the tree mean (25.9 and 37.9 ps in release 1.0).
All eight registers east of the partition lie within 0.2 ps of each other. Sign-off's clocks check on this layout
(run q_qpe3) passed its 21 items, with the clk_core port skew in func at 6.8, 4.2 and 3.9 ps at SS, TT and FF
(21.9, 13.1 and 9.7 on release 1.0's RTL with the channel, 24.2, 21.2 and 34.4 in release 1.0)::

   port_skew/func/FF/clk_core: 0.0038573 ns (at most 0.05714), u_pwr_seq.state[0]$_SDFFE_PP0P_/CLK at 0.2515, mean 0.2553; 0 of 21 port registers over
