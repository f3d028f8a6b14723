Run 008: make signoff from a clean checkout, with the ECO's routing fix
=====================================================================

How the run was made
--------------------

- ``git clone`` of the repository at commit ff6ce82 into an empty folder,
  then ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in it, with the
  default build folder ``build/flow``.
- While make was routing, the clone was fast-forwarded to d1e70f2. The
  commits in between change ``flow/eco.tcl`` (the ECO stage, not yet
  started then), ``flow/views.tcl``, ``scripts/``, ``Makefile``,
  ``mk/signoff.mk``, ``README.md`` and ``signoff/pending`` (emptied; read
  by the sign-off command, which had not started). So every stage ran with
  the files of d1e70f2, and make's stamps are those of d1e70f2. Make had
  read the old ``mk/signoff.mk`` at its start, so its recipe did not yet
  include ``make check-views``; that target ran in the same clone by hand
  while the sign-off command ran (below).
- Nothing was held or paused in this run. A trial of the two ECO rounds up
  to detailed routing ran on run 007's routed database in another folder
  at six threads, before this run reached its ECO stage; its shift round
  gave the same figures as this run's.

What changed since run 007
--------------------------

``flow/eco.tcl``:

- The incremental global route starts before any edit, so that every net
  that a sizing, a repair or the legalization creates or touches is routed
  globally. In run 007 it started after the repair, and three new hold
  buffers' nets that legalization left in place had no routing guides and
  stayed open. The guard from the run before (count the nets without
  guides, route the whole block globally if any, stop if any remain)
  counted 0 in this run.
- The shift round repairs hold to a 10 ps margin (was 5): run 007's new
  route moved shift hold by up to 6.4 ps.
- In shift, the kit's sequential Liberty files are read from run-time
  copies whose clock gates pass the clock unconditionally. The kit's clock
  gates condition their CLK-to-GCLK arcs on ``(ENA) + (!ENA * SE)``, and
  OpenSTA passes no rising edge through a gate whose SE is held at 1, so in
  run 007 the flow had no scan_clk arrival at the 1,633 registers behind
  gates. Now every register is reached (0 unreached in every tree), and
  these registers join the scan balance and the hold repair.

New project check ``make check-views`` (``scripts/view_pins.tcl``,
``scripts/check_views.py``): the hand-off abstract, the slow and fast
timing models and the netlist against the final database (outline, pins,
directions, pin shapes on the die edge, supplies, clock ports marked
``USE CLOCK``, and each clock tree and clock-to-output arc faster in the
fast model than in the slow one), then the same checks on copies with four
known defects, each of which must fail. On run 007's views it failed the
clock ports, which the abstract then gave as ``USE SIGNAL``;
``flow/views.tcl`` now marks them.

The ECO in this run
-------------------

Shift round (``5_eco_shift.log``): tree means from ``scan_clk`` before the
balance, ps, now over every register:

.. code-block:: text

   tree       registers   FF before  SS before
   clk_rx0         1603       334.1      554.3
   clk_rx1         1603       329.8      548.2
   clk_rx2         1603       341.9      565.8
   clk_rx3         1603       336.7      547.7
   clk_core        3869       288.7      443.2   (2,333 and 1,536 unreached in run 007)
   clk_mgmt         618       285.5      450.8   (521 and 97 unreached in run 007)

The member chains were sized to within 7.0 to 12.7 ps of the core tree's
mean, and the mean over all registers came within 6.7 ps of it (284.0 ps
FF, 448.8 ps SS). The hold repair then found 1,545 endpoints under its
10 ps margin (872 below zero, worst -24.5 ps at FF, feed-through inputs to
``first_stage``) and added 1,988 hold buffers (about 1,050 in run 007);
shift hold on the routed parasitics after it: +10.0 ps FF, +14.2 ps
SS.

Func round (``5_eco_func.log``): two slew violations (one cell resized,
two buffers), six hold endpoints under 5 ps (six buffers), no clock leaf
driver over its bound. The incremental global route left 0 nets without
guides; every signal net's wires were destroyed and the block was routed
again in detail in 78 minutes, 0 violations. Func timing on the extracted
parasitics (setup at SS, hold at SS and FF, ps):

.. code-block:: text

   clock       setup_wns    setup_tns  failing  hold_wns_ss  hold_wns_ff  failing
   clk_core         61.5          0.0        0         32.3          0.3        0    before
   clk_core         57.0          0.0        0         30.6          2.6        0    after

Stage times at eight threads (file times in ``build/flow``): synthesis 1
minute, floorplan 1, placement 6.5, clock trees 5, routing 90 (detailed
routing 71), ECO shift 4, ECO func 89 (detailed routing 78), fill and
final database 1, GDS 1, the sign-off command 37, the project's checks 10;
``make signoff`` as a whole 4 hours 7 minutes.

Sign-off
--------

``signoff run signoff/aralia_foht.toml -D build=build/flow -j 8 --record``,
as ``make signoff`` called it, wrote ``runs/signoff.csv``:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 302 s
           fail hold/shift/FF: -0.00213 ns (at least 0), ft_in[347] to u_feedthrough.first_stage[347]$_DFF_P_/D;
                4 of 13477 endpoints miss, by 0.003259 ns in all
   figures: bench_group_gbps=447.24 synth_cells=49633 die_area_um2=22317 core_area_um2=21074 cell_area_um2=9271.8
   wire_length_um=4.4611e+05 power_mw=134.28 period_ns=0.941 setup_slack_ns=0.057008 hold_slack_ns=-0.00213
   SIGNOFF FAIL aralia_foht (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

What it says:

- The three opens of run 007 are gone: routing, lvs and parasitics pass,
  with 0 router violations and drc passing.
- Slack fails on one item: hold in shift at FF, 4 endpoints, all
  feed-through inputs to their ``first_stage`` register (``ft_in[347]``
  -2.1 ps, ``ft_in[254]`` -0.6, ``ft_in[301]`` -0.5, ``ft_in[247]`` 0.0).
  SS (+6.8 ps) and TT (+12.6 ps) pass. The shift round had left these
  paths at 10 ps or more on the previous route's parasitics; the func
  round then routed every signal net again, the scan clock's nets among
  them. A session with the flow's own timing on the final database and
  parasitics gives -2.16 ps on the worst path, as the sign-off command
  does, with the capture clock at the feed-through register 360.7 ps and
  the input's reference (the mean arrival) 299.6 ps at FF. The row
  ``aralia_foht:slack:hold/shift/FF`` now stands in ``signoff/pending``;
  ``signoff run --only slack`` on the same build with that row gave slack
  OPEN (see below).
- Func: setup +57.0 ps (SS), hold +2.6 ps (FF), +15.1 ps (TT), +30.3 ps
  (SS). Shift setup +372.1 ps. IR drop 1.77% on VDD and 1.85% on VSS;
  power 134.28 mW at TT on the bench workload; clock pin slew at TT at
  most 54.8 ps; the core's port registers spread 38.3 ps at SS (limit 47);
  slew worst 0.2856 ns at SS (limit 0.32).
- lock had nothing to compare in the clone's folder (N/A), as in CI.

Every other check passed: placement, size, structure, design, parasitics,
electrical, corners, grid, equiv, lvs, crossings, macros, bench, coverage,
power, ir, drc, routing, gatesim, rtl, mutants, exceptions, clocks,
constrained, sdc and goals.

The project's own checks, as ``make signoff`` ran them after the sign-off
command, on the same database (reports in ``runs/008/``; make then stopped
with exit status 2, as it must when the sign-off command fails):

- four-state: ``FOUR-STATE PASS: control outputs known from 200 to 2200
  ns, 24 registers read``
- ``D-UNSAMPLED PASS: 48 of 48 scan flop cells``
- scan shift on the final netlist: ``SCAN SHIFT PASS: 26 chains``
- clock trees after routing (``clock_report.rpt``): core 250.9 to 311.8
  ps, skew 60.9 ps; members at most 232.1 ps and 36.6 ps; management 202.7
  ps and 11.6 ps; after the clock tree stage (``clock_report_cts.rpt``,
  ``make clock-report DB=build/flow/4_cts.odb`` in the clone): core 323.2
  ps and 57.0 ps, members at most 233.6 ps and 33.0 ps
- Gray buses (``gray_report.rpt``): at most 120.8 ps from launch to the
  first synchronizer, at most 50.3 ps between bits
- cells (``cell_share.rpt``): SLVT 3.32% of 63,528 cells, utilization
  60.58%
- views (``check_views.rpt``, ``check_views_selftest.rpt``): ``make
  check-views`` in the clone, run by hand while the sign-off command ran
  (see above): every item passes, and the self-test catches each of its
  four defects

Verification of the pending list
--------------------------------

With the new row (commit 5149400, pulled into the clone after make had
finished), ``signoff run signoff/aralia_foht.toml --only slack -D
build=<the clone's build/flow> -j 4 --out <a folder of its own>`` on the
same database gave:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 446 s
           fail hold/shift/FF: -0.00213 ns (at least 0), ft_in[347] to u_feedthrough.first_stage[347]$_DFF_P_/D;
                4 of 13477 endpoints miss, by 0.003259 ns in all [open: in shift at FF, 4 endpoints miss hold ...]
   SIGNOFF PARTIAL aralia_foht (not signed off): 0 passed; open: slack; not run: (every other check)

Slack is OPEN under the row, so with it the whole run's verdict would be
SIGNOFF OPEN: every other check passed in the recorded run and none has a
row. This is a verification of the list, not a run of the whole command.

Weaknesses seen in this run
---------------------------

- The shift round's hold repair works on the routed parasitics of the
  route before the func round's new detailed route, which moves the
  arrivals by up to about 12 ps at FF: the margin is a guess at the next
  route. A hold round on the final route, inserting buffers only at the
  endpoints left and routing only their nets, would close on the route
  that sign-off reads.
- 1,988 hold buffers of the shift round (about 1.1% more cell area) sit
  mostly on input paths and delay them in func too; func setup at the core
  fell from +61.5 to +57.0 ps through the ECO.
- The members' scan paths still scale from FF to SS unlike the core's:
  after the balance they are about 10 ps early at FF and 10 ps late at SS.
