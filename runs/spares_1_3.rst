Spare cells of release 1.3
==========================

Release 1.3 is a new base of both levels, from the synthesis of release 1.2's RTL through routing and the timing
ECO, with a spare-cell stage after global placement (the plan, Spare cells). Three layouts were made, runs
spares_layout_1_3a, b and c, each of both levels with ``make top-eco`` on 8 threads. The third is the one that
release 1.3 takes.

Synthesis gave 63,573 cells in the partition and 4,422 at the top, as release 1.2's ECO synthesis did, and the
floorplan sizing gave release 1.2's die, core and partition outline (316.44 x 158.22 um, the partition 133.11 x
142.02 um at the same origin).

First layout (spares_layout_1_3a)
---------------------------------

The spare stage placed 30 groups of 24 cells in the partition (24 on the lattice, 6 for cells out of reach) and 22
groups of 16 at the top (19 and 3). The own floorplan check passed on both final layouts, every standard cell within
23.4 um (partition) and 22.7 um (top) of a complete group.

Two faults showed. Sign-off's structure check, run alone on the partition, failed on an allowance that matched
nothing::

    structure listed fail 1 [[allow]] names that match no finding: unread_input response_context[1086]

Release 1.2's function reads the stored phase, so the entry was removed from signoff/naiad_sw.toml, as release 1.2's
own configuration had done. The equivalence check passed with the spares in (6 of 6 items, 84 s), and the structure
check found nothing else, so unconnected spare outputs and tied inputs need no allowance.

Both LEFs differed from release 1.2's. The pin placer had placed the pins anew from the new global placement (the top's
north pins moved by up to 3 um, 874 lines of the top's LEF differed). The release must keep release 1.2's pins and
LEF, so ``make release-1.2-pins`` writes the pin shapes of release 1.2's final databases to flow/pins/, and a hook
before pin placement (flow/scripts/fixed_pins.tcl) places and fixes every signal pin from them. Placing the pins with
the pin placer's own command from release 1.2's pin file was tried first on a scratch database: it gave M6 pins 70
nm long where release 1.2's are 69 nm, so the shapes are written as boxes instead.

Rows covered (spares_layout_1_3b)
---------------------------------

The plan's review found that a lattice kept only where cells stood after global placement leaves cells that later
stages place, such as the clock tree's branch along the north channel, out of reach (doc/design_review.rst, Release
1.3 spare cells). The stage now keeps lattice points and runs its coverage pass over points every 2.16 um along every
eighth row as well. The top took 32 groups (30 on the lattice, 2 for coverage) in place of 22, and the partition 30
as before, with the same layout, since its rows and cells already met the rule.

Pins of release 1.2 (spares_layout_1_3c)
----------------------------------------

With the fixed pins the whole flow ran again from synthesis. The partition's views and the top's hand-off LEF came out
byte for byte release 1.2's.

.. code-block:: text

    [INFO FLW-0992] 1370 pins placed as in release 1.2
    [INFO FLW-0984] 31 spare groups of 24 cells placed for 69266 standard cells and 3744 points along the rows,
                    24 on the lattice and 7 for cells out of reach, 1 lattice points without a place
    [INFO FLW-0992] 220 pins placed as in release 1.2
    [INFO FLW-0984] 32 spare groups of 16 cells placed for 6040 standard cells and 2319 points along the rows,
                    30 on the lattice and 2 for cells out of reach, 6 lattice points without a place

The own floorplan check on the final DEFs (``make signoff-utilization``):

.. code-block:: text

    spares: 31 complete groups of 24 cells, 98.1 um2, 0.83% of 11791 um2 of standard cells
    spares: every one of 78205 standard cells within 25 um of a complete group (farthest 22.5 um)
    spares: every group on VDD_SW
    spares: 2294 inputs held by their group's own tie cell, no spare output connected
    spares: every spare cell where the spare stage placed it
    spares: 32 complete groups of 16 cells, 63.5 um2, 4.30% of 1477 um2 of standard cells
    spares: every one of 12066 standard cells within 25 um of a complete group (farthest 22.7 um)
    spares: every group on VDD_AO
    spares: 1472 inputs held by their group's own tie cell, no spare output connected
    spares: every spare cell where the spare stage placed it

.. list-table:: Final figures of the flow's own report (6_final_summary.txt of the timing ECO), SS for setup, FF for hold
   :header-rows: 1

   * - run
     - level
     - groups
     - setup (ps)
     - hold (ps)
     - cells
     - cell area (um2)
   * - spares_layout_1_3a
     - partition
     - 30
     - +36.6
     - +10.5
     - 80,363
     - 11,858
   * - spares_layout_1_3a
     - top
     - 22
     - +33.7
     - +9.6
     - 14,617
     - 1,580
   * - spares_layout_1_3b
     - top
     - 32
     - +52.0
     - +10.1
     - 14,920
     - 1,617
   * - spares_layout_1_3c
     - partition
     - 31
     - +53.0
     - +11.4
     - 81,416
     - 11,961
   * - spares_layout_1_3c
     - top
     - 32
     - +66.9
     - +9.6
     - 14,708
     - 1,603

The flow's figures are not sign-off's. Release 1.2's sign-off figures, for comparison, were a partition hold of +5.2
ps and clock slew of 58.0 ps at its ECO flops, which release 1.3 places and clocks with the rest of the flow.

The check fails on a bad input
------------------------------

The spare checks of scripts/check_floorplan.py were run on two altered copies of run c's final DEFs. With group
spare_12 taken out of the partition::

    FAIL spares: 841 standard cells lie farther than 25 um from a complete group, clkbuf_2_1__f_u_poly__01500_ first
    FAIL spares: spare_12_tie (TIELOx1_ASAP7_75t_R) of the spare stage is missing or changed
    naiad_sw spares: FAIL, 25 findings

With the top's group spare_05 moved 100 um east, over the partition's VDD_SW region::

    FAIL spares: 334 standard cells lie farther than 25 um from a complete group, _2927_ first
    FAIL spares: spare_05 stands over the partition's VDD_SW region
    FAIL spares: 16 spare cells moved since the spare stage
    naiad_qpe spares: FAIL, 3 findings

Earlier, on run a's placed partition, the check also failed with its cells' rail named VDD_AO in the DEF ("the
level's standard cells are on VDD_AO, planned VDD_SW").

Release 1.2 built from its commit
---------------------------------

``make release-1.2-layout`` unpacks commit 3251ed5 into build/releases/1.2 and builds it there with its own make
targets. Its first run stopped at release 1.2's own comparison of the partition LEF ("eco-sw-views: FAIL:
naiad_sw.lef differs from release 1.1's"), because ``eco-layout`` alone does not build release 1.1's partition views
that the comparison reads, which release 1.2's make signoff builds first. The target now builds ``sw-views top-eco
eco-layout`` in that order. The second run gave the four final DEFs of releases 1.1 and 1.2 byte for byte as released
(releases/final_defs.sha256)::

    build/naiad_sw/results/asap7/naiad_sw/eco/6_final.def: OK
    build/naiad_qpe/results/asap7/naiad_qpe/eco/6_final.def: OK
    build/eco/naiad_sw/final/naiad_sw.def: OK
    build/eco/naiad_qpe/final/naiad_qpe.def: OK

``make release-1.2-function`` then compared main's RTL, model, testbench, generator and cases with what release
1.2's patches write: equal, but for the cases' path (tests/cases/top in place of tests/cases/eco) in the bench's
folder name, the generator's output folder and the cases' header line. Release 1.1's target
(``make release-1.1-layout``) and the sign-off targets of both releases were not run.

Leakage of the spares
---------------------

Summed from the mean leakage of each cell in the kit's RVT Liberty at TT, a partition group leaks 1.79 nW and a top
group 1.13 nW, so run c's 31 and 32 groups leak 0.09 uW in all. The power figures of sign-off include them, together
with the clock power of the spare flops, which the tree clocks like any other register.
