Run 007: make signoff from a clean checkout, with the ECO's shift round
=======================================================================

How the run was made
--------------------

- ``git clone`` of the repository at commit 67213b0 into an empty folder,
  then ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in it, with the
  default build folder ``build/flow``: every stage from synthesis to GDS,
  then ``signoff run signoff/aralia_foht.toml -D build=build/flow -j 8
  --record`` and the project's own checks.
- While make was building the clock trees, the clone was fast-forwarded to
  commit 8fb29d4, which changes only ``flow/scan_balance.tcl`` (read first
  by the ECO stage). So every stage ran with the files of 8fb29d4, and
  make's stamps in the build folder are those of 8fb29d4.
- Detailed routing of the routing stage was held for 46 minutes (the
  process stopped, then continued) while a trial of the ECO ran on run
  006's routed database in another folder, since two detailed routes at
  about 22 GB each do not fit the machine's 47 GB. The trial was stopped in
  its third routing iteration (16,296, then 1,967 violations), so that the
  run's routing could go on; its repair figures are below.

Post-route ECO
--------------

The ECO stage now has two rounds on the routed database, both on its
extracted parasitics (``flow/eco.tcl``):

- ``shift``: ``flow/scan_balance.tcl`` sizes each cell of the scan clock's
  delay chains, among SLVT delay cells and buffers, so that each tree's mean
  arrival meets the core tree's at FF and at SS, and makes the non-SLVT
  buffers that placement put on ``scan_clk`` ahead of the muxes SLVT; then
  hold is repaired in shift with a 5 ps margin. Its cells are legalized (all
  others locked) and globally routed, and the database goes on without
  detailed routing.
- ``func``: ``repair_design`` to 90% of the slew and capacitance limits,
  hold repair with a 5 ps margin, the clock leaf drivers over 75 ps of slew
  at SS one size up; then, since the rounds changed cells, every signal
  net's wires are destroyed and the whole block is routed again in detail.

The trial on run 006's routed database (its stages up to the trees read the
same files as this run's, and the first iteration of both runs' detailed
routing left 15,942 violations) gave these tree means from
``scan_clk`` (registers that the timer reaches on scan_clk's rising edge;
ps):

.. list-table:: Shift-mode tree means on run 006's routed parasitics (ps)
   :header-rows: 1

   * - Tree
     - FF before
     - SS before
     - FF after
     - SS after
   * - clk_rx0
     - 334.1
     - 554.3
     - 280.5
     - 456.2
   * - clk_rx1
     - 329.8
     - 548.2
     - 282.1
     - 457.1
   * - clk_rx2
     - 341.9
     - 565.8
     - 281.0
     - 457.0
   * - clk_rx3
     - 336.7
     - 547.7
     - 283.1
     - 451.7
   * - clk_core (no chain; the target)
     - 291.8
     - 446.5
     - 291.1
     - 443.8
   * - clk_mgmt
     - 285.8
     - 451.0
     - 285.1
     - 448.4
   * - all registers
     - 321.8
     - 521.1
     - 284.2
     - 452.1

Sizing every chain toward the mean over all registers, the first form,
stalled at 51.6 ps from it: moving one tree moved the mean away from the
others. Each tree now meets the core tree's mean, and the members ended
within 9 to 12.5 ps of it (worst corner, plus a tenth of the other), the
mean over all registers within 8.3 ps. The shift round's hold repair then
found 1,009 endpoints under its 5 ps margin, worst -19.1 ps (feed-through
inputs to ``first_stage``, ``scan_in`` to a chain's first flop, member data
inputs), and placed about 1,050 buffers; before the balance, the same repair
needed about 1,720 buffers from a worst of -66.0 ps. The func round found
two slew violations (one cell resized, two buffers) and nine hold endpoints
under 5 ps (worst +0.3 ps at FF, ``ft_out[258]``), which took nine buffers.

This run
--------

Stage times at eight threads (file times in ``build/flow``): synthesis 1
minute (49,633 cells), floorplan 1, placement 7, clock trees 6, routing 2 h
27 min including the 46 minutes held (detailed routing about 76 minutes, as
in run 006), the ECO's shift round 4.5 minutes, its func round 87 minutes
(detailed routing of the whole block 74 minutes, 0 violations left), fill
and final database 1 minute, GDS 1 minute.

The ECO rounds repeated the trial's figures exactly: the same chain sizes
and tree means, 1,009 shift hold endpoints under the margin and 1,060 cells
changed in shift, two slew violations and nine hold buffers in func. The
func timing on the extracted parasitics before and after the ECO
(``eco_func_before_timing.rpt``, ``eco_func_after_timing.rpt``; setup at SS,
hold at SS and FF, ps):

.. code-block:: text

   clock       setup_wns    setup_tns  failing  hold_wns_ss  hold_wns_ff  failing
   clk_core         61.5          0.0        0         26.6          0.3        0    before
   clk_core         66.0          0.0        0         26.4          3.6        0    after
   clk_rx1         348.6          0.0        0         31.8          7.1        0    before
   clk_rx1         353.5          0.0        0         30.0          5.3        0    after

The new detailed route took FF hold at the core from 0.3 to 3.6 ps, under
the 5 ps that the repair aimed at: the margin covers most, not all, of the
difference between one route's parasitics and the next.

Sign-off
--------

``signoff run signoff/aralia_foht.toml -D build=build/flow -j 8 --record``,
as ``make signoff`` called it, took 45 minutes and wrote
``runs/signoff.csv``:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 269 s
           fail SS: 3 of 64177 loaded nets have no or partial parasitics (unrouted or open?): net15302, net15304, net15308
   FAIL  electrical   13 of 14 items passed, 273 s
           fail pending/slew/*: nothing fails under the pending row aralia_foht:electrical:slew/*: remove the row
   OPEN  slack        34 of 36 items passed, 277 s
           fail hold/shift/SS: -0.001397 ns (at least 0), scan_in[10] to g_member[2].u_rx_framer.delay_1[3]$_DFF_P_/SI; 2 of 13477 endpoints miss
           fail hold/shift/FF: -0.001167 ns (at least 0), reg_wdata[25] to u_reg_port.pid[25]$_SDFFE_PP1P_/D; 5 of 13477 endpoints miss
   FAIL  lvs          6 of 7 items passed, 310 s
           fail opens: 3 of 64179 nets open: net15302 (hold15329/Y on M1 at 43.075 85.014 um does not reach _44462_/A), ...
   FAIL  routing      4 of 5 items passed, 1079 s
           fail opens: 3 of 64177 signal nets open: net15302, net15308, net15304
   PASS  ir           2 of 2 items passed, 1401 s
   PASS  clocks       25 of 25 items passed, 2526 s
   figures: bench_group_gbps=447.24 synth_cells=49633 die_area_um2=22317 core_area_um2=21074 cell_area_um2=9203.2
   wire_length_um=4.4176e+05 power_mw=133.96 period_ns=0.941 setup_slack_ns=0.066034 hold_slack_ns=-0.001397
   SIGNOFF FAIL aralia_foht (not signed off): 22 passed; failed: routing, lvs, parasitics, electrical; open: slack;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

What it says:

- Slew is closed: no pin over the limit at any corner in either mode (worst
  0.2858 ns at SS, ``ft_out[223]``). The electrical check failed only
  because its pending row, under which nothing failed any more, was still
  listed; the row is removed.
- Hold in shift went from 654 endpoints at up to -65.5 ps (run 006) to 2 at
  SS (-1.4 ps) and 5 at FF (-1.2 ps); TT passes (+2.5 ps). The repair's 5 ps
  margin on the previous route's parasitics did not cover every endpoint
  after the new detailed route.
- Three nets of the func round's hold buffers are open (routing, lvs,
  parasitics). The database written by the ECO holds no routing guides for
  them, while every other net of two pins or more has some (a count on
  ``5_eco_func.odb`` gives these three and on ``5_route.odb`` none): the
  func round started its incremental global route after the repair, and
  these three new nets were not routed by it. ``flow/eco.tcl`` now counts
  the nets without guides after the incremental global route, routes the
  whole block globally again if there are any, and stops the stage if any
  remain; that change has not yet run.
- Setup in func +66.0 ps at SS; hold in func +3.6 ps at FF, +26.4 ps at SS;
  setup in shift +376.4 ps. IR drop 1.77% on VDD and 1.85% on VSS; power
  133.96 mW; the core's port registers spread 38.5 ps at SS (limit 47);
  clock pin slew at TT at most 54.1 ps; 0 router violations and drc passes.
- lock had nothing to compare in the clone's folder (N/A), as in CI.

Every other check passed: size, structure, design, grid, corners, equiv,
placement, crossings, bench, macros, power, coverage, ir, drc, gatesim, rtl,
mutants, exceptions, clocks, constrained, sdc and goals.

The project's own checks, as ``make signoff`` ran them after the sign-off
command, on the same database (reports in ``runs/007/``; make then stopped
with exit status 2, as it must when the sign-off command fails): four-state
(``FOUR-STATE PASS``), ``D-UNSAMPLED PASS: 48 of 48 scan flop cells``, scan
shift (``SCAN SHIFT PASS: 26 chains``), clock trees (core 250.8 to 312.1 ps, skew 61.3 ps; members
at most 231.6 ps and 36.3 ps; ``clock_report: passed``), Gray buses (at most
119.6 ps and 49.0 ps; ``gray_report: passed``), SLVT 3.37% of 62,589 cells
and utilization 60.26% (``cell_share: passed``).

Weaknesses seen in this run
---------------------------

- About 1,050 hold buffers sit on input paths in shift (feed-through inputs,
  member data inputs, ``scan_in``), about 0.6% of cell area, and add their
  delay to those paths in func, where setup still has +66.0 ps at the core
  and more than +350 ps at the members.
- In shift the timer gives no rising scan_clk edge to the 1,633 registers
  behind clock gates (1,536 in the core tree, among them the output stage's
  capture registers, and 97 in the management tree; the ECO's shift round
  lists them as unreached), so their
  shift paths are not timed on the edge the silicon would use; the scan
  shift simulation covers their function only. The cause, in the kit's
  clock gate model or in the timer, has not been found.
- The members' scan paths still scale from FF to SS unlike the core's: after
  the balance they are about 10 ps early at FF and 10 ps late at SS.

Next
----

- Run the ECO again with the global route guard, and give the shift round
  more hold margin or repeat it after the new route.
- ``make signoff`` from a clean checkout again for a verdict without the
  three opens.



