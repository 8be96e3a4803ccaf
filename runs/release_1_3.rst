Release 1.3 (run release_1_3)
=============================

Release 1.3 is commit 5ec3c0b. ``make release`` ran once, uninterrupted, in a clean checkout of that commit with an
empty build folder, from 17:59 to 20:12 on 2026-12-27 (7,965 s). It built both levels from synthesis to GDS with the
spare-cell stages, ran sign-off of both levels with the release bars, wrote and checked the hand-off views, and ran
every own script on the final netlists. The checkout did not move.

.. code-block:: text

    release: commit 5ec3c0baf26f3067c92fa4da019af6d9c83a5ba5
    signoff layout: pass in 686 s
    signoff run-partition: pass in 5012 s
    signoff handoff: pass in 98 s
    signoff views: pass in 55 s
    signoff run-top: pass in 1888 s
    signoff flat-timing: pass in 80 s
    signoff clock-trees: pass in 72 s
    signoff idle-power: pass in 25 s
    signoff ir-drop-sum: pass in 0 s
    signoff utilization: pass in 15 s
    signoff slvt-share: pass in 23 s
    signoff reset-x: pass in 1 s
    signoff power-cycle: pass in 4 s
    signoff scan-shift: pass in 6 s
    signoff: every step passed
    release signoff: pass in 7965 s
    release: commit 5ec3c0baf26f3067c92fa4da019af6d9c83a5ba5 passed make signoff with the release bars at both levels

    SIGNOFF PASS naiad_sw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS naiad_qpe: 31 passed; not applicable: frozen, antenna, faults

Both reports say release true, verdict PASS and nothing not run. The record check compared 19 figures of the partition
and 20 of the top with runs/signoff.csv of run signoff_record_1_3, and all passed.

What the build rebuilt
----------------------

The final DEFs came out byte for byte those of run spares_layout_1_3c in the main checkout, from which the record
run, the committed views and the pictures were made, and the partition's abstract byte for byte release 1.2's:

.. code-block:: text

    naiad_sw.def   15709f34333c5ee2bcc1e308d725d38a6dd432881d6277d6311db1e602f4f8a4
    naiad_qpe.def  0ce8c1c8d38199d355d2b6f6c044b820dde1b86f2d562fe314b6580122a3fa3b

Every figure of both reports equals the record run's, and every own script printed the same lines
(runs/signoff_record_1_3.rst, which also sets the figures beside release 1.2's).

.. code-block:: text

    naiad_sw  setup +66.1 ps, hold +11.3 ps, clock slew 27.3 ps, power 42.61 mW
    naiad_qpe setup +69.8 ps, hold +19.5 ps, clock slew 31.1 ps, power 45.53 mW
    flat_timing: PASS (func SS setup 46.2 ps, func FF hold 11.3 ps)
    idle_power: idle 2.035 mW against full load 34.217 mW, 5.9% (at most 15%): PASS
    ir_drop_sum: VSS: 1.168% (naiad_qpe) + 0.451% (naiad_sw) = 1.619%, times 1.25 = 2.024% (under 3.0%): PASS
    spares: 31 complete groups of 24 cells, 98.1 um2, 0.83% of 11791 um2 of standard cells
    spares: every one of 78205 standard cells within 25 um of a complete group (farthest 22.5 um)
    spares: 32 complete groups of 16 cells, 63.5 um2, 4.30% of 1477 um2 of standard cells
    spares: every one of 12066 standard cells within 25 um of a complete group (farthest 22.7 um)

CI passed at the release commit in a fresh clone with an empty HOME, beside the release run: 11 passed, 0 failed,
in about 10 minutes.

Not run
-------

Release 1.2's layout was rebuilt from its commit earlier the same day (runs/spares_1_3.rst); release 1.1's layout
target and the sign-off targets of both earlier releases were not run.
