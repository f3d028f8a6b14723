Run 017: chain order, SRAM write clocks and release 1.1
=======================================================

How the runs were made
----------------------

Every build ran in a clone of the repository with ``THREADS=8`` (trials C
and D with 6 and 4 threads), with an empty HOME.

- **Run 016's flow again** (commit e9b3222, clean clone ``/work/clean18``):
  ``make signoff``, stopped in its first detailed route once trials C and D
  had decided. Its tree stage is the "before" of this run.
- **Trial C**: e9b3222 with ``scripts/scan_leaf_order.tcl`` in the tree
  stage (the chain order below), on a copy of that clone's placed database
  (the stages up to placement had the same inputs); ``make
  build/flow/4_cts.odb``.
- **Trial D** (the files of commit 84795e3): trial C with the SRAM write
  clocks one stage ahead of their leaf, in the same way.
- **Run 017** (commit 84795e3, clean clone ``/work/clean19`` beside the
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

``git clone`` of the repository at 84795e3 into ``/work/clean19``, beside
the project, so that the sign-off command's ``lock`` check finds the issued
limits, then ``make signoff THREADS=8`` with an empty HOME. While it routed,
the clone was fast-forwarded to aa2ec12, which changes the SLVT fault's
script (below), the README and this record; no input of a flow stage
changed, so every stage matches aa2ec12. That ``make signoff`` had been
started without ``SIGNOFF_FLAGS=--record``: it was stopped seconds after its
sign-off command started, and ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` was run in its place, which found every stage up to date and ran
the sign-off command and the own checks. Run 016's flow in ``/work/clean18``
had been stopped before run 017 started; nothing else ran beside it but the
hold reports (two threads).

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
     - RELEASE_END
     - RELEASE_MIN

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
