Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and later by a second
reading of the plan. Every fault they showed with a failing case is listed below with its fix and the test or run
that covers it. Runs named ``+test=NAME`` are runs of the top testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Back-to-back 256-byte packets on two connections. A single context register is reloaded by the next lookup
       at about cycle 77 while the previous packet's last block is still to be issued, so its last 64 bytes are
       decrypted with the wrong key. Holding the lookup instead gives 95 cycles a packet (20.9 Gb/s).
     - high
     - Two-entry context queue, one entry for each packet in flight, freed when its last job issues. Every engine
       holds its job input until the final addition.
     - ``+test=alternate``, FIGURE gbps of ``+test=workload``
   * - DR2
     - Poly1305 read the header as buffered, still masked, while the AAD is the unprotected header, so every valid
       packet failed its tag.
     - high
     - The buffer read path substitutes the unmasked first byte and packet-number bytes, and Poly1305 taps after
       the substitution and before the keystream XOR.
     - ``+test=rfc9001``, reference model self-test
   * - DR3
     - A write-back addressed by index alone reaches a connection installed at that index after the packet's
       lookup and raises its largest number. A whole-word APB write of the state word can also undo a concurrent
       write-back.
     - high
     - The write-back carries the stored ID from its lookup and is applied only while valid is set and the ID
       matches. The state word changes only through read-modify-write commands.
     - ``make model`` (both models), ``+test=reinstall``, ``+test=apbtraffic``
   * - DR4
     - In scan shift the domain clock gate's enable and iso_en are scan flops that shift themselves, so a flush
       pattern loses about half the bits of chains 0 to 11.
     - medium
     - Clamps are enabled by iso_en AND NOT test_mode, and every clock gate's test enable is scan_en.
     - scan shift simulation script, sign-off timing of mode shift
   * - DR5
     - At power-up the synchronous reset did not reach registers behind clock gates held off by the scheduler's
       reset state, so m_axis_tvalid and the engines' done flags stayed unknown.
     - medium
     - Every clock-gate enable is forced on while its domain's reset is asserted, and RST_HOLD has a minimum of 8
       cycles that covers the reset pipeline and the gate latch.
     - four-state power-cycle simulation script, ``+test=resets`` at the minimum lengths
   * - DR6
     - The partition (about 7,350 um2) needs 13,600 um2 at 54%, but under the 84 um bank it got 260 x 42 um, or
       67%.
     - high
     - The partition stands at the east at full core height, about 100 x 136 um. The bank and the always-on logic
       share the west, and the context data runs over the bank on M5 to M7.
     - floorplan check script on the first placed run of each level, its runs/ record
   * - DR7
     - The cycle budget assumed 1,050 ps of logic where scan flops at SS leave about 930 ps, and a 32-bit limb of r
       a cycle put a 30-row tree and a 131-bit carry into one Poly1305 cycle.
     - high
     - Budgets corrected. Poly1305 multiplies digits of h + m by precomputed multiples of r into a carry-save sum
       with the fold and resolves the carry once a block (three 44-bit digits after trial synthesis). The
       engine's interleaved fallback is named and SLVT is planned per unit.
     - runs/cores_trial_synthesis.rst, SLVT share script, sign-off setup at SS
   * - DR8
     - About 8 mW of always-on power, nearly all independent of traffic, against an idle budget of about 4.5 mW.
       The 1,088-bit context register had no clock gate.
     - medium
     - Full load re-estimated at 24 mW with about 2 mW on VDD_AO. The context queue, keystream store, context
       SRAMs and counters are clock gated.
     - idle-power script on the final netlist against the workload's power
   * - DR9
     - The SRAM clock-to-output was derated to 240 ps at SS where the kit's ratios give about 320 ps (157 ps at
       FF).
     - low
     - The context read path is budgeted with the kit's ratios (about 420 ps left), and SRAM-based figures are
       marked as estimates.
     - flat timing script on the context read path at SS and FF
   * - 2.1
     - rst_core_n pulsed alone while VDD_SW is off clears the sequencer, which would then release the clamps and
       restart the domain clock on an unpowered partition and wait for it to drain.
     - high
     - The sequencer resets to OFF with the clamps enabled, the partition reset asserted, the domain clock off and
       pm_sw_off_ack high. It starts the partition only if pm_sw_off_req is low. The domain clock gate is exempt
       from the force-on rule.
     - ``+test=power``, four-state power-cycle simulation script
   * - 2.2
     - At power-up the reset was released before the clamps, so the parser took an ingress word that the sender,
       seeing s_axis_tready low, sent again, and a lookup could be lost behind the clamps.
     - high
     - The clamps are released while the partition reset is still asserted, then the reset is released.
     - ``+test=power`` with a word held on the ingress through power-up
   * - 2.3
     - A packet of connection A waits under back-pressure while software installs a new connection with the same
       ID. A's write-back finds valid set and the ID equal and raises the new largest number, so the new
       connection's packets fail.
     - high
     - CLEAR_VALID sends a cancel to the partition, which withdraws the write-backs of every packet of the index
       that it holds. The command completes on cancel_done, or at once while the partition is off.
     - ``make model`` (faults 1 and 3 of both models), ``+test=reinstall``

The Poly1305 loop was changed after trial synthesis (three 44-bit digits of a resolved h + m in place of 32-bit
limbs of a carry-save h + m). That change was reviewed in the same way by a reader who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Every message costs three cycles beyond its blocks, because the multiples of r are made after the key is
       taken. An 18-block message (256-byte payload) takes 75 cycles, not 72, and one-block messages run at one
       every 7 cycles.
     - medium
     - The multiples of r are made while the key waits in the key buffer, a message ahead.
     - Poly1305 unit bench (cycle count of back-to-back messages), FIGURE gbps of ``+test=workload``
   * - P2
     - The loop met 1,142.8 ps only by synthesis's own estimate, with about 6 ps left after 34 ps uncertainty and
       5% derate on an ideal clock, before wires, clock skew and hold buffers.
     - high
     - Synthesis keeps a margin of its own (late derate), no cycle holds more than one fast 131-bit adder, and the
       multiples of r are spread over cycles ahead of the message.
     - runs/cores_trial_synthesis.rst, placed timing at SS, sign-off setup at SS
   * - P3
     - The core is about 22,000 cells against 10,000 planned, and the first synthesis of both levels is about
       88,000 cells against about 50,000 in the specification. Three engines would not bring it near 50,000 and
       would miss 25 Gb/s at 256-byte payloads.
     - medium
     - None within the unit. NUM_ENGINES stays at 4, the smallest count that holds the throughput goal, and the
       count is recorded against the specification's figure.
     - runs/synthesis_trial.rst, sign-off size check
   * - P4
     - The trial record listed only loop paths and missed a worse register-to-register path into the accumulator.
     - low
     - The record lists every register-to-register path of the unit.
     - runs/cores_trial_synthesis.rst

The floorplan changed after the first placement: the partition is about 179 um wide instead of 100 um, and the
context SRAMs stood in two tiers. The changed floorplan was reviewed in the same way (L1 to L5). Routing the top
then found the faults L6 to L9, and the bank now stands in one upright tier with the partition 155 um wide.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The south tier has no rows near it, so repair buffered 13 of its read-data bits in the east strip, past
       the partition (up to 856 um of wire), and the context read path missed by 142 ps.
     - high
     - The 1,088 read nets stay unbuffered (the SRAM's delay is flat up to 500 fF), and the partition's south
       context pins follow the order of the SRAMs' read-data pins. The worst read path now has +579 ps.
     - runs/top_context_read.rst
   * - L2
     - The event counters' clock gate was placed in the east strip because its enable comes from the egress
       handshake, while 260 of its 261 flops stand west of the partition.
     - medium
     - The clamped egress handshake and status are registered once in the east strip, and the counters and
       their gate stay in the west. The egress clamps get their own copy of the clamp-enable register.
     - runs/place_top_east_strip.rst, runs/route_both_levels.rst
   * - L3
     - The bump lattice was aligned to the east strip and left only four VDD_SW bumps over the 27,800 um2
       partition. A mesh estimate gave 1.96% of drop at 1.25 times the power, against the top's 1.6% share.
     - medium
     - The bump columns are centred on the partition (six VDD_SW bumps), and the east strip's VDD_AO is fed
       from the ring.
     - static IR drop of sign-off at both levels, the own script that adds both levels' drops
   * - L4
     - The run record gave the VDD_AO failure in the east strip a cause that the reports did not show.
     - low
     - The cause was found (the ring's inner loop stood too close to the partition's grid and was cut along
       its whole height) and fixed, and the floorplan stage now runs check_power_grid on every supply.
     - runs/place_top.rst, the layout's CI checks
   * - L5
     - The run record's die and partition sizes differed from the databases.
     - low
     - The sizes in the record are taken from the database of the run.
     - runs/place_top.rst
   * - L6
     - The two 256x128 macros of the north tier were turned on their side. Their pins then lie on a horizontal
       edge, where M4 cannot leave them and a via's landing lies in the macro's M4 obstruction: 534 pins had no
       access point, and the top could not be routed.
     - high
     - Every SRAM stands upright: the eight 256x128 in one south tier of four pairs, the 256x64 above the
       westmost pair. The partition takes the width that is left and starts at 62.6%; the die stays at 54%.
     - runs/route_both_levels.rst, the floorplan check
   * - L7
     - The partition's origin (135.054, 6.48) um lay off the top's M4 to M7 tracks, so 250 of its pins had no
       access point at the top.
     - high
     - The origin is a multiple of 0.192 um.
     - runs/route_both_levels.rst
   * - L8
     - The east strip's clock was drawn across the partition with no buffer on its real path (866 ps of slew), and
       the strip's placement region kept every other cell, port buffers too, out of the strip.
     - high
     - A buffer pair round the partition clocks the strip, logic that feeds only the strip joins it, and the
       region is removed after global placement. Balanced against all registers at SS only, the strip missed port
       skew at TT and FF (64.8 ps against 57.1). Its long net now has double width and spacing, and its tap is
       chosen against the mean of the port registers at SS and FF together.
     - runs/route_both_levels.rst, runs/strip_clock_two_corners.rst, the top's sign-off run
   * - L9
     - The domain clock gate sits near the root while the top's registers are clocked about 500 ps later; in the
       clock tree run of 12eb3f8 the gate's enable register lost 435 ps of setup against the gate.
     - high
     - Clocking the register earlier broke sign-off's port skew bar, since it reads pm_sw_off_req, and was taken
       back. With the strip's clock mended (L8) the register, clocked with the others, meets the gate; the top's
       worst setup path after the ECO has +28.0 ps and lies elsewhere.
     - runs/route_both_levels.rst, the top's sign-off run
   * - L10
     - The four clock pins of the partition's packet buffer SRAMs (25 fF each) were hung on one register leaf after
       the tree was built: 167.2 ps of clock slew at 22 pins and 62.4 ps of port skew.
     - high
     - Each SRAM gets its own buffer in the clock-tree stage, on the parent net of the nearest register's leaf
       buffer.
     - runs/partition_sram_clocks.rst, the partition's sign-off run
   * - L11
     - The read data of ctx6 and ctx7 entered the partition in its north pin band, after both SRAMs had moved to
       the south tier.
     - low
     - All 1,024 read bits of the south tier form one ordered pin group on M4, ordered by the SRAM bit that drives
       each pin.
     - runs/context_pins_south_band.rst
   * - L12
     - With the test clock groups exclusive, the top's flow never timed clk_core paths to scan_out, which func and
       sw_off bound to one cycle. Repair left a 1.17 ns chain through the scan_out clamps (-30.2 ps at SS).
     - high
     - The flow's constraints give scan_out the same bound as an output delay against clk_core.
     - the top's sign-off run

Release 1.1 storage changes
---------------------------

The section Storage and size by unit of the plan was reviewed before its RTL was written, by a reader who had only
the requirements and the plan. The reader worked the cases by hand and with cycle-level models of the partition at
256-byte payloads, of the two-entry output stage and of the Poly1305 loop (outside the project), and recomputed the
budgets. The plan was fixed as below before the RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Back-to-back packets A, B and C. A waits in the back stage with its last keystream job, all engines busy,
       and B's nonce waits for the back stage. C's registered mask request steers the job select, so neither C's
       mask (middle stage full) nor A's job can be granted, and the traffic stops. Letting the previous packet's
       jobs go first instead gives 92 cycles a packet (21.5 Gb/s).
     - high
     - The mask request is raised only when the front packet has passed its check and the middle stage is free or
       frees in that cycle, and it has priority over the back stage. The packet holds its packet-information entry
       from its lookup.
     - ``+test=workload`` (FIGURE gbps), ``+test=backpressure``, ``+test=power``, ``+test=apbtraffic``, ``make
       model`` (pipeline model, fault 10), ``make check-pipeline-cases`` (stall and random_ready)
   * - S2
     - The middle and back stages keep no index, stored ID or cancel mark. A CLEAR_VALID while a packet sits in
       the middle stage finds nothing to mark, and a miss behind a hit would take its status entry first.
     - high
     - The packet information stays taken at lookup, in packet order, with four entries, and holds index, stored
       ID, hit and cancel mark. Packet control adds the first byte, the number bytes and the number.
     - ``+test=reinstall``, ``+test=misses``, ``+test=apbtraffic``, ``make model`` (pipeline model, fault 9),
       ``make check-pipeline-cases`` (a cancel meeting a packet in each stage)
   * - S3
     - Poly1305 with one copy of s and messages back to back (72 cycles each): the next message's key load
       overwrites s before the previous compare, so every packet fails its tag.
     - high
     - r moves at the message start, s only after the previous compare, and the key buffer takes the next key only
       after that. The upper digits of h are held for the check.
     - unit testbench of Poly1305 (back-to-back messages), ``+test=workload``
   * - S4
     - Without info_bytes the egress cannot rebuild the reserved bits 4:3 of the first byte. A valid packet whose
       unprotected first byte is 0x48 would leave masked or as 0x40, with TAG_FAIL.
     - high
     - The packet information keeps the unmasked low five bits of the first byte, as packet control sends them
       (bits 7:5 are never masked).
     - ``make check-reserved``, the latency run of the top testbench on generated packets with every value of the
       reserved bits, both key phases and every packet-number length
   * - S5
     - The pipeline model still models a two-entry context queue.
     - medium
     - The model holds the three stages, the mask request rule, the miss path and cancels in every stage.
     - ``make model``
   * - S6
     - The keystream store's budget of 2,000 cells is below the cost of its own 1,100 flops.
     - medium
     - Budget 2,400 cells.
     - scripts/unit_cells.py on the synthesized partition
   * - S7
     - An issue limit of eight blocks in flight never binds (at most six exist), so under backpressure all engines
       fill with keystream and no mask runs. The plan did not say that the Poly1305 key job takes no sequence
       number.
     - low
     - Only keystream jobs are numbered, and keystream issue stops at five blocks in flight, so one engine stays
       free for a mask or a Poly1305 key.
     - ``+test=backpressure``, ``+test=workload``
   * - S8
     - The timeline gave the last keystream job at cycles 73 to 121, but five jobs on four engines put it at 102
       to about 150.
     - low
     - Timeline corrected, with the loop between one packet's nonce and the next packet's mask.
     - doc/plan.rst, Timeline at line rate
   * - S9
     - 3,000 + 400 + 1,400 is not the 4,400 of the budget table, and the scheduler's grant logic had no budget.
     - low
     - A scheduler budget of 800 cells, 5,200 for the three units.
     - scripts/unit_cells.py on the synthesized partition
   * - S10
     - 90,238 is 17.7% above 76,700, not 15%.
     - low
     - 76,700 is stated as 15% fewer than 90,238.
     - doc/plan.rst

Release 1.2 status flags
------------------------

The ECO plan of release 1.2 (the plan's section Release 1.2: status flags by ECO, with the sections Context queue,
Egress, Clocks and modes, Power sequence and Resets that it rests on) and the changed interface specification were
reviewed against the requirements by a reader who had no part in them and read neither the RTL nor the testbench.
The cases below were worked by hand through both documents, cycle by cycle on the plan's timeline at 256-byte
payloads where the order of events matters. No run has been made for this review. Each row names the run of the
patched top testbench that must carry the case.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - Key update at one context with state phase 0 and largest number 100. New-phase packets 101 and 102 are both
       looked up before 101 writes back, so both read phase 0 and carry key_update, and 101's write-back moves the
       phase. A reordered old-phase packet 99 looked up after that carries the flag, passes and writes nothing. A
       new-phase packet 101 looked up after 102 has written back reads phase 1, shows 0 and writes nothing. A packet
       whose protected phase bit was flipped is opened with the other slot, fails its tag, carries the flag as the
       comparison gives it and writes nothing.
     - none
     - Every outcome follows the rules of Status flags and Packet handling. The key slot comes from the packet's own
       phase bit, so the flag never affects decryption.
     - keyupdate run of the patched bench, flags run
   * - Which packets of a key update carry key_update cannot be known at the ports. With 256-byte packets back to
       back at one context and packet n the first of the new phase, n + 1 and n + 2 are looked up at cycles 87 and
       166 of n's timeline and n + 3 at 245. n's tag result falls at about 190, or up to about 234 when its mask job
       waited a whole block for an engine, and its write-back then waits behind lookups and other state writes. So
       n + 3 may show 1 or 0, and under egress back-pressure so may later packets. The interface specification
       gives the outcome only in terms of the internal lookup and write-back order, and the plan's bench checks
       both flags on every last word against a model that has no cycles.
     - high
     - Status flags now bounds the write-back by port events: it reaches the state word 32 clk_core cycles after
       its packet's last word has been taken at the egress, so a packet whose first word is accepted 32 cycles or
       more after that compares with the new state, and one accepted earlier may compare with either. The patched
       bench keeps both candidate states inside that window.
     - keyupdate run and flags run of the patched bench, at line rate and with random m_axis_tready
   * - A forged packet with a valid connection ID has a random unprotected first byte, so reserved_set is 1 in
       three of four cases and key_update in half, with TAG_FAIL. Status flags tells the processor to treat
       non-zero reserved bits in a packet whose header protection was removed as a connection error, so one forged
       packet would close the connection. RFC 9000, section 17.3.1, requires the check only after both packet and
       header protection are removed, and RFC 9001, section 9.5, explains the risk. RFC 9001, section 6.2, likewise
       detects a key update only from a packet that decrypts with the next key.
     - medium
     - Status flags states that the processor acts on either flag only with PASS, and that with TAG_FAIL the
       flags are reported for diagnosis alone.
     - flags run of the patched bench, with forged packets at a valid context checked against the comparison
   * - CLEAR_VALID meeting flagged packets. New-phase packet 101 at a context with largest number 100 passes and
       its write-back reaches the store one cycle before CLEAR_VALID's read. The state becomes 101 with phase 1 and
       CLEAR_VALID keeps both. The Status flags table says that packets looked up before the clear lose their
       write-back, so the phase does not move, while Requests that meet says such a write-back is applied if it
       reaches the store before the clear. A bench written from the table expects phase 0. The flags of packets
       looked up before and after the clear, and of packets after a SET_VALID of either phase, follow the state
       read at their lookup, and that part has no fault.
     - medium
     - The table's row states that packets looked up before the clear keep their status and flags, and that each
       one's write-back changes the state only if it reached the store before the clear, as Requests that meet
       gives.
     - reinstall run of the patched bench, and the apbtraffic case of a packet passing just before CLEAR_VALID,
       taken with a new-phase packet and READ of word 8
   * - Reinstall with SET_VALID of phase 1 right after CLEAR_VALID, with slot 1 holding the current key and slot 0
       the next one. Context commands lets a key update start once the phase bit has moved to slot 1 after an
       install, which holds at once here. Software may then write slot 0 while the peer starts to use the key
       installed there, and those packets read a half-written key and fail.
     - low
     - The parenthesis reads "after an install, to the slot that the installed phase does not select".
     - keyupdate run of the patched bench with an install at phase 1, reinstall run
   * - MISS at an index whose old context had the other phase, by a cleared valid bit or another ID. The lookup
       reads the stored phase, but the flags are gated by the packet's mode when the last word is formed.
     - none
     - Both flags are 0 whatever the stored phase, as Status flags gives.
     - misses run of the patched bench, with a phase-1 context cleared and then hit by packets of phase 0 and of
       another ID
   * - VDD_SW switched off in the middle of a key update. DRAIN ends only when no write-back is offered, and a
       write-back already taken is carried out by the always-on store, so word 8 holds the largest number that
       passed and its phase. The added flops are loaded at each lookup before they are read, so the first packets
       after power-up compare with that phase. Status flags calls it the phase written back last, which a new-phase
       packet 105 followed by an old-phase packet 103 makes ambiguous.
     - low
     - The row reads "compare with the stored phase, which is that of the largest number that passed or of the
       last SET_VALID".
     - power run of the patched bench, with READ of word 8 while VDD_SW is off and packets of both phases after
       power-up
   * - m_axis_tready toggling every cycle while a flagged last word is shown. The flags are formed with the other
       tuser bits as the word is loaded into a show entry, but the cone table gives bits 42 and 43 only their data
       sources. Egress names clock gates for the output FIFO entries, the packet information and the Poly1305 word
       FIFO and not for the two show entries, and the data pins of bits 42 and 43 are tie cells, so no hold logic
       of these bits is left in release 1.1's netlist. Wired as listed, an entry that shows A's last word with
       m_axis_tready low reloads in the next cycle from the new head (B's first word, head_last 0), and bits 7:6
       fall while m_axis_tvalid is high.
     - medium
     - None needed in the design: each show entry is loaded through a clock gate of its own, which holds bits 42
       and 43 with the other 51 bits while the entry is shown. The plan's Cones section now says so.
     - backpressure run of the patched bench, whose second group toggles m_axis_tready every cycle and holds words
       while it is low, with all 16 tuser bits of every last word checked; the ECO proof
   * - Phase flop of a packet-information entry. The plan writes an entry at lookup (index), at the ID check
       (stored ID and hit), at the nonce (first byte and number from packet control) and at a cancel (mark). The new
       flop has no load enable, so it takes the front stage's phase whenever the entry's fill gate opens. If the
       gate opens for packet control's write, packet X0 of a connection at stored phase 0 takes the phase of Y0, of
       a connection at stored phase 1, whose context is in the front stage from cycle 89 while X0's nonce comes
       between cycles 58 and 104. X0 then leaves with key_update 1 although no key update is under way. A cancel
       at X while a Y packet is in the front stage does the same to X's marked packets.
     - high
     - The phase flop takes the fill gate of its entry's hit and ID flops, which opens only in the cycle in which
       that entry takes the context check's result (fill_valid at its slot). The plan's Cones section now states
       that load condition, and no hold multiplexer is needed.
     - flags run of the patched bench with two connections of different stored phases alternating at line rate
       and a CLEAR_VALID of one of them during traffic, alternate run
   * - Flags against state that changes between lookup and last word. key_update uses only the phase captured at
       lookup and the packet's own first byte, and an entry is reused only after its last word has been formed and
       its write-back accepted or cancelled. Write-backs of earlier packets and reuse of the four entries change
       nothing once the entry's phase is loaded as in the row above.
     - none
     - No fault beyond the load condition above.
     - flags run of the patched bench
   * - rst_core_n in mid-traffic with flagged packets. A packet whose last word has left can still hold its
       write-back, because the packet information keeps it until the store accepts it and the store carries out
       write-backs one at a time. New-phase packet 101 leaves with PASS and key_update 1 while its write-back waits
       behind packet 100's, and rst_core_n is asserted. The write-back is lost, word 8 keeps 100 and phase 0, and
       after the restart the next new-phase packet carries key_update again. The Resets table says only that
       packets in flight are lost and contexts kept.
     - medium
     - The rst_core_n row states that a packet whose last word has left may still lose its write-back, so the
       state word can lack its number and phase and later packets can carry key_update again.
     - resets run of the patched bench, with rst_core_n in each cycle from a new-phase packet's tag result to
       its write-back, READ of word 8 and the next packet's flag accepting either state
   * - presetn and the partition reset of a power cycle in mid-traffic with flagged packets. presetn touches
       neither traffic nor contexts, and the ID register reads version 2 after it. The partition reset is asserted
       only after DRAIN has emptied the partition, or after rst_core_n, so no flagged packet is in flight, and the
       added flops are reloaded before use.
     - none
     - Both follow the Resets table as written.
     - resets run and power run of the patched bench
   * - Timing of the new input path. The phase enters at response_context[1086], which had no sink in release 1.1,
       so release 1.1's partition timing view has no check at that pin and the top never timed read bit 62 of the
       state SRAM into the partition. The plan does not say that the top's ECO is timed with the patched
       partition's views. With the old view the path (SRAM clock to output, about 320 ps at SS as an estimate, the
       unbuffered wire over the bank and the pin to the new flop) goes untimed at the top.
     - low
     - The partition is patched first and its views written, the top's ECO is timed with them, and the flat timing
       script runs on both ECO databases.
     - no bench run, the top's ECO sign-off and the flat timing script
   * - Scan, clock gates and counts of the added flops. All five flops are in VDD_SW and join VDD_SW chains after
       their nearest start flop, so no chain crosses a supply. They hang on existing gates whose test enable is
       scan_en and which are forced on in reset. The counts (5 flops, 15 to 25 gates, 50 to 80 nets) match the
       cones as listed, and the additions above keep them within the bounds of twice the upper estimate.
     - none
     - The estimate stands, since neither row above needs a hold multiplexer.
     - scan shift simulation through every chain with the new lengths, the ECO sign-off configurations

Release 1.3 spare cells
-----------------------

The plan's section Spare cells was reviewed before the layout by two readers who had no part in it and had only the
requirements and the plan. They worked six cases through it: a fix of one flop and three gates in the middle of
engine 2, one at the partition's west edge beside the ingress, one among the context SRAMs' read multiplexers at the
top, one that needs a new sink of a clock gate, a spare next to the VDD_SW boundary, and a group in the densest bins
of the placed partition. Both found the first, second, third and sixth served and the fourth and fifth not. Their
faults are merged below, and the plan was fixed as the table gives before the layout that release 1.3 takes.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - A fix that needs a new signal across the VDD_SW boundary (the egress reporting a new condition to the
       counters or to an APB status bit). The frozen table keeps the ports, pins and pin order, and the partition
       has no spare pins, so the fix cannot be made in metal. The west edge's control band has 24 free pin sites.
     - high
     - None in release 1.3: its pins, pin order and LEF must stay release 1.2's byte for byte so that the chip's
       floorplan does not change. The plan (The partition boundary) states that such a fix needs a new base.
     - sign-off's rebuilt check holds the LEF to the committed one, byte for byte release 1.2's (runs spares_layout_1_3c and signoff_record_1_3)
   * - A top spare within reach of the partition wired to a partition output between its pin and its clamp. With
       VDD_SW off an unknown enters VDD_AO, which the power-cycle requirement forbids, and the procedure had no rule.
     - medium
     - A fix at the top reads a partition output only after its clamp, and its sign-off runs the four-state
       power-cycle simulation again (The partition boundary).
     - the own power-cycle check on the final netlists, to be run again by every fix
   * - Cells that later stages place, such as the clock tree's branch along the north channel (about x 226 um), are
       up to 66 um from the nearest group when the lattice is kept only where cells stood after global placement,
       and the final check then fails.
     - medium
     - The lattice keeps points where a row lies within the diamond as well, and the coverage pass covers points
       every 2.16 um along every eighth row besides the cells (Reach and lattice). The top took 32 groups in place
       of 22.
     - own floorplan check on the placed and final layouts, reach over every standard cell
   * - A new sink of a clock gate joined to "the nearest leaf net of that gate's subtree" can land behind a nested
       gate (a context queue stage inside the unit gate) and be clocked once a packet.
     - medium
     - The leaf must be reached from the named gate through buffers and inverters alone, and pclk sinks are made in
       the same way from a pclk leaf (Spare flops in a fix).
     - the fix's own sign-off; no run in release 1.3
   * - The clock load of a spare flop joined to a leaf left out the wire. A spare up to 24 um from the leaf adds about
       7 fF, not 0.45 fF, and can move the leaf by several picoseconds against 8 ps of hold uncertainty.
     - medium
     - The fix takes the spare flop nearest such a leaf, within about 5 um where it can, the load is given as 0.45
       fF and 0.3 fF a micrometre, and the fix's sign-off measures hold at FF, clock slew and port skew again.
     - the fix's own sign-off; no run in release 1.3
   * - The scan rule "joins the chain of the nearest flop of its own domain" finds the group's other spare flop,
       which is on no chain; and cutting "that flop's QN wire" would cut its functional loads too.
     - medium
     - The spare joins after the nearest flop that lies on a chain, and only the branch of its QN net to the next
       stage's SI is cut (Spare flops in a fix).
     - own scan shift check, which counts spare flops apart
   * - One TIELOx1 holds 74 inputs in a partition group and 46 at the top, about 40 fF on a dont_touch net that
       repair cannot split, with no limit stated.
     - medium
     - None: the net is static, the kit gives TIELOx1 no capacitance limit and the constraints no fanout limit, and
       one tie cell a group keeps one cut a group. The plan states it (Supply and tie-off).
     - sign-off electrical check at both levels
   * - The metal-only frozen table names only the spares and the clock and scan nets, not the tie nets that a fix
       cuts or the functional nets that it joins, and freezes the supply only on M8 and M9 although the grid has M6
       straps and the partition's supply shares M1 to M7 with signals.
     - medium
     - The except list names every net whose pins change, and the supply nets stay as they are on every layer
       (Metal-only change).
     - the fix's own sign-off configuration; no run in release 1.3
   * - The top's 1,600 um2 of cells, on which its share rests, was not derived, against 723 um2 at synthesis.
     - medium
     - The plan derives the placed area from synthesis with the tree, port and hold buffers and taps (about 1,500
       um2) and the count from the rows; the top takes 26 to 38 groups, 3% to 5% of its cell area.
     - own floorplan check, count and area share on the final layout
   * - A fix larger than one group (release 1.2's had five flops): within the reach there is one group, two flops
       in the partition and one at the top, and the next groups stand 31 to 50 um away.
     - medium
     - The plan states the capacity within reach and that a larger fix takes the next groups and drives their
       longer wires through the BUFx6f (Reach and lattice).
     - none; a statement of capacity
   * - The lattice wording ("a apart along each diagonal") gives diamonds of a^2, not 2a^2, and the slack of 3.4 um
       was measured to 25 um while the coverage pass works to 24 um.
     - low
     - The points are defined as (a (i + j), a (i - j)), and the slack is 2.4 um.
     - none; wording
   * - The count did not add up: about 33 lattice points have cells in their diamond, 18 to 25 inside the core,
       not "20 and about 4"; a point with no free place within 10 um was left undefined.
     - low
     - The count is derived again, and a point without a free place within 10 um is dropped and left to the
       coverage pass.
     - own floorplan check, count on the final layout
   * - The 10 x 3 um keep-out "below each clock port" points off the die for scan_clk on the south edge, and a
       north pin over the partition would take the whole north channel as a port row.
     - low
     - The keep-out stands inwards from each port that the tree stage buffers (clk_core and pclk, north), and the
       north pins stand west of the partition, so the channel keeps its rows.
     - own floorplan check, pins and reach on the final top
   * - About 720 partition and 500 top spare cells drive nothing, against the rule that every cell serves the
       function.
     - low
     - Spares are the one exception, stated in the plan, and the run records give their count apart.
     - runs/spares_1_3.rst
   * - Outside the section: the power figures took u_sw as 24,270 um2, but it is 133.11 x 142.02 = 18,904 um2, so
       56.2 mW is 3.0 W/mm2, not 2.3.
     - low
     - The figure is corrected (Power grid and IR drop).
     - none; wording

Reset and key-issue mends
-------------------------

Three defects were mended in the RTL: Poly1305 key issue is held while two keys are outstanding, rst_core_n reaches
the top's registers and the context SRAMs through a plain two-stage synchronizer, and the clk_core copies of CTRL and
RST_HOLD are reset by presetn and kept over rst_core_n. The changed parts of the plan (Keystream store, Resets and the
clamp enables) and of the interface specification were reviewed after the RTL change and before the layout's
sign-off, by a reader who had no part in them and had only the requirements and those two documents. The reader
worked tag uniqueness and take order under held and toggling egress ready, engines finishing together, deadlock with
every engine in OUTPUT, each reset alone and both together at their minimum lengths, the cycles around assertion and
release, the crossing in flight and the power-up order, and found no fault in tag uniqueness, deadlock, the context
SRAMs' inputs, the crossing or the stated acknowledge timing. The faults found, and what followed, are below.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - rst_core_n asserted just before the edge at which the receiver takes the last word of a TAG_FAIL packet.
       The egress clamps close at once, each bit with its own delay, so the receiver can take m_axis_tvalid and
       m_axis_tlast still high with tuser[2:0] already clamped to 0, which reads as PASS.
     - medium
     - None in this change, which keeps the egress clamps on the reset synchronizer that falls at once. Clamping
       only m_axis_tvalid at once and the data at a clk_core edge would close it. Listed as open in the README.
     - none; no zero-delay simulation shows it
   * - The power-up order "presetn before rst_core_n is released" leaves the first start with the copy's power-up
       value of RST_HOLD when presetn leads by less than the synchronizers' depth, an unknown in a four-state
       simulation.
     - medium
     - The interface specification and integration notes ask for presetn at least three clk_core cycles before
       rst_core_n is released, and the plan states that the sequencer holds the partition reset at least 8
       cycles whatever value it is given (the RTL holds that floor).
     - own four-state reset check on both final netlists (both resets from the start); the resets run of the bench
       from a random start
   * - "25 Gb/s for payloads of 256 bytes and up" is measured only at 256 bytes, and 257 bytes with a one-byte
       packet number is the tightest case.
     - medium
     - None in that change. The probe throughput_257_probe measured 24.965 Gb/s there on both the mended RTL and
       the RTL before the mends (256 bytes: 26.171 Gb/s), a miss of the specification's rate that predates the
       mends. It was mended afterwards in the Poly1305 message generator (Message generator mend, below).
     - run throughput_257_probe; the sustained run of the bench
   * - The plan gave the engine no place for the tag of a block that waits in OUTPUT while the next job sits in the
       input register, so a natural build would offer the block under the next job's tag.
     - medium
     - The plan states that the waiting block keeps its own tag, copied when the block starts, as the RTL does.
     - the held-egress runs of the bench
   * - pm_sw_off_ack can fall and rise again in the cycles between the assertion of rst_core_n and its arrival at
       the sequencer.
     - low
     - The interface specification states the clk_core edge at which the top's registers, pm_sw_off_ack among
       them, take rst_core_n, and that s_axis_tready and m_axis_tvalid fall at once (Resets).
     - none; wording

Message generator mend
----------------------

The Poly1305 message generator now hands Poly1305 a limb in every cycle across packets, which brings back-to-back
packets with 257 and 258-byte payloads to 25 Gb/s. The plan's Throughput and latency section, which states the rule,
and the Resets paragraphs of the interface specification and the integration notes, which were reworded in the same
period, were reviewed after the layout and before the documents were brought up to date, by a reader who had no part
in them and had only the requirements and those documents. The reader did not read the RTL, the testbench or the run
records. The reader recomputed the cycles a packet that the engines, Poly1305, the ingress and the egress need for
every payload from 256 to 20,000 bytes with packet numbers of one to four bytes, and found none under 25 Gb/s with
four engines. The tightest is 257 bytes with a one-byte packet number: 77 engine cycles and 76 Poly1305 cycles
against 79.24. The faults found, and what followed, are below.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - case
     - severity
     - fix or reason for none
     - test or run that covers it
   * - The integration notes still gave main as 24.965 Gb/s at 257 bytes, open, and a row of signoff/pending that
       had been removed, and listed three changes after release 1.3 where there are four.
     - medium
     - The changes table gives main's figures of run signoff_record_tput and the mend, and the pending sentence is
       gone.
     - the sustained run of the bench
   * - The plan did not say in which cycle the next packet's mask request reaches the scheduler against the first
       job of the packet ahead. Read as one cycle after that job, the mask waits a whole block every packet and a
       cycle model locks at 92 cycles a packet, 21.5 Gb/s.
     - medium
     - The plan states that the request is raised in the cycle after the nonce, the cycle in which the back stage
       first requests a job, and wins it (Timeline at line rate), as the RTL does.
     - the sustained and workload runs of the bench; no check of the mask's wait alone
   * - The plan's thresholds for three and five engines ("from 512-byte payloads", "from 128 bytes") are wrong.
       Three engines fail at lengths up to 707 bytes (513 bytes: 161.3 cycles against 150.9), and at five engines
       Poly1305 fails at 145 bytes with a one-byte number (48 cycles against 47.9).
     - low
     - The plan gives 708 and 146 bytes. Four engines are built.
     - none; arithmetic
   * - The engines' 44 cycles a block leave out a finished block's wait for a keystream slot, which the Keystream
       store section describes. At 257 bytes the engines have 9 engine cycles a packet to spare.
     - low
     - The plan states the wait and the measured long-run figure, 78.0 cycles a packet, which leaves 1.2 cycles.
     - probe in runs/throughput_257_mend.rst; the README lists the long-run margin as open
   * - "A packet is 283 bytes" at 256 bytes holds only for two-byte packet numbers. "At most 31 cycles" for the
       mask's wait is an average.
     - low
     - The plan gives 282 to 285 bytes and 79.0 to 79.8 cycles, and calls the 31 cycles an average. The Context
       queue section's 72 cycles a packet is left as it stands, since its entry count does not change at 79.
     - none; wording
   * - "The partition is reset from that edge by the power sequencer." At that edge the sequencer asserts the
       partition reset and stops the partition clock, and the partition's registers have synchronous resets, so
       they take the reset only in HOLD after rst_core_n is released, and never while pm_sw_off_req stays 1.
     - medium
     - The interface specification and integration notes say so, and the interface's Power handshake states that
       the block starts as after a power-down.
     - none; wording, and the RTL works so
   * - "The fourth if it falls in the setup or hold window of the first": a fall inside the hold window of the
       edge before can bring the reset one edge earlier, and one in the first edge's setup window may or may not
       delay it.
     - low
     - The documents say one edge earlier or later if rst_core_n falls inside an edge's setup or hold window.
     - none; wording
   * - "scan_out is clamped" covers only scan_out[11:0], from the partition; scan_out[15:12] come from the top's
       chains. "The egress ports" and "m_axis_tvalid" were used for the same clamps. "The registers of the
       always-on top" took in the APB registers and the clk_core copies of CTRL and RST_HOLD, which do not take
       rst_core_n.
     - low
     - The interface specification names scan_out[11:0], lists the egress outputs and names the top's clk_core
       registers and the exception.
     - none; wording
   * - The release of rst_core_n is not given edge by edge: when s_axis_tready rises and pm_sw_off_ack falls.
     - low
     - None. The order is given (Power handshake, and the plan's Power sequence), and the count depends on
       RST_HOLD, which software sets.
     - the resets and power runs of the bench
