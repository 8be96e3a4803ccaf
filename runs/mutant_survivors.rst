Mutant survivors at both levels
===============================

The mutant check of sign-off (lock, design, bench and mutants, four jobs) passed its bars at both levels but left
four survivors at each. Every survivor was rebuilt by hand in a copy of the RTL, switched on by a plusarg, and run
through all eleven runs of the top testbench in Verilator before and after the new cases, which are in commits
24768c7, 90fd067 and 1c53a3d. The RTL is unchanged.

::

   top   survivor 0 (all): rtl/qpe_prefix_adder.sv:42: u_sw.u_engine[0].u_chacha.g_unit[2].u_qr.u_add_second.group_propagate[56] stuck at 0
   top   survivor 13 (all): rtl/qpe_counters.sv:84: bit 12 of 'count[1]' stuck at 0, in the logic of u_counters.snapshot_counts
   top   survivor 20 (all): rtl/qpe_reset_sync.sv:11: u_core_reset_sync.stage1 is never reset
   top   survivor 103 (control): rtl/qpe_poly1305_final.sv:113: 'step == ADD_HIGH && !compare_full' stuck at 1, in the logic of u_sw.u_poly.u_final.compare_fold
   sw    survivor 0 (all): rtl/qpe_ks_store.sv:53: 'count != 4'd0 || slot_reserve || out_valid != '0' stuck at 1, in the logic of u_ks_store.clock_enable
   sw    survivor 9 (all): rtl/qpe_ctx_queue.sv:59: 'entry_busy != 2'b00' stuck at 1, in the logic of u_ctx_queue.clock_enable
   sw    survivor 97 (control): rtl/qpe_tx.sv:606: 'pipe_valid[2] && pipe_last[2]' inverted, in the logic of u_tx.tag_valid
   sw    survivor 110 (control): rtl/qpe_chacha.sv:70: '!input_full' stuck at 1 in 'job_valid && !input_full', in the logic of u_engine[1].u_chacha.accept

Killed by new cases
-------------------

**Top 0, carry network of engine 0.** The mutated node is the group propagate of bits 17 to 24 where it joins that
of bits 9 to 16, and it only feeds the carry into bit 25. The sum goes wrong only when bits 0 to 8 carry out and
all of bits 9 to 24 propagate, about once in 2^17 random additions, and the mutant is in one adder of one engine.
The latency run now ends with a lone packet whose header-protection key is chosen by the generator so that the
third quarter round of the mask block has such a carry in one of its first ten rounds
(``third_column_carry_round`` in tests/gen_cases.py). A lone packet's mask job always goes to engine 0, and the
wrong carry reaches the mask bytes, so the packet leaves with a wrong header::

   latency: packet 7 word 0: tdata b3654f79, expected b3654f61 (keep 1111)

**Top 20, core reset synchronizer.** Without its reset the first stage stays 1 through rst_core_n, so the second
stage releases the core one clk_core edge after rst_core_n rises instead of two. Nothing but the timing of the
start moves. The power run now measures the fall of pm_sw_off_ack after the release of rst_core_n and after the fall
of pm_sw_off_req, and requires that the first is the second plus the two synchronizer stages once the hold is taken
off (21 cycles at RST_HOLD 16 against 11 at RST_HOLD 8)::

   power: pm_sw_off_ack fell 20 cycles after rst_core_n (RST_HOLD 16) and 11 after pm_sw_off_req (RST_HOLD 8)

**Partition 97, tag request of the egress.** The inverted condition raises tag_valid in every cycle in which the
last pipeline stage holds no last word and its mode is decrypt. The mode is not cleared after a packet, so after a
decrypted packet tag_valid stays high, the egress never reports idle and a power-down waits in DRAIN forever. The
power run passed only because each of its drains had ended on a malformed packet. It now ends with a packet that
decrypts followed by a power-down, and requires pm_sw_off_ack within 2,000 cycles::

   power: pm_sw_off_ack did not become 1 in 2000 cycles

Survivors that stay
-------------------

**Top 13, TAG_FAIL count in the snapshot.** The bit is seen only once COUNT1 has reached 4,096, and the counters are
cleared only by rst_core_n. In a trial the shortest TAG_FAIL packet (29 bytes) took 30 clk_core cycles, and 500 of
them took 17 us of simulated time and 2.5 s. 4,096 of them need about 140 us and 15 to 20 s, more than the 10 s
that one run may take and about half of the 40 s for all runs, which every mutant repeats.

**Top 103, fold term of the tag compare.** compare_fold is read only in the cycle in which compare_full meets
tag_valid, and the stuck enable changes it only in the cycles after, so the mutant shows only if the Poly1305 sum is
ready before the egress has the tag. The egress raises tag_valid when the packet's last word leaves its read
pipeline. Poly1305 needs every word up to one or two words past the last ciphertext byte, which leaves two or three
of the four words that carry only tag bytes, and after that word it still takes the padding, the length block and
three digit steps. A held egress stops both at the same place. While the output fifo has no room no word is read,
and once it has room for one, the tag-only words, which do not enter the fifo, pass two every five cycles. The tag
therefore always arrives first. A monitor of compare_full without tag_valid saw no such cycle in the eleven runs, nor
in a trial of 44 packets (payloads of 24 to 67 bytes) sent one at a time with the egress held, sized to fill the
output fifo to about its depth. The trial caught nothing and was not kept.

**Partition 0, clock enable of the keystream store.** With the enable low no slot is reserved, so the head cannot
be freed, and no block or mask is offered, so every register of the store would load its own value. The stuck
enable only costs clock power. It stays a survivor of sign-off's check and is caught by the idle clock check below.

**Partition 9, clock enable of the context queue.** With no lookup, no busy entry and no fill pending, the flags of
both entries are clear. The only registers that would load are entry_received and entry_complete of the newest
entry, when a MISS packet keeps arriving after its entry was freed, and the next lookup into that entry writes both
in its own cycle before packet control reads them. It stays a survivor of sign-off's check and is caught by the idle
clock check below.

**Partition 110, job accept of engine 1.** The scheduler gives a job only to an engine that showed job_ready without
job_valid in the cycle before, and input_full rises only on an accept, so job_valid never meets input_full. The
sign-off proof of this did not finish at the partition level, where every input is free.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - outcome
   * - top
     - 0, carry network of engine 0
     - caught by latency
   * - top
     - 13, TAG_FAIL count in the snapshot
     - stays, 4,096 packets are over the run time
   * - top
     - 20, core reset synchronizer
     - caught by power
   * - top
     - 103, fold term of the tag compare
     - stays, the tag always arrives before the sum
   * - partition
     - 0, keystream store clock enable
     - stays in sign-off's count, caught by the idle clock check
   * - partition
     - 9, context queue clock enable
     - stays in sign-off's count, caught by the idle clock check
   * - partition
     - 97, egress tag request
     - caught by power
   * - partition
     - 110, engine 1 accept
     - stays, job_valid never meets input_full

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top, all drawn mutants caught
     - 27 of 30 (90%), 2 proved equivalent
     - 29 of 30 (96.7%), 2 proved equivalent
   * - top, control mutants caught
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - partition, all drawn mutants caught
     - 28 of 30 (93.3%), 5 proved equivalent
     - 28 of 30 (93.3%), 5 proved equivalent
   * - partition, control mutants caught
     - 18 of 20 (90%), 2 proved equivalent
     - 19 of 20 (95%), 2 proved equivalent
   * - top bench, eleven runs, simulated time (us)
     - 159
     - 161
   * - top bench, eleven runs, wall time in the bench check (s)
     - 18.3
     - 19.3
   * - FIGURE latency_cycles
     - 73
     - 73

The wall times were taken while other checks shared the machine and vary by about a second between runs.

Idle clock check
----------------

Partition survivors 0 and 9 change nothing at the ports. They keep the clock of the keystream store or of the
context queue running while the unit is idle, which the specification's idle limit rules out (standard-cell power
with VDD_SW on and no traffic at most 15% of full load). The top testbench now checks that every gated clock stops
once the traffic has drained (f5863c8). In the workload, latency, alternate, rfc9001, misses and backpressure runs
each drain with VDD_SW on is followed by 49 idle cycles, and the latency run waits these instead of its 20 between
packets. With IDLE_CLOCK_CHECK defined, a monitor bound into every clock gate cell counts the edges of its gated
clock from 16 to 48 cycles after the egress took the last word, and the run fails with an $error naming each gate
that had an edge. The 19 gates checked are those of the four engines, Poly1305, the parser, the egress, the
keystream store and the context queue in the partition, and of the counters and the nine context SRAMs at the top.
The domain gate of VDD_SW is left out, because it runs whenever the partition is on.

The settling time comes from the write-back of the state word, which is the last work after a packet leaves. The
context store reads, compares and writes the word, and its SRAM clocks stop 4 cycles after the last egress word,
the counters' after 3 and the egress's after 2. A trace of all 20 gates through the eleven runs, by a monitor that
was not kept, showed every unit gate stopped within 4 cycles of each drain that no traffic or APB access followed
at once. The check starts at 16 cycles, four times that.

Sign-off's bench may not reach inside the design, and its design check failed on the first version, which bound the
monitors unconditionally::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/naiad_qpe_tb.sv:1524 bind ICGx1_ASAP7_75t_R

The monitors are therefore built only with the define, which ``make check-idle-clocks`` gives to the simulator for
the six runs on RTL (b99a681). Sign-off's bench, gate-level and mutant runs build the bench without it and idle for
the same cycles unchecked. Its gate-level runs could not use the monitors in any case, because they flatten the
netlist of the level under test into plain logic with no clock gate cell left to bind to.

Both survivors were built by hand in copies of the RTL in the build folder, with the mutated term replaced by
``1'b1``, and the bench was built in Verilator with sign-off's options and ``-DIDLE_CLOCK_CHECK``. Each mutant
fails the six runs with the check and passes the other five. The unchanged RTL passes all eleven::

   [5636000] %Error: naiad_qpe_tb.sv:602: Assertion failed in naiad_qpe_tb.check_clocks_stop: latency: gated clock still running 16 to 48 cycles after the traffic drained at naiad_qpe_tb.dut.u_sw.u_ks_store.u_clock_gate.u_icg (32 edges)
   [5636000] %Error: naiad_qpe_tb.sv:602: Assertion failed in naiad_qpe_tb.check_clocks_stop: latency: gated clock still running 16 to 48 cycles after the traffic drained at naiad_qpe_tb.dut.u_sw.u_ctx_queue.u_clock_gate.u_icg (32 edges)

``make check-idle-clocks`` with RTL_FILES on the same copies fails all six runs in the simulator with the same
message and passes them on the unchanged RTL. The bench's two guards were seen to fail once each, on a copy without
the bind (``idle clock check: no clock gate cell found in the design``) and on one with the monitors' source clock
tied low (``idle clock check: no source clock edge at ...``). The third guard, which needs pm_sw_off_ack at 0 when
the window opens, was not seen to fail.

Sign-off's mutant check (lock, design, bench and mutants, four jobs) was run again at both levels on f5863c8, in
build/signoff/mutants_sw (665 s) and build/signoff/mutants_qpe (574 s). It draws the same mutants and leaves the same
survivors, because its bench is built without the define.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - partition, all drawn mutants caught
     - 28 of 30 (93.3%), 5 proved equivalent
     - 28 of 30 (93.3%), 5 proved equivalent
   * - partition, control mutants caught
     - 19 of 20 (95%), 2 proved equivalent
     - 19 of 20 (95%), 2 proved equivalent
   * - top, all drawn mutants caught
     - 29 of 30 (96.7%), 2 proved equivalent
     - 29 of 30 (96.7%), 2 proved equivalent
   * - top, control mutants caught
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - survivors
     - partition 0, 9, 110; top 13, 103
     - the same
   * - partition 0 and 9 under the idle clock check
     - not checked
     - each fails 6 of 11 runs
   * - top bench, eleven runs, simulated time (us)
     - 161
     - 161.6 (526 idle cycles more)
   * - top bench, eleven runs, wall time in the bench check (s)
     - 19.3
     - 19.0 at the top, 21.7 at the partition
   * - FIGURE latency_cycles
     - 73
     - 73

Top 13 and 103 and partition 110 are not reached. None of them is in a clock enable, and the check sees nothing
but gated clock edges after a drain. They were not simulated with it.

Not checked
-----------

The survivors were rebuilt by hand from the check's descriptions for the trials above, so a trial mutant may differ
from the check's in detail. The reasons given for the four that stay are arguments from the RTL and from the trials,
not proofs. The coverage and gate-level checks were not run again, nor after the idle tails were added. The idle
clock check has run only on RTL.

Release 1.1 RTL
---------------

The RTL of release 1.1 (commit de5b218, with the keystream store, egress, context queue, packet control, scheduler
and Poly1305 changes) was run through sign-off's lock, design, bench, coverage and mutants checks at both levels
(runs fn_sw and fn_qpe, six jobs). Both passed their bars, the bench and its cases unchanged::

   sw    PASS  coverage     4 of 4 items passed
   sw    PASS  mutants      2 of 2 items passed
   top   PASS  coverage     6 of 6 items passed
   top   PASS  mutants      2 of 2 items passed
   sw    survivor 1 (all): rtl/qpe_ks_store.sv:66: u_ks_store.keys_waiting[0] inverted in 'keys_waiting != 2'd0', in the logic of u_ks_store.clock_enable
   sw    survivor 14 (all): rtl/qpe_clock_gate.sv:8: u_engine[0].u_chacha.u_clock_gate.clk inverted at pin CLK of u_tx.g_info[0].u_header_gate.u_icg
   sw    survivor 101 (control): rtl/qpe_poly1305.sv:99: u_poly.msg_valid stuck at 1 in 'key_valid || next_s_full || msg_valid', in the logic of u_poly.clock_enable
   top   survivor 13 (all): rtl/qpe_counters.sv:84: bit 12 of 'count[1]' stuck at 0, in the logic of u_counters.snapshot_counts
   top   survivor 91 (control): rtl/qpe_poly1305.sv:99: 'key_valid || next_s_full' stuck at 1 in 'key_valid || next_s_full || msg_valid', in the logic of u_sw.u_poly.clock_enable

The top testbench is locked while release 1.1 is made, so no survivor got a new case in it. Each stays listed here.

**Partition 1, clock enable of the keystream store.** keys_waiting only counts Poly1305 keys that wait in their
engines, and while one waits, out_valid of that engine is high too, so the inverted bit changes the enable only in
cycles where no register of the store would load. The mutant only costs clock power. Rebuilt by hand in a copy of
the RTL, it was caught by the idle clock check (``make check-idle-clocks``) in the workload and latency runs::

   ERROR: tb/naiad_qpe_tb.sv:602: workload: gated clock still running 16 to 48 cycles after the traffic drained at naiad_qpe_tb.dut.u_sw.u_ks_store.u_clock_gate.u_icg (32 edges)

**Partition 101 and top 91, clock enable of Poly1305.** A stuck enable keeps the unit's clock running and changes
no register, so only power sees it. Rebuilt by hand with the enable held at 1, it was caught by the idle clock check
in the same runs, at naiad_qpe_tb.dut.u_sw.u_poly.u_clock_gate.u_icg.

**Partition 14, clock of the first packet-information header gate.** The inverted clock makes the gate and the
header registers of entry 0 load on the falling edge. Their data come from packet control's registers, which hold
for the whole cycle, so the RTL loads the same values half a cycle later, and only timing analysis of a netlist
would see the half-cycle path. It needs a test that no zero-delay simulation gives, and it stays.

**Top 13, TAG_FAIL count in the snapshot.** As before: the bit is seen only after 4,096 TAG_FAIL packets, more than
one run's time.

Own tests for two survivors of release 1.1
------------------------------------------

The locked top testbench cannot take new cases, so partition 14 and top 13 got tests of their own beside it. Neither
changes the bench, the RTL or sign-off's mutant check, which draws the same mutants and still counts both as
survivors.

**Top 13: unit bench of the counters.** tb/unit/qpe_counters_tb.sv drives each of the four status counters past
65,536 counted packets (75,871, 72,450, 69,167 and 66,015 at seed 1), with words that are not packet ends,
handshakes that do not complete, packet ends of the uncounted statuses 4 to 7 and idle gaps in between, and compares
all four counts of a snapshot with its own after each gap (602 snapshots in 341,820 cycles), including 64 snapshots
taken with a packet end still in flight. It also holds the gate open for 40 cycles without traffic. It runs in
tb/unit/run.sh, so in CI's unit-bench step, in under a second after its build. On the RTL it passes::

   qpe_counters_tb: 341820 cycles, counted 75871 72450 69167 66015, 54198 words not counted, 602 snapshots
   qpe_counters_tb: PASS

Survivor 13, rebuilt by hand in a copy of rtl/qpe_counters.sv with bit 12 of count[1] cleared on its way into
snapshot_counts, fails it at the first snapshot past 4,096 TAG_FAIL packets::

   ERROR: status 1 phase: count of status 1 is 277 (00000115), expected 4373 (00001115)
   qpe_counters_tb: FAIL, 251 errors

**Partition 14: clock phase check.** tests/clock_phase/clock_phase_check.sv is bound into every clock gate cell
beside the unchanged top testbench (``make check-clock-phase``, on RTL, in CI's unit-bench step). Every gate is fed
from clk_core, so each rising edge of a gated clock must come while clk_core is 1; a gate fed from an inverted clock
rises while it is 0. The check runs ten of the bench's eleven runs; resets is left out because it drives test_mode,
which gives the gates scan_clk. On the RTL every run passes, with every one of the 72 gates clocked in each run
(the counts include the edges during reset, when every gate is open)::

   clock_phase workload: clock phase: PASS: 156645 gated clock edges in 72 of 72 gates, each with clk_core
   clock_phase latency: clock phase: PASS: 19640 gated clock edges in 72 of 72 gates, each with clk_core
   clock_phase power: clock phase: PASS: 45206 gated clock edges in 72 of 72 gates, each with clk_core

Survivor 14, rebuilt by hand in a copy of the RTL with the clock pin of u_tx.g_info[0].u_header_gate fed from
~clk, fails the latency and workload runs (the two tried)::

   clock phase: ERROR: gated clock rose while clk_core was 0 at naiad_qpe_tb.dut.u_sw.u_tx.g_info[0].u_header_gate.u_icg.u_clock_phase, time 5419932
   clock phase: FAIL: 2 of 19638 gated clock edges out of phase with clk_core, at naiad_qpe_tb.dut.u_sw.u_tx.g_info[0].u_header_gate.u_icg.u_clock_phase

Built without the monitor file (a copy with the bind line removed), the latency run prints no clock phase line and
the check fails on its missing pass line. Like the idle clock check, it binds to the clock gate cells, which
sign-off's bench may not do, and it runs on RTL only.

With these, every survivor of release 1.1's RTL is caught by a test of the project: partition 1 and 101 and top 91
by the idle clock check, partition 14 by the clock phase check, top 13 by the counters' unit bench. Sign-off's
mutant figures do not change, since its bench contains none of them. The mutants were rebuilt from the check's
descriptions and may differ from the check's in detail.
