Naiad-QPE integration notes
===========================

naiad_qpe is delivered to the chip as one hard block in ASAP7, clocked at 875 MHz: 338.58 x 169.29 um in release 1.0
and 316.44 x 158.22 um from release 1.1 on. Its crypto datapath is the partition naiad_sw (instance u_sw), which stands at
the east of the block on the switched supply VDD_SW. The chip's power manager turns VDD_SW off with a package load
switch after a request and acknowledge handshake. The rest of the block, with the context SRAMs, the APB registers,
the power sequencer and the clamps, is on VDD_AO. What is seen at the ports and registers is specified in the
interface specification (doc/interface.rst), and the design is described in the plan (doc/plan.rst).

The block is signed off. Main corrects three defects of release 1.3 and a throughput miss at 257 and 258-byte
payloads, and was signed off at both levels by ``make signoff`` (run signoff_record_tput), but it is not a release. The next section says what the defects and the
mends mean for the chip. Release 1.3 is commit 5ec3c0b: one ``make release`` in a clean checkout of it (run
release_1_3) built both levels from synthesis to GDS with their spare cells and signed them off with sign-off's
release bars, SIGNOFF PASS for the partition (29 checks) and the top (31 checks), the record among them; the hand-off
views, their check and every own script passed (runs/release_1_3.rst). What release 1.3 changes for the chip is in the
next section. Release 1.2 is commit 3251ed5: one ``make release`` in a clean checkout of it (run release_1_2) applied
its functional ECO to release 1.1's databases and signed off both ECO configurations with the release bars
(runs/release_1_2.rst). Release 1.1 is commit 68242da: one ``make release`` in a clean checkout of it (run
release_1_1) built both levels to GDS, and sign-off gave SIGNOFF PASS for the partition (29 checks passed) and for the
top (31 checks passed), each comparing its figures with the committed record; the project's own scripts of the same
run passed as well: flat timing across both levels, the clock trees, idle power, the sum of the IR drops,
utilization, the SLVT share, the four-state reset, the four-state power cycle and the scan shift, and so did the
hand-off views and their check (Views). Sign-off's release runs then passed at both levels on the same layout
(runs/release_1_1.rst). Release 1.0 is commit 43754e9, signed off by run signoff_release (a clean checkout of
f36ad71, runs/signoff_release.rst) with release runs that passed (runs/release_1_0.rst). The estimates under
Estimates and open items remain. Each figure below names the run that made it, as recorded in runs/.

Changes for the chip after release 1.3
--------------------------------------

Main corrects three defects of release 1.3 and a throughput miss in the RTL, and was laid out again at both levels
and signed off (runs mend_layout_1 and signoff_record_mends, runs/mends_after_1_3.rst, then tput_layout_1 and
signoff_record_tput, runs/throughput_257_mend.rst). It has not been released. A chip that takes release 1.3 must know
the defects, which the second column gives. The figures of main are those of run signoff_record_tput.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - main
   * - m_axis_tready low for long, or ready one cycle in six or seven, with short packets behind long ones
     - authentic packets can leave with TAG_FAIL, and the egress can stop for good, so that a power-down is never
       acknowledged and only rst_core_n recovers
     - every packet leaves in order with its correct status
   * - rst_core_n asserted between clk_core edges
     - the context SRAMs' address and enables can change mid-cycle, so a context word can be written at a wrong index
       or in part
     - the top's clk_core registers take the reset at the third rising edge of clk_core after it is asserted (one
       edge earlier or later if it falls inside an edge's setup or hold window), so the SRAMs see it only at an
       edge. s_axis_tready and the egress outputs still fall at once, and pm_sw_off_ack can change until that edge
   * - CTRL and RST_HOLD after rst_core_n
     - clk_core uses their reset values (gating on, hold 16) until the next write or context command
     - the values in force are kept, so the start after rst_core_n holds the partition reset for RST_HOLD cycles.
       At power-up presetn must be asserted at least three clk_core cycles before rst_core_n is released (Resets)
   * - outline, pins, pin order, LEF, bumps, supplies
     - as released
     - unchanged; the top's hand-off LEF is byte for byte release 1.3's
   * - GDS, netlists, SPEF, timing models
     - as released
     - new: both levels placed and routed again, with 30 and 32 spare groups, and the models written again with the
       same arcs and pins
   * - throughput of back-to-back packets with 257 and 258-byte payloads
     - 24.88 to 25.18 Gb/s, below the specification's 25 at 257 bytes with one, two or four-byte packet numbers and
       at 258 bytes with one or four (the sustained run on the RTL before the mend, whose message generator is
       release 1.3's)
     - 25.535 Gb/s or more (the testbench's sustained run); 27.137 Gb/s at 256 bytes
   * - rst_core_n asserted just before an edge at which the receiver takes an egress word
     - the egress clamps close at once, bit by bit, so the word taken at that edge can be partly clamped (a TAG_FAIL
       status clamped to 0 reads as PASS). The receiver must discard a transfer taken at the edge at which the
       block's rst_core_n is asserted
     - the same; open
   * - partition setup, hold; top setup, hold; flat setup, hold
     - +66.1, +11.3 ps; +69.8, +19.5 ps; +46.2, +11.3 ps
     - +35.3, +10.0 ps; +69.1, +19.8 ps; +35.3, +10.0 ps
   * - partition clock against the top's mean at SS; clock slew of partition and top
     - +41.5 ps; 27.3, 31.1 ps
     - +53.9 ps; 27.7, 31.2 ps
   * - power at the workload; idle standard-cell power; IR drop at 1.25 times (VSS)
     - 45.53 mW; 2.035 mW, 5.9%; 2.024%
     - 46.58 mW; 2.002 mW, 5.7%; 2.164%

Changes for the chip in release 1.3
-----------------------------------

Release 1.3 is a new base of all layers with release 1.2's function, made so that a later fix can be made in the
metal layers alone: both levels were laid out again from synthesis with groups of spare cells (Spare cells, and the
plan, Spare cells). It is released at commit 5ec3c0b (run release_1_3, runs/release_1_3.rst), whose figures equal those of the record
run signoff_record_1_3 (runs/signoff_record_1_3.rst).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 against release 1.2
   * - function at the ports and registers
     - unchanged
   * - outline, pins, pin order, LEF
     - unchanged; the top's hand-off LEF and the partition's abstract are byte for byte release 1.2's, because both
       levels place their pins from release 1.2's (flow/pins/)
   * - bumps, supplies, power grid
     - unchanged
   * - GDS, netlists, SPEF
     - new: every cell placed and routed again, 31 spare groups in the partition and 32 at the top
   * - timing models
     - written again from the new layout; the same arcs and pins
   * - scan
     - the same 16 chains and ports; chains 0 to 11 hold 1,063 or 1,064 flops and 12 to 15 hold 265 or 266; the 94
       spare flops lie on no chain
   * - partition setup, hold; top setup, hold; flat setup, hold
     - +66.1, +11.3 ps; +69.8, +19.5 ps; +46.2, +11.3 ps (release 1.2: +37.0, +5.2; +53.0, +19.5; +34.4, +5.1)
   * - partition clock slew at TT; partition clock against the top's mean at SS
     - 27.3 ps; +41.5 ps, within 57.1 (release 1.2: 58.0 ps; +13.0 ps)
   * - power at the workload; idle standard-cell power; IR drop at 1.25 times (VSS)
     - 45.53 mW; 2.035 mW, 5.9% of full load; 2.024% (release 1.2: 44.20 mW; 1.656 mW, 5.0%; 2.016%)

Changes for the chip in release 1.2
-----------------------------------

Release 1.2 adds the key_update and reserved_set flags in tuser bits 7:6 of a decrypted packet's last word and raises
the ID register's version to 2 (the interface specification, Status flags). The packet processor must act on the flags
only with status PASS. It was made as a functional ECO on release 1.1's routed databases (doc/plan.rst, Release 1.2:
status flags by ECO, and runs/eco_1_2.rst), so that the block keeps its outline, pins, bumps and supplies.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 against release 1.1
   * - function at the ports
     - tuser bits 7:6 carry the flags (0 on every word in release 1.1), ID reads 0x5150_02NN; nothing else
   * - outline, pins, pin order, LEF
     - unchanged; the top's hand-off LEF is byte for byte release 1.1's (views/eco/naiad_qpe.lef)
   * - bumps, supplies, power grid on M8 and M9
     - unchanged
   * - GDS and netlist
     - changed: 5 flops and 16 other cells added and 4 tie cells removed in the partition, 10 cells added and 8
       removed at the top, no other cell moved
   * - timing models
     - written again from the ECO databases (views/eco/), with the partition's new path from the state word's phase
   * - scan
     - chain 8 is 4 flops longer (1,067) and chain 9 one flop longer (1,064); the ports and the other chains are unchanged
   * - partition setup, hold (worst mode and corner), run release_1_2
     - +37.0 ps, +5.2 ps (release 1.1: +37.2 ps, +9.7 ps)
   * - top setup, hold; flat setup, hold
     - +53.0 ps, +19.5 ps; +34.4 ps, +5.1 ps (release 1.1: +53.3, +20.0; +34.7, +9.7)
   * - partition clock slew at TT
     - 58.0 ps at the added flop u_ctx_queue.front_phase, limit 60 (release 1.1: 33.8 ps)
   * - power at the workload; idle standard-cell power; IR drop at 1.25 times (VSS)
     - 44.20 mW; 1.656 mW, 5.0% of full load; 2.016% (release 1.1: 44.19 mW; 1.655 mW; 2.016%)

Release 1.2 is released at commit 3251ed5 (run release_1_2, runs/release_1_2.rst). The rest of this document gives
release 1.1's figures and layout, which release 1.2 keeps but for the rows above.

Changes for the chip in release 1.1
-----------------------------------

Release 1.1 is released at commit 68242da. Its layout is that of run tuser_layout_third (both levels routed with no
router fault), rebuilt byte for byte by run signoff_record_1_1b and by the release run, release_1_1, from which the
figures of this section come. The rest of this document describes release 1.0 unless a figure says otherwise.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - outline
     - 338.58 x 169.29 um
     - 316.44 x 158.22 um, 2:1
   * - partition
     - 155.25 x 156.33 um at (159.552, 6.336), full core height
     - 133.11 x 142.02 um at (159.552, 6.336), with a 3.24 um channel of VDD_AO rows above it
   * - signal pins
     - 220, west ingress, east egress, north APB, clocks and handshake, south scan
     - the same names, directions, layers and sides, at new positions along the shorter edges
   * - bumps
     - 7 x 3 lattice, six over the partition (three VDD_SW)
     - 6 x 3 lattice, six over the partition (three VDD_SW), table below
   * - function at the ports
     - as the interface specification states
     - unchanged; the latency of an uncontended packet is 71 cycles (73 in release 1.0)
   * - cells at synthesis, partition and top
     - 90,238 and 4,458
     - 63,951 and 4,458 (sign-off's count)
   * - power at the workload, TT, func (SRAMs an estimate)
     - 59.11 mW, of which partition 56.23 mW
     - 44.19 mW, of which partition 41.41 mW; SRAMs about 11.3 mW
   * - standard-cell power with VDD_SW on and no traffic
     - 3.488 mW, 7.3% of full load
     - 1.655 mW, 5.0% of full load
   * - static IR drop of both levels at 1.25 times the workload power, VSS, VDD_SW, VDD_AO
     - 2.324%, 2.149%, 1.263%
     - 2.016%, 1.432%, 0.291%

.. list-table:: Release 1.1 bump nets by centre (um, die's lower left corner)
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 51.11
     - 101.11
     - 151.11
     - 201.11
     - 251.11
     - 301.11
   * - 129.11
     - VDD_AO
     - VSS
     - VDD_AO
     - VSS
     - VDD_SW
     - VSS
   * - 79.11
     - VSS
     - VDD_AO
     - VSS
     - VDD_SW
     - VSS
     - VDD_AO
   * - 29.11
     - VDD_AO
     - VSS
     - VDD_AO
     - VSS
     - VDD_SW
     - VSS

Columns 201.11 and 251.11 lie over the partition (x from 159.55 to 292.66 um), and no VDD_SW bump lies outside it.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - supply
     - pins
     - domain
     - contents
     - states (upf/naiad_qpe.upf)
   * - VDD_AO
     - M8, M9
     - PD_AO
     - every cell and SRAM outside u_sw, the east strip included
     - on, 0.63 to 0.77 V
   * - VDD_SW
     - M8, M9, over u_sw only
     - PD_SW
     - u_sw
     - on, 0.63 to 0.77 V, or off
   * - VSS
     - M8, M9
     - both
     - shared ground, joined in metal
     - 0 V

The block holds no power switch. VDD_SW enters at supply pins of its own and is switched outside the block. Both
rails are 0.7 V at the typical corner, so no level shifter is needed. Every output of u_sw passes a clamp, an
ordinary AND gate on VDD_AO that drives 0 while its enable is high. Nothing in the block tells the sequencer that
VDD_SW is up, so the power manager must wait for the rail itself (Power-down and power-up).

The block's grid ends on M9. Over the west of the die its M8 and M9 straps (1.6 um wide at a 10 um pitch) carry
VDD_AO and VSS, and over the partition the same straps carry VDD_SW and VSS. A ring of 1.0 um wires on M8 and M9 in
the die margin joins the VDD_AO straps of the east strip to the rest. The partition's own grid stops at M7 (straps
0.544 um wide at 5.4 um), where the top's M8 straps land on it. The scripts are flow/scripts/naiad_qpe_pdn.tcl and
flow/scripts/naiad_sw_pdn.tcl.

Bumps
~~~~~

The block was analysed with bumps of 16 um pads on a 50 um lattice, centred in x on the partition and in y on the
die (flow/scripts/bumps.tcl). VDD_SW and VSS alternate over the partition, VDD_AO and VSS elsewhere. Each bump feeds
every M9 strap of its net under its pad. The table gives the bump centres from the die's lower left corner, as
placed in the layout of run signoff_release. Columns 162.18 to 312.18 lie over the partition (x from 159.55 to
314.80 um).

.. list-table:: Bump nets by centre (um)
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 12.18
     - 62.18
     - 112.18
     - 162.18
     - 212.18
     - 262.18
     - 312.18
   * - 134.65
     - VDD_AO
     - VSS
     - VDD_AO
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
   * - 84.65
     - VSS
     - VDD_AO
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW
     - VSS
   * - 34.65
     - VDD_AO
     - VSS
     - VDD_AO
     - VSS
     - VDD_SW
     - VSS
     - VDD_SW

The chip's bump map must place bumps of these nets at these centres, with no VDD_SW bump outside the partition. The
drop figures below hold only for this map. For another map the drop must be analysed again, and
scripts/power_sources.py writes the sign-off sources of both levels from the top's bump placement.

Currents and IR drop
~~~~~~~~~~~~~~~~~~~~

The currents follow from the sign-off power check at TT in mode func over the workload (back-to-back 256-byte
payloads), run signoff_release, in which the top's check counts the partition with the power of its own run. They
rest on the fake SRAMs' power, so they are estimates (Estimates and open items).

.. list-table::
   :header-rows: 1

   * - rail
     - power at the workload (mW)
     - current at 0.7 V (mA)
     - at 1.25 times (mA)
     - bumps
   * - VDD_SW
     - 56.23
     - 80.3
     - 100.4
     - 6
   * - VDD_AO
     - 2.88
     - 4.1
     - 5.1
     - 5
   * - VSS
     - 59.11, both rails
     - 84.4
     - 105.6
     - 10

The specification limits the static drop to 3% of each rail at 1.25 times the workload's power. The analysis takes
every bump as an ideal source at 0.7 V, so drop in the bumps, the package and the load switch is not counted. The
two levels' drops add, and each level is held to its own share at the workload's power (0.8% in the partition, 1.6%
at the top). scripts/ir_drop_sum.py adds them and scales the sum by 1.25. What remains under 3% is left to the chip.

.. list-table:: Static drop, run signoff_release (% of 0.7 V)
   :header-rows: 1

   * - rail
     - partition
     - top
     - sum
     - sum times 1.25
     - left to the chip at 1.25 times
   * - VDD_SW
     - 0.687
     - 1.033
     - 1.720
     - 2.149
     - 0.851 (6.0 mV)
   * - VSS
     - 0.615
     - 1.244
     - 1.859
     - 2.324
     - 0.676 (4.7 mV)
   * - VDD_AO
     -
     - 1.010
     - 1.010
     - 1.263
     - 1.737 (12.2 mV)

The worst VDD_SW and VSS drops of the top lie in u_sw near (236, 85) um, and the worst VDD_AO drop at the east
strip's clock buffer strip_clock_east, at (317.57, 84.51) um. In the partition both worst drops lie near (83, 20) um
of its own outline.

Power-down and power-up
-----------------------

The handshake is four-phase on clk_core and is specified in the interface specification (Power handshake), and the
sequencer's states are given in the plan (Power sequence). The power manager opens the load switch only after
pm_sw_off_ack has risen. To power up it closes the switch, waits until VDD_SW is within its on range and then lowers
pm_sw_off_req. pm_sw_off_req is sampled by clk_core registers without a synchronizer, so it must be launched on
clk_core within its port budget (Port timing), and clk_core must run for the handshake to advance. The APB status
register reads the same request through a pclk synchronizer.

By the sequencer's RTL (rtl/qpe_pwr_seq.sv), pm_sw_off_ack rises at the earliest 9 clk_core cycles after the edge
that first samples pm_sw_off_req high, and later by as long as the drain takes. The drain waits for m_axis_tready,
so the acknowledge waits as long as the egress is held back. At power-up the clamps open RST_HOLD cycles after the
edge that first samples pm_sw_off_req low, and pm_sw_off_ack falls two cycles later, as the partition reset is
released. RST_HOLD is 16 after reset and at least 8.

.. list-table:: Ports while VDD_SW is off or being switched
   :header-rows: 1

   * - port
     - held value
   * - s_axis_tready
     - 0 from the end of the packet in progress once pm_sw_off_req is seen, at least until the partition reset is
       released at power-up. Clamped to 0 while VDD_SW is off.
   * - s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tvalid
     - ignored. They drive gates in u_sw, and no word is taken while s_axis_tready is 0.
   * - m_axis_tvalid, m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser
     - the packets already taken leave during the drain. From the clamp onwards every bit is 0.
   * - m_axis_tready
     - needed until the drain ends, ignored afterwards.
   * - pm_sw_off_ack
     - 1 from the end of the power-down until the partition reset is released at power-up.
   * - apb_* and pclk
     - fully usable, and the contexts are kept. While the partition is clamped or in reset, CLEAR_VALID completes
       without waiting for it (interface specification, Context commands).
   * - clk_core
     - must run. Only the partition's clock is stopped, by the domain clock gate.
   * - scan_out[11:0]
     - clamped to 0.
   * - scan_out[15:12]
     - the last flops of chains 12 to 15, which nothing samples outside scan test.
   * - test_mode, scan_en
     - must be 0.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - clocks
     - mean arrival at the port registers, SS / TT / FF (ps)
   * - clk_core
     - 1,142.8 ps (875 MHz)
     - chip
     - the top's logic but the APB registers, the SRAMs, and u_sw through the domain clock gate
     - 521.6 / 363.4 / 274.2
   * - pclk
     - 10 ns, at most 100 MHz
     - chip
     - APB slave and registers
     - 227.8 / 159.7 / 121.9
   * - scan_clk
     - 10 ns
     - tester
     - every scan flop, in scan shift only
     - 585.3 / 402.8 / 299.8

The mean arrivals are those of the top's sign-off clocks check in run signoff_release, in mode func for clk_core
and pclk and in mode shift for scan_clk. The port budgets count from them (Port timing). The top's clk_core port
registers lie within 34.4 ps of the mean at every corner and the partition's within 18.3 ps, against 57.1 ps.

The three clocks are asynchronous to each other, and every clock was signed off with 34 ps of setup and 8 ps of hold
uncertainty, within which the chip's clock jitter must fit. The APB crossing relies on clk_core running
at least eight times faster than pclk (doc/plan.rst, Model checking), which 875 MHz against at most 100 MHz gives.
Paths between clk_core and pclk are bounded to one clk_core period (constraints/naiad_qpe.clocks.sdc).

Test clock muxes at the roots of clk_core and pclk select scan_clk while test_mode is 1. They are plain
multiplexers, so test_mode must change only while the clocks are stopped. The partition has one clock input, driven
from clk_core through the domain clock gate in the top, which is closed while VDD_SW is down.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized to
     - minimum length
     - effect of this reset alone
   * - rst_core_n
     - clk_core, in three synchronizers (core, ingress ready clamp, egress clamps)
     - 4 clk_core cycles, clk_core running
     - the top's clk_core logic and, through the sequencer, the partition. Packets in flight are lost and a packet
       being sent is cut short without tlast. Contexts and APB registers, with their clk_core copies of CTRL and
       RST_HOLD, are kept.
   * - presetn
     - pclk, and clk_core for the copies of CTRL and RST_HOLD
     - 4 pclk cycles, pclk running
     - the APB registers. Packet traffic and contexts are not affected.

Both resets may be asserted at any time and are released through two-stage synchronizers. The clamps of
s_axis_tready and the egress outputs close as soon as rst_core_n is asserted, and while presetn is asserted
apb_pready is 0. The top's clk_core registers, pm_sw_off_ack among them, take rst_core_n at the third rising edge of
clk_core after it is asserted, or one edge earlier or later if it falls inside an edge's setup or hold window, so
that the context SRAMs see it only at a clk_core edge. The other clamps, scan_out[11:0] among them, close just after
the edge before. The clk_core copies of CTRL and RST_HOLD keep their values. At power-up presetn must be asserted at
least three clk_core cycles before rst_core_n is released, with clk_core running, so that the first start of the
partition holds its reset for the reset value of RST_HOLD and not for whatever its clk_core copy powered up with. The
interface specification (Resets) gives the full effect of each.

After rst_core_n the sequencer starts with the partition off. If pm_sw_off_req is 1 it stays off with pm_sw_off_ack
at 1. If pm_sw_off_req is 0 the partition is started as in a power-up, so VDD_SW must be on by the time rst_core_n
is released with pm_sw_off_req low. The partition's own reset, sw_rst_n, comes from the sequencer and is held for
RST_HOLD clk_core cycles (at least 8) with the partition clock running. From the third clk_core edge after rst_core_n is
asserted until that start the partition's clock is stopped, so its registers take the reset in that start and not
before.

Port timing
-----------

The block was signed off with these budgets in every mode at SS, TT and FF, with extracted parasitics and 5% on-chip
variation. Each budget is the time taken outside the block. It counts from the mean clock arrival at the block's
registers (Clocks), with -min 0 for hold. Every input was driven by BUFx2_ASAP7_75t_R and every port loaded with 4
fF. The budgets are those of signoff/naiad_qpe.limits.toml, applied in constraints/naiad_qpe.streams.sdc,
naiad_qpe.interfaces.sdc, naiad_qpe.tester.sdc and naiad_qpe.boundary.sdc. Pin positions are those of the layout of
run signoff_release.

.. list-table::
   :header-rows: 1

   * - ports
     - edge, layers, position
     - clock
     - modes
     - input (ps)
     - output (ps)
   * - s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tvalid in, s_axis_tready out
     - west, M4 and M6, y 131.5 to 133.5 um
     - clk_core
     - func
     - 515
     - 515
   * - m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, m_axis_tvalid out, m_axis_tready in
     - east, M4 and M6, y 10.5 to 41.2 um
     - clk_core
     - func
     - 570
     - 570
   * - pm_sw_off_req in, pm_sw_off_ack out
     - north, M5 and M7
     - clk_core
     - func, sw_off
     - 630
     - 630
   * - apb_* in and out
     - north, M5 and M7
     - pclk
     - func, sw_off
     - 4,000
     - 4,000
   * - scan_in, scan_en in, scan_out out
     - south, M5 and M7
     - scan_clk
     - shift
     - 4,000
     - 4,000
   * - clk_core, pclk, rst_core_n, presetn
     - north, M5 and M7
     -
     - all
     -
     -
   * - scan_clk, test_mode
     - south, M5 and M7
     -
     - all
     -
     -

The north pins lie between x 130.9 and 158.5 um and the south pins between x 123.5 and 158.5 um, just west of the
partition. rst_core_n and presetn are asynchronous and have no budget. Inside the block they are bounded to one
clk_core period from the pin to their synchronizers. In mode sw_off the ingress inputs are not timed, because they
reach only u_sw. In mode shift the functional inputs are held at 0 and the functional outputs have no budget. The
top's worst slack over every mode and corner was +60.5 ps for setup, at the input pm_sw_off_req at SS, and +21.8 ps
for hold (run signoff_release). At the outputs the worst setup slack was +127.7 ps, on the one-cycle bound that
scan_out[1] has in func at SS (constraints/naiad_qpe.scan_idle.sdc), and the worst hold slack +63.2 ps at
pm_sw_off_ack at FF.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops a chain
     - ports
   * - 0 to 11
     - VDD_SW, inside u_sw
     - 1,411 in chain 0, 1,412 in the others
     - scan_in[11:0], scan_out[11:0]
   * - 12 to 15
     - VDD_AO
     - 265 in chain 12, 266 in the others
     - scan_in[15:12], scan_out[15:12]

The chain lengths are those of the project's scan shift check on the final netlists of run signoff_release,
which shifted a flush pattern and a single one through every chain. The synchronizers are left out of the chains,
and no chain crosses a supply. The scan flops have only an inverting output, so chains 0 and 12, with an odd number
of flops, give their data back inverted. Scan is inserted in the layout, so the synthesized netlists have none and
the final netlists carry the stitched chains.

During scan test the tester holds test_mode at 1, drives scan_clk at up to 100 MHz, scan_en and scan_in, and holds
clk_core, pclk and every functional input at 0, rst_core_n and presetn among them. VDD_SW must be on. test_mode
overrides the clamps, because the clamp enable is itself a scan flop, and makes the test clock muxes pass scan_clk
to every register. scan_en is the test enable of every clock gate. The shift mode leaves scan_en free, so the paths
through the functional data pins are timed at scan_clk as well (constraints/naiad_qpe.shift.sdc).

Views
-----

``make handoff`` writes the views into build/handoff/naiad_qpe/ from the final files of both levels: the ECO
databases with their DEF, netlists and SPEF, the top's GDS and the partition's timing views. It starts no layout
stage, and it stops if a file is missing or if a level's final DEF is not that of its ECO database. README.txt in the
folder describes the views for the chip, and MANIFEST.tsv gives the size, sha256, commit and origin of each file. In
run signoff_release it wrote 27 files of 740.1 MB.

.. list-table::
   :header-rows: 1

   * - folder
     - files
     - contents
   * - gds/
     - naiad_qpe.gds
     - the whole block with the partition's layout merged in
   * - lef/
     - naiad_qpe.lef
     - the abstract: outline, every signal pin on its layer and edge, supply pins VDD_AO, VDD_SW and VSS made of
       the M8 and M9 straps, and obstructions over M1 to M7 and the implant layers
   * - lib/
     - naiad_qpe_MODE_CORNER.lib
     - a timing model for each mode (func, sw_off, shift) at SS, TT and FF
   * - netlist/
     - naiad_qpe.v, naiad_sw.v
     - the final netlists with the scan chains, in which the top holds naiad_sw as u_sw
   * - netlist/
     - naiad_qpe.pg.v, naiad_sw.pg.v
     - the same with supply pins and the physical cells (taps, decaps, fillers), for LVS and power-aware
       simulation
   * - spef/
     - naiad_qpe_CORNER.spef, naiad_sw_CORNER.spef
     - the parasitics of each level at SS, TT and FF
   * - sdc/
     - naiad_qpe.MODE.sdc
     - the port budgets of each mode against the clock at the block's ports
   * - upf/
     - naiad_qpe.upf
     - both power domains, the clamps and the supply states
   * - power/
     - naiad_qpe_bumps.csv
     - the contact points of each bump on the M9 straps, which the drop analysis assumed (Bumps)
   * - spares/
     - naiad_sw_spares.csv, naiad_qpe_spares.csv
     - every spare cell of each level from release 1.3 on: instance, cell, place in the level's coordinates,
       orientation, supply and group (Spare cells)

The block leaves no routing layer free over it, because M1 to M7 are obstructed and M8 and M9 carry its grid. The
SRAMs (fakeram_256x128, fakeram_256x64 and fakeregfile_128x64) are the kit's abstract macros with no layout in the
GDS, so the chip must supply their layouts before its DRC and LVS. The kit has one set of extraction rules, so the
three SPEF files of a level hold the same extraction.

Each model is written in a session of its own for one mode and corner, from the routed top with that corner's
parasitics and the partition's timing view. The models carry no on-chip variation and no driving cell on any port,
so that the chip's own drivers set the input slews. The clock tree delay from each clock port to the registers is
in their arcs. The context SRAMs keep the 10% derate that stands for their missing corners.

A model has no register pin to refer to, so the hand-off SDC gives each port budget against the clock at the port.
Sign-off counts the same budgets from the clock at the registers (Port timing). README.txt lists the mean arrival
by which the two differ, from the model sessions without on-chip variation:

.. list-table:: Mean clock arrival at the registers in the model sessions, run signoff_release (ps)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - clk_core (func, sw_off)
     - 475.5
     - 334.1
     - 254.1
   * - pclk (func, sw_off)
     - 189.7
     - 136.3
     - 106.1
   * - scan_clk (shift)
     - 498.7
     - 351.4
     - 267.6

The resets are bounded by set_max_delay with -ignore_clock_latency. A model holds the clock tree delay inside its
recovery arcs, so it reads that bound optimistic by about the arrival above, and the resets must be timed on the
netlists with their parasitics. For flat timing the top's netlist links the partition's as u_sw, and the
partition's SPEF is read under that instance path (read_spef -path u_sw in OpenSTA).

``make check-views``, a step of ``make signoff``, holds the views to the layout. Each model is timed alone, and both
final netlists are timed flat with their parasitics, in the same mode and corner, under the hand-off SDC and
without on-chip variation. The worst setup and hold slack through every port and the clock-to-output arcs at every
output are compared, and a difference of more than 10 ps fails. The LEF's size, signal pins, supply pins and
obstructions are compared with the top's final DEF. In run signoff_release the check passed:

.. list-table:: Views check, run signoff_release
   :header-rows: 1

   * - compared
     - worst difference or finding
     - result
   * - models against flat timing, 9 modes and corners, every port but the resets
     - setup -4.1 ps and hold +4.7 ps (s_axis_tdata[4], func SS), clock-to-output -3.7 ps (s_axis_tready,
       shift TT)
     - pass
   * - resets
     - model slack larger by up to 550.3 ps (presetn, shift SS), 463.7 ps at rst_core_n in func at SS
     - not judged
   * - LEF size and signal pins
     - 338.58 x 169.29 um, 220 signal pins equal in name, direction, layer, shape and side
     - pass
   * - LEF supply pins
     - VDD_AO 51 on M9 and 34 on M8, VDD_SW 15 and 16, VSS 66 and 77
     - pass
   * - LEF obstructions
     - the outline on M1 to M7, none on M8 and M9
     - pass

A difference is the model's slack less the flat one. The check does not compare the GDS with the LEF, the
netlists with supply pins, the models under on-chip variation or the timing against sign-off's own extraction,
because both sides read the flow's SPEF.

Spare cells
-----------

From release 1.3 on, both levels carry groups of spare cells, so that a later fix of the function can be made in the
metal layers alone (the plan, Spare cells). The partition holds 31 groups of 24 cells on VDD_SW and the top 32
groups of 16 cells on VDD_AO, the north channel and the east strip included, so that every standard cell lies within
25 um of a complete group. make handoff lists every spare cell in spares/.

The chip sees the spares only as cells in the GDS and the netlists. Their inputs are held low by a tie cell of their
own group and their outputs drive nothing, so they add no timing arc and no pin to the models. The spare flops are
clocked from the level's ungated clock as ordinary sinks of its tree, and the timing models and the power figures
include them. Their leakage at TT, summed from the kit's Liberty, is 0.09 uW in all (runs/spares_1_3.rst), and the
clocked spare flops add a small share of the clock tree's power, both within sign-off's power figures.

A fix in the metal layers keeps the block's outline, pins, LEF, bumps and supplies, and changes its GDS, netlists,
SPEF and timing models. It cannot add a port or a signal across the partition's boundary, which needs a new base.

Estimates and open items
------------------------

signoff/pending holds no row. The items that were open after run signoff_second_pass passed in run
signoff_release:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - run signoff_release
   * - top port skew of clk_core, TT and FF (at most 57.1 ps)
     - 61.7 and 64.8 ps at the east strip's egress clamp enable (run signoff_second_pass)
     - 21.2 and 34.4 ps at the egress reset synchronizer
   * - partition clock slew at TT (at most 60 ps)
     - 167.2 ps at 22 pins (run signoff_first_pass)
     - 32.9 ps, no pin over
   * - partition port skew of clk_core (at most 57.1 ps)
     - 62.4 ps (run signoff_first_pass)
     - 18.3 ps at SS
   * - partition constraint audit (sdc, exceptions, clocks, constrained)
     - not finished, so the partition's report was PARTIAL and the top's levels check failed
     - 52 of 52 items passed, and the top's levels check passed

The read data of ctx6 and ctx7 now enter the partition in its south band (runs/context_pins_south_band.rst).

These figures are estimates:

* The SRAM timing views are typical only. Sign-off derates them by 10% each way, so every path through a context or
  packet buffer SRAM, in the layout and in the models, is an estimate.
* SRAM power comes from the fake SRAMs' Liberty, which gives each packet buffer SRAM 4.86 mW at the workload against
  the specification's 2 mW, and the nine context SRAMs 1.60 mW together, mostly leakage. The power, the currents and
  the IR drop above rest on it.
* The activity for power comes from a simulation without cell delays, so glitch power is left out.
* The resets are not judged by the views check. A model holds the clock tree delay inside its recovery arcs, so its
  reset slack is larger than the flat one by up to 550.3 ps (Views), and the resets must be timed on the netlists.

The design is larger than the specification's estimate of about 50,000 cells. Synthesis of main gives 63,706 cells in
the partition and 4,486 at the top (68,192 together, run signoff_record_tput) with four ChaCha20 engines, the fewest
that hold 25 Gb/s at 256-byte payloads (runs/num_engines.rst, doc/plan.rst, Budgets and timing). The locked cell limits of both levels
are met.

Sign-off passed these checks with the limits that its notes state:

* DRC ran on 52 of the partition's 256 windows and on 116 of the top's 578, and it does not judge the markers in
  rules that stock blocks break too (38,163 in 13 rules in the partition, 85,246 in 16 at the top).
* ASAP7 has no LVS deck, so LVS traced the metal and vias to the cells' pins and extracted no device. The SRAMs were
  taken as their LEF pins, and the top traced the partition to its pins only.
* Equivalence with the synthesized netlist and the RTL was proved with scan_en at 0, and scan_out was not compared.
  The scan chains are covered by the scan shift check (Scan).
* The static crossings from presetn are listed with a reason and not proved, and Gray coding, pulse widths and the
  stability of crossing data are left to the testbench.
* Five mutants survive sign-off's mutant check, three in the partition and two at the top, and
  runs/mutant_survivors.rst gives the reason for each. Two of them, on the clock enables of the keystream store and
  the context queue, are caught by the idle clock check of the top testbench on the RTL. Both levels meet their
  mutant bars.
* Sign-off's release bars (``--release``) were applied at both levels of release 1.0 (commit 43754e9): 31 checks
  passed at the top and 28 at the partition, nothing open at either (runs/release_1_0.rst).

Leakage and behaviour with VDD_SW off are not judged by sign-off. The project's four-state power-cycle simulation of
the final netlists showed no unknown at the ports or the context SRAMs, the contexts intact and 348 egress words
correct against the model after two power cycles (run signoff_release).
