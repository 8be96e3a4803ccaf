Area analysis of release 1.0
============================

The partition of release 1.0 (RTL of 41bf01a) was synthesized again with the release's settings at commit bb6b445
and counted by unit with scripts/unit_cells.py. It reproduces the release's count (90,240 cells at synthesis, which
sign-off's size check reads as 90,238) and the unit counts of the plan's section Budgets and timing::

   unit                        cells    flops
   u_engine[*]                 24461     3756
   u_poly                      24421     2059
   u_tx                        12526     3117
   u_ks_store                   9602     3139
   u_ctx_queue                  7953     2755
   u_pkt_ctrl                   4417     1081
   (top level)                  3236       12
   u_sched                      1948      392
   u_parse                      1412      555
   u_buffer                      264       77
   total                       90240    16943

Cause
-----

Most of the excess over the first plan is storage, not logic. Every register maps to DFFHQNx1, whose output is
inverted, and synthesis keeps register polarity for the equivalence checks, so nearly every flop carries an
inverter. A register with a load enable also carries a hold multiplexer (mostly AO32x1). The store's and the
egress's cells by type show it: 6,256 flops, 4,921 inverters and 4,688 AO32x1 of their 22,128 cells. The 3,236
cells between the units are almost all such inverters (1,563 on the engines' output blocks alone), placed where a
register's output leaves its unit. Poly1305 is the one unit whose logic dominates: its 44 by 130-bit digit
multiplier with its carry-save tree and fold is 15,412 of its 24,421 cells.

Each unit's registers were listed, with what they hold and the least that 25 Gb/s at 256-byte payloads and the
200-cycle latency need. The results and the changes that follow from them are in the plan's section Storage and
size by unit.

Prototypes
----------

Each change was first prototyped in the whole partition and run on the top testbench. These figures decided the
plan and are not the figures of the RTL that followed.

.. list-table::
   :header-rows: 1

   * - prototype
     - partition cells
     - workload
     - result
   * - release 1.0
     - 90,240
     - 26.18 Gb/s
     - every run passes
   * - keystream store of two slots taking blocks in issue order
     - 81,330
     - 26.19 Gb/s
     - every run passes
   * - the same and the egress's 39-bit output entries and two-entry output stage
     - 80,168
     - 26.19 Gb/s
     - every run passes
   * - keystream store of one slot
     -
     - 25.19 Gb/s
     - taken as too close to the target
   * - egress output FIFO of 8 entries
     -
     - 23.76 Gb/s
     - rejected
   * - context queue of one whole entry and one key entry
     - queue 4,383 (partition not kept)
     - 20.27 Gb/s
     - rejected: the whole entry stays until the nonce, up to cycle 104
   * - context queue in three stages, no job register
     - 85,964
     - 26.26 Gb/s
     - stalls in the backpressure, apbtraffic and power runs (the review's case S1)

The Poly1305 changes were measured on the unit's operators synthesized alone: Booth recoding of the digit took the
loop from 16,111 to 13,675 cells, and one multiple register with a select took the multiples from 1,971 cells and
514 flops to 1,082 and 342. Four 33-bit digits would save 3,866 cells but take five cycles a block, 90 cycles a
packet.

Not run
-------

No prototype was placed or routed, and none went through equivalence, coverage or mutants. Counts of a unit that a
prototype did not change moved by up to about 800 cells between synthesis runs, because synthesis moves logic across
unit boundaries.
