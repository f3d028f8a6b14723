Run 009: make signoff from a clean checkout, with the ECO's new hold margins
==========================================================================

How the run was made
--------------------

- ``git clone`` of the repository at commit b19fa56 into an empty folder,
  then ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in it, with the
  default build folder ``build/flow``.
- While make was routing, the clone was fast-forwarded to a9f9c6f, which
  changes only ``flow/eco.tcl`` (the ECO stage, not yet started then).
  After the ECO's func round had started, it was fast-forwarded to
  c155cdc, which empties ``signoff/pending`` (read only by the sign-off
  command, which had not started). So every stage ran with the files of
  c155cdc.
- Nothing was held or paused in this run. Before this run reached its ECO
  stage, a trial of the new shift round, and of the func round up to its
  detailed route, ran in another folder at six threads on run 008's routed
  database, which this run's routing stage reproduced (the same timing
  report): the shift round changed the same 3,292 cells, with the same
  timing, and the func round the same 38.

What changed since run 008
--------------------------

``flow/eco.tcl``:

- The shift round repairs the data inputs' hold paths to 22 ps, every
  other path to 10 ps as before. For the repair the data inputs' minimum
  input delay (against the reference register that the shift constraints
  choose) is lowered by 12 ps, and it is set back afterwards. The reason,
  read on run 008's final database with the flow's timing: every endpoint
  under 5 ps in shift at FF (35, four below zero) was a data input's path,
  moved by up to 12.1 ps by the func round's new detailed route, since
  those paths share only the scan clock port with the reference register;
  every other endpoint kept 5 ps or more.
- The func round repairs hold to 8 ps (was 5): run 008's new route moved
  the first_stage-to-ft_out paths by up to 2.4 ps and left +2.6 ps at FF.

The ECO in this run
-------------------

Shift round (``5_eco_shift.log``): the scan balance as in run 008 (mean
over all registers 284.0 ps FF, 448.8 ps SS, worst tree within 6.7 ps of
it). The hold repair found 1,570 endpoints under its margins (1,545 in run
008), worst -24.5 ps at FF; the round changed 3,292 cells (2,003 in run
008), its delay chains included. Shift hold on the routed parasitics after
it, with the input delay set back: +10.0 ps FF, +31.1 ps SS.

Func round (``5_eco_func.log``): two slew violations (one cell resized,
two buffers), 34 hold endpoints under 8 ps (35 buffers), no clock leaf
driver over its bound; 38 cells in all. The incremental global route left
0 nets without guides; the wires of 59,736 nets were destroyed and the
block was routed again in detail in 117 minutes (78 in run 008): 19,473
violations after the 0th iteration, 2,572 after the 2nd, 1 from the 10th
to the 20th, 0 after the 21st. Func timing on the extracted parasitics
(setup at SS, hold at SS and FF, ps):

.. code-block:: text

   clock       setup_wns    setup_tns  failing  hold_wns_ss  hold_wns_ff  failing
   clk_core         61.5          0.0        0         32.3          0.3        0    before
   clk_core         53.8          0.0        0         31.0          6.6        0    after

Stage times at eight threads (file times in ``build/flow``; a trial and a
CI check ran beside the routing and ECO stages): synthesis 1 minute,
floorplan 1, placement 6, clock trees 7, routing 104 (detailed routing 76),
ECO shift 11, ECO func 130 (detailed routing 117), fill and final database
2, GDS 1, the sign-off command 38, then the project's checks.

Sign-off
--------

``signoff run signoff/aralia_foht.toml -D build=build/flow -j 8 --record``,
as ``make signoff`` called it, wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 334 s
   figures: bench_group_gbps=447.24 synth_cells=49633 die_area_um2=22317 core_area_um2=21074 cell_area_um2=9367.9
   wire_length_um=4.5485e+05 power_mw=134.8 period_ns=0.941 setup_slack_ns=0.053208 hold_slack_ns=0.00641
   timed_endpoints=48394 exceptions=21 excepted_endpoints=10331 max_delays_ns=0.6
   SIGNOFF PASS aralia_foht: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The not applicable checks, with the command's reasons: lock (no
specification lock beside the clone, as in CI; ``signoff lock`` in the
repository's own folder gives LOCK PASS), frozen (the configuration freezes
nothing), antenna (the kit has no antenna rules), rebuilt (no rebuilt view
is listed), levels (no macro is a hardened block), faults (no fault is
listed) and record (figures written, not compared).

Figures from the command's report:

- Func: setup +53.2 ps at SS (``ft_in[44]`` to its ``first_stage``
  register), +183.4 at TT, +254.0 at FF; hold +6.6 ps at FF
  (``first_stage[235]`` to ``ft_out[235]``), +16.8 at TT, +30.7 at SS.
- Shift: setup +374.9 ps at SS; hold +6.4 ps at FF (``ft_in[173]`` to its
  ``first_stage`` register), +16.8 at TT, +30.7 at SS. Run 008's four
  misses are closed.
- Clock pin slew at TT at most 54.7 ps (limit 60); the core's port
  registers spread 37.5 ps at SS, 38.1 at TT, 39.7 at FF (limit 47.05),
  the members' at most 12.9 ps.
- IR drop 1.77% on VDD and 1.85% on VSS; power 134.80 mW at TT on the
  bench workload; slew worst 0.2818 ns at SS (limit 0.32).
- 64,846 placed cells, cell area 9,367.9 um2, utilization 61.04%, wire
  454,846 um, 0 router violations, drc and lvs pass.

The project's own checks, as ``make signoff`` ran them after the sign-off
command, on the same database (reports in ``runs/009/``):

- four-state: ``FOUR-STATE PASS: control outputs known from 200 to 2200
  ns, 24 registers read``
- ``D-UNSAMPLED PASS: 48 of 48 scan flop cells``
- scan shift on the final netlist: ``SCAN SHIFT PASS: 26 chains``
- Gray buses (``gray_report.rpt``): at most 119.8 ps from launch to the
  first synchronizer, at most 49.2 ps between bits
- clock trees after routing (``clock_report.rpt``): core 251.3 to 311.5
  ps, skew 60.2 ps; members at most 231.9 ps and 36.7 ps; management
  201.8 ps and 9.7 ps. The stages up to routing took the same inputs as
  run 008's and gave the same routing timing report, so the figures after
  the clock tree stage are run 008's (core 323.2 ps and 57.0 ps); they
  were not measured again in this run.
- cells (``cell_share.rpt``): SLVT 3.25% of 64,846 cells, utilization
  61.04%
- views (``check_views.rpt``, ``check_views_selftest.rpt``): ``make
  check-views``, now part of ``make signoff``, passes every item, and the
  self-test catches each of its four defects

``make signoff`` ended without error (about 5 hours 19 minutes from the
clone's first stage to the end of the views check).

Weaknesses seen in this run
---------------------------

- The ECO's hold repairs still work on the route before the func round's
  new detailed route; the margins (22 ps on the data inputs' paths in
  shift, 10 ps on the rest, 8 ps in func) come from the moves that run
  008's route made, and this run kept +6.4 ps in shift and +6.6 ps in func
  at FF. A hold round on the final route would close on the route that
  sign-off reads; routing only its nets is not yet solved here.
- The ECO's detailed route took 117 minutes and reached 0 violations in its
  21st iteration, against 78 minutes and its 6th iteration in run 008; the
  shift round changed about 1,290 more cells than in run 008.
- Func setup at SS fell to +53.2 ps (+57.0 in run 008), on a feed-through
  input's path.
- The members' scan paths still scale from FF to SS unlike the core's.
