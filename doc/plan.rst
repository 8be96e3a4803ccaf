Naiad-QPE design plan
=====================

Naiad-QPE removes QUIC short-header packet protection on the receive side of one 25 Gb/s slice of a DPU. Packets
arrive on a 32-bit AXI4-Stream, are looked up in a table of 256 connection contexts, have header protection removed,
their packet number recovered and their payload decrypted with ChaCha20, and leave on a second 32-bit stream after
the Poly1305 tag has been checked. The block is built in ASAP7 at 875 MHz. Its crypto datapath sits on a switched
supply (VDD_SW) and its contexts, APB port and power sequencer on an always-on supply (VDD_AO). What is seen at the
ports and registers is specified in the interface specification (doc/interface.rst). The requirements are those of
the Naiad-QPE block implementation specification.

Levels and supplies
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - supply
     - contents
   * - top
     - naiad_qpe
     - VDD_AO
     - APB slave and registers, context store with nine SRAMs, power sequencer, clamps, clock and test muxes, reset
       synchronizers, packet counters, partition instance u_sw
   * - partition
     - naiad_sw
     - VDD_SW
     - parser, packet buffer with two SRAMs, context queue, packet control, engine scheduler, ChaCha20 engines,
       keystream store, Poly1305, egress

Both rails are 0.7 V at the typical corner, so no level shifters are needed, and VSS is shared. The UPF
(upf/naiad_qpe.upf) describes the domains PD_AO and PD_SW and the clamps on every output of u_sw. The clamps are
ordinary AND and OR cells in the top (qpe_iso_cell), enabled by (iso_en OR the core reset) AND NOT test_mode, where
iso_en is a register of the sequencer. The core reset in this enable comes from the plain synchronizer of Resets, so
the clamps in front of the context store close at a clk_core edge. The ingress ready clamp and the egress clamps take
the output of a reset synchronizer of their own instead, which falls as soon as rst_core_n is asserted, and the egress
clamps take iso_en from a second copy of that register in the east strip, which has the same next state and so always
equals iso_en. test_mode overrides them because the
sequencer's registers shift with the rest in test mode, and the tester keeps VDD_SW on.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - cycles
     - function
   * - parser
     - qpe_rx_parse
     - one word a cycle
     - checks form and fixed bits, hashes the ID (bytes 1 to 8) to the index, sends the lookup, captures the
       sample (bytes 13 to 28) and writes every word into the packet buffer
   * - context read
     - qpe_ctx_store (top), qpe_ctx_queue
     - 2
     - reads the nine SRAMs at the index in one cycle and registers the context in the front stage of a
       three-stage context queue, one packet in each stage (Storage and size by unit)
   * - header-protection mask
     - qpe_chacha
     - 44
     - one block with the header-protection key, counter from sample bytes 0 to 3, nonce from bytes 4 to 15
   * - packet control
     - qpe_pkt_ctrl
     - about 4
     - unmasks the first byte and packet number, recovers the 62-bit number, selects the key slot by the phase bit,
       forms the nonce and issues the Poly1305 key job (counter 0) and keystream jobs (counters 1 to n)
   * - engines
     - qpe_chacha, NUM_ENGINES = 4
     - 44 a block
     - one to load, 40 for 20 rounds (half a quarter round a cycle in four units), two for the final addition, one
       to hand over
   * - keystream store
     - qpe_ks_store
     -
     - two 512-bit slots, which take finished blocks from the engines in issue order until the egress has read
       them
   * - packet buffer
     - qpe_pkt_buffer
     -
     - 2 KB circular buffer of 512 words in two 128x64 1R1W SRAMs
   * - egress
     - qpe_tx
     - one word a cycle
     - substitutes the unmasked header bytes, XORs the payload with keystream, drops the tag and writes the status
       into tuser on the last word
   * - Poly1305
     - qpe_poly1305
     - 4 a 16-byte block
     - taps the read path after the header substitution and before the XOR, compares the tag and sends the
       write-back on a pass

A packet leaves the context queue's back stage when its last job is issued, so the next lookup does not wait for
the previous packet's last block. The packet information needed for the write-back (index, stored ID, packet number and
phase) is held separately until the write-back has been accepted or cancelled. Every engine keeps its job's key,
counter and nonce in its own 384-bit input register until the final addition.

Trial synthesis showed that the Poly1305 loop does not close with one 32-bit limb a cycle (runs/cores_trial_synthesis.rst).
The core now splits h + m into three 44-bit digits and multiplies one digit a cycle by r times 2^(44k) mod p into a
carry-save sum whose bits above 130 are folded back times five, as the ChaCha20-Poly1305 hardware notes give in
section Modulo 2^130-5. Each digit is resolved from the carry-save form in the cycle before its multiply, so no cycle
holds a carry of more than 44 bits. The multiples r times 2^44 and r times 2^88 mod p are formed from the running
message's r in the cycle before their digit, and the tag is checked one digit a cycle while the next message runs. A
message of n blocks takes 4n cycles, so a 256-byte payload takes 72. Back to back, a message of one block takes 5,
because the key buffer frees only when the check before it is done.

Throughput and latency
----------------------

At the smallest payload that must run at line rate (256 bytes) with a two-byte packet number, a packet is 283 bytes
or 71 words. At 25 Gb/s a packet arrives every 2,264 bits / 25 Gb/s = 90.6 ns, which is 79.2 cycles at 875 MHz. With
packet numbers of one to four bytes it is 282 to 285 bytes, and 79.0 to 79.8 cycles. A 257-byte payload with a
one-byte packet number is also 283 bytes, but needs a fifth keystream block and a seventeenth ciphertext block, so it
is the tightest case.

.. list-table::
   :header-rows: 1

   * - resource
     - work for one packet
     - cycles at 256 bytes
     - cycles at 257 bytes
   * - engines (4)
     - 6 or 7 blocks (mask, Poly1305 key, 4 or 5 keystream) of 44 cycles
     - 264 / 4 = 66
     - 308 / 4 = 77
   * - Poly1305
     - 18 or 19 blocks (header, 16 or 17 of ciphertext, lengths) of 4 cycles
     - 72
     - 76
   * - ingress
     - 71 words
     - 71
     - 71

Poly1305's tag step must overlap the next packet's first block to keep 4 cycles a block. Poly1305 takes one 32-bit
limb a cycle, so the egress's message generator must hand it a limb in every cycle, from the header block through
the padding and the length block and on into the next packet's header block. One idle cycle at each of those four
changes would make 80 cycles a packet at 257 bytes, under 25 Gb/s.

The engines' 44 cycles a block leave out the cycles in which a finished keystream block waits in its engine for a
slot (Keystream store). At 257 bytes with one-byte packet numbers the engines have 4 x 79.2 - 308 = 9 engine cycles
a packet to spare, and a long run there measured 78.0 cycles a packet (probe in runs/throughput_257_mend.rst), so
the waits take about one of the 2.2 cycles of margin. With three engines the engines need 88 cycles at 256 bytes
and hold 25 Gb/s at every length only from 708-byte payloads. With five they need 53, and Poly1305 then sets the
limit, which holds from 146 bytes. A context queue of one entry would hold each lookup until the previous packet's
last job, about 95 cycles a packet or 20.9 Gb/s.

The uncontended latency from the first header word to the first plaintext word is about 110 cycles against the limit
of 200: the sample is complete at cycle 8, the context at 10, the mask at about 54, the packet number and nonce by 58,
the Poly1305 key and first keystream block by 102, and the first word leaves at about 110.

Memories
--------

.. list-table::
   :header-rows: 1

   * - SRAM
     - size (um)
     - count
     - level
     - contents
   * - fakeram_256x128
     - 16.72 x 84
     - 8
     - top
     - words 0 to 7: packet key slot 0, slot 1, header-protection key, IV slot 0 with ID bytes 0 to 3, IV slot 1 with
       ID bytes 4 to 7
   * - fakeram_256x64
     - 16.72 x 42
     - 1
     - top
     - word 8: largest packet number (62 bits), key phase, valid
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 2
     - partition
     - packet buffer

The context store serves lookups, write-backs and APB commands. Lookups read all nine SRAMs in one cycle and take
priority, so an engine access in the same cycle waits. The SRAM wrappers (qpe_sram_256x128, qpe_sram_256x64,
qpe_sram_128x64) stand between the RTL and the macros. The kit's behavioural models have ports that differ from the
LEF or OR their writes, so the project keeps its own simulation models in sim/. The SRAM clocks are gated when no
access is pending. The SRAM timing views are typical only, so every figure that rests on them is an estimate. The
clock-to-output of 218 ps is budgeted at about 320 ps at SS and 157 ps at FF, the kit's cell ratios, which leaves
about 420 ps for the context read path into the context queue.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - clocks
   * - clk_core
     - 1,142.8 ps (875 MHz)
     - all logic but the APB registers, and the SRAMs
   * - pclk
     - 10 ns
     - APB slave and registers
   * - scan_clk
     - 10 ns
     - every scan flop, in shift only

The three clocks are asynchronous. A test clock mux at the roots of clk_core and pclk selects scan_clk while test_mode
is 1. The partition's clock comes from clk_core through the domain clock gate u_sw_clock_gate, which is off while
VDD_SW is down. Each engine, Poly1305, the parser, the context queue, the keystream store and the egress have their
own clock gate, and so do the context SRAMs and the counters in the top. Every gate's test enable is scan_en. While a
domain's reset is asserted every gate inside it is forced on, so that the synchronous reset reaches every register.
The domain clock gate is the exception, because it must stay off while the partition is unpowered.

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
     - use
   * - func
     - 0
     - 0
     - clk_core, pclk
     - normal operation
   * - sw_off
     - 0
     - 0
     - clk_core, pclk
     - VDD_SW off, iso_en 1 by case analysis, nothing in u_sw timed
   * - shift
     - 1
     - free
     - scan_clk
     - scan shift at 100 MHz

Chains 0 to 11 lie in VDD_SW and 12 to 15 in VDD_AO, and no chain crosses a supply.

Resets
------

Each reset may be asserted at any time and is released through a two-stage synchronizer. No flop other than the
reset synchronizers (qpe_reset_sync) has an asynchronous reset, because no ASAP7 scan flop has one. Those
synchronizers fall as soon as their reset is asserted and feed only the pclk registers and the clamps of
s_axis_tready and the egress, which must close at once. Every other register of the top takes rst_core_n through a
plain two-stage synchronizer (u_core_reset_sync, qpe_sync), which asserts two clk_core edges after rst_core_n falls
and releases two edges after it rises, like the reset synchronizers. The reset therefore reaches the context SRAMs'
address, enables and data, and their clock-gate enables, only at a clk_core edge, so an SRAM never sees its inputs
change at a time unrelated to its clock. The partition's reset comes from the sequencer's register. The clk_core
copies of CTRL and RST_HOLD take presetn through a plain two-stage synchronizer of their own (u_preset_core_sync), and
not rst_core_n.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect of this reset alone
   * - rst_core_n
     - 4 clk_core cycles, clk_core running
     - resets the sequencer, the context store control, the counters and the clk_core side of the APB crossing.
       The partition is reset through the sequencer, so packets in flight are lost and a packet being sent is cut
       short without tlast. Contexts and the clk_core copies of CTRL and RST_HOLD are kept, so the start after the
       reset holds the partition reset for RST_HOLD cycles and gating follows CTRL. A command whose request is
       still raised is carried out again.
   * - presetn
     - 4 pclk cycles, pclk running
     - resets the APB registers, their clk_core copies of CTRL and RST_HOLD (with clk_core running) and the pclk
       side of the crossing. A command already taken completes in clk_core but is not reported. Packet traffic and
       contexts are not affected.
   * - sw_rst_n (partition)
     - RST_HOLD clk_core cycles, at least 8 whatever value the sequencer is given
     - asserted by the sequencer at power-down, power-up and after rst_core_n. The minimum covers the reset
       register, the partition's reset pipeline and the clock-gate latch.

Power sequence
--------------

The sequencer (qpe_pwr_seq) answers the power manager's four-phase handshake on clk_core.

.. list-table::
   :header-rows: 1

   * - state
     - iso_en
     - sw_rst_n
     - domain clock
     - pm_sw_off_ack
     - left when
   * - RUN
     - 0
     - 1
     - on
     - 0
     - pm_sw_off_req rises (stop_request is set)
   * - DRAIN
     - 0
     - 1
     - on
     - 0
     - stop_request has reached the parser and the partition reports idle (no packet in the parser, queues,
       buffer or egress, no write-back offered)
   * - CLAMP
     - 1
     - 0
     - on
     - 0
     - a few cycles of clocked reset have passed
   * - OFF
     - 1
     - 0
     - off
     - 1
     - pm_sw_off_req falls
   * - HOLD
     - 1
     - 0
     - on
     - 1
     - RST_HOLD cycles (at least 8) have passed
   * - UNCLAMP
     - 0
     - 0
     - on
     - 1
     - 2 cycles
   * - RELEASE
     - 0
     - 1
     - on
     - 0
     - 4 cycles, after which cancels are sent to the partition again

In DRAIN the parser stops at the next packet boundary and every packet already taken leaves the egress, so the
acknowledge waits as long as the egress is held back. The clamps are released in UNCLAMP while sw_rst_n is still
asserted. At that time every control output of the partition (s_axis_tready, lookup_valid, writeback_valid,
cancel_done, m_axis_tvalid) is at its idle reset value, so no ingress word is taken before the sender sees
s_axis_tready high and no lookup is lost behind a clamp.

After rst_core_n the sequencer starts in OFF with the clamps enabled, sw_rst_n asserted, the domain clock off and
pm_sw_off_ack high. If pm_sw_off_req is high it stays there, so a core reset while VDD_SW is unpowered never opens
the clamps or starts the clock. If pm_sw_off_req is low it goes through HOLD, UNCLAMP and RELEASE as in a power-up. The
force-on rule for clock gates does not apply to the domain clock gate, which follows the sequencer alone.

Context state
-------------

The state word of a context (largest packet number, key phase, valid) is written only by the context store's
serial read-modify-write engine, which carries out write-backs, CLEAR_VALID and SET_VALID one at a time. A lookup in
the same cycle as an engine access goes first. The engine registers the words it has read in the cycle after the
read, because a lookup in that cycle replaces the SRAM outputs.

.. list-table::
   :header-rows: 1

   * - rule
     - fault caught without it
   * - A write-back changes the state only while valid is set and words 6 and 7 hold the ID that the packet was
       looked up with. It raises the largest number and takes the packet's phase only when the number rises.
     - a write-back issued before a reinstall revives the cleared context (messages 2)
   * - CLEAR_VALID reads the state and writes it back with valid clear. Only after that write does it send
       cancel_valid with the index to the partition, which marks every packet of that index in its context queue
       and packet information so that it sends no write-back. The command completes on cancel_done.
     - a write-back of the old connection reaches a new connection with the same ID (messages 1 and 3, pipeline
       1 and 3)
   * - The partition raises cancel_done only when it offers no write-back that the store has not yet taken, and
       it may withdraw such an offer instead. A write-back that the store has taken is carried out before the
       next command.
     - the same, through a write-back offered just before the cancel (messages 5)
   * - The store keeps carrying out write-backs while CLEAR_VALID waits for cancel_done.
     - deadlock, the partition waiting for the store and the store for cancel_done (messages 8)
   * - A CLEAR_VALID that waits completes when the clamps are enabled or the partition reset is asserted in any
       cycle after its state write. A cancel that meets them is lost with the packets it was meant for.
     - CLEAR_VALID never completes after a power-down or power-up that meets the cancel (messages 7, pipeline 7)
   * - CLEAR_VALID keeps the largest number and phase that its own read returned, never a copy taken earlier.
     - a write-back carried out between the copy and the write is lost (pipeline 4)
   * - SET_VALID writes the state only while valid is clear.
     - a SET_VALID carried out again after rst_core_n undoes write-backs, so the largest number decreases
       (messages 4, pipeline 6)
   * - Every acknowledge of the APB crossing answers the request that it belongs to. A command carried out again
       after rst_core_n, or taken before presetn, cannot complete a later request.
     - an old command's acknowledge completes a new command that was never carried out (pipeline 8)
   * - Software installs a new key only in the slot that the phase bit does not select, and only after the phase
       bit has moved to the slot of its previous key install.
     - a packet of the installed connection reads a key that is half old and half new (messages 6)

Words 6 and 7 hold the IV of a slot together with half of the connection ID, so a key update writes them with the ID
bytes unchanged. With the cancel in place the ID comparison is not needed by any property of the models (the message
model still passes with it removed). It is kept as a second guard, at no cost in SRAM cycles, because words 6 and 7
are read in the same cycle as the state word.

Model checking
~~~~~~~~~~~~~~

Two Murphi models in model/ check the rules above with the model checker Rumur. ``make model`` runs both outside CI
(``model/model.mk``, five minutes at most for each run, eight threads). Each model first runs as written and must
pass, then once with each fault of its list injected through its FAULT constant, and every fault must be reported.
The faults are numbered as in the FAULT tests of each model file and named in the rules above and in the table of
the pipeline model below.

The message model treats every message as atomic and delivers write-backs in any order. The pipeline model follows
release 1.1's context queue (Storage and size by unit) one clk_core cycle at a time. A packet takes its
packet-information entry at lookup, in packet order, and its context is registered in the front stage two cycles
later, where the ID check is made in the first cycle. A miss leaves the front stage at the end of that cycle and
keeps only its entry. A hit raises the mask request at the end of a cycle in which the middle stage is free or forms
its nonce, and moves to the middle stage when an engine is granted to it. While the request is
raised no other job is granted. The nonce moves the packet to the back stage, which must be empty at the start of
that cycle, and the last job issue leaves only its entry. Entries wait in packet order for their tag results and
then offer their write-backs. The cancel marks the entry of every packet whose lookup has read the SRAMs, in
whichever stage it is. The model leaves free the cycles in which an engine frees, a mask returns and a tag result arrives, so it
checks every order of these events that the stages allow.

.. list-table::
   :header-rows: 1

   * - model
     - scope
     - states
     - time
   * - ctx_messages.m
     - one index, two connection IDs, two packets in flight, packet numbers 0 to 3, two key slots of three words,
       two software operations (reinstall or key update), power-down, power-up and rst_core_n, every message atomic
       and write-backs in any order
     - 318,926
     - 1 s
   * - ctx_pipeline.m
     - one index and connection ID, packet numbers 0 to 2 of each connection, two key slots of two words, one
       software operation (a reinstall with the same ID, or a key update), every clk_core cycle of the lookup
       (address, SRAM read, response register), the front, middle and back stages, four packet-information entries,
       the write-back offer, the engine's read, hold and write with lookup priority, the cancel and cancel_done
       registers, the APB request and acknowledge with their synchronizers, the sequencer, rst_core_n and presetn
     - 3,411,814
     - about 130 s

Both check that the stored largest number never decreases while valid is set, that no write-back reaches a
connection installed after its lookup (same ID included), that no update is lost, that a packet of the installed
connection reads only a key whose words come from one install, that every command (CLEAR_VALID included) completes
from every reachable state, with or without VDD_SW, and that the packets drain. The message model also flags every
message that its receiver does not expect. The pipeline model adds order: write-backs are carried out in packet
order, and every acknowledge answers its own request. It also counts the states in which the cancel reaches an
unmarked packet of the installed connection in the front, middle and back stage, and fails if any of the three is
never reached.

The pipeline model checks two rules of the context queue that release 1.0 did not have.

.. list-table::
   :header-rows: 1

   * - rule
     - fault caught without it
   * - The cancel marks the entry of a packet in the front stage, from the cycle after its lookup, as well as the
       entries of packets in the middle and back stages and at the egress.
     - a hit waiting in the front stage for the middle stage or an engine is not marked, and its write-back reaches
       the connection reinstalled with the same ID (pipeline 9)
   * - The mask request is raised only when the middle stage is free or frees in that cycle.
     - with a packet in each stage, the request blocks the back stage's last job, the back stage blocks the nonce and
       the middle stage blocks the mask job, so the packets never drain (pipeline 10)

In the pipeline model an offered write-back is always taken within a few cycles, ahead of the next command, so the
cancel_done rule is not needed there (the fault is not reported). It is kept because the timing of commands against
write-backs in the context store is a choice of the RTL, not of the interface.

Three points of timing that the plan leaves open are fixed in the model as follows. A lookup is issued only when the
front stage was already empty at the start of the cycle, and the nonce only when the back stage was. The mask request
also waits for a free entry, although the front packet took its own at lookup, so with four packets in flight the
mask job waits for the oldest packet to leave the egress. None of the three adds a deadlock.

The pipeline model leaves out the following. Each run has one software operation and a reinstall keeps the
connection ID, so a reinstall with another ID and sequences of two operations (a key update before or after a
reinstall, two key updates) are checked only by the message model. With both of these the model grew to about 8.4
million states, and its liveness proof had settled about a quarter of its constraints after two and a half minutes. Each connection sends
two packets, so at most four packets are in flight and the four entries never run out before the sender does. The
engines, the keystream slots and the issue limit of five blocks are not modelled, so the model says nothing about
throughput, and the order of jobs within the back stage is not checked. The packet number and phase travel with the
packet from its lookup, so the model does not check that packet control writes them into the right entry at the
nonce. With one index, an engine that used SRAM outputs replaced by a lookup of another index would go unseen, which
is why the hold register rule above is stated. The sequencer's power-up and power-down steps take one cycle each.
The APB side raises its requests at any time, but software writes the next command only after the clk_core side has
seen the previous request fall. That rests on clk_core running at least eight times faster than pclk, since an APB
write takes at least two pclk cycles. The model checks a crossing whose acknowledge carries the tag of its request.
The APB block instead holds each request until the clk_core side reports idle, which relies on the same clock ratio
and on the length of presetn, so it is covered by the testbench and not by the model. The cancel must cover every
packet of the index that the RTL holds, which the testbench checks.

Each fault that a model reports is turned into a testbench case.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - from
   * - reinstall
     - A packet of connection A is looked up and held under egress back-pressure. Software clears valid, installs
       connection B with the same ID and largest number 0, then releases the egress. A's packet leaves with PASS,
       B's packets with one-byte numbers pass, and word 8 holds B's largest number.
     - messages 1, 3, pipeline 1
   * - reinstall
     - CLEAR_VALID is started in each cycle of a window of about 30 cycles around the tag result of A's last
       packet, with B installed as above after every start. No B packet fails.
     - messages 5, 8
   * - apbtraffic
     - CLEAR_VALID is issued while minimum-length packets of the index arrive back to back, so that lookups stall
       the engine. Packets looked up after the state write leave as MISS, those before leave as PASS and change
       nothing, and busy falls.
     - pipeline 3
   * - apbtraffic
     - A packet passes just before CLEAR_VALID. READ of word 8 after the command shows that packet's number with
       valid clear.
     - pipeline 4
   * - apbtraffic
     - SET_VALID is issued twice at a valid context with different numbers. READ of word 8 shows the first.
     - messages 4, pipeline 6
   * - keyupdate
     - The next key is written in slot 1, the peer switches to phase 1, and the next key for slot 0 is written only
       after word 8 shows phase 1. Every packet passes. Writing slot 1 while phase-1 packets arrive gives TAG_FAIL
       for some, which the interface specification allows.
     - messages 6
   * - power
     - CLEAR_VALID is issued while a power-down drains, while VDD_SW is off, and in every cycle of the partition
       reset hold at power-up. busy falls each time.
     - messages 7, pipeline 7
   * - resets
     - presetn is asserted in each cycle of a WRITE, a CLEAR_VALID and a SET_VALID, and a WRITE of another word
       follows. READ shows that word written and CTX_STATUS.busy falls only after it.
     - pipeline 8
   * - resets
     - rst_core_n is pulsed while the acknowledge of a WRITE crosses to pclk, and a WRITE of another word follows.
       READ shows both words.
     - pipeline 8
   * - reinstall, in make check-pipeline-cases
     - Egress back-pressure holds a lone packet of connection A in the front, the middle and the back stage in
       turn, and once A packets in all three stages, while CLEAR_VALID and a reinstall of B with the same ID are
       carried out. The A packets leave with PASS and change nothing, word 8 holds B's largest number, and B's
       packets pass. The testbench cannot start a command at a chosen cycle, so the stages are held rather than
       met on the timeline at line rate.
     - pipeline 9
   * - reinstall and backpressure, in make check-pipeline-cases
     - 256-byte packets at the 79-cycle spacing with m_axis_tready low for about 580 and 660 cycles with all three
       stages full, then high, and 256-byte packets against random m_axis_tready. Every packet leaves and passes.
       The testbench has no m_axis_tready that toggles every cycle, and its power run takes no packet after the
       power-down request, so a power-down after a stall with all three stages full is not run.
     - pipeline 10

Floorplan
---------

The die is twice as wide as high, with a starting utilization of 54% counting standard cells and SRAMs over the core.
The outline is computed from both synthesized netlists, with every flop taken at the size of its scan twin
(flow/scripts/floorplan_size.tcl), so it follows the RTL. Release 1.0's outline was derived from the netlists of the
RTL frozen at 41bf01a. Release 1.1's is derived in the same way from the netlists of its smaller partition (Storage
and size by unit), whose RTL freeze is named in the README. The first plan's estimate (7,500 um2 of cells, a core of
about 272 x 136 um) did not hold for either.

.. list-table:: Areas at synthesis (um2)
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - partition cells
     - 14,221
     - 10,561
   * - packet buffer SRAMs, 2 x 8.36 x 33.6 um
     - 562
     - 562
   * - top cells
     - 721
     - 723
   * - context SRAMs, 8 x 16.72 x 84 um and 16.72 x 42 um
     - 11,938
     - 11,938
   * - total
     - 27,442
     - 23,784

At 54% the core of release 1.1 needs A = 44,044 um2. With a margin m of 6.48 um on every side (24 rows, which hold
the supply ring) and a die twice as wide as high, the core is h high and 2h + 2m wide, so
h = (-2m + sqrt(4m^2 + 8A)) / 4 = 145.2 um, rounded up to whole rows. The die is 316.44 x 158.22 um (50,067 um2,
release 1.0 338.58 x 169.29 um) and the core 303.48 x 145.26 um, and the die starts at 54.0%. The partition stands
on the core's south edge and stops below its north edge by a channel of the partition's row halo and eight rows of
VDD_AO cells (1.08 + 8 x 0.27 = 3.24 um), so it is 145.26 - 3.24 = 142.02 um high.

.. code-block:: text

    north: APB, pm_*, clk_core, rst_core_n, pclk, presetn
   +-------+------------------------------+--------------------------+--+
   | state | top logic: APB, context      | north channel, 3.24 um   |e |
   | SRAM  | store, sequencer, counters,  +--------------------------+a |
   |       | clock root                   | u_sw (VDD_SW)            |s |
   |       |                              | 133.11 x 142.02 um       |t |
   +-------+                              | context queue and parser |  |
  W|                                      | at the west edge,        |s |E
   +--------------------------------------+ engines in the middle,   |t |
   | south tier: four mirrored pairs of   | Poly1305 and egress at   |r |
   | 256x128, 84 um high, 151.0 um wide   | the east                 |i |
   |                                      |                          |p |
   +--------------------------------------+--------------------------+--+
    south: scan

A turned 256x128 has its pins on a horizontal edge. M4, on which the pins lie, runs horizontally and cannot leave
them there, and a via's landing lies inside the macro's M4 obstruction, so no pin of the two turned macros of an
earlier floorplan had an access point (534 pins, run route_both_levels). Every SRAM therefore stands upright: the
eight 256x128 macros in one south tier, the 256x64 above the westmost pair. The bank needs 151.0 um of the core's
width, so the partition takes the width that the bank, a 2 um gap and the east strip leave, and starts at 60.7%
utilization against the die's 54% (the top's own share starts at 50.3%). The partition routed at that density
with no overflow beyond free tracks and no router fault (run area_layout_first).

.. list-table:: Sizes and margins
   :header-rows: 1

   * - item
     - size (um)
     - reason
   * - partition
     - 133.11 x 142.02, at (159.552, 6.336)
     - the width the bank leaves and the core's height less the north channel; its origin is a multiple of 0.192 um,
       the common multiple of the M4 to M7 track pitches, so that its pins lie on the top's tracks, and it reaches
       0.144 um into the margin below the core
   * - north channel
     - 3.24 high
     - the partition's row halo and eight VDD_AO rows from the west region to the east strip, which hold the clock
       tree's branch to the strip and one VDD_AO and VSS pair of M6 straps
   * - east strip
     - 17.3 wide
     - egress clamps, their enable register, the egress reset synchronizer, the counters' egress sample registers
       and port buffers; wider than the 14 um that a row needs for a tap
   * - west region
     - 153.1 wide
     - core width less the partition and the east strip
   * - south tier
     - 151.0 x 84.0
     - four mirrored pairs, each 2 x 16.72 + 4.32 = 37.8 um
   * - state SRAM
     - 16.72 x 42.0
     - upright above the westmost pair, pins facing east towards the top's logic
   * - top logic north of the bank
     - 134.0 x 59.9
     - the band east of the state SRAM and north of the tier
   * - pin channel between mirrored SRAMs
     - 4.32
     - two halos, no rows

The SRAMs block only M1 to M4. Their read data leaves each macro's pin edge and runs to the partition's west edge,
where the context queue registers it. The 1,088 read nets are not buffered, because the SRAM's output delay stays
flat up to 500 fF, and the partition's south context pins follow the order of the SRAMs' read-data pins. Packets
enter at the west edge of the die and cross the top's logic as buffered wires. The egress clamps stand in the east
strip, with their own copy of the clamp-enable register, their reset synchronizer and the register stage that feeds
the event counters. The strip is a placement region until global placement has put its cells there, and is then
released, so that port and repair buffers may also stand in it (flow/scripts/naiad_qpe_strip_release.tcl).

The clock root stands on the north edge just west of the partition, so the strip's registers are reached east along
the north channel and south through the strip, which is no longer than the straight line that the tree builder
assumes. The tree is built over the channel's rows like the rest and needs no balancing of its own. The strip's
registers arrive within 22 ps of the mean arrival of the top's registers at SS, TT and FF (run strip_clock_channel).
The channel is too low for an M8 strap, so its rows are fed by the M6 pair along it, which the top's grid puts there
by moving its M6 straps by whole rows.

.. list-table:: Pins of the partition's west edge (142.02 um)
   :header-rows: 1

   * - band
     - pins
     - sites, M4 + M6
   * - context bits 1023:0, facing ctx0 to ctx7 of the south tier (1.0 to 102.3 um)
     - 1,024
     - 1,055 + 791
   * - context bits 1087:1024, level with the 256x64 SRAM (102.3 to 128.2 um)
     - 64
     - 269 + 202
   * - ingress, write-back, lookup, cancel, control, clock (128.2 to 140.7 um)
     - 203
     - 130 + 97

Pins stand two tracks apart (M4 at 48 nm, M6 at 64 nm); the sites are counted over each band's height, before the
supply straps take theirs. An ordered pin group must lie on one layer, and only M4 has no straps to break it, so the
band of the 1,024 read bits reaches 17 um above the tier. The pins are ordered by the SRAM bit that drives them and
then by SRAM, as the context store packs them (runs/context_pins_south_band.rst). The 24 scan pins are spread along
the edge, one band for each chain.

Power grid and IR drop
----------------------

The top grid uses M8 and M9 over the whole die. VDD_SW straps run only over u_sw, VDD_AO elsewhere, and VSS
everywhere. Bumps sit on a 50 um pitch, VDD_SW and VSS alternating over u_sw (six bumps) and VDD_AO and VSS
elsewhere. The partition's grid ends below the top's lowest crossing layer, where the top joins it, and every
always-on area (the east strip too) reaches VDD_AO bumps.

The first plan put full-load power at 24 mW: 22 mW on VDD_SW (18 mW of cells and 4 mW for the two buffer SRAMs)
and 2 mW on VDD_AO (context SRAMs read once a packet, store, APB and sequencer). The routed design draws 59.1 mW at
the workload, back-to-back 256-byte payloads, of which 56.2 mW is in the partition. Both figures are the sign-off
power check's at TT in mode func with the workload's activity (run signoff_release). The top's check counts the
partition as a macro with the power of its own run, so the VDD_AO rows below are the top's standard cells and the
rest of its macro power.

.. list-table:: Power at the workload (mW)
   :header-rows: 1

   * - rail and part
     - first plan
     - measured
   * - VDD_SW, clock network
     -
     - 7.98
   * - VDD_SW, registers
     -
     - 19.29
   * - VDD_SW, combinational cells
     -
     - 19.25
   * - VDD_SW, standard cells together
     - 18
     - 46.52
   * - VDD_SW, two packet buffer SRAMs
     - 4
     - 9.72, estimate
   * - VDD_SW, total
     - 22
     - 56.23
   * - VDD_AO, standard cells
     - 2, SRAMs included
     - 1.28
   * - VDD_AO, nine context SRAMs
     -
     - 1.60, estimate
   * - VDD_AO, total
     - 2
     - 2.88
   * - block
     - 24
     - 59.11

The SRAM rows rest on the fake SRAMs' Liberty and are estimates. It gives each packet buffer SRAM 4.86 mW at the
workload, against the specification's 2 mW for a smaller SRAM at one access per cycle, and each context SRAM
0.13 mW of leakage, which is most of their 1.60 mW. The partition's cells draw 46.5 mW against the 18 mW planned.
The partition holds 2.1 times its planned cells (Budgets and timing), and its clock network alone draws 8.0 mW.

Over the 18,904 um2 of u_sw, 56.2 mW is about 3.0 W/mm2, or 80 mA at 0.7 V, about 13 mA for each of the six VDD_SW
bumps. The idle limit of 15% of the full-load standard-cell power of both levels (47.80 mW) is 7.2 mW. The unit
clock gates leave idle power to the clock trunk up to the gates, the registers that must run and leakage, and the
idle window draws 3.49 mW, 7.3% (run signoff_release).

The limit of 3% static drop at 1.25 times the workload's power is 2.4% (16.8 mV) at the workload's power. The two
levels' drops add, so it is shared as 1.6% (11.2 mV) at the top and 0.8% (5.6 mV) in the partition. The project's
own script adds both levels' drops for each rail. At the measured power the sums times 1.25 are 2.324% on VSS,
2.149% on VDD_SW and 1.263% on VDD_AO (run signoff_release). They rest on the SRAM power above, so they are
estimates too.

Budgets and timing
------------------

The first plan gave each unit a cell budget. The table sets beside it the count of the synthesized netlists of the
RTL frozen at 41bf01a, whose totals are those of the sign-off size check (run signoff_release). Each unit's
count is the number of instances in the level's synthesized netlist whose name begins with the unit's instance path
(``u_engine[0].``, ``u_poly.`` and so on), which synthesis keeps when it flattens the hierarchy. Clock gates and
flops are included, the SRAM macros and u_sw are not. The rows "between the units" count the instances without a
unit prefix. In the partition they sit between the scheduler, the context queue, the engines and the keystream
store, and at the top most of them feed u_apb.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - instance
     - first plan
     - synthesized
   * - engines
     - u_engine[0] to u_engine[3]
     - 22,000 (4 of 5,500)
     - 24,461 (6,002, 6,082, 6,137, 6,240)
   * - Poly1305
     - u_poly
     - 10,000
     - 24,421
   * - parser, packet control, scheduler
     - u_parse, u_pkt_ctrl, u_sched
     - 4,000
     - 7,777 (1,412, 4,417, 1,948)
   * - context queue, two entries of 1,088 bits
     - u_ctx_queue
     - 2,600
     - 7,953
   * - keystream store, header substitution, egress
     - u_ks_store, u_tx
     - 4,000
     - 22,128 (9,602, 12,526)
   * - packet buffer control
     - u_buffer
     - 700
     - 262
   * - partition, between the units
     -
     -
     - 3,236
   * - partition, planned total
     - naiad_sw
     - 43,300
     - 90,238
   * - context store
     - u_ctx_store
     -
     - 1,439
   * - APB slave and registers
     - u_apb
     -
     - 1,221
   * - packet counters
     - u_counters
     -
     - 780
   * - clamps
     - u_iso_*
     -
     - 230
   * - power sequencer
     - u_pwr_seq
     -
     - 125
   * - reset synchronizers and the domain clock gate
     - u_*_reset_sync, u_preset_sync, u_preset_core_sync, u_sw_clock_gate
     -
     - 10
   * - top, between the units
     -
     -
     - 653
   * - top, planned total
     - naiad_qpe
     - 4,500
     - 4,458
   * - both levels
     -
     - about 47,800
     - 94,696

The synthesized counts are now the planned totals of the levels: 90,238 cells in the partition and 4,458 in the top,
against which the floorplan is sized (Floorplan) and the locked cell limits of both levels are met. The first
synthesis (run synthesis_trial) had already given about 88,000 cells together. Against their first budgets the
keystream store and egress take 5.5 times, the context queue 3.1 times, Poly1305 2.4 times and the parser, packet
control and scheduler 1.9 times, while the engines take 11% more and the top about what was planned. NUM_ENGINES stays at 4, the fewest engines that hold 25 Gb/s at 256-byte payloads (runs/num_engines.rst),
which is also the workload at which the specification sets the drop limit. No engine count within 3 to 5 brings the
design near the specification's estimate of about 50,000 cells, because one engine is about 6,100 cells. The SLVT
share at synthesis is 10.4% in the partition and 5.7% in the top.

At SS with 34 ps uncertainty and 5% derate, a cycle leaves about 930 ps of logic after an RVT scan flop's
clock-to-output and setup, 960 ps after an LVT one. The engine's half quarter round (two 32-bit adders, two XORs,
the operand and next-state muxes) and the Poly1305 digit loop are the longest paths, and both close with fast adders
and some SLVT on the carry paths. If placed timing shows that the engine cannot close, it falls back to one add a
cycle with two blocks interleaved, which keeps 44 cycles a block at about 900 more flops an engine. The SLVT share
(at most 35% of cells) is planned per unit and measured at each synthesis. Every partition port is registered inside
the partition, except m_axis_*, which in release 1.1 leave through a 2-to-1 multiplexer of two registers with a
registered select (Storage and size by unit, Egress). Top paths therefore run flop to flop or SRAM to flop, and the
top's clock tree is balanced to the partition's insertion delay from its timing view.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each port delay of the partition is the time that the top takes outside it: the chip port's budget where the path
reaches a chip port, and otherwise the top's register, SRAM, clamp and wire delays. The partition keeps the rest of
the cycle (1,108.8 ps after the 34 ps of setup uncertainty) for its path from the pin to its register or from its
register to the pin. Every port is driven by BUFx2_ASAP7_75t_R and loaded with 4 fF, as at the top. The top's shares
below were measured on the placed top in mode func at SS with 5% derate, estimated wires and ideal clocks. The
partition's shares come from its timing view in the same session. The SRAM figures rest on the typical view and are
estimates.

.. list-table::
   :header-rows: 1

   * - ports
     - top's share (ps)
     - budget (ps)
     - partition's share (ps)
     - top's share made of
   * - s_axis_* in
     - 708
     - 750
     - 140
     - 515 at the chip port, the port buffer and 135 um across the west region
   * - s_axis_tready out
     - 716
     - 750
     - 213
     - the clamp, the same wire and 515 at the chip port
   * - m_axis_* out
     - 646
     - 700
     - 185
     - the clamp in the east strip and 570 at the chip port
   * - m_axis_tready in
     - 636
     - 700
     - 208
     - 570 at the chip port and the east strip
   * - lookup_* out
     - 539
     - 600
     - 339
     - the clamp, the context store's port mux and the SRAM address setup
   * - response_* in
     - 383
     - 600
     - 251
     - the SRAM's clock-to-output with its 10% derate and the wire over the bank. At the estimated 320 ps at SS the
       share is about 500 ps.
   * - writeback_*, cancel_*, stop_request, gate_enable, rst_n in; idle out
     - 409 at most
     - 570
     - 387 at most
     - a top register and its wire, half of the cycle each way
   * - scan_in*, scan_en in; scan_out* out (shift)
     -
     - 4,500
     -
     - 4,000 for the tester and 500 for the top's wire from the scan pins
   * - every functional port (shift)
     -
     - 4,500
     -
     - a top register on scan_clk, with the same allowance as the scan ports

The ingress takes 750 ps because its wire crosses the whole west region. With 700 ps it missed by 8 ps in and 16 ps
out, while the partition used less than half of what it was left. In each row the top's share and the partition's
share add up to less than 1,108.8 ps. In func the partition's scan_in is held at 0 and scan_out is bounded to one
clk_core cycle, because nothing drives or samples them outside scan test.

Storage and size by unit
------------------------

Release 1.0 synthesizes the partition to 90,238 cells. Release 1.1 must reach 76,700, 15% fewer, with the same
synthesis settings, function, throughput and latency. Almost all of the excess is storage. Every register maps
to DFFHQNx1, whose output is inverted, and synthesis keeps register polarity for the equivalence checks, so nearly
every flop carries an inverter, and a register with a load enable also carries a hold multiplexer. A stored bit
therefore costs about three cells, and about two when its register sits behind its own clock gate, which then
replaces the load enable and runs only when the register loads. In release 1.1 every wide register that loads
seldom stands behind its own clock gate (qpe_clock_gate, with scan_en as its test enable), which also takes its
flops off the clock network while it holds.

The counts below come from the synthesized partition of release 1.0 (scripts/unit_cells.py) and from prototypes of
each change, each synthesized in the whole partition and run on the top testbench. Counts of a unit that did not
change move by up to about 800 cells between runs, because synthesis moves logic across unit boundaries.

Timeline at line rate
~~~~~~~~~~~~~~~~~~~~~

At 256-byte payloads with two-byte packet numbers a packet of 71 words arrives every 79 cycles. Counted from its first
header word, the lookup is issued at cycle 8, the context is registered at 10 and the mask job is requested at 11. The
mask job waits for a free engine, up to one whole block of 44 cycles when earlier packets' Poly1305 key and keystream
jobs hold all four engines, so the mask returns between cycles 54 and 98 and the nonce and key phase are known between
58 and 104. The Poly1305 key job and four keystream jobs follow the nonce on four engines, so the last keystream job
is issued one block after the first, between cycles 102 and about 150. The Poly1305 message runs from about cycle 114
to 186, and the next packet's Poly1305 key is ready at about 79 + 102 = 181. The engines are busy 264 of every 316
engine cycles.

In release 1.1 packet control keeps one nonce and the queue one packet a stage, so the next packet's mask job can
be issued only after this packet's nonce, and the next nonce only after this packet's last job. The mask job of
packet n + 1 and the nonce of packet n + 1 then follow at least 48 cycles after the nonce of packet n plus the mask's
wait for an engine, so at 79 cycles a packet the mask may wait 31 cycles on average. The mask job therefore has
priority over the back stage's jobs (Packet control and scheduler). The next packet's mask request is raised in the
cycle after this packet's nonce, the cycle in which the back stage first requests a job, so the mask takes the first
free engine ahead of this packet's Poly1305 key and keystream jobs.

Context queue
~~~~~~~~~~~~~

Release 1.0 holds two whole contexts of 1,087 bits (the state word's phase bit is never read) from lookup until each
packet's last job, and two copies of the sample, the ID and the header bytes: 2,755 flops and 7,953 cells. A packet
needs its whole context only until its mask job is issued, both key slots and both IVs until its phase is known,
and one key slot until its last job. The next lookup lands at cycle 87, which can be before the previous packet's
nonce (up to cycle 104), so the queue must hold two packets, and it need not hold either one whole for long.

Release 1.1 passes each packet through three stages of falling width, one packet in each:

.. list-table::
   :header-rows: 1

   * - stage
     - bits
     - from
     - until
   * - front
     - 1,087 and the header capture
     - lookup
     - mask job issued, or the ID check fails
   * - middle
     - 808 (both key slots, both IVs, largest number, header bytes)
     - mask job issued
     - nonce formed
   * - back
     - 256 (the key slot of the phase)
     - nonce formed
     - last job issued

Each stage loads in one cycle from the stage in front and stands behind its own clock gate. The mask request is
raised only when the front packet has passed its ID check and the middle stage is free or frees in that cycle. The
packet already holds its packet-information entry from its lookup. A miss or a failed ID check frees the front stage one cycle after
the check and never enters the middle stage.

The index, the stored ID and the cancel mark do not travel through the middle and back stages. As in release 1.0,
every packet takes its packet-information entry in the egress at its lookup, in packet order. The entry holds the
index, the stored ID from the context read, the hit and the cancel mark, and packet control adds the unmasked first
byte, the packet-number bytes and the recovered number when they are known, so the write-back, the status and the
header substitution never read the queue. There are four entries, one more than the three packets that the loop
above holds from lookup to last word at 72 cycles a packet, and a cancel marks the entries. The context is still read
once at lookup, so a key update between two packets reaches each packet exactly as in release 1.0. A queue of one
whole entry and one key entry was prototyped and gave 20.3 Gb/s (97.7 cycles a packet), because the whole entry
stays until the nonce, up to cycle 104. The budget is 5,500 cells and 2,450 flops.

Packet control and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only one packet is between its mask job and its nonce, so packet control keeps one mask and one nonce, not one a
queue entry, and reads the largest number, the IVs and the header fields from the middle stage instead of copying
them (1,081 flops to about 660). The scheduler's 392-flop job register repeats what the granted engine copies into
its own 384-bit input register, so the granted engine takes the job straight from the queue and packet control in
the grant cycle. The key select follows the registered mask request, so only the engine's load enable waits for the
grant. This removes one cycle of latency. While the mask request is raised it has priority over the back stage's
jobs, and it is raised only when its job can go (Context queue), so the select never shows a job that cannot be
granted. The parser is near its least storage and stays. The budgets are packet control 3,000 cells, the
scheduler's grant, engine state and counters 800, its job select 400 between the units, and the parser 1,400.

Keystream store
~~~~~~~~~~~~~~~

Release 1.0 reserves one of six 512-bit slots at each job's issue and holds it through the block's 44 cycles, its
wait and its 16 cycles of reading, five times a packet, which is 3.8 slots on average at line rate: 3,139 flops and
9,602 cells behind one clock gate that runs whenever a slot is reserved. An engine already holds its finished block
in its state register while out_valid is high and out_ready low. With no slot the egress would read each word from
an engine and tie it up 16 more cycles a block, 328 engine cycles a packet or 82 cycles with four engines, over the
79 allowed. With one slot the slot loads only after word 15 has been read, which costs a cycle a block (25.19 Gb/s
measured). With two slots the next block loads while the head is read (26.19 Gb/s measured). The Poly1305 key
needs no slot, since Poly1305 keeps its own key buffer and takes the key from its engine, and the mask needs none,
since packet control takes it in the next cycle.

Release 1.1 keeps two slots. The store takes a keystream block from its engine only when it is the next in issue
order and a slot is free. The tag's 3-bit slot field carries the keystream sequence number, 0 to 5, and a Poly1305
key job takes 6 and 7 in turn, since the key goes from its engine to Poly1305 and never enters a slot. Issue of
keystream jobs stops at five blocks in flight (two slots and three engines) and issue of key jobs at two keys not yet
taken by Poly1305, so no number or key tag is in use twice and no two engines offer the block that the store takes
next. Mask blocks are still taken from any engine at once. Each slot has its own clock gate, enabled by its load and
forced on in reset.

An engine takes its next job into its input register while its finished block waits for out_ready. The waiting
block keeps its own tag, which the engine copies from the input register when the block starts, so the job behind it
never changes the tag under which the block is offered. Under
backpressure the slots stay full and finished blocks wait in their engines, so every engine can be in OUTPUT at once
(three keystream blocks and a key, for example), and a mask or the next job then waits in an input register until its
engine's block is taken. Each waiting block waits only for work issued before it: the egress reading older blocks
out of the slots, or Poly1305 finishing an older packet before it takes the next key. The wait therefore ends when
the egress is ready again. The held-egress runs of the testbench hold all four engines in OUTPUT this way.
Before a power-down the store's empty output is low while any block is in flight or a mask is being passed, as
before, so the sequencer waits for a half-full store to drain. The budget is 2,400 cells and 1,100 flops.

Egress
~~~~~~

Release 1.0 holds 3,117 flops in 12,526 cells, most of them in queues. The output FIFO keeps its 16 entries, because
the last word of a packet waits for the tag result while the reader fills the FIFO with the next packet, and 8
entries gave 23.76 Gb/s. An entry shrinks from 55 to 39 bits, because tuser is formed as the last word leaves, from
the packet information and the tag result. The 128-bit info_bytes field repeats bytes that the egress forms from the
recovered number, the packet-number length and the buffer word, and is removed. The entries of the output FIFO, the
packet information and the Poly1305 word FIFO stand behind a clock gate each.

In release 1.0 m_axis_tready drives the enables of the 54 output flops and the skid flag, about 55 loads, and its
path to m_axis_tlast is the worst flat path (+15.1 ps at SS). A registered copy of tready cannot serve, because a
word taken in one cycle would still be shown in the next. Release 1.1 replaces the output and skid registers with two
equal entries, a fill pointer and a show pointer. m_axis_* are driven from the entry at the show pointer, so every
partition output is still a register or a 2-to-1 multiplexer of registers with a registered select, and tready
reaches only the two valid flags and the show pointer. An entry emptied in one cycle is loaded in the next, so one
word a cycle still leaves, and the shown entry holds while tready is low. The budget is 9,000 cells and 2,700 flops.

Poly1305
~~~~~~~~

Release 1.0 holds 2,059 flops in 24,421 cells. The 44 by 130-bit digit multiplier with its 53-row carry-save tree and
the fold takes 15,412 cells, 63% of the unit, the resolve adders 2,123, the multiples of r and their rotation 1,457
and the finalization 1,848. The least storage is about 1,376 flops: the next message's r and s (234 bits, since the
next key is ready about five cycles before the running message ends), r and s of the running message (234, s being
needed until its compare about 76 cycles after the key load), one 130-bit multiple operand, two carry-save rows of
175 bits, the upper digits of h + m (177), the digit (44), the block (132) and about 75 bits of finalization and
control. Release 1.0 holds a third sum row, three rotating multiples, three copies of s and two of h + s.

Release 1.1 keeps three 44-bit digits, the resolve cycle, four cycles a block and the fold of the bits above 130 times
five, and makes three changes:

* The digit is recoded into 22 radix-4 Booth groups and one last group for bit 43, registered as selects at the
  resolve so that the recoder stays out of the loop. Each signed row carries a bias of 2^(131+2j) that keeps it
  nonnegative, and one constant row equal to minus the sum of the biases mod p cancels them, so every row stays
  nonnegative and the fold stays exact. The tree falls from 53 to 34 rows (about 2,400 cells).
* r of the running message is kept without its clamped bits, and one 130-bit multiple register loads r, r times 2^44
  mod p or r times 2^88 mod p through a three-way select each cycle (about 770 cells, 170 flops).
* The tag check forms (tag - h - s) mod 2^128 one digit a cycle as the digits of h leave the loop and compares it with
  5q, where q = floor(h / p) is at most 2 after the loop, reading a single copy of s (about 1,000 cells, 340 flops).
  The low digit's result is kept until the top digit has been seen, since q needs all three. With back-to-back
  messages the next message's first multiply follows the last one by a cycle, while the compare needs s and the
  upper digits of h for three or four more. r therefore moves from the key buffer at the message start, s only
  after the previous compare, and the buffer takes the next key only after that. The upper digits of h are held
  for the check.

Four 33-bit digits would take five cycles a block with the resolve cycle, 90 cycles a packet, and were rejected. The
budget is 20,500 cells and 1,570 flops.

Budgets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Partition cells by unit at synthesis
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.1 budget
     - release 1.1 synthesized
   * - engines, unchanged
     - 24,461
     - 24,461
     - 24,777
   * - Poly1305
     - 24,421
     - 20,500
     - 17,673
   * - egress
     - 12,526
     - 9,000
     - 7,342
   * - keystream store
     - 9,602
     - 2,400
     - 1,839
   * - context queue
     - 7,953
     - 5,500
     - 3,742
   * - packet control, scheduler, parser
     - 7,777
     - 5,200
     - 3,762
   * - packet buffer control
     - 262
     - 262
     - 258
   * - between the units
     - 3,236
     - 4,000
     - 3,991
   * - partition
     - 90,238
     - 71,300
     - 63,384

The budgets leave 5,400 cells below the 76,700 of release 1.1 for the spread between synthesis runs and for changes
that the tests may still ask for. The RTL frozen at 7e5f36c synthesizes to 63,384 cells and 12,752 flops, with every
unit within its budget (runs/area_recovery.rst). The engines did not change, and their count moves with the
synthesis run. The freeze was lifted once, for the egress alone: commit 62291f1 registers tuser bits 7:6 in the
output stage (u_tx 7,342 to 7,366 cells, 2,698 to 2,703 flops), so that every partition output leaves from a
register (runs/tuser_layout.rst). The partition then synthesized to 63,953 cells, of which 447 more in the unchanged
engines and 4,051 between the units, 51 over that budget; the 76,700 stands with 12,700 to spare.

Release 1.2: status flags
-------------------------

Release 1.2 added the key_update and reserved_set flags in tuser bits 7:6 and raised the ID register's version to 2
(the interface specification, Status flags). It was made as a functional ECO on the routed databases of release 1.1:
five phase flops and some 25 gates in the partition's egress and context queue, and the read multiplexer of two APB
data bits at the top (runs/eco_1_2.rst). From release 1.3 on, the RTL, model, testbench and case generator hold
release 1.2's function directly. The ECO's patches, scripts and configurations stay in release 1.2's commit
(3251ed5), from which ``make release-1.2-layout`` builds it (releases/releases.mk).

Spare cells
-----------

Release 1.3 is a new base of all layers with release 1.2's function, in release 1.2's outline, pins and supplies. It
carries groups of spare cells at both levels, so that a later fix of the function can be made in the metal layers
alone. Release 1.2's ECO is the model of such a fix: it added scan flops on existing clock gates, small cones of
AND-OR logic and hold buffers, each within a few micrometres of the registers that it changed.

Group
~~~~~

A group holds every cell type that release 1.2's ECO added, the usual free gates of an ECO and one strong buffer for a
long wire. The kit has no multiplexer cell, so a 2:1 multiplexer is an AO22x1 with an INVx1 for the complement of
the select. Every spare is an RVT cell, as are the flops and the ECO's cells, because a metal-only change cannot
change a threshold. The top's group is smaller (Count and area).

.. list-table:: Cells of a group
   :header-rows: 1

   * - cell
     - partition
     - top
     - reason
   * - SDFHx1
     - 2
     - 1
     - the scan flop of the flow and of release 1.2's five added flops
   * - BUFx2
     - 2
     - 1
     - release 1.2's hold buffers
   * - BUFx6f
     - 1
     - 1
     - drives an ECO wire across a group's reach (50 um of M4 and M5, about 15 fF)
   * - INVx1
     - 2
     - 1
     - inversion, and the complement of a multiplexer's select
   * - NAND2x1, NOR2x1, XOR2x1
     - 1 each
     - 1 each
     - two-input gates of any function
   * - AOI21x1, OAI21x1
     - 1 each
     - 1 each
     - AND-OR and OR-AND with inversion
   * - AO22x1
     - 1
     - 1
     - the 2:1 multiplexer, with an INVx1
   * - OR2x2, XNOR2x2, OA22x2, OA331x1, OA332x1
     - 1 each
     - none
     - cell types of release 1.2's cone in the partition
   * - AND3x1, OR3x1, AO221x1, AO32x1, AO332x1
     - 1 each
     - 1 each
     - cell types of release 1.2's cone at the top (AND3x1 and OR3x1 also in the partition's)
   * - TIELOx1
     - 1
     - 1
     - holds every input of the group
   * - cells, area
     - 24, 3.16 um2
     - 16, 1.98 um2
     -

Reach and lattice
~~~~~~~~~~~~~~~~~

Every standard cell of a level must lie within 25 um of the centre of a complete group of that level, measured along
rows and columns (|dx| + |dy|), so that a fix finds its cells within a short ECO wire of the logic that it changes.
The lattice points (a (i + j), a (i - j)) cover the plane with diamonds of radius a: neighbours stand a sqrt(2)
apart on the diagonals and 2a apart along rows and columns, and each diamond covers 2a^2. With a = 21.6 um (80
rows) a group's centre may stand 2.4 um from its lattice point before a cell at the corner of its diamond is farther
than 24 um, the distance to which the coverage pass works (1 um short of the reach, since detailed placement and
repair still move cells). The search for a free place goes outwards from the point in that order, up to 10 um. A
lattice point is kept only where a placed cell or a row lies within its diamond, so no group stands for the SRAM
bank or the partition at the top. A point with no free place within 10 um, because it falls on a macro, a halo or
a port row, is dropped. The coverage pass then takes the placed cells and points every 2.16 um along every eighth
row, which stand for cells that later stages or a later fix place (the clock tree's branch in the north channel,
hold buffers), and gives the first one out of reach a group at the free place nearest to it, until every one lies
within 24 um of a group.

Within the reach a fix finds one group, that is two flops in the partition and one at the top. The next groups
stand about 31 to 50 um away, and a larger fix takes cells from them and drives its longer wires through their
BUFx6f.

Count and area
~~~~~~~~~~~~~~

A diamond covers 2a^2 = 933 um2. The partition's core of 130.95 x 139.86 um is 17,750 um2 less the packet buffer
SRAMs, which takes 19 diamonds. About 33 lattice points have a cell or a row within their diamond, 18 to 25 of them
inside the core, and those outside it are pulled to the core's edge and mostly meet a group's diamond there. The
south SRAM pair, its pin channel and the west port rows drop a few, and the coverage pass adds about 6, so the
partition takes 26 to 36 groups of 3.16 um2, 82 to 114 um2, or 0.7% to 1.0% of its 11,700 um2 of placed standard
cells. That is below the 1% to 3% that a block of denser logic would carry, because the reach, not the area, sets
the count, and the group already holds the cell types of a whole ECO of release 1.2's kind.

The top's standard cells lie thinly in some 12,000 um2 of rows: the band between the SRAM bank and the north edge,
the margins round the bank, the north channel and the east strip. At synthesis they are 723 um2, and placed with
the tree, the port and hold buffers and the taps they are about 1,500 um2. The rows take 26 to 38 groups, which with
the partition's group would be 6% to 8% of the top's cells, so the top takes a group of 16 cells (1.98 um2) that
holds each cell type of release 1.2's cone at the top. The top's spares are then 3% to 5% of its cell area, above
the usual share, because the cells are spread over rows that the reach must cover. The own check's bounds follow
from these figures: 26 to 36 groups and 0.6% to 1.2% in the partition, 26 to 38 groups and 3% to 5.5% at the top.

Spare cells serve no function until a fix uses them. They are the one exception to the rule that every cell serves
the function, and the cell counts of the run records give them apart.

Supply and tie-off
~~~~~~~~~~~~~~~~~~

The partition's rows are all VDD_SW and the top's all VDD_AO, so a group takes its level's supply from the rows it
stands in: the partition's spares are on VDD_SW, and the top's on VDD_AO, the north channel and the east strip
included. The top's rows stop at the partition's halo, so no top spare stands over the VDD_SW region.

One TIELOx1 of each group holds every input of its group (the D, SI and SE pins of the flops and every logic input),
so cutting the wire to an input frees it, and one group's tie net reaches no other group. The net is static and has
74 loads in the partition and 46 at the top, about 45 fF with its wire. The kit gives the TIELOx1 output no
capacitance limit and the constraints set no fanout limit, so sign-off's electrical check has nothing to hold it
to, and one tie cell a group keeps the rule of one cut a group. No spare output is connected. The logic spares and
the tie cells are dont_touch in the database, so that repair neither sizes nor buffers them, and the tie nets are
dont_touch as well. The spare flops are not: their clock pins are joined to the level's ungated clock (clk in the
partition, the output of the test clock mux of clk_core at the top) before the tree is built, so that the tree
builder balances them with the other sinks and they stand on leaf nets like any register. They load 0 on every
clock edge, and their outputs drive nothing.

Spare flops in a fix
~~~~~~~~~~~~~~~~~~~~

A fix that needs a new sink of a clock gate cuts the spare flop's clock wire from its leaf of the ungated tree and
joins it to a leaf net of that gate's subtree, one that the gate reaches through buffers and inverters alone, so that
the flop does not end up behind a nested gate (a queue stage or slot gate inside a unit gate). Of the spare flops in
reach, the fix takes the one nearest such a leaf, within about 5 um where it can. The leaf then carries 0.45 fF of
clock pin and about 0.3 fF a micrometre of new wire, some 2 fF, which a leaf driven by a BUFx4 or stronger takes
with a shift of a few picoseconds at most. The fix's sign-off measures hold at FF, the clock slew and the port skew
again on the changed layout. A new sink of pclk at the top (the APB registers) is made in the same way from a pclk
leaf, and its data must then come from the pclk domain.

The spare flops are off the scan chains in the base: their SI and SE pins are tied, and the own scan check
(tests/scan_shift/trace_chains.py) counts them apart, as spare flops that need lie on no chain. A flop that a fix
puts into use joins the chain of the nearest flop of its own domain that lies on a chain (not the group's other
spare flop), directly after it, as release 1.2's flops did: the branch of that flop's QN net that leads to the next
stage's SI is cut and led to the spare's SI, the spare's QN goes to that SI, and its SE to the nearest leaf of
scan_en. The flop's functional loads on the same QN net stay. The chain grows by one stage and one inversion, which
the scan check reads from the traced netlist.

The partition boundary
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps release 1.2's pins, pin order and LEF byte for byte, so that the chip's floorplan does not change,
and carries no spare ports on the partition. A fix that needs a new signal across the VDD_SW boundary therefore
cannot be made in metal alone and needs a new base. A fix at the top that reads a partition output takes it after
its clamp, never from the wire between the partition's pin and the clamp, so that no unknown from an unpowered
VDD_SW reaches VDD_AO, and its sign-off runs the four-state power-cycle simulation again.

Placement
~~~~~~~~~

The groups are placed by a stage of their own after global placement (flow/scripts/spare_cells.tcl, the sw-spares
and top-spares stages), which saves its database. The stage legalizes the global placement, so that the reach is
judged from legal places, keeps the lattice points that have a cell or a row within their diamond, and gives each
group the free place nearest its point in steps of four sites. A group's cells stand side by side in rows of at most
4.32 um, two rows at the top and three in the partition. A place is free where every row of the group exists (rows
stop at the macros' halos), no tap cell or other group stands, and no keep-out lies: the rows within 2.16 um of an
edge over the span of that edge's pins, which hold the port buffers, and 10 x 3 um inwards from each clock port that
the tree stage buffers (clk_core and pclk, on the north edge), where the top's clock port buffers go. The top's north
pins stand west of the partition, so the north channel keeps its rows for spares; a group there takes two of its
eight rows and leaves the others to the clock tree's branch to the strip. The spares are then fixed, so detailed
placement legalizes the other cells around them and no later stage moves them. The own floorplan check holds the
placed and the final layout to all of this (scripts/check_floorplan.py).

Metal-only change
~~~~~~~~~~~~~~~~~

A later fix keeps every cell of release 1.3 where it stands, filler and tap cells included, and changes only the
wires and vias: V1 to V6 and M2 to M7, since signals are routed on M2 to M7 and reach the cells' M1 pins through V1.
M1 inside the cells and the base layers below it stay as they are, and so do the supply nets on every layer: the
straps and rails on M1 to M7 that share layers with signals, and the grid on M8 and M9. A fix frees the group nearest
the changed logic by cutting the tie wire at each input that it needs, connects the spare's inputs and outputs to
the logic, joins any spare flop to its clock gate's leaf net and to its chain, and routes only the nets whose pins
changed, with the wires of every other net held. Its sign-off configuration then has a [frozen] table with keep =
["ports", "placement", "pins", "pin_order", "outline", "base_layers"], the layers that carry only supply under
layers, and goals of no cell added, moved or removed. Its except list names the spare cells that it uses and every
net whose pins change: the tie nets that it cuts, the functional nets that it joins, and the clock and scan nets
whose sinks change.

Verification
------------

The reference model (model/qpe_model.py) gives the packet transform bit for bit and is checked against the test
vectors of RFC 8439 and RFC 9001 (Appendix A.5), typed in, and against the Python cryptography package. The
self-checking top testbench (tb/naiad_qpe_tb.sv) is written from the interface specification, and each run is chosen
with ``+test=NAME``. ``+test=A,B`` runs several in one simulation, each from both resets, and sign-off runs sustained
after workload, heldegress after backpressure, and resetedge and midreset after resets in this way. A simulation that
measures rates prints one FIGURE gbps at its end, the lowest rate of all its sequences, and sign-off takes the figure
from the joined workload run. The models of the context SRAMs and of the clock gate cell (sim/) carry a monitor that
the testbench arms in every run: it fails the run when a context SRAM's address, enables or data, or the enable of a
context store clock gate, change in a time step in which clk_core has not risen. The simulation has no delays, so
every legal change falls in the time step of an edge.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - workload
     - back-to-back 256-byte payloads with s_axis_tvalid held high, every packet against the model, prints
       FIGURE workload_gbps from packet 1 on and gives the activity for power between FIGURE workload_start_ns and
       workload_end_ns
   * - sustained
     - eight sequences of 150 back-to-back packets with payloads of 257 and 258 bytes and packet numbers of 1 to 4
       bytes, alternating between two contexts, drained between sequences. Each sequence's rate is measured from
       packet 4 on, because the packet buffer and the queues hide a shortfall over the first tens of packets, and
       must be 25 Gb/s or more with four engines. Every packet must leave in order with PASS
   * - latency
     - lone packets, prints FIGURE latency_cycles against 200. The last one has a header-protection key chosen so
       that its mask block, which a lone packet sends to engine 0, carries out of bits 0 to 8 and through bits 9 to
       24 of the third column's c + d, a carry that random data gives once in about 2^17 additions
   * - alternate
     - back-to-back packets alternating between two connections, every plaintext against the model
   * - rfc9001
     - the RFC 9001 Appendix A.5 packet with its context, and an 8-byte ID case from the model
   * - reinstall
     - eviction and reinstall under back-pressure, same ID and other ID, and the cases of the model checking
   * - keyupdate
     - key updates by the free-slot rule
   * - misses
     - invalid context, other ID, short and long-header packets
   * - backpressure
     - long and random m_axis_tready low, mixed sizes
   * - heldegress
     - m_axis_tready held low behind a long packet or a MALFORMED one while short authentic packets follow, ready
       one cycle in six or seven, random ready with short packets behind long ones, and bursts that line up two
       engines finishing in one cycle. Every engine waits in OUTPUT with both keystream slots full and a Poly1305
       key waiting. Every packet must leave in order with PASS, and a power-down after each phase must be
       acknowledged
   * - apbtraffic
     - APB commands during traffic, the requests that meet, pslverr cases
   * - resets
     - each reset alone in mid-traffic at its minimum length, both together, and an access in the first cycle after
       each
   * - resetedge
     - rst_core_n asserted and released between clk_core edges, at 0.1 to 0.9 of the cycle, in lookup cycles,
       among them cycles in which a write-back or a WRITE command waits behind the lookup. The contexts must read
       back unchanged and later packets must pass
   * - midreset
     - rst_core_n, 2 to 4 cycles long, at each of 112 cycles of a packet's passage, one cycle later in each step,
       counted from the edge that takes its word 7: through the lookup, header removal, packet-number recovery,
       the keystream jobs, the egress and the write-back. After each restart four packets, one for each packet
       slot of the egress, are sent back to back and must leave whole, in order and with PASS, and nothing else
       may leave; the context's keys and state must read back as the model holds them. A stage-valid bit of the
       header pipeline that kept its state over the partition's reset shows here as wrong plaintext and TAG_FAIL
       after one of the restarts (runs/midreset.rst)
   * - power
     - the power handshake in traffic, a core reset while VDD_SW is off, ingress held at power-up, a power-down
       right after a packet that decrypts. pm_sw_off_ack must fall exactly two cycles (the reset synchronizer)
       later after rst_core_n than after pm_sw_off_req, once RST_HOLD is taken off. With RST_HOLD 200 the start
       after rst_core_n and the next power-up hold it 200 cycles, with CTRL 0 the context SRAM clocks keep running
       after rst_core_n, and presetn brings both back to their reset values
   * - idle
     - not a run of this testbench but of the reset check, on both final netlists, whose window from 50 ns after
       VDD_SW is up to the first APB access carries no packet and gives the idle activity. Its standard-cell power
       at the typical corner must stay within 15% of the workload's, macros excluded at both

The project's own scripts cover the scan shift simulation through every chain with a flush pattern, a four-state
simulation in which no control output is unknown after reset, a four-state power-cycle simulation of the final
netlist (no unknown at the ports or into VDD_AO, contexts intact, correct packets after), flat timing across both
levels, the sum of both levels' IR drop, idle power, the SLVT share, and the floorplan rules (utilization, pin sides,
macro orientation, keep-outs and routing layers). Everything else is checked by the sign-off command configured in
signoff/.
