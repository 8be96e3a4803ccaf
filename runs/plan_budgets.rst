Size and power budgets set to the design as built
=================================================

The plan's cell and power budgets were first estimates: about 50,000 cells, as the specification states, and 24 mW
at full load. No engine count from three to five brings the synthesized design near that size
(runs/num_engines.rst), and four engines are the fewest that hold 25 Gb/s at 256-byte payloads, the workload on
which the IR target is defined. NUM_ENGINES stays at 4, and nothing is cut or padded.

The budget tables of doc/plan.rst (Power budget, Cell budget) now give each unit's first plan beside its
synthesized count, and the planned totals of both levels are the synthesized ones. The per-unit counts are
instances counted by unit prefix in the synthesized netlists of the frozen RTL, whose sums equal the synthesis
totals less the macros. The power budget sets the first plan beside sign-off's power check of run
signoff_second_pass, with the buffer SRAMs' share, which rests on the fake SRAM's Liberty, marked as an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - first plan
     - as built
     - source
   * - partition cells
     - 43,300
     - 90,238
     - synthesis of the frozen RTL (41bf01a)
   * - top cells
     - 4,500
     - 4,465
     - synthesis of the frozen RTL (41bf01a)
   * - full-load power, both levels
     - 24 mW
     - 60.4 mW
     - sign-off power, signoff_second_pass
   * - of which the partition
     - 22 mW
     - 57.5 mW (9.7 mW in the buffer SRAMs, an estimate)
     - sign-off power, signoff_second_pass

The largest differences are in Poly1305 (10,000 planned, 24,421 synthesized), the keystream store and egress
(4,000 and 22,128) and the context queue (2,600 and 7,953). The README's cells row gives the specification's
estimate, the corrected plan and the measured count. Nothing was run for this record beyond reading the synthesis
netlists and the sign-off reports named above.
