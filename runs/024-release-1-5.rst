Run 024: release 1.5
====================

Run 024 finished release 1.5 (release 1.4 with the ``rx_framer`` mend of
the third-cycle rule for ``rxK_data``) on run 023's build. Run 023 had built
the block from RTL through the hold trim and then stopped, because the
threshold recovery crashed inside OpenROAD's timer. Run 024 mended the
recovery script, ran it and every later stage, and gave SIGNOFF PASS.

How the run was made
--------------------

- The build folder is run 023's (clean clone of commit dbe3b7f, eight
  threads, build folder empty at its start). Its stages up to the hold trim
  were found up to date by the contents of their inputs and did not run
  again.
- ``make finish THREADS=8`` at commit e8c6b8b ran the threshold recovery
  and the fill stage (16:16 to 16:23 UTC). ``make signoff
  SIGNOFF_FLAGS=--record THREADS=8`` then wrote the final timing, GDS and
  views, ran the sign-off command and every own check (16:23 to 17:35 UTC).
  The working tree held commit e8c6b8b and nothing else; the clone of run
  023 had been removed, so the project's own checkout ran it, with its
  ``build/`` linked to run 023's folder.
- ``signoff run signoff/aralia_foht.toml --release -j 8`` ran the release
  bars on the same build after ``make signoff`` had ended.
- Nothing else heavy ran beside these.

Excerpts of the logs are in ``runs/024/run024.txt``, the sign-off command's
summary in ``runs/024/signoff_run024.txt`` and the own checks' reports in
``runs/024/``.

The recovery's crash
--------------------

The recovery undoes swaps on every path that falls below its floor. It
searched the setup paths at SS, then the hold paths at FF, and read both
lists afterwards. A search frees the paths of the one before it, so the
setup paths were read from freed memory. Run 021's recovery had read them
without harm; on run 023's database the timer crashed there three times
(signal 11, then an assertion in ``sta::TableBlock<Edge>`` and signal 6).
A first mend that read each path before any cell was swapped back crashed
at the same point, which ruled out the swaps.

Commit e8c6b8b reads each search's paths into cell names before the next
search or swap, in the undo rounds and in the hold round. The stage then
ran through in seven minutes:

.. code-block:: text

   recover: worst setup 78.2 ps at SS, worst hold 8.9 ps at FF, floor 60.0 ps
   recover: 4756 cells from SL to L
   recover: 7971 cells from L to R
   recover: 3 swaps undone for the slew at their loads
   recover: round 1, 3 endpoints below their floor, 7 swaps undone
   recover: 7961 cells kept at R
   recover: worst setup 65.1 ps at SS, worst hold 8.6 ps at FF

Results
-------

``make signoff`` gave SIGNOFF PASS with 29 checks passed
(``runs/024/signoff_run024.txt``, ``runs/signoff.csv``). Of the own checks,
four-state, d-unsampled, scan-shift (26 chains), the Gray
report, the tree-stage clock report, cell-share, check-views with its
self-test, cell-counts, the risk report, read-gating with its two bad
inputs, the spare map, the power groups and the power window passed. The
final clock report failed its macro clock pin slew item, on three write
clock pins.

.. list-table:: Release 1.5 (run 024) against release 1.4 (run 021)
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 024
   * - func setup at SS
     - +63.5 ps
     - +66.2 ps (``ft_in[352]``)
   * - func hold at FF
     - +8.2 ps
     - +8.6 ps
   * - shift hold at FF
     - +8.1 ps
     - +9.3 ps
   * - cells (taps, fill, macros aside), area
     - 58,361, 8,970.9 um2
     - 58,032, 8,945.2 um2
   * - hold cells
     - 4,812
     - 4,446
   * - SLVT share
     - 2.67%
     - 2.70%
   * - skew at SS, members and core
     - 38.0 to 47.2, 73.0 ps
     - 40.7 to 48.0, 63.2 ps
   * - insertion at SS, members and core
     - at most 228.4, 328.7 ps
     - at most 236.5, 312.2 ps
   * - core port register spread (limit 47.05 ps)
     - 45.6 ps (FF)
     - 39.6 ps (FF)
   * - write clock pins over 60 ps at TT
     - 2 (84.0, 63.0 ps)
     - 3 (81.8, 80.7, 70.7 ps)
   * - power, workload and window (TT)
     - 110.4, 123.7 mW
     - 110.4, 123.7 mW
   * - static drop, block's own, VDD and VSS
     - 0.45%, 0.71%
     - 0.48%, 1.03%
   * - wire length
     - 424,110 um
     - 419,463 um
   * - stock-rule DRC markers
     - 30,480
     - 30,449

The block's VSS drop
--------------------

The specification holds the block's own drop to 1.0% of the supply on each
rail, and VSS is 0.03 points over (7.22 mV at ``clkbuf_4_1__f_core_clk_regs``,
57.13, 61.02 um). The ir check's current file shows no VSS strap on M5
between x = 54.08 um, the last strap of the SRAM grid over the ``l0``
macros, and 59.05 um. The west ends of the rows in the 8.64 um pin channel
between the ``l0`` and ``l1`` macros are fed by their M2 rails from the east
only, and the placement put two core clock buffers (``clkbuf_4_0__f`` and
``clkbuf_4_1__f``) together at that end, on one shared VSS rail. In run 021 the worst VSS point (4.94 mV) was a core
clock buffer at the same x, alone. The grid is release 1.4's and was not
changed; the 2% limit of the sign-off command is met.

Release bars
------------

``signoff run signoff/aralia_foht.toml --release -j 8`` on the same build,
after ``make signoff`` had ended, passed 29 checks and failed ``faults``
(``runs/024/release_run024.txt``):

.. code-block:: text

   ERROR faults       7 of 8 items passed, 886 s
           error clock_leaf_downsized: the command fails without the fault: make: *** [mk/reports.mk:15: clock-report] Error 1

The fault plants a bad clock leaf and expects the clock report to fail on
it, which cannot be judged while the clock report fails on the write clock
pins. ``slvt_buffers`` and ``lef_clock_use``, errors in run 021, were
caught here. Release 1.5 is therefore not signed off at its release bars.

Verdict
-------

Release 1.5 is laid out and signed off by ``make signoff`` (SIGNOFF PASS,
29 checks). Its own clock report fails on three SRAM write clock pins, so
its release bars fail ``faults``, and its VSS drop is 0.03 points over the
block's share.

What failed or went unchecked
-----------------------------

- Three SRAM write clock pins are over the 60 ps bar at TT (own clock
  report). The post-route ECO no longer sizes their drivers; no other
  repair was tried in this run.
- The block's own VSS drop, 1.03%, is over the 1.0% share that the
  specification gives the block (above). ``make ir-report`` was not run.
- The bench's runs took 50 s inside the sign-off command, which ran eight
  checks side by side, against the command's guide of 40 s.
- The ECO route's paths for violations, for the whole route and for the
  fourth try still ran only on the flow's sample design. The hold trim's
  route still runs its two tries in one session (its first was clean).
- The post-route ECO's shift round reads hold paths' pins after it has
  swapped cells of earlier paths of the same search, a hazard of the same
  kind; it ran through in runs 022 and 023 and was not changed, since a
  change rebuilds every stage from the tree stage. The other users of
  ``find_timing_paths`` read each search before the next.
