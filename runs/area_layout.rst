Layout of release 1.1
=====================

Both levels were built from the release 1.1 RTL (freeze 7e5f36c) with the north channel of run
strip_clock_channel, ``make -f flow/flow.mk top-eco`` at eight threads. floorplan_size.tcl derived the outline from
the two synthesized netlists at 54% and 2:1: a die of 315.90 x 157.95 um (49,896 um2) and a partition of
132.57 x 141.75 um at (159.552, 6.336), which starts at 60.7% (doc/plan.rst, Floorplan). Three runs were needed.

area_layout_first
-----------------

The partition placed and built its tree with +7.0 ps of setup slack at the clock tree stage, but detailed routing
stopped with 603 violations, nearly all on M4 at the two packet buffer SRAMs (x 50 to 70 um, y 0 to 35 um)::

   [WARNING DRT-9910] 603 violations are left after 4 rounds; this layout does not close.
   Error: detail_route.tcl, 79 Design has unrouted nets.

The floorplan script aligns the mirrored SRAM's pins to the M5 tracks by the upright SRAM's, but took the upright
SRAM's own phase as it came. In release 1.0 its west edge lay 26 nm past an M5 track and routed clean. At the new
x it lay 44 nm past a track, 4 nm before the next one, which put a track inside its pins, the case that the script's
comment already named. Both SRAMs are now moved by the same few nm so that the upright edge lies midway between two
tracks (``FLW-0903 packet buffer macros moved by -20 nm``), and the mirrored one is aligned to it as before.

area_layout_second
------------------

The partition routed with no violation. The top floorplan stage stopped, as it must, because the supply sources in
both sign-off configurations were those of release 1.0's bumps; scripts/power_sources.py wrote them again. The top
then routed with no violation. A quick sign-off run on the top (``--only ...,electrical``, run q_qpe) failed one
item::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_core, pclk

The tree now starts at the clock multiplexers, and the tree builder left the port nets to them unbuffered. In
release 1.0 it had put clkbuf_0_clk_core (BUFx12f) and clkbuf_0_pclk (BUFx6f) there. The partition's quick run
(run q_sw) failed structure on its two constant tuser bits, which the interface specification defines as 0; they are
now listed under [[allow]] with that reason.

area_layout_third
-----------------

The top's clock tree stage now buffers each clock port whose net has no buffer (flow/scripts/naiad_qpe_post_cts.tcl,
``FLW-0970 clk_core buffered by BUFx12f_ASAP7_75t_R at (155.9, 150.5)``). Both levels route with no violation.

.. list-table:: Flow figures after the ECO stage (the flow's own final reports, release 1.0 from the clean checkout's build of f36ad71)
   :header-rows: 1

   * - figure
     - partition, release 1.0
     - partition, release 1.1
     - top, release 1.0
     - top, release 1.1
   * - setup slack (ps, SS)
     - 10.9
     - 13.5
     - 43.3
     - 84.0
   * - hold slack (ps)
     - 11.6
     - 10.3
     - 9.9
     - 10.0
   * - cells
     - 108,215
     - 81,047
     - 14,830
     - 15,100
   * - cell area (um2)
     - 15,517
     - 11,826
     - 1,580
     - 1,634
   * - gcell edges over the adjusted capacity, all with free tracks
     -
     - 4
     -
     - 4
   * - router violations
     - 0
     - 0
     - 0
     - 0

The partition loses 25% of its placed cells and 24% of its cell area. The top gains 270 cells, most of them buffers
(BUFx6f 191 to 442, BUFx2 3,919 to 4,107 in the final DEF), and 3.4% of cell area; which paths they serve was not
analysed.

Not run
-------

No whole sign-off run was made on this layout in this record. Of sign-off's checks only the quick runs q_sw and
q_qpe2 (placement, size, grid, macros, routing, slack, clocks, electrical, goals and, at the partition, power and IR)
ran; their results are in the README.
