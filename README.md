# Naiad-QPE

Naiad-QPE is the receive-side QUIC packet protection engine of one 25 Gb/s DPU slice, in ASAP7 at 875 MHz. It takes
QUIC short-header packets on a 32-bit AXI4-Stream, looks up one of 256 connection contexts, removes header
protection, recovers the packet number, decrypts the payload with ChaCha20, checks the Poly1305 tag, and delivers
the plaintext on a second 32-bit stream with a status word in tuser. Software installs keys over APB on its own
clock. The crypto datapath (parser, packet buffer, four ChaCha20 engines, Poly1305, egress) is a hardened partition
on the switched supply VDD_SW, inside an always-on top (VDD_AO) that holds the context SRAMs, the APB registers, the
power sequencer and the isolation clamps. Both levels carry groups of spare cells for fixes in the metal layers.

![routed top](doc/images/naiad_qpe_routed.png)

*The routed top of release 1.3 (run spares_layout_1_3c, `make final-images`): the partition at the east with the
north channel above it, the eight context SRAMs in one tier at the south-west with the state SRAM above them, the east
strip of egress clamps at the right edge. The die is 316.44 x 158.22 um.*

## Releases

| release | commit | state | what changed |
|---|---|---|---|
| 1.3 | 5ec3c0b | signed off at both levels by make release (runs/release_1_3.rst) | a new base of all layers with release 1.2's function and 31 + 32 groups of spare cells; outline, pins, LEF, bumps and supplies of release 1.2 |
| 1.2 | 3251ed5 | signed off at both levels by make release (runs/release_1_2.rst) | key_update and reserved_set in tuser bits 7:6, ID version 2, by a functional ECO on release 1.1's layout |
| 1.1 | 68242da | signed off, release runs passed (runs/release_1_1.rst) | partition area and power recovered (63,951 cells at synthesis against 90,238), smaller die |
| 1.0 | 43754e9 | signed off, release runs passed (runs/release_1_0.rst) | first release |

**Release 1.3 is commit 5ec3c0b and is the signed-off release.** One `make release` in a clean checkout of 5ec3c0b
with an empty build folder (run release_1_3, 7,965 s) built both levels from synthesis to GDS with their spare cells,
ran sign-off with the release bars, wrote and checked the hand-off views and ran every own script. Sign-off gave
**SIGNOFF PASS at both levels with the release bars**: naiad_sw with 29 checks and naiad_qpe with 31, nothing open,
each comparing its figures with the record of run signoff_record_1_3 (runs/signoff.csv). Every own script passed, and
the final DEFs are byte for byte those of the main checkout's run spares_layout_1_3c. Release 1.3 carries release
1.2's function, which is now the RTL, model, testbench and cases themselves, on a new layout with spare cells (the
plan, Spare cells; runs/spares_1_3.rst).

Releases 1.1 and 1.2 are built from their release commits, each unpacked into build/releases/ and run with its own
make targets (`make release-1.1-layout`, `make release-1.2-layout`, and `-signoff` for their sign-off). The run
release_1_2_rebuild of `make release-1.2-layout` gave release 1.2's and release 1.1's final DEFs byte for byte as
released (runs/spares_1_3.rst); release 1.1's target and the sign-off targets of both were not run at this commit.

CI (.ci/run in a fresh clone with an empty HOME) passed at the release commit 5ec3c0b and again at 8716528, after the
release records: 11 passed, 0 failed, in about 10 minutes each.

## Targets and results

Figures of run release_1_3 (`make release` at 5ec3c0b), equal to those of the record run signoff_record_1_3
(runs/runs.csv and their records). Figures that
rest on the typical-only SRAM views or the fake SRAMs' Liberty power are estimates.

| target (Naiad-QPE block implementation specification) | limit | measured | state |
|---|---|---|---|
| the twelve bench runs, all 16 tuser bits, on RTL and both final netlists | pass | pass | met |
| throughput at 256-byte payloads | at least 25 Gb/s | 26.26 Gb/s | met |
| latency, first header word to first plaintext word | at most 200 cycles | 71 cycles | met |
| setup at SS, every mode, extracted, 5% OCV | at least 0 | partition +66.1 ps, top +69.8 ps, flat +46.2 ps | met |
| hold at FF, every mode | at least 0 | partition +11.3 ps, top +19.5 ps, flat +11.3 ps | met |
| port skew at port registers, clk_core | 57.1 ps | partition 16.0 ps, top 2.9 ps | met |
| clock slew | 60 ps | partition 27.3 ps, top 31.1 ps | met |
| slew, capacitance, fanout; DRC; LVS | none over, clean | clean at both levels | met |
| equivalence with synthesis and RTL, spares in | proved | proved at both levels | met |
| clock-domain crossings | each listed and of its scheme | pass at both levels | met |
| static IR drop at 1.25 times the workload, both levels summed | under 3% | VSS 2.024%, VDD_SW 1.463%, VDD_AO 0.321% | met |
| standard-cell power with VDD_SW on and no traffic | at most 15% of full load | 2.035 of 34.217 mW, 5.9% | met |
| SLVT share | at most 35% | partition 14.1%, top 3.3% | met |
| die band and aspect | 49,800 to 50,300 um2, 2:1 | 316.44 x 158.22 um = 50,067 um2, 2.00 | met |
| outline, pins, LEF | release 1.2's | LEF byte for byte release 1.2's at both levels | met |
| spare cells: reach over every standard cell | 25 um | partition 22.5 um, top 22.7 um at most | met |
| spare cells: count and area share (the plan's bounds) | 26 to 36, 0.6 to 1.2%; 26 to 38, 3 to 5.5% | partition 31 groups, 0.83%; top 32, 4.30% | met |
| scan shift through every chain, final netlists | 16 chains | pass; 94 spare flops off the chains | met |
| four-state reset and two power cycles, final netlists | no unknown, contexts kept | pass | met |
| coverage; mutants | 90%; the locked bars | lines 100% / 99.86%, branches 99.41%; 28 of 30 and 29 of 30 | met |
| power at the workload, TT (release 1.2: 44.20 mW) | reported | 45.53 mW, partition 42.61 mW; SRAMs an estimate | reported |
| cells | about 50,000, an estimate | 63,573 + 4,422 at synthesis | estimate not met |

## Open items

* A fix that needs a new signal across the partition's boundary cannot be made in metal alone: the partition keeps
  release 1.2's pins and LEF and has no spare ports (doc/design_review.rst, Release 1.3 spare cells).
* The partition's spares are 0.83% of its cell area, below the usual 1% to 3%, and the top's 4.30%, above it; the
  reach rule sets both counts (the plan, Count and area).
* The specification's estimate of about 50,000 cells is not met; four engines are the fewest that hold 25 Gb/s at
  256-byte payloads (runs/num_engines.rst). The locked cell limits are met.
* The SRAM timing views are typical only, so the SRAM paths, the power and the drop are estimates.
* Sign-off's mutant figures count the survivors 1, 14 and 101 (partition) and 13 and 91 (top), which own tests catch
  on RTL (runs/mutant_survivors.rst).
* The hand-off models cannot hold the resets' bound, which ignores clock latency (runs/handoff_views.rst).
* `make release-1.1-layout` and the sign-off targets of releases 1.1 and 1.2 were not run at this commit.

## Building and testing

The tools needed are the four programs listed in tools/README.rst, OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD and OpenSTA, KLayout, Verilator, Python 3 with the cryptography package, Rumur for the models, and the
sign-off command `signoff`, which is the project's sign-off: only a run of it that ends in SIGNOFF PASS signs a level
off. build/ may be a link to a cache folder; a stage of the flow runs again when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command (.ci/run): model self-test, unit benches, the committed cases against their generator, the reserved-bit, context-queue, idle clock and clock phase runs of the top bench, sign-off's function checks of both levels (bench, coverage, mutants), the partition through global placement and its spare cells with the floorplan check, equivalence of that netlist, early sign-off of both levels, the SLVT share |
| `make synth` | synthesis of both levels |
| `make top-eco` | both levels from synthesis to GDS with the spare-cell stages, the partition's views and both timing ECOs |
| `make signoff` | the above, sign-off of both levels, the hand-off views and their check, and every own script on the final netlists; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make release` | make signoff with sign-off's release bars, in a clean checkout that must not move, compared with runs/signoff.csv |
| `make handoff` | GDS, LEF, Liberty for each mode and corner, netlists, SPEF, SDC, UPF, bumps and the spare-cell lists in build/handoff/naiad_qpe |
| `make checks` | the four-state reset and power-cycle simulations, the scan shift simulation and the top bench's own extra runs |
| `make model` | the Murphi models of the context state (outside CI) |
| `make release-1.2-layout` | release 1.2 built from commit 3251ed5, its final DEFs held to their released sha256 (also `release-1.1-layout`, `release-1.x-signoff`, `release-1.2-pins`, `release-1.2-function`) |

The specification is doc/plan.rst and doc/interface.rst, the plan's review doc/design_review.rst, and the notes for
the chip that takes the block doc/integration.rst. runs/ holds the table of runs (runs.csv), the sign-off record
(signoff.csv) and a record of each run that decided something.
