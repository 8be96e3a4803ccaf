Hand-off views of the top
=========================

The hand-off views of naiad_qpe were built by ``make handoff`` at commit 43b0298 (clean tree) from a copy of the
final files of both levels of run signoff_second_pass. The GDS is the file that the top's sign-off run of that layout
read (sha256 40eb5923...). The views were then held to the layout by ``make check-views``. Both ran on four threads,
and no layout stage ran.

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make handoff``
     - 1 min 10 s
     - 27 files, 733 MB, in build/handoff/naiad_qpe
   * - ``make check-views``
     - 51 s
     - views: PASS (18 timing sessions)
   * - ``signoff run signoff/naiad_qpe.toml --only rebuilt``
     - 4 s
     - 3 of 3 items passed (SIGNOFF PARTIAL)

Files
-----

.. list-table::
   :header-rows: 1

   * - files
     - size
     - source
   * - naiad_qpe.gds
     - 167.2 MB
     - the top's final GDS, the partition merged in
   * - naiad_qpe.lef
     - 48 kB
     - the router's abstract, with the supply pins made of the M8 and M9 straps
   * - nine timing models
     - 2.4 to 2.6 MB (func), 2.2 to 2.3 MB (sw_off), 0.26 to 0.27 MB (shift)
     - one session for each mode and corner
   * - naiad_qpe.v, naiad_sw.v and their forms with supply pins
     - 1.5, 18.6, 4.8 and 29.3 MB
     - the final netlists, and the final databases
   * - SPEF of both levels at SS, TT and FF
     - 26.3 MB (top), 139.1 MB (partition) each
     - the flow's final extraction; the kit has one set of rules, so the three corners are the same file
   * - three SDC files, the UPF, the bump points, README.txt, MANIFEST.tsv
     - under 6 kB each
     -

The writer of the abstract gives the supply pins only on the M9 straps that the grid made pins and blocks M8 and M9
over the whole outline. scripts/handoff_lef.py takes every M8 and M9 strap of VDD_AO (51 on M9, 34 on M8), VDD_SW
(15, 16) and VSS (66, 77) from the database's special wires into the pins and drops the obstructions on those two
layers. The GDS holds 11 SRAM cells without layout (8 fakeram_256x128 and one fakeram_256x64 in the top, two
fakeregfile_128x64 in the partition), which README.txt of the hand-off names.

The func and sw_off models are large because of the APB read path: 1,754 combinational arcs from apb_paddr,
apb_psel and apb_pwrite to apb_prdata and apb_pslverr. Only the abstract and the func models at SS and FF are
committed (views/), with [[rebuilt]] entries in signoff/naiad_qpe.toml.

Model against flat timing
-------------------------

Each model was timed alone under a netlist that holds only the block, and the top's and the partition's final
netlists were timed flat with their parasitics (the partition's under u_sw), in the same mode and corner, under the
hand-off SDC of the mode, without on-chip variation. Every port was compared, by the worst setup and hold slack
through it; at an output these compare the clock-to-output arcs. The limit is 10 ps. The 1% or 0.5 ps that sign-off
allows a rebuilt view is for a view written again, and says nothing of a model's accuracy.

::

   timing func SS ingress: setup 37 ports, worst -3.7 ps at s_axis_tvalid (1 untimed on both sides); hold 37 ports,
     worst +4.5 ps at s_axis_tvalid (1 untimed on both sides); clock-to-output max 1 ports, worst -0.9 ps at
     s_axis_tready; clock-to-output min 1 ports, worst -0.7 ps at s_axis_tready: PASS
   timing func SS resets: setup 2 ports, worst +495.6 ps at rst_core_n; hold none timed (2 untimed on both sides):
     not judged, the bound ignores clock latency, which the model holds
   lef signal pins: 220 in the DEF, 220 equal in name, direction, layer, shape and side (apb 85 north; clocks 2
     north, 1 south; egress 55 east; ingress 39 west; power handshake 2 north; resets 2 north; scan 33 south; test
     mode 1 south): PASS

.. list-table::
   :header-rows: 1

   * - mode, corner
     - checks compared
     - worst setup (ps)
     - worst hold (ps)
     - worst clock-to-output (ps)
   * - func SS
     - 376
     - -3.7 (s_axis_tvalid)
     - +4.5 (s_axis_tvalid)
     - -1.4 (scan_out[0])
   * - func TT
     - 376
     - -3.1
     - +3.5
     - -1.7 (s_axis_tready)
   * - func FF
     - 376
     - -2.3
     - +2.7
     - -1.8 (s_axis_tready)
   * - sw_off SS, TT, FF
     - 178
     - -0.5
     - +0.4
     - -0.7 (apb_prdata[30])
   * - shift SS
     - 123
     - -1.9 (scan_en)
     - +0.6
     - -3.1 (scan_out[0])
   * - shift TT
     - 123
     - -1.6
     - +1.1
     - -3.6 (s_axis_tready)
   * - shift FF
     - 123
     - -2.0
     - +0.8
     - -3.1 (s_axis_tready)

A difference is the model's slack less the flat one. The ports that are untimed in a mode (the ingress in sw_off,
the functional inputs in shift, the scan inputs outside shift) are untimed on both sides.

Resets
------

The resets are bounded by ``set_max_delay 1142.8 -ignore_clock_latency``. The flat timing leaves the clock tree
out of that bound, but a model holds it inside its recovery arcs, where no exception can take it out. The model's
reset slack is therefore larger by about the mean clock arrival: +495.6 ps at rst_core_n in func at SS, where
clk_core arrives at 484.5 ps on average, and +270.2 ps at FF. The check prints the resets and does not judge them,
and README.txt of the hand-off says that the resets must be timed on the netlists.

Port budgets
------------

The hand-off SDC gives the port budgets against the clock at the block's ports, since a model has no register pin
to refer to. Sign-off counts them from the mean clock arrival at the registers, which README.txt lists (clk_core
484.5, 340.8 and 258.9 ps at SS, TT and FF; pclk 204.8, 147.0 and 114.3 ps; scan_clk 515.1, 363.7 and 277.0 ps).
It lies between the models' min_clock_tree_path and max_clock_tree_path (320.0 and 582.5 ps for clk_core at SS).
Timed with an ideal clock at the port, the egress outputs show down to -415.5 ps of slack at SS (m_axis_tdata[1]),
which a chip clock tree that brings the block's clock that much early takes back.

The check on bad input
----------------------

On a copy of the views with the setup_rising tables of s_axis_tvalid in naiad_qpe_func_SS.lib raised by 50 ps and
m_axis_tvalid moved from the east to the west edge in the LEF, the check failed::

   timing func SS ingress: setup 37 ports, worst -53.7 ps at s_axis_tvalid ...: FAIL: setup s_axis_tvalid -53.7 ps
   lef signal pins: ... 219 equal ...: FAIL: m_axis_tvalid [('M4', (0.0, 13.344, 0.084, 13.368))] on west against
     [('M4', (338.496, 13.344, 338.58, 13.368))] on east
   views: FAIL

A timing table with a line that is not read and a missing table each ended in views: FAIL as well.

Corners of the views
--------------------

A timing view written with several corners loaded takes the slow corner's delays at the fast one, which hides hold
misses where the view is read. The partition's views are written in one session a corner, and so are the top's
models, but nothing held the written files to that. ``make check-views`` now first
reads the partition's three views and, for each mode, the top's three models, and requires every output's
clock-to-output arcs (earliest and latest) and every clock's tree latency to fall from SS to TT and from TT to FF.
On the views of run signoff_release (commit f36ad71, views of 8ce5ed2) it passed, and the whole check-views then
passed as before::

   corners clock to output earliest TT > FF: PASS: 214 pins, FF/TT from 0.75 to 0.80     (naiad_sw)
   corners clock tree latest TT > FF: PASS: 1 pins, FF/TT from 0.78 to 0.78               (naiad_sw)
   corners clock to output latest TT > FF: PASS: 106 pins, FF/TT from 0.71 to 0.89       (naiad_qpe func)
   view corners: PASS

With the partition's SS view copied in as its FF view, the check failed and make stopped::

   corners clock to output earliest TT > FF: FAIL: 214 pins, FF/TT from 1.34 to 1.44; not faster at FF: cancel_done
     idle lookup_index[0] lookup_index[1] lookup_index[2] and more
   view corners: FAIL

A view cut short (unbalanced braces) failed as well.

Not checked
-----------

* The timing of the views against sign-off's own extraction: both sides of the check read the flow's final SPEF.
* The models under on-chip variation, which both sides of the check leave out.
* The GDS against the LEF, and the netlists with supply pins (neither simulated nor compared by LVS here). The GDS
  is the file on which the top's sign-off run of signoff_second_pass ran DRC and LVS.
* Every arc through an SRAM rests on its typical view derated by 10%, so those figures are estimates.
* When this record was written, the hand-off had not been built by a whole ``make signoff``. Run signoff_release
  later built and checked it in one (runs/signoff_release.rst).
