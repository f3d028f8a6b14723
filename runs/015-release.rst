Run 015: release 1.0
====================

How the run was made
--------------------

``git clone`` of the repository at commit 8ac8acc into a folder placed beside
the project, so that the sign-off command's ``lock`` check finds the issued
limits, then ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in it with an
empty HOME and the default build folder ``build/flow``. While the flow ran,
the clone was fast-forwarded to b0db374, which changes one fault's command in
``signoff/aralia_foht.toml`` (read only by the sign-off command), and then to
0881ec6, which changes the integration notes alone. No input of a flow stage
changed, so every stage matches 0881ec6, the commit of release 1.0.

This is the first whole run with the placement stage's port buffering of
``scan_en`` and ``test_mode`` (b2efc28), which run 014 missed sign-off for.
Nothing was paused, and no other flow ran on the machine beside it.

When ``make signoff`` had printed its sign-off verdict, the release bars were
started in the same clone, with the same empty HOME, while ``make signoff``
went on with the project's own checks:
``signoff run signoff/aralia_foht.toml --release --out <a folder of its own>
-j 8``. The own checks had ended before the release bars planted their
faults.

.. list-table:: Stage times (8 threads)
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis and floorplan
     - 01:52
     - 3
   * - placement
     - 01:58
     - 7
   * - clock trees, func and shift sessions
     - 02:08
     - 9
   * - global route
     - 02:24
     - 16
   * - detailed route (86 minutes, eight iterations, 18,426 to 0 violations) and its reports
     - 03:58
     - 94
   * - ECO, shift round
     - 04:01
     - 3
   * - ECO, func round
     - 04:39
     - 38
   * - fill, GDS, final timing
     - 04:44
     - 5
   * - sign-off command
     - 05:10
     - 26
   * - own checks
     - 05:28
     - 18
   * - release bars (started at 05:10)
     - 05:53
     - 43

The placement change
--------------------

Placement now lifts the case analysis on ``scan_en`` and ``test_mode`` while
``buffer_ports`` runs, so both ports drive one buffer each. Placement timing
is the same as in run 014 (core +92.0 ps, members +393.7 ps or more), and the
tree stage adds 203 repair buffers where run 014's added 1,056, most of them
on those two nets. The tree stage and everything after it therefore differ
from run 014.

.. list-table::
   :header-rows: 1

   * - Figure (SS setup, FF hold)
     - Run 014
     - Run 015
   * - core setup after the tree stage
     - +77.4 ps
     - +76.6 ps
   * - core setup at global route
     - +55.1 ps
     - +31.7 ps
   * - core setup after routing
     - +51.3 ps
     - +16.4 ps
   * - func setup at sign-off
     - +51.3 ps
     - +19.0 ps
   * - func hold at sign-off
     - +3.2 ps
     - +3.1 ps
   * - shift hold at sign-off
     - +3.2 ps
     - +3.6 ps
   * - ``port_buffers``
     - ``scan_en`` on six SE pins
     - every port behind a buffer

The worst func setup path in both runs is a feed-through input with a chain
of hold buffers from the shift repair of the data inputs (``ft_in[31]``
through seven of them here). Most of the loss against run 014 appears between
the tree stage's func report (+76.6 ps) and global route (+31.7 ps). That span
holds the shift session's hold repair of the data inputs (3,219 cells changed
here, 3,124 in run 014, with the same margin) and the first wire estimate from
the route's guides, and no func report is made between the two. Which input
gets the longest chain follows the placement, and the path was not examined
further. It is met, and it is
listed in the README's known weaknesses.

The ECO on the final route
--------------------------

The shift round, on the routed parasitics (``eco_shift_before_timing.rpt``,
``eco_shift_after_timing.rpt`` and ``5_eco_shift.log``):

.. code-block:: text

   clock       setup_wns    setup_tns  failing  hold_wns_ss  hold_wns_ff  failing
   scan_clk       3986.5          0.0        0        -25.1        -16.2       42
   scan_clk       3986.5          0.0        0         25.7          3.0        0
   eco: 103 cells new, changed or removed, on 206 nets

The func round (``eco_func_before_timing.rpt``, ``eco_func_after_timing.rpt``
and ``5_eco_func.log``):

.. code-block:: text

   clock       setup_wns    setup_tns  failing  hold_wns_ss  hold_wns_ff  failing
   clk_core         17.6          0.0        0         25.7         -1.4        3
   clk_core         17.8          0.0        0         25.4          3.1        0
   eco: 9 cells new, changed or removed, on 18 nets
   eco: 224 nets without wires
   eco: 113 new or moved cells, 222 signal nets with M1 or M2 wires across them
   eco: wires of 65141 routed nets frozen
   [INFO DRT-0199]   Number of violations = 1040.
   [INFO DRT-0199]   Number of violations = 74.
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed route try 1 left 0 violations on 0 signal nets
   eco: wires of 65141 frozen nets marked ROUTED again

The func round laid 446 nets (the 224 of the two rounds' changed cells and
the 222 signal nets with M1 or M2 wires across the new or moved cells) with
every other routed net frozen, in 29.7 minutes, and met no DRT-1231.

Verdict
-------

``make signoff`` (``build/flow`` of the run, 29 checks run):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 207 s
   PASS  slack        36 of 36 items passed, 210 s
   PASS  routing      5 of 5 items passed, 945 s
   PASS  drc          3 of 3 items passed, 1153 s
   PASS  ir           2 of 2 items passed, 1200 s
   PASS  mutants      2 of 2 items passed, 1308 s
   PASS  clocks       25 of 25 items passed, 1495 s
   PASS  faults       2 of 2 items passed, 67 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aralia_foht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks, run by ``make signoff`` after the command:

.. code-block:: text

   FOUR-STATE PASS: control outputs known from 200 to 2200 ns, 24 registers read
   D-UNSAMPLED PASS: 48 of 48 scan flop cells
   SCAN SHIFT PASS: 26 chains
   gray_report: passed
   clock_report: passed
   clock_report: passed
   cell_share: passed
   check_views: passed
   check_views self-test: passed
   cell_counts: passed
   risk_report: worst setup slack at SS: read loop +62.9 ps (through common_enable +128.6 ps), feed-through +19.0 ps, clk_rx0 +365.5 ps, clk_rx1 +351.7 ps, clk_rx2 +371.2 ps, clk_rx3 +364.2 ps, clk_mgmt +1137.2 ps, clk_core +19.0 ps

The two clock reports are those of the final database and of the tree
stage's. Their figures, and those of the other reports, are in the files
below.

.. list-table:: Reports in ``runs/015``, copied unchanged from the run's build (commit 0881ec6)
   :header-rows: 1

   * - File
     - Content
     - Main figure
   * - ``gray_report.rpt``
     - the eight Gray pointer buses at SS
     - worst delay 121.1 ps, bit skew 50.6 ps (write pointer 3)
   * - ``clock_report.rpt``, ``clock_report_cts.rpt``
     - clock trees at SS, final and at the tree stage
     - core skew 61.8 ps and insertion 309.3 ps (final)
   * - ``cell_share.rpt``
     - threshold voltage share
     - SLVT 3.29% of 63,999 cells
   * - ``check_views.rpt``, ``check_views_selftest.rpt``
     - the views against the layout, and the self-test
     - 40 items pass, 8 defects caught
   * - ``cell_counts.rpt``
     - cells that each stage adds
     - 49,633 to 63,999
   * - ``risk_report.rpt``
     - setup slack at SS of the named risks
     - as in the last line above

The release bars (``signoff run signoff/aralia_foht.toml --release``):

.. code-block:: text

   signoff 1.6d: aralia_foht (block, asap7); logs in <the run's own folder>
   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 310 s
   PASS  slack        36 of 36 items passed, 311 s
   PASS  mutants      2 of 2 items passed, 1484 s
   PASS  clocks       25 of 25 items passed, 1549 s
   PASS  exceptions   3 of 3 items passed, 1549 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1009 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS aralia_foht: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check passed at the release bars, with only the design's own bench
counting for mutants (29 of 30 caught, the survivor mutant 4) and nothing in
``signoff/pending``. ``record`` compared 14 figures with the
``runs/signoff.csv`` that ``make signoff --record`` had just written. Each of
the eight faults made its check fail in its copy of the project and build,
and each clean copy passed:

.. code-block:: text

   slvt_buffers              the command exited with 2 and printed 'FAIL slvt share'
   lef_clock_use             the command exited with 2 and printed 'FAIL lef clock pins'
   osmc_queue_reset          the command exited with 2 and printed 'txf_osmc_valid unknown'
   sram_flipped              the command exited with 2 and printed 'FAIL orientation u_sram_m2_l1.u_macro'
   common_enable_false_path  the command exited with 2 and printed 'FAIL read loop, common enable'
   clock_leaf_downsized      the command exited with 2 and printed 'FAIL clk_core skew'
   gray_hold_chain           the command exited with 2 and printed 'FAIL write pointer 3 delay'
   scan_in_crossed           the command exited with 2 and printed 'SCAN SHIFT FAIL'

The exceptions check notes that the false path at ``constraints/shift.sdc``
line 62 (register to scan flop D in shift) needs the project's own proof,
which ``make d-unsampled`` gives (``D-UNSAMPLED PASS`` above).

A new user's view
-----------------

The run used only the README's commands, in a fresh clone with an empty
HOME, and built the views on the way (``make check-views`` passed on them).
``make ci`` ran through ``.ci/run`` in a second fresh clone of 0881ec6 with an
empty HOME at four threads and passed in 22 minutes, beside the release
bars. Its ``lock`` line there was N/A, because that clone was not placed
where the issued limits are found. The README now says so, and gives the
time and memory that ``make signoff`` takes.

Not run or run in part
----------------------

The sign-off command ran these in part, as its notes say:

- The DRC deck ran on 48 of the die's 238 windows, and 34,846 markers in 16
  rules that stock blocks break too were not judged.
- The kit has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
- Nets with a non-default rule were held to the LEF's spacing.
- The kit has no antenna rules, so no antenna check ran.
- Power and IR drop rest on the macro's typical view, with 3 mW added for
  each macro.

No clock report of ``shift`` was made on the final database.
