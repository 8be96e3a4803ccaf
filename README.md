# Naiad-QPE

Naiad-QPE is the receive-side QUIC packet protection engine of one 25 Gb/s DPU slice, in ASAP7 at 875 MHz. It takes
QUIC short-header packets on a 32-bit AXI4-Stream, looks up one of 256 connection contexts, removes header
protection, recovers the packet number, decrypts the payload with ChaCha20, checks the Poly1305 tag, and delivers
the plaintext on a second 32-bit stream with a status word in tuser. Software installs keys over APB on its own
clock. The crypto datapath (parser, packet buffer, four ChaCha20 engines, Poly1305, egress) is a hardened partition
on the switched supply VDD_SW, inside an always-on top (VDD_AO) that holds the context SRAMs, the APB registers, the
power sequencer and the isolation clamps. Both levels carry groups of spare cells for fixes in the metal layers.

![routed top](doc/images/naiad_qpe_routed.png)

*The routed top of main (run tput_layout_1b, `make final-images`): the partition at the east with the north channel
above it, the eight context SRAMs in one tier at the south-west with the state SRAM above them, the east strip of
egress clamps at the right edge. The die is 316.44 x 158.22 um.*

## State of main

Main corrects three defects of release 1.3 and one throughput miss in its RTL, with a test for each in the top
testbench:

* With m_axis_tready held low, Poly1305 key jobs were issued without bound, so two outstanding keys could share
  their tag. Authentic packets then left with TAG_FAIL, or a key was lost and the egress stopped for good. Key issue
  now waits while two keys are outstanding (the plan, Keystream store). Test: the heldegress run.
* rst_core_n reached the clamps in front of the context store and the store's SRAM clock-gate enables at once, so
  the SRAMs' address and enables could change mid-cycle. The top's registers now take it through a plain two-stage
  synchronizer, at a clk_core edge, and only the ingress ready and egress clamps close at once (the plan, Resets).
  Test: the resetedge run, and a monitor in the SRAM and clock gate models that every run arms.
* The clk_core copies of CTRL and RST_HOLD were reset by rst_core_n. They are now reset by presetn and kept over
  rst_core_n, so the start after rst_core_n holds the partition reset for RST_HOLD cycles and gating follows CTRL.
  Test: the power run.
* Back-to-back packets with 257 and 258-byte payloads left at 24.88 to 25.18 Gb/s, under the specification's
  25 Gb/s from 256 bytes, because the Poly1305 message generator lost four cycles a packet between the text, the
  padding, the length block and the next packet. It now hands Poly1305 a limb in every cycle (the plan, Throughput
  and latency). Test: the sustained run, eight sequences of 150 packets at 257 and 258 bytes with one to four-byte
  packet numbers, which sign-off runs joined to the workload run, so that its throughput figure is the lowest of
  them.

The top testbench also has a midreset run, which asserts rst_core_n at each of 112 cycles of a packet's passage,
from its lookup until after its write-back, and requires the four packets sent after each restart to leave whole
and with PASS. It is the test for a stage-valid register of the header pipeline that would keep its state over the
partition's reset: a copy of the RTL without the reset of qpe_pkt_ctrl's stage_valid fails it and passes every
other run (runs/midreset.rst). Sign-off runs it joined to resets and resetedge.

The coverage exclusion of the engine's wait in OUTPUT is removed at both levels, since held-egress traffic reaches it.
Both levels were laid out again from synthesis (run tput_layout_1), with the same outline, pins, LEF, bumps and
supplies. The top's ECO stage now ends with a slew repair at the partition's outputs (flow/scripts/boundary_slew.tcl,
run tput_layout_1b), since the first sign-off found one partition output 1.3 ps over the slew limit. One `make signoff
SIGNOFF_FLAGS=--record` at commit 981e56f (run signoff_record_tput, about 76 minutes) gave **SIGNOFF PASS at both
levels**: naiad_sw with 28 checks and naiad_qpe with 30, and every own script passed (runs/throughput_257_mend.rst).
With the midreset run added, the layouts were rebuilt from synthesis on an empty build folder, equal to those, and one
`make signoff SIGNOFF_FLAGS=--record` at commit a8d7abd (run signoff_record_midreset) gave SIGNOFF PASS at both levels
again, every own script passing and every recorded figure unchanged (runs/midreset.rst). A review of the changed
documents found nine faults of wording and arithmetic, mended in the documents (doc/design_review.rst, Message
generator mend). The commits after a8d7abd change only documents and run records.

Main is not a release. **Release 1.3 (commit 5ec3c0b) remains the last signed-off release**, and it has the three
defects and the throughput miss; doc/integration.rst (Changes for the chip after release 1.3) says what they mean
for a chip. Release 1.2's functional ECO is not needed by these layouts. Its patches, scripts and configurations are
kept in releases/eco_1_2 outside the build and CI, and they run at release 1.2's commit 3251ed5.

CI (.ci/run in a fresh clone with an empty HOME) passed at a589049, after the midreset run, its sign-off record and
the documents: 11 passed, 0 failed, in about 10 minutes. The commit after it changes only this README.

## Releases

| release | commit | state | what changed |
|---|---|---|---|
| main | a8d7abd | signed off at both levels by make signoff (runs/midreset.rst); not released | the three defects and the throughput miss above corrected; both levels laid out again |
| 1.3 | 5ec3c0b | signed off at both levels by make release (runs/release_1_3.rst) | a new base of all layers with release 1.2's function and 31 + 32 groups of spare cells; outline, pins, LEF, bumps and supplies of release 1.2 |
| 1.2 | 3251ed5 | signed off at both levels by make release (runs/release_1_2.rst) | key_update and reserved_set in tuser bits 7:6, ID version 2, by a functional ECO on release 1.1's layout |
| 1.1 | 68242da | signed off, release runs passed (runs/release_1_1.rst) | partition area and power recovered (63,951 cells at synthesis against 90,238), smaller die |
| 1.0 | 43754e9 | signed off, release runs passed (runs/release_1_0.rst) | first release |

Releases 1.1 and 1.2 are built from their release commits, each unpacked into build/releases/ and run with its own
make targets (`make release-1.1-layout`, `make release-1.2-layout`, and `-signoff` for their sign-off). Release 1.2's
target gave the final DEFs of releases 1.1 and 1.2 byte for byte as released (run release_1_2_rebuild,
runs/spares_1_3.rst); release 1.1's target and the sign-off targets of both were not run.

## Targets and results

Figures of run signoff_record_midreset (`make signoff SIGNOFF_FLAGS=--record` at a8d7abd, the same as those of
signoff_record_tput at 981e56f), with release 1.3's for
comparison (runs/runs.csv and the run records). Figures that rest on the typical-only SRAM views or the fake SRAMs'
Liberty power are estimates.

| target (Naiad-QPE block implementation specification) | limit | release 1.3 | main | state |
|---|---|---|---|---|
| the bench runs, all 16 tuser bits, on RTL and both final netlists | pass | pass (12 runs) | pass (12 runs, three of them joined runs: workload with sustained, backpressure with heldegress, resets with resetedge and midreset) | met |
| throughput of back-to-back packets, payloads of 256 bytes and up | at least 25 Gb/s | 26.26 Gb/s at 256 bytes; 24.88 to 25.18 Gb/s at 257 and 258 bytes (sustained run on the generator before the mend) | 27.137 Gb/s at 256 bytes; 25.535 Gb/s at 257 bytes with one-byte numbers, the lowest of the sustained run | met |
| latency, first header word to first plaintext word | at most 200 cycles | 71 cycles | 71 cycles | met |
| setup at SS, every mode, extracted, 5% OCV | at least 0 | partition +66.1, top +69.8, flat +46.2 ps | partition +35.3, top +69.1, flat +35.3 ps | met |
| hold at FF, every mode | at least 0 | partition +11.3, top +19.5, flat +11.3 ps | partition +10.0, top +19.8, flat +10.0 ps | met |
| port skew at port registers, clk_core | 57.1 ps | partition 16.0, top 2.9 ps | partition 18.4, top 10.0 ps (func, SS) | met |
| clock slew | 60 ps | partition 27.3, top 31.1 ps | partition 27.7, top 31.2 ps | met |
| slew, capacitance, fanout; DRC; LVS | none over, clean | clean at both levels | clean at both levels; worst slew 301.0 ps at the top against 320 | met |
| equivalence with synthesis and RTL, spares in | proved | proved | proved | met |
| clock-domain crossings | each listed and of its scheme | pass | pass | met |
| static IR drop at 1.25 times the workload, both levels summed | under 3% | VSS 2.024% | VSS 2.164%, VDD_SW 1.484%, VDD_AO 0.584% | met |
| standard-cell power with VDD_SW on and no traffic | at most 15% of full load | 5.9% | 2.002 of 35.255 mW, 5.7% | met |
| SLVT share | at most 35% | partition 14.1%, top 3.3% | partition 13.9%, top 3.7% | met |
| die band and aspect | 49,800 to 50,300 um2, 2:1 | 50,067 um2, 2.00 | 316.44 x 158.22 um = 50,067 um2, 2.00 | met |
| outline, pins, LEF | release 1.2's | byte for byte | byte for byte | met |
| spare cells: reach over every standard cell | 25 um | 22.5, 22.7 um | partition 22.8, top 22.7 um | met |
| spare cells: count and area share (the plan's bounds) | 26 to 36, 0.6 to 1.2%; 26 to 38, 3 to 5.5% | 31, 0.83%; 32, 4.30% | partition 30, 0.80%; top 32, 4.22% | met |
| scan shift through every chain, final netlists | 16 chains | pass | pass | met |
| four-state reset and two power cycles, final netlists | no unknown, contexts kept | pass | pass | met |
| coverage; mutants | 90%; the locked bars | lines 100% / 99.86%, branches 99.41%, with one exclusion that rested on a false premise | lines 100% / 99.86%, branches 99.61% / 99.57%, without it; 28 of 30 and 29 of 30 | met |
| power at the workload, TT | reported | 45.53 mW | 46.58 mW, partition 43.63 mW; SRAMs an estimate | reported |
| cells | about 50,000, an estimate | 63,573 + 4,422 at synthesis | 63,706 + 4,486 at synthesis | estimate not met |

## Open items

* Over a long run at 257-byte payloads with one-byte packet numbers the rate settles near 25.40 Gb/s (78.0 cycles a
  packet against 79.2 allowed), below the 25.535 Gb/s that the bench's 150 packets show (runs/throughput_257_mend.rst,
  probes outside the bench). Payloads from 256 to 336 bytes and some longer ones were probed, not every length, and
  1,200 bytes was not measured.
* Sign-off's coverage leaves two branches of the message generator unreached, as it did before the mend: TEXT and
  PAD waiting for room in the limb FIFO in front of Poly1305. Whether any input reaches them was not worked out.
* The partition's mean clock arrival stands 53.9 ps after the top's at SS, against the own check's bound of 57.1 ps
  (run signoff_record_tput; 14.2 ps in the layout before).
* rst_core_n asserted just before an egress transfer can close the egress clamps bit by bit, so the receiver may take
  a word whose tuser is already partly clamped, a TAG_FAIL read as PASS among the cases (doc/design_review.rst, Reset
  and key-issue mends). No zero-delay simulation shows it.
* At power-up presetn must lead the release of rst_core_n by three clk_core cycles, or the first start takes the
  power-up value of RST_HOLD's clk_core copy (at least 8 cycles).
* A fix that needs a new signal across the partition's boundary cannot be made in metal alone: the partition keeps
  release 1.2's pins and LEF and has no spare ports (doc/design_review.rst, Release 1.3 spare cells).
* The partition's spares are 0.80% of its cell area, below the usual 1% to 3%, and the top's 4.22%, above it; the
  reach rule sets both counts (the plan, Count and area).
* The specification's estimate of about 50,000 cells is not met; four engines are the fewest that hold 25 Gb/s at
  256-byte payloads (runs/num_engines.rst). The locked cell limits are met.
* The SRAM timing views are typical only, so the SRAM paths, the power and the drop are estimates.
* Sign-off's mutant check leaves the survivors 1, 14 and 101 (partition) and 13 and 91 (top), the same mutants as
  before, which own tests catch on RTL (runs/mutant_survivors.rst); those catches were not run again at this commit.
* The midreset run shows a kept stage-valid bit at the ports at one of its 112 steps, the one in which the bit
  leaves in the first cycle after the partition's reset is released. At the four other steps that keep a bit,
  nothing reaches the ports, by the RTL's reading because the context queue's clock gate has closed by then. Runs
  with CTRL clock gating off and at other packet lengths were not made (runs/midreset.rst).
* The clock gate monitor has no gate to watch in the netlist runs, where the clock gates are inline logic; the SRAM
  pin monitor runs there.
* The hand-off models cannot hold the resets' bound, which ignores clock latency (runs/handoff_views.rst).
* `make release-1.1-layout` and the sign-off targets of releases 1.1 and 1.2 were not run.

## Building and testing

The tools needed are the four programs listed in tools/README.rst, OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD and OpenSTA, KLayout, Verilator, Python 3 with the cryptography package, Rumur for the models, and the
sign-off command `signoff`, which is the project's sign-off: only a run of it that ends in SIGNOFF PASS signs a level
off. build/ may be a link to a cache folder; a stage of the flow runs again when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command (.ci/run): model self-test, unit benches, the committed cases against their generator, the reserved-bit, context-queue, idle clock and clock phase runs of the top bench, sign-off's function checks of both levels (bench, coverage, mutants), the partition through global placement and its spare cells with the floorplan check, equivalence of that netlist, early sign-off of both levels, the SLVT share |
| `make synth` | synthesis of both levels |
| `make top-eco` | both levels from synthesis to GDS with the spare-cell stages, the partition's views, both timing ECOs and the top's slew repair at the partition's outputs |
| `make signoff` | the above, sign-off of both levels, the hand-off views and their check, and every own script on the final netlists; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv |
| `make release` | make signoff with sign-off's release bars, in a clean checkout that must not move, compared with runs/signoff.csv |
| `make handoff` | GDS, LEF, Liberty for each mode and corner, netlists, SPEF, SDC, UPF, bumps and the spare-cell lists in build/handoff/naiad_qpe |
| `make checks` | the four-state reset and power-cycle simulations, the scan shift simulation and the top bench's own extra runs |
| `make model` | the Murphi models of the context state (outside CI) |
| `make release-1.2-layout` | release 1.2 built from commit 3251ed5, its final DEFs held to their released sha256 (also `release-1.1-layout`, `release-1.x-signoff`, `release-1.2-pins`, `release-1.2-function`) |

The specification is doc/plan.rst and doc/interface.rst, the plan's review doc/design_review.rst, and the notes for
the chip that takes the block doc/integration.rst. runs/ holds the table of runs (runs.csv), the sign-off record
(signoff.csv) and a record of each run that decided something.
