Naiad-QPE interface
===================

Naiad-QPE removes QUIC short-header packet protection (QUIC-TLS, RFC 9001, with the AEAD of RFC 8439) for one 25 Gb/s
slice. Packets enter on a 32-bit AXI4-Stream, are looked up in a table of 256 connection contexts, have header protection
removed and their payload decrypted and authenticated, and leave on a second 32-bit AXI4-Stream with a status word in
tuser. Software owns the contexts through a 32-bit APB port on its own clock. This document states what is seen at the
ports and registers. The design itself is described in the plan (doc/plan.rst).

Ports
-----

All ports are single bits or little-endian vectors. Byte 0 of a stream word is ``tdata[7:0]``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - core clock, 875 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tvalid
     - in
     - 32, 4, 1, 1
     - clk_core
     - ingress stream
   * - s_axis_tready
     - out
     - 1
     - clk_core
     - ingress ready
   * - m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, m_axis_tvalid
     - out
     - 32, 4, 1, 16, 1
     - clk_core
     - egress stream
   * - m_axis_tready
     - in
     - 1
     - clk_core
     - egress ready
   * - pclk
     - in
     - 1
     -
     - APB clock, up to 100 MHz, asynchronous to clk_core
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb
     - in
     - 1, 1, 1, 12, 32, 4
     - pclk
     - APB request
   * - apb_prdata, apb_pready, apb_pslverr
     - out
     - 32, 1, 1
     - pclk
     - APB response
   * - pm_sw_off_req
     - in
     - 1
     - clk_core
     - power manager asks to switch VDD_SW off
   * - pm_sw_off_ack
     - out
     - 1
     - clk_core
     - VDD_SW may be switched off
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - test_mode
     - in
     - 1
     - static
     - selects scan_clk for every register and overrides the clamps
   * - scan_en
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - scan_clk
     - scan chains 0 to 15 (0 to 11 in VDD_SW)

In functional operation test_mode and scan_en must be 0. In scan shift (test_mode 1) the tester drives scan_clk,
scan_en and scan_in, and holds clk_core, pclk and every functional input at 0. VDD_SW must be on during scan test.

Ingress stream
--------------

The ingress port takes one 32-bit word per cycle while s_axis_tready is high. Each packet is a QUIC packet as it arrives
in a UDP datagram, with byte 0 in ``tdata[7:0]`` of the first word. tkeep is read only on the word with tlast. There the
number of valid bytes is the position of the highest set bit plus one, and tkeep must be 0001, 0011, 0111 or 1111 (another
value is read by the same rule). Every other word carries four bytes. A word with tkeep 0000 and tlast is read as one byte.

Packets have no length limit beyond 29 bytes at the least. A packet longer than the 2 KB packet buffer streams
through it. A packet is decrypted when all of these hold:

* it is at least 29 bytes long;
* byte 0 has the header form bit (bit 7) clear and the fixed bit (bit 6) set;
* the context at the index of its connection ID is valid and holds that ID.

The connection ID is bytes 1 to 8. The packet number follows at byte 9 and is 1 to 4 bytes long, as the unprotected
first byte says. The header-protection sample is bytes 13 to 28. The AEAD tag is the last 16 bytes.

s_axis_tready is low while clk_core's reset or the partition's reset is asserted, while VDD_SW is off or being switched,
and while the packet buffer is full. It falls after the last word of a packet once a power-down has been requested.

Egress stream
-------------

Every packet taken at the ingress leaves at the egress, in order. A decrypted packet leaves with the unprotected header
(first byte and packet-number bytes unmasked) followed by the plaintext. Its tag is removed, so it is 16 bytes shorter
than it arrived. A packet that is not decrypted leaves unmodified, tag included. Bytes keep their positions in the
words. tkeep is 1111 on every word but the last, where it gives the number of bytes from bit 0 up. tuser is 0 on
every word but the last, which carries the status below. The egress holds tdata, tkeep, tlast and tuser stable while
m_axis_tvalid is high and m_axis_tready is low.

Uncontended, the first word of a decrypted packet leaves within 200 clk_core cycles of its first word's acceptance.
With four engines, back-to-back packets with payloads of 256 bytes or more are taken at 25 Gb/s or more while
m_axis_tready is high.

.. list-table:: tuser on the last word
   :header-rows: 1

   * - bits
     - field
     - value
   * - 2:0
     - status
     - 0 PASS: decrypted, tag matched; 1 TAG_FAIL: decrypted, tag did not match, the plaintext must be discarded;
       2 MISS: context not valid or stored ID differs, packet unmodified; 3 MALFORMED: shorter than 29 bytes, header
       form bit set or fixed bit clear, packet unmodified
   * - 3
     - key_phase
     - unprotected key-phase bit (PASS and TAG_FAIL), else 0
   * - 5:4
     - pn_length
     - packet-number length minus one (PASS and TAG_FAIL), else 0
   * - 6
     - key_update
     - 1 when the unprotected key-phase bit differs from the phase bit of the state word that the packet's lookup
       read (PASS and TAG_FAIL), else 0
   * - 7
     - reserved_set
     - 1 when the unprotected reserved bits (byte 0, bits 4:3) are not both 0 (PASS and TAG_FAIL), else 0
   * - 15:8
     - index
     - context index of the connection ID (PASS, TAG_FAIL and MISS), else 0

Context index
-------------

The connection ID bytes ``id[0]`` to ``id[7]`` (packet bytes 1 to 8) map to the context index

    ``index = rotl8(id[0], 0) ^ rotl8(id[1], 1) ^ ... ^ rotl8(id[7], 7)``

where ``rotl8(b, n)`` rotates the byte b left by n bits. For example, ID 83 94 c8 f0 3e 51 57 08 gives index 0x16.

Contexts
--------

A context is held in nine SRAM words at its index. Software writes words 0 to 7 and changes word 8 only through the
state commands.

.. list-table::
   :header-rows: 1

   * - word
     - width
     - bits
     - contents
   * - 0, 1
     - 128
     - all
     - packet key of slot 0, bytes 0 to 15 in word 0 and 16 to 31 in word 1
   * - 2, 3
     - 128
     - all
     - packet key of slot 1
   * - 4, 5
     - 128
     - all
     - header-protection key
   * - 6
     - 128
     - 95:0, 127:96
     - IV of slot 0 (12 bytes); connection ID bytes 0 to 3
   * - 7
     - 128
     - 95:0, 127:96
     - IV of slot 1; connection ID bytes 4 to 7
   * - 8 (state)
     - 64
     - 61:0, 62, 63
     - largest packet number received; key phase of that packet; valid

Byte i of a key, IV or ID sits at bits 8i+7 to 8i of its field.

Packet handling
---------------

For a decrypted packet the engine follows RFC 9001, sections 5.3 and 5.4, with ChaCha20 header protection:

1. The header-protection mask is the first five bytes of the ChaCha20 block with the header-protection key, counter
   equal to sample bytes 0 to 3 (little-endian) and nonce equal to sample bytes 4 to 15.
2. The low five bits of byte 0 and the packet-number bytes are unmasked. Bit 2 of byte 0 is the key phase and bits 1:0
   give the packet-number length.
3. The full packet number is recovered from the truncated one and the state word's largest number as RFC 9000,
   appendix A.3, gives, and kept modulo 2^62.
4. The key slot is the key-phase bit. The nonce is that slot's IV XOR the packet number, taken as 62 bits placed
   big-endian in the IV's last eight bytes.
5. The payload between the header and the tag is decrypted with ChaCha20 counters 1 and up, and the tag is checked
   with the Poly1305 key from counter 0, the unprotected header as associated data (RFC 8439, section 2.8).

A packet whose tag matches updates its context, unless its write-back was cancelled (see Context commands): if the
context is still valid and still holds the packet's connection ID, and the recovered packet number is larger than the
stored largest number, the largest number becomes the packet number and the key phase becomes the packet's. Otherwise
the context is unchanged. The stored largest number never decreases.

A packet looked up while another packet of the same context has not yet written back reads the older state. This
affects the packet-number recovery window and the key-update flag.

Status flags
------------

Version 2 of the block (the ID register) reports two flags in tuser bits 7:6 of a decrypted packet's last word, so
that the chip's packet processor need not read the state word through APB or parse the header. The processor must act
when a peer starts a key update (RFC 9001, section 6), and must treat non-zero reserved bits in a packet whose header
protection was removed as a connection error of type PROTOCOL_VIOLATION (RFC 9000, section 17.3.1). Both flags are
given on PASS and TAG_FAIL and are 0 on MISS and MALFORMED. Only a packet with PASS has had both protections removed,
so the processor must act on the flags only with PASS. With TAG_FAIL they describe a packet that may be forged and
serve for diagnosis alone. Version 1 sends 0 in bits 7:6 on every word.

reserved_set (bit 7) depends only on the packet: it is 1 when bit 4 or bit 3 of the unprotected first byte is 1.

key_update (bit 6) compares the packet's unprotected key-phase bit with the phase bit of the state word that the
packet's lookup read. The state word's phase moves only at a write-back, which comes after the packet's tag check, so
the flag is a comparison with the state as it stood at lookup and not with the packets before it in the stream:

* Every packet of the new phase that is looked up before the first of them has written back reads the old phase and
  carries the flag, so with back-to-back traffic on one context several packets can carry it.
* The lookup and the write-back are not seen at the ports, so the specification bounds them by port events. A
  packet's write-back, if it is made, has reached the state word 32 clk_core cycles after its last word has been
  taken at the egress. A packet whose first word is accepted at the ingress 32 cycles or more after the last word of
  an earlier packet of the same context has been taken therefore compares with the state that that packet's
  write-back left. A packet accepted earlier may compare with the state before or after it.
* A new-phase packet whose packet number is not larger than the stored largest number passes without moving the
  phase, so new-phase packets keep the flag until one with a larger number has written back.
* A packet of the old phase that is looked up after the phase has moved (a reordered packet) carries the flag too.
  The processor tells the two apart by the packet number.
* A packet that fails its tag writes nothing back. A forged or corrupted key-phase bit is reported as TAG_FAIL, with
  the flag as the comparison gives it.

.. list-table::
   :header-rows: 1

   * - case at one context
     - outcome
   * - packets of both phases in flight during a key update
     - each packet's flag follows the state word read at its own lookup, as above
   * - CLEAR_VALID while flagged packets are in flight
     - packets looked up before the valid bit was cleared keep their status and flags. Their write-backs are lost,
       except one that reached the context store before CLEAR_VALID cleared the valid bit (Requests that meet), so
       the phase moves only by such a write-back. Packets looked up after it are MISS with both flags 0
   * - SET_VALID with phase 0 or 1
     - packets looked up after the state write compare with the phase written, whichever it is. A packet of the other
       phase carries the flag and, once it passes with a larger number, moves the phase
   * - MISS at an index whose old context had the other phase
     - both flags 0, whatever the stored phase
   * - VDD_SW switched off and on during a key update
     - the state word is kept, so the first packets after power-up compare with the stored phase, that of the largest
       number that passed or of the last SET_VALID

APB registers
-------------

APB transfers take no wait states: apb_pready is 1 except while presetn's synchronized reset is asserted, when it is 0.
An address whose bits 1:0 are not 0 is unmapped. A read of an unmapped address returns 0 with apb_pslverr.
A write to an unmapped or read-only address, a write to STAGE0 to STAGE3, CTRL, RST_HOLD or CTX_CMD while CTX_STATUS.busy
is 1, and a CTX_CMD write with an invalid command, or with apb_pstrb other than 1111, is ignored and answered with
apb_pslverr. apb_pstrb selects the bytes written in the other registers. A write to CTRL or RST_HOLD starts the
crossing and sets busy whatever apb_pstrb is, and only the bytes that it selects change. Bits that the table does not
name read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5150_02NN
     - 31:16 0x5150, 15:8 version 2, 3:0 number of ChaCha20 engines (NN)
   * - 0x004
     - CTRL
     - RW
     - 0x1
     - 0 idle clock gating enable
   * - 0x008
     - RST_HOLD
     - RW
     - 0x10
     - 7:0 partition reset hold in clk_core cycles; a value below 8 is written as 8. A write takes effect at the
       next power-up or start after rst_core_n, and a hold under way keeps its length
   * - 0x00C
     - PWR_STATUS
     - RO
     -
     - 0 pm_sw_off_req, 1 pm_sw_off_ack, 2 clamps enabled, 3 partition reset asserted, 4 partition clock enabled,
       5 partition running: 1 from four cycles after pm_sw_off_ack falls until the drain of a power-down ends (the
       sequencer's RUN and DRAIN states), else 0
   * - 0x010 to 0x01C
     - STAGE0 to STAGE3
     - RW
     - 0
     - staging register, bits 31:0 in STAGE0 up to 127:96 in STAGE3
   * - 0x020
     - CTX_CMD
     - WO, a read returns 0 without apb_pslverr
     -
     - 7:0 index, 11:8 word, 14:12 command; bits 31:15 are ignored
   * - 0x024
     - CTX_STATUS
     - RO
     - 0
     - 0 busy
   * - 0x030 to 0x03C
     - COUNT0 to COUNT3
     - RO
     - 0
     - packet counts at the last SNAPSHOT: PASS, TAG_FAIL, MISS, MALFORMED

PWR_STATUS bits pass a two-stage synchronizer each, so a read shows each bit as it was two or three pclk cycles
before. The packet counters count packets leaving the egress by status. They wrap at 2^32 and are cleared only by
rst_core_n. COUNT0 to COUNT3 are APB registers and are cleared by presetn.

Writes to CTRL and RST_HOLD, and CTX_CMD commands, are carried to clk_core through a request and acknowledge crossing.
CTX_STATUS.busy is 1 from the write until the command has finished in clk_core and its acknowledge is back. The
staging register is held during that time. After presetn rises the block carries the reset values of CTRL and RST_HOLD
to clk_core in the same way, so busy reads 1 from the release of presetn until those values have reached clk_core.
Software polls it before its first write.

Context commands
----------------

.. list-table::
   :header-rows: 1

   * - command
     - code
     - valid words
     - action
   * - WRITE
     - 1
     - 0 to 7
     - the word at the index takes the staging register (words 0 to 7 are 128 bits wide)
   * - READ
     - 2
     - 6, 7, 8
     - the staging register takes the word (word 8 in bits 63:0, upper bits 0)
   * - CLEAR_VALID
     - 3
     - 8
     - clears the valid bit and keeps the largest number and phase, then cancels the write-backs of every packet of
       that index already looked up
   * - SET_VALID
     - 4
     - 8
     - if the valid bit is clear, writes the state word: largest number from staging bits 61:0, phase from bit 62,
       valid 1. At a valid context it changes nothing
   * - SNAPSHOT
     - 5
     - any
     - COUNT0 to COUNT3 take the packet counters

Any other combination of command and word is invalid. Key words (0 to 5) cannot be read.

CLEAR_VALID finishes, and busy falls, only after every packet of that index that was looked up before the valid bit
was cleared has lost its write-back. Such a packet still leaves the egress, decrypted and with its tag status, but it
changes no context. While the partition is clamped or held in reset (VDD_SW off, being switched off or on, or after rst_core_n), the
command finishes without waiting, because the partition then holds no packet. Once the partition's reset has been
released at power-up, the command waits for the cancel as in normal operation.

To install a connection, software issues CLEAR_VALID at the index, writes words 0 to 7, then SET_VALID with the
initial largest number (normally 0) and phase. A key update writes only the slot that the state word's phase bit does not
select, and its IV, with valid left set. It may start only after the phase bit has moved to the slot written by the
previous key update (after an install, to the slot that the installed phase does not select). Words 6 and 7 hold the connection ID as well as the IV, so a key
update writes them with the ID bytes unchanged. A key written in a slot that
packets are using is read part old and part new by the packets in flight, which then fail their tag.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - lookup and APB WRITE or READ of one word in one cycle
     - the lookup goes first and reads the old word; the APB access follows in a later cycle
   * - lookup and the state write of a write-back or state command
     - the lookup goes first and reads the old state; the write follows
   * - two write-backs to one index
     - carried out one after the other, each reading the state left by the one before, so no update is lost
   * - write-back and CLEAR_VALID or SET_VALID at one index
     - carried out one at a time, in the order in which they reach the context store; a write-back that finds the
       valid bit clear or a different ID changes nothing
   * - write-back of a packet looked up before a CLEAR_VALID at its index
     - applied to the old connection if it reaches the context store before CLEAR_VALID clears the valid bit,
       otherwise never applied, whatever follows
   * - APB command and rst_core_n before its acknowledge reaches pclk
     - the command is carried out again after the reset; its acknowledge never completes a later command
   * - APB write to CTRL, RST_HOLD, STAGE or CTX_CMD while busy
     - ignored with apb_pslverr
   * - pm_sw_off_req and a packet in flight
     - the packet in progress at the ingress and every packet already taken are completed and leave the egress first
   * - two engines finishing in one cycle
     - order free inside the block; the egress always applies keystream blocks in counter order

Power handshake
---------------

The handshake is four-phase on clk_core. To switch VDD_SW off, the power manager raises pm_sw_off_req. The block stops
taking packets after the packet in progress, completes every packet in flight (waiting for m_axis_tready as long as
needed), enables the clamps, asserts the partition reset, stops the partition clock and raises pm_sw_off_ack. It still
takes a packet whose first word is accepted up to two cycles after the edge that first samples pm_sw_off_req high, or
up to seven cycles after the edge at which pm_sw_off_ack fell, whichever is later. The manager may then open the load
switch. To switch on, it closes the switch, waits until VDD_SW is stable and lowers
pm_sw_off_req. The block starts the partition clock with the partition reset asserted for RST_HOLD cycles, releases the
clamps while the reset is still asserted, releases the reset and lowers pm_sw_off_ack. The manager must hold
pm_sw_off_req high until pm_sw_off_ack has risen, and low until it has fallen.

While VDD_SW is off, s_axis_tready and m_axis_tvalid are 0, APB is fully usable, and the contexts are kept. After
rst_core_n the block starts as after a power-down, with pm_sw_off_ack 1. If pm_sw_off_req is 0 it then switches the
partition on as above, without waiting for a change of pm_sw_off_req.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - rst_core_n
     - 4 clk_core cycles, with clk_core running
     - resets the clk_core logic of the top: sequencer, context store control, counters and the clk_core side of the
       APB crossing. The values of CTRL and RST_HOLD in force are kept. The sequencer then enables the clamps,
       asserts the partition reset and stops the partition clock.
       If pm_sw_off_req is 1 after the reset, the partition stays off and pm_sw_off_ack is 1. Otherwise the partition
       is started as in a power-up, with the partition reset held for RST_HOLD cycles, and pm_sw_off_ack is 1 until
       the start is complete. Packets in flight are lost,
       and a packet being sent at the egress is cut short without tlast. Contexts are kept. A write-back that has not
       reached the context store is lost even if its packet's last word has left, so the context keeps its older
       largest number and phase, and the next packet of the new phase carries key_update again.
   * - presetn
     - 4 pclk cycles, with pclk running
     - resets the APB registers and the pclk side of the crossing, and, while clk_core runs, the values of CTRL and
       RST_HOLD in force in clk_core. A command in flight completes in clk_core but is not reported. A READ or
       SNAPSHOT cut by presetn leaves STAGE0 to STAGE3 and COUNT0 to COUNT3 at their reset values. The next request
       (the reset values of CTRL and RST_HOLD) is taken in clk_core only after that command has finished. The reset
       values of CTRL and RST_HOLD are then carried to clk_core. Packet traffic and contexts are not affected.

Each reset is asserted asynchronously and released through a two-stage synchronizer. While it is asserted no port
accepts a transfer: s_axis_tready is 0 under rst_core_n and apb_pready is 0 under presetn. s_axis_tready and the
egress outputs (m_axis_tvalid, m_axis_tdata, m_axis_tkeep, m_axis_tlast and m_axis_tuser) are 0 as soon as rst_core_n
is asserted. The clk_core registers of the always-on top, pm_sw_off_ack among them, take rst_core_n at the third
rising edge of clk_core after it is asserted and work normally until then, so pm_sw_off_ack can still change before
that edge and is 1 from it. If rst_core_n falls inside the setup or hold window of an edge, the reset can arrive one
edge earlier or later. The clk_core copies of CTRL and RST_HOLD do not take rst_core_n. Outside test mode
scan_out[11:0], which come from the partition, are clamped to 0 from just after the second of those edges, one edge
before the top's registers take the reset, while scan_out[15:12] follow the top's own chains. From the third edge the
sequencer holds the partition's reset asserted and its clock stopped, so the partition's registers take the reset
only after rst_core_n is released, in the power-up sequence that follows (Power handshake), and not at all while
pm_sw_off_req stays 1. At power-up presetn must be asserted at least three
clk_core cycles before rst_core_n is released, with clk_core running, so that the first start of the partition holds
its reset for the reset value of RST_HOLD. Otherwise the first start takes the value that the register's clk_core
copy powered up with, and the partition reset is still held for at least 8 cycles. A command whose
request reaches clk_core while clk_core is in reset is carried out after the reset ends. A command taken before rst_core_n whose
acknowledge had not reached pclk is carried out again. Every command leaves the same
result when carried out twice.
