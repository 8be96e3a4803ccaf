Core reset in a packet's passage (midreset run, signoff_record_midreset)
=========================================================================

The midreset run of the top testbench asserts rst_core_n at each of 112 cycles of one packet's passage and checks
the packets sent after each restart. It answers a one-line fault that passed every run of the bench: the reset of
the five-bit stage_valid shift register in qpe_pkt_ctrl (rtl/qpe_pkt_ctrl.sv, line 171, ``stage_valid <= '0;``)
replaced by an empty statement. The RTL is unchanged; the fault was applied only to a scratch copy.

How the fault acts
------------------

stage_valid carries a mask result through the five cycles of header removal and packet-number recovery, and its
last bit is header_valid and a term of graduate, which hands the packet to the back stage. When rst_core_n is
asserted the sequencer goes to its OFF state at the third clk_core edge and stops the partition's clock in the same
edge as it asserts the partition's reset, so no clocked reset cycle reaches the partition then. Its registers hold
their values, in the simulation and wherever VDD_SW stays on, until the next power-up, whose reset hold runs the
clock with the reset asserted. Without its reset
line, stage_valid keeps a bit that was set in the five cycles after a mask result, and after the release the bit
shifts out as a header and a graduate for a packet that is not there.

The run
-------

Each of the 112 steps sends one packet with a 40-byte payload (66 to 69 bytes, 17 or 18 words) after the step
before has written back, waits for the clk_core edge that takes its word 7, and asserts rst_core_n one cycle later
in each step, for 2 to 4 cycles. The assertion thus falls at every cycle from the packet's lookup through header
removal, packet-number recovery, the keystream jobs and the egress until after its write-back (about 106 cycles
after word 7 at this packet length). After each restart four packets, one for each of the egress's four packet
slots, are sent back to back; each must leave whole, in order and with PASS, and nothing else may leave. At the end
the context's words 6 to 8 must read back as the model holds them. Packet numbers of 1 to 4 bytes rise by one, so
that each decodes alike whether or not the write-back of the packet before it landed. The vectors come from
tests/gen_cases.py (function midreset); the bench task is run_midreset.

Sign-off runs it joined to resets and resetedge (``+test=resets,resetedge,midreset``), so the bench stays at twelve
runs. In sign-off's bench check at commit a8d7abd that simulation took 3.7 s and the twelve together 18.5 s.

Results
-------

All on RTL with Verilator 5.046, at commit a8d7abd.

* Without the fault, the run alone: ``midreset: 456 packets out`` and BENCH PASS in 2.0 s (560 packets in 112
  groups; the packets that a reset meets before they leave are not expected). Sign-off's bench check, design and
  bench only, passed at both levels: 17 of 17 items for naiad_qpe and 15 of 15 for naiad_sw.
* With the fault, step 52 fails. The four packets sent after that restart leave with wrong plaintext and TAG_FAIL,
  41 errors in all::

     ERROR 25595.646 ns midreset: packet 261 word 2: tdata f0dd1001, expected 2e4a1001 (keep 1111)
     ERROR 25633.332 ns midreset: packet 261 word 16: tuser fe01, expected fe00
     ERROR 25677.870 ns midreset: packet 262 word 4: tuser fe01, expected fe00
     ERROR 25740.680 ns midreset: packet 263 word 8: tuser fe01, expected fe00
     BENCH FAIL: 41 errors in midreset

  Sign-off's bench check on the scratch copy, without the display statements of the next section, failed that run
  alone (16 of 17 items)::

     FAIL  bench        16 of 17 items passed, 116 s
             fail run/test=resets,resetedge,midreset,verilator+rand+reset+2,verilator+seed+11: BENCH FAIL: 41 errors in midreset

What the faulted copy showed inside
-----------------------------------

Display statements added to the scratch copy (not committed) printed stage_valid, graduate and the back stage's busy
flag in the first cycles after each release of the partition's reset.

* In the midreset run a bit was kept at five steps, 48 to 52, one step for each position of the shift register.
  At each of them graduate rose after the release, 1 to 5 cycles after it.
* Only at step 52, where the kept bit was the last one and graduate rose in the first cycle after the release, did
  the ports show it: the back stage's busy flag rose in the next cycle, and the packets after the restart left with
  wrong plaintext and TAG_FAIL. At steps 48 to 51 the flag stayed low and the bench saw no difference at the ports.
  The reason, read from the RTL and not traced in the simulation: the context queue's registers, the busy flag
  among them, sit behind a clock gate whose enable holds it open in reset and, through the gating enable's input
  register that the reset clears, in the first cycle after it, and otherwise only while the queue has work.
* The resets run, which starts from random initial values, also showed a kept bit at its first start, with graduate
  in the first cycle after the release and the back stage marked busy; that run passed.

Weak points
-----------

* The fault shows at the ports at one step of the 112, the one in which the kept bit leaves in the first cycle after
  the release. The sweep covers every cycle of the passage, so a change of the pipeline's latency moves that step
  and does not lose it, but a change in how long the context queue's gate stays open after the reset would.
* With CTRL clock gating off the context queue's gate stays open, so the four other steps would likely show the
  fault too. The run was not made with gating off.
* Only the packet length of 40 bytes is swept, and rst_core_n is asserted at the falling clk_core edge; the
  resetedge run covers assertions between edges in lookup cycles.

Sign-off with the run (signoff_record_midreset)
-----------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at a8d7abd, on layouts rebuilt by ``make top-eco`` from synthesis on an empty
build folder, whose flow reports equal those of runs tput_layout_1 and tput_layout_1b (partition +25.8 / +10.2 ps,
81,858 cells; top +64.0 / +10.0 ps, 15,006 cells)::

   signoff run-partition: pass in 2919 s
       SIGNOFF PASS naiad_sw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run-top: pass in 1079 s
       SIGNOFF PASS naiad_qpe: 30 passed; not applicable: frozen, antenna, faults, record

The joined run passes on the synthesized and the final netlists of both levels from three random starts and from
all ones (gatesim). Every figure that runs/signoff.csv records came out as in signoff_record_tput, so the file is
unchanged: setup +35.3 / +69.1 ps, hold +10.0 / +19.8 ps, bench 25.535 Gb/s, power 43.63 / 46.58 mW. Coverage
and mutants are as before: partition lines 100%, branches 99.61%, 28 of 30 and 19 of 20; top lines 99.86%,
branches 99.57%, 29 of 30 and 19 of 20.
