Run 017: chain order, SRAM write clocks and release 1.1
=======================================================

How the runs were made
----------------------

Every build ran in a clone of the repository with ``THREADS=8`` (trials C
and D with 6 and 4 threads), with an empty HOME.

- **Run 016's flow again** (commit e9b3222, in a clean clone):
  ``make signoff``, stopped in its first detailed route once trials C and D
  had decided. Its tree stage is the "before" of this run.
- **Trial C**: e9b3222 with ``scripts/scan_leaf_order.tcl`` in the tree
  stage (the chain order below), on a copy of that clone's placed database
  (the stages up to placement had the same inputs); ``make
  build/flow/4_cts.odb``.
- **Trial D** (the files of commit 84795e3): trial C with the SRAM write
  clocks one stage ahead of their leaf, in the same way.
- **Run 017** (commit 84795e3, in a clean clone placed beside the
  project): ``make signoff``, then the release bars on the same build.

``make hold-report`` counted the hold cells of each database by the round
that added them and the class of endpoints that each serves; the reports are
in ``runs/017/``.

The two causes
--------------

**Scan links between clock leaves.** Placement stitches each domain's flops
in a serpentine over 10 um stripes (``scripts/scan_stitch.tcl``), before any
clock tree exists. At the tree stage 5,776 of the 10,873 flop-to-flop links
joined two different clock leaves, and in shift each such link sees the two
leaves' skew on a path with no logic on it: the shift repair put 1,718 hold
cells on SI pins (run 016's flow again). ``scripts/scan_leaf_order.tcl`` now
runs in the tree stage's func session once the trees are built and before
any repair: it traces each chain from its ``scan_in`` port to its
``scan_out`` port, takes each domain's flops leaf by leaf (the leaves in a
serpentine over 20 um stripes of their centres, the flops of a leaf nearest
first), and reconnects the SI pins in that order. Each chain keeps its ports,
its domain and its length, each synchronizer's second stage still follows
its first, and no chain ends on a first stage. 636 links then cross between
leaves. The placement's wire buffers on the old links that drove nothing
afterwards (38) are taken out at the end of the session. The chain report of
the tree stage (``build/flow/4_cts_scan.rpt``) gives the new first and last
flops; the chain flush of the release (``make scan-shift``) reads it.

**SRAM write clocks at the leaf.** The macro's Liberty wants 50 ps of hold on
every input at every corner, and all its inputs but the read address and
enable are on the write side. At the leaf nearest the macro its write clock
came at 189 to 219 ps at SS, at or after the member tree's mean (185 to
212 ps), so every write input needed more than the macro's 50 ps. The write
clock pin now hangs one stage ahead, on the net that drives that leaf's
buffer, where it comes at 172 to 199 ps, about each member tree's earliest
sink. The member trees' skew, which counts the macro pins, went from 25.5 to
32.3 ps to 34.7 to 38.5 ps at the tree stage (limit 80). The read clock
stays on its leaf: the core tree's skew was 56.9 ps there, and the read side
has only eight inputs a macro.

Tree stage
----------

.. list-table:: Hold cells at the tree stage (``runs/017/hold_report_tree_*.rpt``)
   :header-rows: 1

   * - Class
     - e9b3222
     - Trial C
     - Trial D (84795e3)
   * - D pins fed from ports
     - 2,922
     - 2,922
     - 2,844
   * - SRAM inputs
     - 1,306
     - 1,340
     - 846
   * - scan SI pins
     - 1,727
     - 191
     - 192
   * - D pins from registers, same clock
     - 316
     - 362
     - 383
   * - cells serving several classes
     - 36
     - 36
     - 36
   * - total cells (func session / shift session)
     - 6,307 (3,648 / 2,659)
     - 4,851 (3,726 / 1,125)
     - 4,301 (2,943 / 1,358)
   * - total area, um2
     - 643.7
     - 495.1
     - 439.0

.. list-table:: Timing at the tree stage (placement parasitics)
   :header-rows: 1

   * - Figure
     - e9b3222
     - Trial C
     - Trial D (84795e3)
   * - func setup at SS, ``clk_core``
     - +76.2 ps
     - +77.0 ps
     - +77.0 ps
   * - func setup at SS, members (worst)
     - +364.4 ps
     - +367.1 ps
     - +367.8 ps
   * - func hold at FF (worst clock)
     - +11.2 ps
     - +12.3 ps
     - +8.0 ps (``clk_rx3``)
   * - shift hold at FF
     - +11.0 ps
     - +11.1 ps
     - +11.1 ps

Every hold cell is HB4xp67_SL, as in run 016. The leaf order took the SI
cells from 1,727 to 192 and left the rest within 2% or so; the write clock
took the SRAM input cells from 1,340 to 846 and the func session from 3,726
to 2,943 cells, and put 233 more in the shift session, where the write clock
is also earlier against the data. Trial D became commit 84795e3 and the
flow of run 017.

The whole run
-------------

``git clone`` of the repository at 84795e3 into a folder placed beside
the project, so that the sign-off command's ``lock`` check finds the issued
limits, then ``make signoff THREADS=8`` with an empty HOME. While it routed,
the clone was fast-forwarded to aa2ec12, which changes the SLVT fault's
script (below), the README and this record; no input of a flow stage
changed, so every stage matches aa2ec12. That ``make signoff`` had been
started without ``SIGNOFF_FLAGS=--record``: it was stopped seconds after its
sign-off command started, and ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` was run in its place, which found every stage up to date and ran
the sign-off command and the own checks. Run 016's flow in the clean clone of
e9b3222 had been stopped before run 017 started. Beside it ran ``.ci/run`` on
a clean clone of 84795e3 (four threads, 18:37 to 18:49, passed) and the hold
reports (two threads).

.. list-table:: Stage times (8 threads)
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis and floorplan
     - 18:36
     - 1
   * - placement
     - 18:39
     - 3
   * - clock trees, func and shift sessions
     - 18:44
     - 5
   * - global route
     - 18:49
     - 5
   * - detailed route (28 minutes, six iterations, 16,450 to 0 violations) and its reports
     - 19:20
     - 31
   * - ECO, shift round
     - 19:21
     - 1
   * - ECO, func round (its detailed route of 345 nets 16 minutes, 0 violations)
     - 19:42
     - 21
   * - fill, GDS, final timing
     - 19:46
     - 4
   * - sign-off command and own checks (with ``--record``)
     - 20:13
     - 27
   * - release bars (started at 20:19)
     - 20:56
     - 37

Timing through the stages (``*_timing.rpt`` of the build; the flow's own
sessions, placement parasitics up to the tree stage, then global-route and
extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Stage
     - func setup SS, ``clk_core``
     - func hold FF, worst clock
     - shift hold FF
   * - tree stage
     - +77.0 ps
     - +8.0 ps
     - +11.1 ps
   * - global route (after its repair)
     - +57.8 ps
     - +15.9 ps
     - not timed
   * - detailed route
     - +52.9 ps
     - +1.2 ps (``clk_rx3``)
     - -6.8 ps, 5 endpoints
   * - after the ECO
     - +55.9 ps
     - +7.9 ps (``clk_rx1``)
     - +9.1 ps
   * - sign-off command
     - +56.0 ps
     - +7.9 ps
     - +9.1 ps

Hold cells by round (``runs/017/hold_report_run017.rpt``; run 015 from
``runs/016/hold_report_run015.rpt``, whose route and ECO rounds are counted
together):

.. list-table::
   :header-rows: 1

   * - Round
     - Run 015
     - Run 017
   * - tree stage, func session
     - 7,159
     - 2,943
   * - tree stage, shift session
     - 3,210
     - 1,358
   * - global route
     - 609
     - 225
   * - ECO, shift round
     - 103
     - 68
   * - ECO, func round
     - 8
     - 4
   * - total cells (area)
     - 11,089 (808.4 um2, BUFx2_R)
     - 4,598 (469.3 um2, HB4xp67_SL)

By class in run 017: 2,888 on D pins fed from ports (1,173 of them from the
shift repair), 873 on SRAM inputs, 589 on D pins fed from registers of the
same clock, 212 on scan SI pins and 36 serving several classes. The 6 ps of
chip margin shows in the same-clock class, which was 155 in run 015.

Targets of release 1.1
----------------------

.. list-table:: Run 017 against run 015 (the sign-off command's figures unless named)
   :header-rows: 1

   * - Figure
     - Target
     - Run 015 (release 1.0)
     - Run 017
   * - hold cells (``make hold-report``)
     - at most 5,500
     - 11,089
     - 4,598
   * - func setup at SS
     - at least +50 ps
     - +19.0 ps
     - +56.0 ps (``ft_in[360]`` to ``u_feedthrough.first_stage[360]``)
   * - func hold at FF
     - at least +6 ps
     - +3.1 ps
     - +7.9 ps (``rot_data[51]`` to ``word_data[51]`` of member 1)
   * - shift hold at FF
     - at least +6 ps
     - +3.6 ps
     - +9.1 ps (a write Gray bit of the aligner to its synchronizer's SI)
   * - cells (taps, fill and macros aside)
     - reported
     - 63,999
     - 57,514
   * - cell area
     - reported
     - 9,197.3 um2
     - 8,859.8 um2
   * - power, bench workload at TT
     - reported
     - 134.8 mW
     - 132.7 mW
   * - wire length
     - reported
     - 452,250 um
     - 416,239 um
   * - SLVT share
     - at most 28%
     - 3.29%
     - 11.66% (the hold cells are SLVT)

Every other limit of the lock held as at release 1.0 (README, Targets). The
member trees' skew rose to 39.0 to 50.3 ps (limit 80) with the write clocks
ahead of their leaves; the core tree's is 61.5 ps.

Verdict
-------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` (``build/flow`` of the run,
29 checks run):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 158 s
   PASS  routing      5 of 5 items passed, 663 s
   PASS  drc          3 of 3 items passed, 831 s
   PASS  clocks       25 of 25 items passed, 1025 s
   PASS  exceptions   3 of 3 items passed, 1025 s
   PASS  faults       2 of 2 items passed, 38 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aralia_foht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

(every other check passed too; the lines above are excerpts). The
project's own checks, run by ``make signoff`` after the command:

.. code-block:: text

   FOUR-STATE PASS: control outputs known from 200 to 2200 ns, 24 registers read
   D-UNSAMPLED PASS: 48 of 48 scan flop cells, D at SE=1
   SCAN SHIFT PASS: 26 chains
   gray_report: passed
   clock_report: passed
   clock_report: passed
   cell_share: passed
   check_views: passed
   check_views self-test: passed
   cell_counts: passed
   risk_report: worst setup slack at SS: read loop +74.3 ps (through common_enable +133.7 ps), feed-through +56.0 ps, clk_rx0 +375.0 ps, clk_rx1 +356.4 ps, clk_rx2 +377.2 ps, clk_rx3 +365.8 ps, clk_mgmt +1099.4 ps, clk_core +56.0 ps

The chain flush (``SCAN SHIFT PASS``) ran on the final netlist with the
chain lengths of the tree stage's chain report, so the reordered chains
shift end to end. The two clock reports are those of the final database and
of the tree stage's. The reports are in ``runs/017/``, copied unchanged from
the run's build: ``gray_report.rpt``, ``clock_report.rpt``,
``clock_report_cts.rpt``, ``cell_share.rpt``, ``check_views.rpt``,
``check_views_selftest.rpt``, ``cell_counts.rpt`` and ``risk_report.rpt``.

The release bars (``signoff run signoff/aralia_foht.toml --release --out
<a folder of its own> -j 8``, in the run's clone, with an empty HOME):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 162 s
   PASS  mutants      2 of 2 items passed, 1122 s
   PASS  clocks       25 of 25 items passed, 1083 s
   PASS  exceptions   3 of 3 items passed, 1083 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 424 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS aralia_foht: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check passed (the lines above are excerpts), with mutants 29 of 30
caught (the survivor mutant 4) and nothing in ``signoff/pending``.
``record`` compared the figures with the ``runs/signoff.csv`` that the
recorded run had just written: against release 1.0's, cell area, wire
length, power, both slacks and the exception figures changed
(``exceptions`` 22 against 21, with the func SI cut; ``excepted_endpoints``
21,204 against 10,331, the SI pins that the cut covers). Each fault made its
check fail in its copy of the project and build:

.. code-block:: text

   slvt_buffers              the command exited with 2 and printed 'FAIL slvt share'
   lef_clock_use             the command exited with 2 and printed 'FAIL lef clock pins'
   osmc_queue_reset          the command exited with 2 and printed 'txf_osmc_valid unknown'
   sram_flipped              the command exited with 2 and printed 'FAIL orientation u_sram_m2_l1.u_macro'
   clock_leaf_downsized      the command exited with 2 and printed 'FAIL clk_core skew'
   common_enable_false_path  the command exited with 2 and printed 'FAIL read loop, common enable'
   gray_hold_chain           the command exited with 2 and printed 'FAIL write pointer 3 delay'
   scan_in_crossed           the command exited with 2 and printed 'SCAN SHIFT FAIL'

Two faults were changed for this release, since the hold cells changed
under them. ``slvt_buffers`` swapped only the RVT BUFx2 and INVx1 to SLVT;
at run 017's global route that took the SLVT share to 25.6%, under the 28%
limit, so the fault would not have been caught; it now swaps the LVT ones
too. ``scan_in_crossed`` followed only BUF cells from a ``scan_in`` port to
its chain's first flop, and the hold cells on that path are now HB cells;
it now follows both.

The exceptions check notes the false paths at ``constraints/func.sdc`` line
34 (registers to SI pins in func) and ``constraints/shift.sdc`` line 61
(registers to D pins in shift) as needing the project's own proof, which
``make d-unsampled`` gives (``D-UNSAMPLED PASS`` above; its run also checks
that both proofs fail with the other enable value).

Not run or run in part
----------------------

- Trials C and D ran to the tree stage only; their figures are the flow's
  own, on placement parasitics.
- Run 016's flow (e9b3222) was not routed in detail here; its routed figures
  are not known. Run 015 is the routed "before".
- The sign-off command's notes, as at release 1.0: the DRC deck ran on 48 of
  the die's 238 windows, and 34,194 markers in 16 rules that stock blocks
  break too were not judged; the kit has no LVS deck (metal and vias traced
  to the cells' pins); nets with a non-default rule were held to the LEF's
  spacing; the kit has no antenna rules; power and IR drop rest on the
  macro's typical view with 3 mW added for each macro.
- No clock report of ``shift`` was made on the final database.
- The placement's global placement saw the chains as first stitched, not
  in leaf order; how much wire the order saves against a placement that
  knew it was not measured.
