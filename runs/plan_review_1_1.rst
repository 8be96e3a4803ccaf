Review of the release 1.1 storage plan
======================================

The plan's section Storage and size by unit (commit b8145f3) was reviewed before any RTL changed, by a reader with
only the requirements and the plan. Cases were worked by hand and with three small models written from the plan's
figures alone and kept outside the project: a cycle model of the partition at 256-byte payloads (lookup at word 8,
one job issued a cycle, 44-cycle blocks, the two-slot store, Poly1305 at 72 cycles a message), a model of the
two-entry output stage with random tready, and a bit-exact model of the Booth-recoded Poly1305 loop checked against
RFC 8439 Poly1305.

Findings
--------

Four faults would have given a deadlock or wrong data: the mask request steering the job select while the middle
stage was full (deadlock in the cycle model at packet 24 with tvalid held high, or 92 cycles a packet if the older
jobs went first), the write-back information with no place after the front stage, the single copy of s overwritten
by back-to-back messages, and the reserved bits of the first byte lost with info_bytes. Six more were budget and
text faults. Each is a row of the design review (S1 to S10) with its fix and the test that covers it. The plan was
fixed in commits 0467f88 and 35b9be5 before the RTL was written.

.. list-table:: Cycle model, cycles a packet at 256-byte payloads
   :header-rows: 1

   * - case
     - tvalid held high
     - a packet every 79 cycles
   * - mask request as first planned
     - deadlock
     - deadlock after any backpressure
   * - previous packet's jobs first
     - 92
     - 92
   * - two packet-information entries
     - 91
     - 91
   * - mask first, when it can go, and three or more entries
     - 72
     - 79.06

Found sound: the line-rate arithmetic, the budget sums, the output stage over 20,000 cycles at six mixes of tready
and data (no word lost or repeated, one word a cycle), backpressure of 7,000 cycles and tready toggling every
cycle, key update and miss between hits, a power-down with the store half full, the Booth rows with their biases
and the constant row (0x3ffffffffffffffffffffcaaaaaaaaaa9, sums below 2^175, 3,000 messages equal to RFC 8439), and
the tag identity (tag - h - s) mod 2^128 = 5 floor(h / p) for every h below 2^132.

Not checked
-----------

The models are the reviewer's own and rest on the plan's figures. They are not the RTL, and their cycle counts are
not measurements of it.
