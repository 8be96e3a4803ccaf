Registered tuser bits 7:6 and the layout that follows
=====================================================

Release 1.1's first record run (signoff_record_1_1) left one item open at the top: tuser bits 7:6, which the
interface specification defines as 0, were tied in the egress, so in shift no path reached the two ports and the
bound on the functional outputs timed nothing there (naiad_qpe:constrained:output_delay/shift). Commit 62291f1 puts
both bits into the egress's two output words, as every other tuser bit, so that each partition output leaves from a
clk_core register.

RTL
---

``make synth``, counted with scripts/unit_cells.py:

.. list-table::
   :header-rows: 1

   * - unit
     - RTL freeze 7e5f36c
     - 62291f1
   * - u_tx (egress)
     - 7,342 cells, 2,698 flops
     - 7,366 cells, 2,703 flops
   * - u_engine[*] (RTL unchanged)
     - 24,777
     - 25,224
   * - between the units
     - 3,991
     - 4,051
   * - partition
     - 63,384 cells, 12,752 flops
     - 63,953 cells, 12,757 flops

The five flops are two bits in each output word and a fourteenth copy of the output pointer. The rest of the change
is the spread between synthesis runs of unchanged RTL (runs/area_recovery.rst). The locked top testbench passed
16 of 16 at 26.26 Gb/s and 71 cycles (run bench_tuser, ``signoff run signoff/naiad_qpe.toml --only
lock,design,bench``).

With no tied output left, the partition's [[allow]] of constant outputs and the top's static crossing entry for
u_sw.m_axis_tuser were removed from the sign-off configurations.

Outline
-------

floorplan_size.tcl derives the outline from both synthesized netlists, so the 569 more cells at synthesis gave a die
of 316.44 x 158.22 um (50,067 um2, 2:1) and a partition of 133.11 x 142.02 um at the same origin, (159.552, 6.336);
the partition starts at 60.7% and the top's share at 50.3% (doc/plan.rst, Floorplan). The bump lattice followed by
query (columns at 51.11 to 301.11 um, rows at 29.11, 79.11 and 129.11 um, the same nets in the same places), and
scripts/power_sources.py wrote both configurations' supply sources again, after the top's floorplan stage had
stopped on them as it must.

tuser_layout_first
------------------

``make -f flow/flow.mk top-eco NUM_CORES=8``. The partition's detailed routing left 30 faults, all on M4 at the pins
of the two packet buffer SRAMs (9 shorts with the SRAMs' own supply bars, 11 spacing, 10 end-of-line), and the
final report stopped on them (RCX-0577)::

   [WARNING DRT-9910] 30 violations are left after 4 rounds; this layout does not close.
   6 at ( 57.73 5.72 ) - ( 57.78 6.98 ): pins or wires hemmed in by obstructions or supply wires

Two differences from the record layout were found near the pins. First, the core's M5 straps at x 60.78 and 60.97 um
ran down through the 4.32 um pin channel between the two SRAMs, where in the record layout the SRAMs' grid halo had
cut them; the halo was 1.0 um, so whether a strap entered the channel followed the outline. Second, the SRAMs stood
3 nm from an M3 track (and an M4 track, which share the 36 nm pitch), where every layout that routed clean had them
13 to 17 nm from one; the upright SRAM's west edge lay midway between two M5 tracks in all of them.

tuser_layout_second
-------------------

The SRAMs' grid halo was widened east and west to the rows' halo (2.16 um), so that no core strap enters the pin
channel on any outline (flow/scripts/naiad_sw_pdn.tcl). The straps were cut as intended, but routing left 70 faults
at the same pins, so the straps were not the cause (the halo change alone, on 62291f1).

tuser_layout_third
------------------

The floorplan script now chooses the SRAM pair's shift against both grids: the upright edge midway between two M5
tracks first, then as near to midway between two M3 tracks as the 144 nm common period allows
(``FLW-0903 packet buffer macros moved by 52 nm: the upright edge lies 24 nm past an M5 track and 15 nm past an M3
track``), the relation of the record layout. Both levels routed with no router fault (scripts of commit 55320ac). The wider halo stays: it
keeps the pin channel as the record layout had it on any outline.

.. list-table:: Flow figures after the ECO stage (the flow's own final reports)
   :header-rows: 1

   * - figure
     - partition, area_layout_third
     - partition, tuser_layout_third
     - top, area_layout_third
     - top, tuser_layout_third
   * - setup slack (ps, SS)
     - 13.5
     - 24.1
     - 84.0
     - 35.8
   * - hold slack (ps)
     - 10.3
     - 10.1
     - 10.0
     - 9.9
   * - cells
     - 81,047
     - 81,739
     - 15,100
     - 15,052
   * - cell area (um2)
     - 11,826
     - 11,877
     - 1,634
     - 1,604
   * - gcell edges over the adjusted capacity, all with free tracks
     - 4
     - 12
     - 4
     - 9
   * - router violations
     - 0
     - 0
     - 0
     - 0

Quick sign-off runs on this layout: the top (run q_qpe4, ``--only lock,structure,crossings,constrained,sdc,slack,
electrical``) passed every check but constrained, whose only failure was the pending row itself::

   PASS  crossings    13 of 13 items passed, 124 s
   PASS  slack        63 of 63 items passed, 149 s
   FAIL  constrained  26 of 27 items passed, 302 s
           fail pending/output_delay/shift: nothing fails under the pending row naiad_qpe:constrained:output_delay/shift: remove the row
   figures: period_ns=1.1428 setup_slack_ns=0.053293 hold_slack_ns=0.019991 timed_endpoints=13551

The row was removed, and signoff/pending is empty. The top's worst setup path is now the pm_sw_off_req input into
the power sequencer (+53.3 ps at SS, against +98.2 ps for the top in signoff_record_1_1); it was not traced further.
make handoff and make check-views on this layout passed (views: PASS), and the views in views/ are those it wrote.
