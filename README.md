# Naiad-QPE

Naiad-QPE is the receive-side QUIC packet protection engine of one 25 Gb/s DPU slice. It takes QUIC short-header
packets on a 32-bit AXI4-Stream, looks up one of 256 connection contexts, removes header protection, recovers the
packet number, decrypts the payload with ChaCha20, checks the Poly1305 tag, and delivers the plaintext on a second
32-bit stream with a status word in tuser. Software installs keys over APB on its own clock. The crypto datapath
(parser, packet buffer, four ChaCha20 engines, Poly1305, egress) is a hardened partition on the switched supply
VDD_SW, inside an always-on top (VDD_AO) that holds the context SRAMs, the APB registers, the power sequencer and
the isolation clamps. The block is built in ASAP7 at 875 MHz.

![routed top](doc/images/naiad_qpe_routed.png)

*The routed top (run signoff_second_pass): the partition at the east, the eight upright context SRAMs in one tier at
the south-west with the state SRAM above them, the east strip of egress clamps at the right edge.*

The block is **not signed off**. Both levels are routed to GDS and have been run through the sign-off command; the
top's run and the partition's runs end with the items listed under Closed and open below. The specification is
doc/plan.rst and doc/interface.rst, the review of the plan doc/design_review.rst.

## Targets and results

Each figure names the run that made it (runs/runs.csv and the record of the same name in runs/) and the commit of
the sources it was made from. "Sign-off" is the installed `signoff` command; only a whole run that ends in SIGNOFF
PASS signs a level off. Figures that rest on the typical-only SRAM views or on the fake SRAM's Liberty power are
estimates.

| target (Naiad-QPE block implementation specification) | limit | measured | run, commit | state |
|---|---|---|---|---|
| throughput, back-to-back 256-byte payloads | at least 25 Gb/s | 26.18 Gb/s | sign-off bench (workload), signoff_second_pass, a0c2754 | met |
| latency, first header word to first plaintext word | at most 200 cycles | 73 cycles | sign-off bench (latency), signoff_second_pass, a0c2754 | met |
| clk_core 875 MHz at SS, setup, every mode, extracted, 5% OCV | slack at least 0 | partition +32.6 ps, top +93.3 ps | sign-off slack, signoff_second_pass, a0c2754 | met, not signed off |
| hold at FF, every mode | slack at least 0 | partition +9.6 ps, top +16.4 ps | sign-off slack, signoff_second_pass, a0c2754 | met, not signed off |
| flat timing across both levels, every mode at SS and FF | slack at least 0 | setup +30.1 ps, hold +9.7 ps | own flat timing, signoff_second_pass, a0c2754 | met |
| clock balance, partition against the top | within 57.1 ps | -2.7 ps (SS), +4.9 ps (FF) | own clock-tree script, signoff_second_pass, a0c2754 | met |
| port skew at port registers | 57.1 ps (5% of the period) | top 64.8 ps at FF (east strip); partition 62.4 ps at SS on the earlier layout | sign-off clocks, signoff_second_pass and signoff_first_pass | open |
| clock slew | 60 ps | partition 167.2 ps at 22 pins on the earlier layout | sign-off clocks, signoff_first_pass, 32644a2 | open |
| router and DRC faults | none beyond a stock block's | 0 at both levels | sign-off routing and drc, signoff_second_pass, a0c2754 | met |
| outline and starting utilization | 2:1, 54% | 338.58 x 169.29 um, die 53.9% (partition 62.6%, top 47.5%) | own floorplan check, signoff_second_pass, a0c2754 | met |
| static IR drop, partition share | 0.8% | 0.641% VDD_SW, 0.632% VSS | sign-off ir, signoff_second_pass, a0c2754 | met |
| static IR drop, top share | 1.6% | 1.161% VDD_AO, 1.056% VDD_SW, 1.273% VSS | sign-off ir, signoff_second_pass, a0c2754 | met |
| sum of both levels' drops at 1.25 x workload power | under 3% | 2.381% (VSS), 2.122% (VDD_SW), 1.451% (VDD_AO) | own IR sum, signoff_second_pass, a0c2754 | met |
| standard-cell power, VDD_SW on, no traffic | at most 15% of full load | 3.593 mW against 49.083 mW, 7.3% | own idle script, signoff_second_pass, a0c2754 | met |
| SLVT share | at most 35% of cells | 10.4% partition, 5.7% top at synthesis | CI slvt-share, a0c2754 | met |
| cells | about 50,000 (11 SRAMs) | 90,238 partition + 4,465 top at synthesis | sign-off size | not met, see below |
| line and branch coverage | 90% | top 99.65% / 99.29%, partition 99.73% / 99.25% | sign-off coverage, signoff_second_pass, a0c2754 | met |
| mutants caught | the locked bars | top 29 of 30 and 19 of 20, partition 28 of 30 and 19 of 20 | sign-off mutants, mutant_survivors, 1c53a3d | met; survivors in runs/mutant_survivors.rst |
| equivalence of the final netlists with the synthesized netlist and the RTL | proved | proved at both levels | sign-off equiv and rtl, signoff_second_pass, a0c2754 | met |
| clock-domain crossings | every crossing listed and of its scheme | partition 4 of 4, top 13 of 13 | sign-off crossings, signoff_second_pass, a0c2754 | met |
| gate-level bench, LVS | pass | pass at both levels | sign-off gatesim and lvs, signoff_second_pass, a0c2754 | met |
| scan shift through every chain, final netlists | 16 chains | 16 chains pass | own scan shift, signoff_second_pass, a0c2754 | met |
| four-state reset: no control output unknown | none unknown | none | own reset check, final netlists, signoff_second_pass | met |
| four-state power cycle of the final netlists | no X into VDD_AO or the ports, contexts kept, packets correct | two cycles, 348 words decrypted | own power-cycle check, signoff_second_pass | met |

## Closed and open

The figures above come from commit a0c2754 (run signoff_second_pass) unless they name another. The RTL has not
changed since commit 41bf01a.

Closed:

* Both levels are routed to GDS with no router or DRC fault, and every mode (func, sw_off and shift at the top; func
  and shift in the partition) meets setup at SS and hold at FF, in sign-off and in the own flat timing of both
  levels together.
* Static IR drop holds on every rail at both levels and summed, after the partition's grid was strengthened at its
  buffer SRAMs and on M7 and each bump was modelled across its pad (runs/signoff_first_pass.rst).
* Idle power, the SLVT share, the outline, coverage, mutants, equivalence, crossings, gate-level simulation, LVS,
  scan shift, the four-state reset and the four-state power cycle of the final netlists pass.
* The cases of the second review of the plan are in doc/design_review.rst (cases 2.1 to 2.3) with their tests.

Open (signoff/pending, each row with its figure and cause):

* Top port skew: the east strip's registers arrive 61.7 ps (TT) and 64.8 ps (FF) after the mean, against 57.1 ps.
  They are balanced at SS only, and their clock's long net round the partition is mostly wire. The balancing stage
  must weigh the slow and fast corners together.
* Partition clock slew and port skew: on the layout before the grid change, four packet buffer SRAM clock pins hung
  on one register leaf gave 167.2 ps of slew at 22 clock pins (limit 60 ps) and 62.4 ps of port skew. The leaf's
  buffer must be resized when the pins are joined to it. The audit of the final layout (sdc, exceptions, clocks,
  constrained), which walks about 1,700 ports one at a time, had not ended when these figures were written, so the
  partition's report is PARTIAL and the top's levels check fails on it.
* Size: the specification plans about 50,000 cells; the RTL synthesizes to 90,238 cells in the partition and 4,465
  at the top with four ChaCha20 engines, the fewest that reach 25 Gb/s at 256-byte payloads (runs/num_engines.rst).
  The locked cell limits of both levels are met.
* The SRAM timing views are typical only, with 10% derates, and the packet buffer SRAM's Liberty gives 4.86 mW at
  the workload against the specification's 2 mW estimate, so the SRAM paths, the power and the drop are estimates.
* Weaknesses listed in the records: the partition's north pin band still carries the read data of ctx6 and ctx7,
  now in the south tier (doc/plan.rst, Floorplan); five mutant survivors that no port-level test within the bench's
  limits reaches (runs/mutant_survivors.rst).

RTL freeze: the RTL is frozen at commit 41bf01a (rtl/ is unchanged since). At synthesis the partition has 14,221 um2
of cells, counting each flop at the size of its scan twin, and 562 um2 of SRAM; the top has 721 um2 of cells and
11,938 um2 of SRAM. At 54% starting utilization and a 2:1 aspect these give a core of 325.62 x 156.33 um in a die of
338.58 x 169.29 um (doc/plan.rst, Floorplan). After the freeze an RTL change needs a reason from a report, a review
finding or a failing test.


## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| sim/ | simulation models of the SRAM macros and the clock-gate cell |
| tb/ | top-level testbench (eleven runs) and unit benches of the crypto cores |
| model/ | Python reference model, its self-test, Murphi models of the context state |
| tests/ | generators and generated vectors (tests/cases/), four-state and scan benches |
| constraints/ | SDC by level and mode |
| upf/ | power intent |
| flow/ | floorplan, power grid, scan, placement, clock-tree, routing and ECO settings and hooks (OpenROAD commands) |
| scripts/ | own checks: floorplan, SLVT share, flat timing, clock trees, idle power, IR sum, supply sources |
| tools/ | everything that names the synthesis, layout, simulation and equivalence programs; see tools/README.rst |
| signoff/ | sign-off configurations, locked limits and the pending list |
| designs/ | design descriptions read by sign-off |
| doc/ | specification (plan.rst, interface.rst), integration notes (integration.rst), design review, layout pictures |
| runs/ | run table (runs.csv), sign-off record (signoff.csv) and run records |

## Building and testing

The tools needed are the four programs listed in tools/README.rst, OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD and OpenSTA, KLayout, Verilator, Python 3 with the cryptography package, Rumur for the models, and the
sign-off command `signoff`. Only a run of `signoff` that ends in SIGNOFF PASS signs the design off.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, unit benches, sign-off's function checks of both levels (bench, coverage, mutants), the partition through global placement with its checks, equivalence of that netlist, early sign-off of both levels |
| `make synth` | synthesis of both levels |
| `make -f flow/flow.mk top-eco` | both levels from synthesis to GDS, the partition's views and both timing ECOs |
| `make signoff` | the above, both sign-off runs and the own scripts (outside CI) |
| `make handoff` | the top's hand-off views (GDS, LEF, Liberty for each mode and corner, netlists, SPEF, SDC, UPF) from the final layout of both levels, in build/handoff/naiad_qpe; `make check-views` times the models against both final netlists and holds the LEF to the final DEF |
| `make model` | the Murphi models of the context state (outside CI) |
| `make checks` | the four-state reset and power-cycle simulations, the scan shift simulation and the idle clock check of the top bench on RTL (`make check-idle-clocks`) |
| `python3 scripts/power_sources.py ...` | writes both configurations' supply sources from the top's bump placement |

Results live under build/, which may be a link to a cache folder; a stage of the flow runs again when the content of
its inputs changes.
