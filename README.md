# Naiad-QPE

Naiad-QPE is the receive-side QUIC packet protection engine of one 25 Gb/s DPU slice. It takes QUIC short-header
packets on a 32-bit AXI4-Stream, looks up one of 256 connection contexts, removes header protection, recovers the
packet number, decrypts the payload with ChaCha20, checks the Poly1305 tag, and delivers the plaintext on a second
32-bit stream with a status word in tuser. Software installs keys over APB on its own clock. The crypto datapath
(parser, packet buffer, four ChaCha20 engines, Poly1305, egress) is a hardened partition on the switched supply
VDD_SW, inside an always-on top (VDD_AO) that holds the context SRAMs, the APB registers, the power sequencer and
the isolation clamps. The block is built in ASAP7 at 875 MHz.

![routed top](doc/images/naiad_qpe_eco_routed.png)

*The routed top of release 1.2 (drawn by `make eco-images` from the final DEF of run functional_eco_1_2c, byte for
byte that of run release_1_2): the partition at the east with the north channel above it, the eight upright context
SRAMs in one tier at the south-west with the state SRAM above them, the east strip of egress clamps at the right
edge. The die is 316.44 x 158.22 um. The ECO moved no cell, so the picture is release 1.1's apart from 10 cells and
44 nets.*

| release | commit | state | what changed |
|---|---|---|---|
| 1.2 | 3251ed5 | signed off at both levels by make release (runs/release_1_2.rst) | key_update and reserved_set in tuser bits 7:6, ID version 2; a functional ECO on release 1.1's routed databases (partition 21 cells added and 4 removed, top 10 added and 8 removed, no cell moved); LEF, pins, outline, bumps and supplies unchanged |
| 1.1 | 68242da | signed off at both levels, release runs passed (runs/release_1_1.rst); the frozen base of release 1.2 | partition 63,951 cells at synthesis (90,238 in 1.0), die 316.44 x 158.22 um (338.58 x 169.29), 44.19 mW at the workload (59.11), east strip clocked through a north channel, tuser bits 7:6 registered |
| 1.0 | 43754e9 | signed off at both levels, release runs passed (runs/release_1_0.rst) | first release |

**Release 1.2 is commit 3251ed5 and is the signed-off release.** One `make release` in a clean checkout of
3251ed5 with an empty build folder (run release_1_2, 12:04 to 14:39 on 2026-12-27, 9,289 s) built release 1.1's databases from the frozen
sources, applied the ECO (`make eco-layout`), ran sign-off of both ECO configurations with the release bars, wrote
and checked the hand-off views, and ran every own script on the ECO's final netlists, without the checkout moving.
Sign-off gave **SIGNOFF PASS at both levels with the release bars**: naiad_sw_eco with 30 checks (5,300 s) and
naiad_qpe_eco with 32 (2,105 s), the record check among them, each with its [frozen] check and its ECO goals passing, nothing open, and its
figures compared with the committed record of run signoff_record_1_2c (runs/signoff.csv). Every own script passed.
The build's final DEFs are byte for byte those of run functional_eco_1_2c in the main checkout, from which the
record, the committed views and the pictures were made. The figures of the table below are release 1.2's.

Release 1.2 adds the key_update and reserved_set flags in tuser bits 7:6 and raises the ID register's version to 2
(doc/interface.rst, Status flags), as a functional ECO on release 1.1's routed databases (doc/plan.rst, Release 1.2:
status flags by ECO; runs/eco_1_2.rst). The changes are patches in eco/, applied to a copy under build/eco/src, with
their own sign-off configurations (signoff/naiad_sw_eco.toml, signoff/naiad_qpe_eco.toml). For the chip, tuser
bits 7:6, the ID version, the GDS and the timing models changed, and the LEF, pins, outline, bumps and supplies did
not (doc/integration.rst, Changes for the chip in release 1.2).

Release 1.1 (commit 68242da) is the ECO's frozen base. Its RTL, model, testbench, cases, constraints, UPF, flow
scripts and sign-off configurations are unchanged on main, and **`make signoff-1.1`** builds and signs off release
1.1 from this checkout (`make release RELEASE=1.1` with the release bars); it was not run whole at this
commit, but run release_1_2 rebuilt release 1.1's final layout byte for byte (Closed and open). Release 1.1 recovered area and power in
the partition (63,951 cells at synthesis against 90,238 in release 1.0, a die of 50,067 um2, 44.19 mW against 59.11
mW; runs/release_1_1.rst).

CI (.ci/run in a fresh clone with an empty HOME) last passed at commit 5d45a59: 14 passed, 0 failed, in about 10
minutes, with the function checks of both release 1.2 configurations beside release 1.1's. It also passed at the
release commit 3251ed5 (14 passed, 0 failed, about 14 minutes beside the release run).

The specification is doc/plan.rst and doc/interface.rst, the review of the plan doc/design_review.rst, and the notes
for the chip that takes the block doc/integration.rst.

## Targets and results

Each figure names the run that made it (runs/runs.csv and the record of the same name in runs/) and the commit of
the sources it was made from. "Sign-off" is the installed `signoff` command; only a whole run that ends in SIGNOFF
PASS signs a level off. Figures that rest on the typical-only SRAM views or on the fake SRAM's Liberty power are
estimates. Unless named otherwise, the run is release_1_2 (`make release`) at commit 3251ed5; release 1.1's figures
are in runs/release_1_1.rst, release 1.0's in runs/release_1_0.rst.

| target (Naiad-QPE block implementation specification) | limit | measured | run | state |
|---|---|---|---|---|
| status flags in tuser bits 7:6 and ID version 2 on every last word, against the patched model | all 16 tuser bits equal | 12 runs pass on the patched RTL and on both final netlists | sign-off bench and gatesim (patched bench) | met |
| throughput, back-to-back 256-byte payloads | at least 25 Gb/s | 26.26 Gb/s | sign-off bench (workload) | met |
| latency, first header word to first plaintext word | at most 200 cycles | 71 cycles | sign-off bench (latency) | met |
| clk_core 875 MHz at SS, setup, every mode, extracted, 5% OCV | slack at least 0 | partition +37.0 ps, top +53.0 ps | sign-off slack | met |
| hold at FF, every mode | slack at least 0 | partition +5.2 ps, top +19.5 ps | sign-off slack | met, partition close (see Open) |
| flat timing across both levels, every mode at SS and FF | slack at least 0 | setup +34.4 ps, hold +5.1 ps | own flat timing | met |
| clock balance, partition against the top | within 57.1 ps | +13.0 ps (SS), +8.1 ps (FF) | own clock-tree script | met |
| port skew at port registers | 57.1 ps (5% of the period) | top 12.5 ps (FF), partition 22.8 ps (SS) | sign-off clocks | met |
| clock slew | 60 ps | top 25.3 ps, partition 58.0 ps | sign-off clocks | met, partition close (see Open) |
| router and DRC faults | none beyond a stock block's | 0 at both levels | sign-off routing and drc | met |
| outline | die band 49,800 to 50,300 um2, 2:1 (1.98 to 2.02), 54% at the start | 316.44 x 158.22 um = 50,067 um2, 2.00, die 54.0% (partition 60.7%, top 50.3%) | sign-off goals, own floorplan check | met |
| ECO: start cells moved; placement, pins, pin order, outline, ports, clock tree and the layers above M4 (partition M5 to M7, top M5 to M9) unchanged but for the listed ECO nets | none moved; frozen | 0 moved; frozen 12 of 12 (partition), 16 of 16 (top) | sign-off frozen and goals | met |
| ECO: cells added, removed and nets rerouted, within twice the plan's estimate | partition at most 80, 12, 160; top 28, 16, 90 | partition 21, 4, 75; top 10, 8, 44 | sign-off goals | met |
| static IR drop, partition share | 0.8% | 0.523% VDD_SW, 0.478% VSS | sign-off ir | met |
| static IR drop, top share | 1.6% | 0.232% VDD_AO, 0.623% VDD_SW, 1.135% VSS | sign-off ir | met |
| sum of both levels' drops at 1.25 x workload power | under 3% | 2.016% (VSS), 1.432% (VDD_SW), 0.291% (VDD_AO) | own IR sum | met |
| standard-cell power, VDD_SW on, no traffic | at most 15% of full load | 1.656 mW against 32.883 mW, 5.0% | own idle script | met |
| block power at the workload, TT, func | reported beside release 1.0's 59.11 mW | 44.20 mW (partition 41.42 mW); SRAMs about 11.3 mW, an estimate | sign-off power | reported |
| SLVT share, final netlists | at most 35% of cells | partition 5.2% of 79,289, top 3.0% of 12,924 | own SLVT step | met |
| partition cells at synthesis | at most 76,700 | 63,573 (patched RTL) | sign-off goals | met |
| cells | about 50,000 (11 SRAMs), an estimate | 63,573 + 4,422 at synthesis, 79,289 + 12,924 placed; locked cell limits met | sign-off size, runs/plan_budgets.rst | estimate not met, see below |
| line and branch coverage, patched RTL | 90% | top 99.86% / 99.41%, partition 100% / 99.41% | sign-off coverage | met |
| mutants caught, patched RTL | the locked bars | top 29 of 30 and 19 of 20, partition 28 of 30 and 19 of 20 | sign-off mutants | met; survivors as release 1.1's, each caught by an own test (runs/mutant_survivors.rst) |
| equivalence of the final netlists with the patched synthesis and RTL | proved | proved at both levels | sign-off equiv and rtl | met |
| clock-domain crossings | every crossing listed and of its scheme | partition 4 of 4, top 13 of 13 | sign-off crossings | met |
| gate-level bench, LVS | pass | pass at both levels | sign-off gatesim and lvs | met |
| scan shift through every chain, final netlists | 16 chains at their new lengths | 16 chains pass (chain 8: 1,067 flops, chain 9: 1,064) | own scan shift | met |
| four-state reset: no control output unknown; ID version 2 | none unknown | none | own reset check, final netlists | met |
| four-state power cycle of the final netlists | no X into VDD_AO or the ports, contexts kept, packets correct | two cycles, 348 words decrypted | own power-cycle check | met |
| hand-off views against the routed top | models within 10 ps of flat timing, LEF equal to the DEF | views: PASS; LEF byte for byte release 1.1's | own views check (runs/handoff_views.rst) | met |

## Closed and open

The figures above come from run release_1_2 at commit 3251ed5. signoff/pending is empty.

Closed for release 1.2 (each with its record):

* Function: eco/rtl.patch keeps the state word's phase in the context queue and in each packet information entry
  and forms the flags as the last word is loaded (five flops). The patched testbench (eco/bench.patch, twelve runs)
  checks all 16 tuser bits of every last word against the patched model, with cases that set each flag with every
  status, a key update with packets of both phases in flight, CLEAR_VALID against flagged packets, reinstalls of
  either phase, power cycles during an update, m_axis_tready toggling every cycle and a power-down right after a
  long egress stall (runs/eco_bench.rst). It passes on the patched RTL and, in sign-off's gate-level bench, on the
  synthesized and final netlists of both levels. The plan's ECO section was reviewed (doc/design_review.rst,
  Release 1.2 status flags), and its findings changed the interface specification and the plan.
* ECO: make eco-layout adds 5 flops and 16 other cells and removes 4 tie cells in the partition, adds 10 and removes
  8 cells at the top, and moves no start cell; the ECO's nets are routed with every other net's wires on M5 to M9
  held. Its repair keeps to the flow's barred cells, so its six hold buffers are BUFx2 (runs/functional_eco_1_2.rst,
  runs/eco_1_2.rst).
* Sign-off: run signoff_record_1_2c (`make signoff SIGNOFF_FLAGS=--record` at cd1f4fb, on the databases of run
  functional_eco_1_2c) gave SIGNOFF PASS at both levels with every own script passing and renewed runs/signoff.csv
  (runs/eco_1_2.rst). `make release` at 3251ed5 then passed with the release bars, comparing with that record
  (runs/release_1_2.rst). Its release 1.1 databases were byte for byte those of release 1.1's own build, and its
  ECO databases those of the main checkout.
* The own floorplan check failed on the partition of the earlier run signoff_record_1_2, whose repair had used the
  flow's barred fractional-drive hold buffers (HB1xp67, HB2xp67); it passes since the repair keeps to the barred
  cells (commit 8bde582).
* make signoff, make release and CI take release 1.2, and make signoff-1.1 takes release 1.1. CI runs the function
  checks (bench, coverage, mutants) of both ECO configurations beside release 1.1's.

Open, and weaknesses, of release 1.2:

* The partition's worst hold fell from +9.7 ps (release 1.1) to +5.2 ps (flat +5.1 ps), on a new scan path from
  u_engine[1].u_chacha.key_q[35] into u_tx.g_info[1].phase, an endpoint that the ECO's repair held to at least
  +10 ps in the flow's own timing, and its worst clock slew rose from 33.8 to 58.0 ps (limit 60) at the new flop u_ctx_queue.front_phase, whose clock wire from its leaf
  buffer runs on M2 to M4 and which was placed at the centre of its pins, its scan neighbour among them
  (runs/eco_1_2.rst). Both are met, with little margin.
* The top's ECO copies the whole read multiplexer of apb_prdata[8:9] (10 cells for an estimate of 2 to 4), because
  the new synthesis builds it from other gates; the plan's first estimate and bounds were missed and made again
  (doc/plan.rst, Cones).
* `make signoff-1.1` was not run whole at this commit. The release run rebuilt release 1.1's final DEFs byte for
  byte (runs/release_1_2.rst). Release 1.1's configurations, constraints and record are unchanged since its
  release; its locked limits gained the top's die-area band of 49,800 to 50,300 um2, which its die of 50,067 um2
  meets.
* The own reserved-bit and context-queue cases (make check-reserved, check-pipeline-cases) drive the locked
  testbench and run on release 1.1's RTL only; release 1.2's reserved-bit and pipeline cases are runs of its own
  patched testbench. Sign-off's mutant figures for release 1.2 count the same five survivors as release 1.1, and the
  idle clock and clock phase checks catch four of them on the patched RTL (make eco-checks); the counters are not
  patched, so their unit bench covers the fifth as before.

Closed for release 1.1 (each with its record):

* Area: the partition synthesizes to 63,951 cells and 12,757 flops, against 90,238 and 16,943 in release 1.0 and the
  goal of at most 76,700 (runs/area_analysis.rst, runs/plan_review_1_1.rst, runs/area_recovery.rst). The keystream
  store keeps two slots, the context queue three stages of falling width, the scheduler no job register, the
  egress smaller queue entries and a two-entry output stage that m_axis_tready reaches at three flops, and Poly1305
  Booth-recoded digits with one multiple register and a digit-serial tag check.
* The east strip's clock: the partition leaves a channel of eight always-on rows along its north edge, the tree
  builder buffers the strip's branch there like the rest, and the hand-built buffer pair, its double-width rule and
  the routed tap search are retired (runs/strip_clock_channel.rst). On the release layout the top's clk_core port
  skew is 3.2, 9.1 and 12.5 ps at SS, TT and FF (release 1.0: 24.2, 21.2 and 34.4).
* The tuser bits 7:6 that release 1.1's first layout tied to 0 failed the top's crossings and constrained checks
  (run signoff_record_1_1); they are registered in the egress since 62291f1, and both checks pass (runs/tuser_layout.rst).
* `make release` runs make signoff and then sign-off's release runs of both levels on the same layout, and fails if
  the checkout moves or changes during the run; release 1.1 was made with it.
* The reserved bits of the first byte are checked by make check-reserved (design review S4).
* The pipeline model's faults 9 and 10 (a cancel meeting a packet in each stage of the context queue, and a long
  stall at the 79-cycle spacing) are checked by make check-pipeline-cases, which runs the locked top testbench
  on generated cases in CI's unit-bench step.
* Every mutant that survives sign-off's check is caught by a test of the project, after release 1.1: the idle clock
  check (partition 1 and 101, top 91), the clock phase check beside the locked bench (partition 14) and the counters'
  unit bench (top 13). The last two came after 68242da and run in CI (runs/mutant_survivors.rst, Own tests for two
  survivors of release 1.1).

Closed for release 1.0 (each with its record):

* The partition's clock slew and port skew: each packet buffer SRAM has its own clock buffer, built in the tree
  stage (runs/partition_sram_clocks.rst).
* The read pins of ctx6 and ctx7 stand in the south band, level with their SRAMs: their nets are 29% shorter
  (runs/context_pins_south_band.rst).
* The partition's whole run, constraint audit included, ends within the run, and the top's levels check reads it.
* The SLVT share is measured on both final netlists as a step of make signoff.
* clk_core paths to scan_out are timed in the top's flow as in func and sw_off sign-off; repair had left a 1.17 ns
  chain there (doc/design_review.rst, L12).
* The plan's size and power budgets are set beside the design as built (runs/plan_budgets.rst, doc/plan.rst).
* The views check also requires every clock-to-output arc and clock tree latency of the partition's views and the
  top's models to fall from SS to TT to FF, so that a view written with several corners loaded cannot pass
  (runs/handoff_views.rst, Corners of the views).
* Release 1.0 (commit 43754e9): sign-off's release runs passed at both levels (runs/release_1_0.rst).

Open, and weaknesses, of every release:

* Size: the specification estimates about 50,000 cells. Release 1.1 has 63,951 + 4,458 at synthesis, and release
  1.2's patched RTL 63,573 + 4,422. No engine
  count from three to five comes near the estimate (runs/num_engines.rst), and four engines are the fewest that hold
  25 Gb/s at 256-byte payloads; the four engines alone are 25,224 cells. The locked cell limits and the partition's
  goal of 76,700 are met.
* The SRAM timing views are typical only, with 10% derates, and the packet buffer SRAM's Liberty gives 4.86 mW at
  the workload against the specification's 2 mW, so the SRAM paths, the power and the drop are estimates.
* Sign-off's mutant figures still count five survivors (partition 1, 14, 101; top 13, 91), in both releases: the tests that catch
  them bind into the clock gate cells or drive the counters alone, which sign-off's bench may not do, and run on RTL
  only (runs/mutant_survivors.rst).
* The hand-off models cannot hold the resets' bound, which ignores clock latency; the resets must be timed on the
  netlists (runs/handoff_views.rst). Only the LEF and the func models at SS and FF are committed, as the others
  are over 1 MB.
* The cases of the pipeline model's faults 9 and 10 run without a power-down after the stall and without an
  m_axis_tready that toggles every cycle, which the locked top testbench cannot give: its own process drives
  m_axis_tready and counts the handshakes, so a monitor beside it cannot change the pattern (the plan, Model
  checking). Release 1.2's patched testbench carries both cases (runs/eco_bench.rst); release 1.1's does not.
* The top's worst setup path is the pm_sw_off_req input into the power sequencer (+53.0 ps at SS in release 1.2,
  +53.3 ps in release 1.1): the input
  budget of 0.63 ns counts from the port registers' clock (0.50 ns), then come two hold buffers (78 ps), the input
  buffer and five gates of the sequencer's next state (194 ps). It is met and was left as it is.

RTL freeze: release 1.1's RTL is frozen at commit 62291f1 (first frozen at 7e5f36c and lifted once for the
registered tuser bits; release 1.0's was 41bf01a). At synthesis the partition has 10,561 um2 of cells, counting each
flop at the size of its scan twin, and 562 um2 of SRAM; the top has 723 um2 of cells and 11,938 um2 of SRAM. At 54%
starting utilization and a 2:1 aspect these give a core of 303.48 x 145.26 um in a die of 316.44 x 158.22 um
(doc/plan.rst, Floorplan), against release 1.0's 338.58 x 169.29 um. After the freeze an RTL change needs a reason
from a report, a review finding or a failing test.


## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| sim/ | simulation models of the SRAM macros and the clock-gate cell |
| tb/ | top-level testbench of release 1.1 (eleven runs; release 1.2's is eco/bench.patch, twelve runs) and unit benches of the crypto cores and the counters |
| model/ | Python reference model, its self-test, Murphi models of the context state |
| tests/ | generators and generated vectors (tests/cases/, release 1.2's in tests/cases/eco/), four-state and scan benches, the clock phase monitor |
| constraints/ | SDC by level and mode |
| upf/ | power intent |
| flow/ | floorplan, power grid, scan, placement, clock-tree, routing, ECO and hand-off settings and hooks (OpenROAD commands) |
| scripts/ | own checks: floorplan, SLVT share, flat timing, clock trees, idle power, IR sum, views; supply sources and hand-off writers |
| tools/ | everything that names the synthesis, layout, simulation and equivalence programs; see tools/README.rst |
| signoff/ | sign-off configurations, locked limits and the pending list |
| views/ | the top's LEF and func models at SS and FF, written by make handoff and held to the built ones by sign-off; views/eco/ holds release 1.2's |
| eco/ | release 1.2's patches of the RTL, model, testbench, case generator and reset check, and their make rules |
| designs/ | design descriptions read by sign-off |
| doc/ | specification (plan.rst, interface.rst), integration notes (integration.rst), design review, layout pictures |
| runs/ | run table (runs.csv), sign-off record (signoff.csv) and run records |

## Building and testing

The tools needed are the four programs listed in tools/README.rst, OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD and OpenSTA, KLayout, Verilator, Python 3 with the cryptography package, Rumur for the models, and the
sign-off command `signoff`. Only a run of `signoff` that ends in SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, unit benches and the reserved-bit, context-queue and clock phase runs of the top bench, sign-off's function checks of both levels (bench, coverage, mutants), the partition through global placement with its checks, equivalence of that netlist, early sign-off of both levels |
| `make synth` | synthesis of both levels |
| `make -f flow/flow.mk top-eco` | both levels from synthesis to GDS, the partition's views and both timing ECOs |
| `make signoff` | release 1.2: the above, the ECO (`make eco-layout`), both ECO sign-off runs, the hand-off views and their check, and the own scripts on the ECO's final netlists (outside CI); `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make signoff-1.1` | the same for release 1.1, from the frozen sources and configurations |
| `make release` | make signoff with sign-off's release bars at both levels, in a clean checkout that must not move; `RELEASE=1.1` for release 1.1 |
| `make eco-sources` | applies the patches in eco/ to a copy of the frozen RTL, model, testbench and generators in build/eco/src; a patch that does not apply stops it |
| `make eco-layout` | synthesis of the patched RTL (`make eco-synth`) and the functional ECO of both levels on release 1.1's final databases, one saved database a step, and the partition's views |
| `make eco-checks` | release 1.2's model tests, its cases against their generator, and the idle clock and clock phase checks of the patched bench (also in CI) |
| `make eco-images` | pictures of release 1.2's final layout of both levels (doc/images/*_eco_routed*.png) |
| `make eco-sites` | filler area near the ECO's cones in release 1.1's final databases |
| `make handoff` | the top's hand-off views (GDS, LEF, Liberty for each mode and corner, netlists, SPEF, SDC, UPF) from the final layout of both levels, in build/handoff/naiad_qpe; `make check-views` times the models against both final netlists and holds the LEF to the final DEF |
| `make model` | the Murphi models of the context state (outside CI) |
| `make checks` | the four-state reset and power-cycle simulations, the scan shift simulation, the idle clock check of the top bench on RTL (`make check-idle-clocks`), its clock phase check (`make check-clock-phase`, also in CI), its latency run on packets whose first byte carries the reserved bits (`make check-reserved`, also in CI) and its context queue cases (`make check-pipeline-cases`, also in CI) |
| `python3 scripts/power_sources.py ...` | writes both configurations' supply sources from the top's bump placement |

Results live under build/, which may be a link to a cache folder; a stage of the flow runs again when the content of
its inputs changes.
