Run 026: release 1.7, write clock buffers at the tree stage
===========================================================

Run 026 built the block again from RTL with the tree stage giving each SRAM
write clock pin a clock buffer of its own (``flow/cts.tcl``, commit
ee86eff). Since release 1.4 ``make signoff`` had failed on every build,
with SIGNOFF PASS from the sign-off command but the own clock report
failing on SRAM write clock pins over the 60 ps bar for macro clock pins
at TT (81.7, 80.7 and 71.2 ps in run 025), and a clean checkout of release
1.6 ran ``make signoff`` to its end and exited with status 2. In run 026
every write clock pin is at most 42.4 ps at TT, ``make signoff`` passes
every step (SIGNOFF PASS with 29 checks and every own check), and the
release bars were run on the same build.

How the run was made
--------------------

- A clean clone of commit 70c87ef (release 1.6) took the tree stage script
  of commit 6ea25a3 (its commit c52a0a3, a revert of 178729f) and ran
  ``make signoff THREADS=10`` with its ``build/`` a link to an empty folder
  on this machine, whose build folders were all empty. The stages ran from
  02:47 to 05:02 UTC: synthesis, floorplan, placement, the tree stage,
  routing, the post-route ECO, the hold trim, the threshold recovery, the
  grid ECO, fill, final timing and GDS. Its sign-off command gave SIGNOFF
  PASS (30 checks; the bench of 70c87ef), and its final clock report passed;
  the run was then stopped in ``make check-views``, because the same checks
  were to run from the project with the new bench.
- The project's own checkout, at commit ee86eff (the same ``flow/cts.tcl``
  and every other stage input equal to c52a0a3's, with the bench's new test
  and ``make signoff``'s list of steps), linked its ``build/`` to that
  folder and ran ``make signoff SIGNOFF_FLAGS=--record THREADS=10`` from
  05:34 to 06:19 UTC. ``make`` found every stage up to date by content and
  ran only the views (whose stage the stop had cut short), the sign-off
  command and the own checks.
- ``signoff run signoff/aralia_foht.toml --release -D build=build/flow -j 8
  --out build/signoff/release`` then ran the release bars in the same
  checkout, after ``make signoff`` had ended.
- Nothing else heavy ran beside the stages, apart from short bench builds
  and the project's CI at four threads (``make ci`` in a clean clone) while
  the tree stage and routing ran; a second CI run at four threads ran
  beside the release bars.

Ten threads is not the project's default of eight; the detailed routes
repeat exactly only at the same thread count, so the release is rebuilt
with ``THREADS=10``. Excerpts of the logs are in ``runs/026/run026.txt``,
the sign-off command's summary in ``runs/026/signoff_run026.txt`` and the
own checks' reports in ``runs/026/``.

The change
----------

Each write clock pin used to hang one stage ahead of its leaf, on a
level-3 member tree net with the leaf buffers of its area, at the far end
of a long wire; the wire set its transition, and sizing the driver (run
020) moved the other leaves on the net. The tree stage now gives each of
the twelve pins a clock buffer of its own, placed on the tree net's driver
and fed from the driver's input net, so that the pin keeps the driver's tap
on the tree on a net that carries it alone. Among BUFx4, BUFx8, BUFx12 and
BUFx16f it takes the size within 45 ps of transition at SS on placement
parasitics that brings the pin nearest the late arrival that it had on the
tree net. The script is commit 6ea25a3's, which run 022 had tried at the
tree stage only; it was taken out before routing so that release 1.5
changed only by its RTL mend.

In run 026 eleven buffers came out BUFx8 and one BUFx12
(``u_sram_m0_l2``); the pins arrive 1.7 to 12.2 ps earlier than on the
tree nets, with 32.6 to 44.9 ps of transition at SS on placement
parasitics, where the tree nets gave 52.3 to 77.2 ps:

.. code-block:: text

   u_sram_m0_l2.u_macro/wclk from clknet_3_7_0_g_member[0].clk to u_sram_m0_l2_u_macro_wclk_buffer (BUFx12_ASAP7_75t_SL) on clknet_0_g_member[0].clk: 176.4 ps against 188.5, transition 39.8 ps against 77.2 at SS
   u_sram_m1_l2.u_macro/wclk from clknet_3_7_0_g_member[1].clk to u_sram_m1_l2_u_macro_wclk_buffer (BUFx8_ASAP7_75t_SL) on clknet_0_g_member[1].clk: 176.1 ps against 177.8, transition 44.7 ps against 62.4 at SS

The stages
----------

Every routing stage ended clean on its first try:

.. list-table::
   :header-rows: 1

   * - Stage
     - What it did
   * - placement
     - core WNS +177.7 ps, members at least +401.1 ps (SS, ideal clocks);
       utilization 54.34%
   * - tree stage
     - the 12 write clock buffers; 3,046 func hold cells and 1,241 shift
       hold cells (runs 023 and 024: 2,928 and 1,426)
   * - routing
     - no overflow (M7 6.0% used); router violations 16,287 after the
       first iteration, 0 at the end; func setup at SS +15.6 ps, hold at FF
       +9.6 ps
   * - post-route ECO, shift round
     - 333 endpoints below 9 ps at FF; 426 hold cell swaps in the west
       strip over three rounds, then 23 new hold cells
   * - post-route ECO, func round
     - 4 cells on 6 nets (slew repair); 116 nets laid again in one try:
       violations 404, 92, 78, 3, 3, 0
   * - hold trim
     - 53 hold cells out, their nets laid again: 0 violations; func setup
       at SS +77.8 ps
   * - threshold recovery
     - 4,527 cells from SLVT to LVT and 7,881 from LVT to RVT (3 swaps
       undone); func setup at SS +65.6 ps, hold at FF +9.5 ps
   * - grid ECO
     - the mended grid (the same five edge straps as in run 025); 3,024
       nets laid again, 109 of them clock nets: violations 4,630, 259, 136,
       5, 0, in 18 minutes at ten threads (about 21.6 GB at the peak)

Results
-------

``make signoff SIGNOFF_FLAGS=--record THREADS=10`` ended with every step
passing (``runs/026/signoff_steps.txt``) and exit status 0. The sign-off
command gave SIGNOFF PASS with 29 checks passed
(``runs/026/signoff_run026.txt``, ``runs/signoff.csv``). The own clock
report passes its macro clock pin slew item, ``worst 42.4 ps at
u_sram_m1_l2.u_macro/wclk, 0 over the limit of 60 at TT``.

.. list-table:: Release 1.7 (run 026) against release 1.6 (run 025)
   :header-rows: 1

   * - Figure
     - Run 025
     - Run 026
   * - write clock pins at TT, worst; over 60 ps
     - 81.7 ps; 3 (81.7, 80.7, 71.2)
     - 42.4 ps; 0
   * - register clock pins at TT, worst
     - 34.9 ps
     - 34.8 ps
   * - skew at SS, members; core; mgmt
     - 39.5 to 47.4; 63.7; 10.2 ps
     - 33.9 to 49.4; 68.3; 10.9 ps
   * - insertion at SS, members; core
     - at most 237.3; 313.7 ps
     - at most 238.3; 305.6 ps
   * - func setup at SS
     - +57.7 ps (``ft_in[286]``)
     - +58.9 ps (``ft_in[286]``)
   * - func hold at FF
     - +11.5 ps
     - +9.6 ps (``u_sram_m3_l2`` write address)
   * - shift hold at FF
     - +8.7 ps
     - +7.9 ps
   * - hold cells
     - 4,446
     - 4,354
   * - cells (taps, fill, macros aside), area
     - 58,032, 8,945.2 um2
     - 57,953, 8,938.0 um2
   * - static drop, block's own, VDD and VSS
     - 0.49%, 0.63%
     - 0.48%, 0.62%
   * - power, workload and window (TT)
     - 110.4, 123.7 mW
     - 110.4, 123.7 mW
   * - core port register spread (limit 47.05 ps)
     - 39.5 ps (FF)
     - 41.3 ps (FF)
   * - Gray buses, delay and bit skew
     - at most 186.1, 115.8 ps
     - at most 170.4, 99.9 ps
   * - read gate enables, setup at SS
     - +205.3 ps
     - +208.1 ps
   * - SLVT share
     - 2.70%
     - 2.91%
   * - wire length
     - 419,592 um
     - 420,034 um
   * - stock-rule DRC markers (V6.M7.AUX.2)
     - 31,517 (0)
     - 31,551 (0)

The clock trees' power on the workload is 9.72 mW with the twelve buffers
(9.76 mW in run 025, 712 cells against 700); the write clock pins' own
internal power is unchanged at 22.56 mW. The write side's hold is the
smallest func hold at FF: the write address of ``u_sram_m3_l2`` at +9.6 ps,
with the pins 9.5 to 22.4 ps earlier than the mean of their leaves'
registers at TT (leaf_ps and pin_ps in ``runs/026/clock_report.rpt``). The
change added no cell to the core tree, whose skew rose by 4.6 ps in this
new build, and the port register spread of ``clk_core`` is 41.3 ps at FF
against its limit of 47.05.

Release bars
------------

``signoff run signoff/aralia_foht.toml --release -j 8`` on the same build,
after ``make signoff`` had ended, passed 29 checks and failed ``faults``
(``runs/026/release_run026.txt``):

.. code-block:: text

   FAIL  faults       7 of 8 items passed, 827 s
           fail clock_leaf_downsized: the command exited with 0 and did not print 'FAIL clk_core skew'
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL aralia_foht (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

In runs 024 and 025 ``clock_leaf_downsized`` was an error, since the clock
report failed on the write clock pins without the fault. With those pins
mended the fault can be judged, and the clock report misses it. The fault
takes the core leaf buffer with the most clock pins to BUFx2
(``clkbuf_leaf_21_core_clk_regs``, BUFx16f, 25 pins) and expects the clock
report to fail on ``clk_core``'s skew. On run 026's database the leaf's
registers came 18.1 ps later at TT (219.4 to 237.5 ps, the leaf of
``u_sram_m0_l0``'s read gate), but that leaf is not among the tree's latest,
so the core skew at SS went only from 68.3 to 69.1 ps, within its limit of
80. The clock report has no item that a single slow leaf must fail, so the
fault passes it. The other seven faults were caught.

Verdict
-------

Release 1.7 is signed off by ``make signoff``: every step passed, SIGNOFF
PASS with 29 checks and every own check, the clock report with every write
clock pin at most 42.4 ps at TT among them, and every target that release
1.6 met stays met. It is not signed off at its release bars, which fail
``faults`` because the own clock report does not catch the downsized core
leaf of ``clock_leaf_downsized`` on this build.

What failed or went unchecked
-----------------------------

- The release bars failed ``faults``: the own clock report passes with one
  core leaf buffer taken from BUFx16f to BUFx2 (``clk_core`` skew 69.1 ps
  against 80). A clock report item that catches a single slow leaf has not
  been written.
- The comment above the write clock buffers in ``flow/cts.tcl`` is commit
  6ea25a3's. It tells of runs 021 and 021a and says that run 021a's new
  hold cells near the west edge could not be routed, next to its write
  clock buffers; run 022 found that failure elsewhere. It is left as it is,
  because a change to the file rebuilds every stage from the tree stage.
- Shift hold at FF fell to +7.9 ps (+8.7 in run 025), 1.9 ps over the
  chip's 6 ps margin.
- The floorplan stage still draws ``flow/grid.tcl``'s grid and the grid ECO
  stage mends it after routing, as in release 1.6.
- The build ran at ten threads, the project's default is eight; ``make
  signoff`` at eight threads would route differently and has not been run
  with this tree stage.
- The stock-rule DRC markers were judged on 48 of the die's 238 windows,
  as in every run.
