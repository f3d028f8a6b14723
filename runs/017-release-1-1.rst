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
