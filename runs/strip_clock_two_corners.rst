East strip clock balanced at two corners
========================================

On the second layout (run signoff_second_pass) the top failed port skew at TT and FF at the east strip's registers::

   fail port_skew/func/TT/clk_core: 0.061695 ns (at most 0.05714), u_pwr_seq.egress_iso_en_reg$_SDFF_PP1_/CLK at 0.4272, mean 0.3655; 3 of 21 port registers over
   fail port_skew/func/FF/clk_core: 0.064766 ns (at most 0.05714), u_pwr_seq.egress_iso_en_reg$_SDFF_PP1_/CLK at 0.3405, mean 0.2757; 3 of 21 port registers over

and passed at SS with 55.2 ps. The strip registers were late at every corner, and later at the fast ones.

Cause
-----

The strip's seven registers (egress clamps' enable, egress reset synchronizer, egress counters) are clocked by a
buffer in the strip, fed over a long net from a BUFx24 at the partition's west edge. The long net runs round the
partition through the margin, which has no rows, so it cannot be repeated. Two faults were found in the balancing
of this branch (flow/scripts/naiad_qpe_post_cts.tcl at the tree, naiad_qpe_strip_balance.tcl on the routed top):

* The tap was chosen against the mean arrival of all the top's registers. Sign-off holds port registers to the mean
  of the clk_core registers on port paths, which arrive about 25 ps earlier than the others at SS.
* Only the slow corner was read. The strip's chain is 76 ps of wire on the long net, whose delay is the same at every
  corner, while the tree's buffers are 47% faster at FF than at SS. A branch balanced at SS is therefore late at FF
  by about half of its wire delay.

Own timing sessions on the second layout's top, with its extracted parasitics and the partition's views, gave for
the branch at SS, TT and FF: tap 461.7, 322.3 and 243.4 ps, west buffer 40.7, 27.1 and 20.3 ps, long net 76.2, 75.6
and 75.8 ps, strip buffer 45.6, 32.1 and 23.4 ps.

Fix
---

* The long net gets a non-default rule of double width and spacing, which halves its resistance.
* Both stages take the mean of the clk_core registers on functional port paths (the scan and test ports left out,
  which reach every scan register), outside the strip, and pick the tap whose larger miss at the slow and the fast
  corner is the smaller. Candidates are ranked by the predicted miss at both corners. On the routed top the stage
  reads both corners' parasitics in one session (late arrivals at the slow corner, early ones at the fast corner)
  and takes buffers of the same tree branch within 60 um of the west buffer.

A structural fix, repeaters at the tree's own spacing along the long net, has no rows to stand in. The wire share
is cut instead, and what remains is split between the corners.

Figures
-------

Arrival of ``u_pwr_seq.egress_iso_en_reg`` against the mean of the top's 23 clk_core registers on functional port
paths (the own session's set, which counts the strip; sign-off counts 21) and against the mean of all 796 clk_core
registers of the top, from own timing sessions with the func constraints and their derates. Before is the second
layout (commit a0c2754); after is the layout that make signoff built in a clean checkout of commit f36ad71.

.. list-table::
   :header-rows: 1

   * - corner
     - strip, before
     - port mean, before
     - tree mean, before
     - strip, after
     - port mean, after
     - tree mean, after
   * - SS
     - 627.0 ps
     - 594.2 ps (+32.9)
     - 569.7 ps (+57.3)
     - 543.3 ps
     - 538.6 ps (+4.7)
     - 563.5 ps (-20.2)
   * - TT
     - 461.9 ps
     - 416.7 ps (+45.2)
     - 397.2 ps (+64.7)
     - 398.9 ps
     - 375.5 ps (+23.5)
     - 391.3 ps (+7.6)
   * - FF
     - 367.6 ps
     - 315.8 ps (+51.9)
     - 299.4 ps (+68.2)
     - 317.5 ps
     - 284.0 ps (+33.6)
     - 294.7 ps (+22.8)

The stages' own lines on that layout::

   [INFO FLW-0960] 7 east strip registers clocked through strip_clock_west from clknet_leaf_0__2596_: chain 189.5 ps, -19.9 ps (slow) and +35.8 ps (fast) from the mean of 19 port registers
   [INFO FLW-0967] east strip tapped from clknet_5_2_0__2596_ under _2596_: before -59.9 ps (slow) and +7.2 ps (fast), expected -27.1 and +22.0 ps from the mean of 19 port registers

On the new layout the long net takes 63.6 ps at SS and 63.1 ps at FF (76.2 and 75.8 ps before), so the double width
cut its delay by 17%. The strip's lead over the port mean still grows from SS to FF (by 28.9 ps, 19.0 ps before),
because the wire that remains does not scale, and the routed re-tap found no tap between two levels of the tree near
the west buffer: it expected -27.1 and +22.0 ps and the layout gave +4.7 and +33.6 ps. The gain comes from the right
target and from weighing both corners: the worst port register is now 35.6 ps from the mean
(``u_egress_reset_sync.stage2`` at FF), against 57.1 ps, where it was 51.9 ps by the same measure before.
Sign-off's clocks check (``--only slack,clocks`` on that layout, run chk_top; the whole run is in
runs/signoff_release.rst) passed all 21 items. Port skew of the clk_core port registers in func:

.. list-table::
   :header-rows: 1

   * - corner
     - signoff_second_pass
     - chk_top
   * - SS
     - 55.2 ps at u_pwr_seq.egress_iso_en_reg
     - 24.2 ps at u_pwr_seq.iso_en_reg
   * - TT
     - 61.7 ps at u_pwr_seq.egress_iso_en_reg (fail)
     - 21.2 ps at u_egress_reset_sync.stage2
   * - FF
     - 64.8 ps at u_pwr_seq.egress_iso_en_reg (fail)
     - 34.4 ps at u_egress_reset_sync.stage2

Sign-off's mean of the port registers is 521.6, 363.4 and 274.2 ps at SS, TT and FF. The same run's setup slack
is +60.5 ps and hold slack +21.8 ps over every mode and corner.
