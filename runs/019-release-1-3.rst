Run 019: ECO 1 and release 1.3
==============================

How the runs were made
----------------------

Every build ran with ``THREADS=8`` and an empty HOME.

- **Run 019** (clean clone beside the project): ``make
  build/flow/6_final.gds build/flow/6_final_timing.rpt`` at commit 3ec22ab
  rebuilt release 1.2's database. Its flow inputs are those of 4737a70, and
  the sign-off command's figures of it equal run 018's recorded ones
  (release 1.2's rows of ``runs/signoff.csv`` unchanged by the recorded run
  below). The same clone was then brought to the ECO's commits: ``make
  eco1-final`` at b97357f (the patched RTL's synthesis, the ECO stage, fill,
  timing, GDS and views), then ``make signoff SIGNOFF_FLAGS=--record`` at
  374234c, whose ECO stage inputs equal b97357f's. It found every stage of
  both databases up to date by the contents of their inputs, and signed off
  release 1.2 and then ECO 1, with the project's own checks on both, in 54
  minutes.
  ``signoff run signoff/aralia_foht_eco1.toml --release`` followed on the
  same build (twice, see Verdict).
- **Trial 019a**: the ECO stage (``flow/eco1.tcl``) on run 019's routed
  database (``5_route.odb``, before the post-route ECO, the recovery and
  fill), in a folder of its own, to size the ECO and try its detailed route
  before the run.

The change
----------

RPF cleared at the first good overhead check, so a single good frame among
bad ones dropped it for a frame. From ECO 1 on it clears only at the second
of two consecutive good checks (*Aralia-FOHT specification*, section
Overhead unit, RPF from ECO 1). The RTL change adds one register,
``good_before``, set at a good check and cleared by any other check, a
status fault or the core reset, and gates the clear of ``txf_rpf`` with it:

.. code-block:: verilog

   wire good_check = check && &judged && !(|mismatched);

   always @(posedge clk)
     if (rst || status_fault)
       good_before <= 1'b0;
     else if (check)
       good_before <= good_check;

   ...
     else if (good_check && good_before)
       txf_rpf <= 1'b0;

``eco/eco1.patch`` holds it with the testbench's changes. The RPF monitor
now expects the clear one core cycle after the group word that carries the
second good check in a row, and fails a fall in any other cycle, a single
good check that clears included. The count restarts at a check that is not
good, at a realignment, at a core reset and after 16 idle cycles: every
status fault drops alignment, and the bench sees it only so. New checks
inside the ``overhead`` and ``reset_core`` runs (the bench keeps its twelve
runs):

.. list-table::
   :header-rows: 1

   * - Run
     - Check
   * - ``overhead``, frames 25 to 27
     - one good check between mismatches keeps RPF set, also in ``STATUS``
   * - ``overhead``, frames 28 to 31
     - good, member 3 CRC-bad, good: RPF stays set; the next good check, the
       second in a row, clears it in the stated cycle
   * - ``overhead``, frames 31 to 33
     - good, member 1 lost for 40 ns, realigned: RPF stays set at the first
       good check after it and clears at the second
   * - ``overhead``, frames 34 and 35
     - a CRC-bad check leaves a clear RPF clear; a mismatch after the clear
       sets RPF in the same cycle as in release 1.2
   * - ``reset_core``
     - a core reset between two good checks in mid-traffic, ``STATUS`` read
       in the first management cycle after the reset ends (0x40FF: RPF set,
       the members' in-frame and locked bits still set), then RPF set at the
       first good check and clear at the second

Existing checks whose expected RPF changed, all in the patch: eleven
``STATUS`` reads taken after a single good check now expect RPF set (0x50FF
for 0x10FF): ``offsets`` (round status), ``skew`` (120 ns), ``reset_member``
(after the member resets), ``reset_core`` (after the first and the second
core reset), ``reset_mgmt`` (written GID, GID written again), ``overhead``
(frames 9 and 14), ``relock`` (120 ns) and ``overflow`` (after overflow).
The second core reset of ``reset_core`` moves from frame 16 to 17, so that
RPF is clear before it, and the ``overhead`` watchdog from 120 to 220 us for
the added frames.

Each new check was seen to fail on release 1.2's RTL under the new bench: 11
of the 12 runs fail with "txf_rpf cleared without two good overhead checks
in a row" (``registers`` passes), and with the cycle checks turned off each
new check fails on its own message. Of ten faults planted by hand in the
changed logic, nine were caught. The tenth, a core reset that does not clear
the count, cannot be seen at the ports, because the reset's status fault
clears it too. The sign-off command's mutant draw put no mutant in the
changed logic, so those hand-planted faults are its only mutation test.

The ECO stage
-------------

``scripts/eco_cone.py`` reads release 1.2's netlist and the patched RTL's,
both from the released synthesis script. Registers keep their names through
synthesis, so the new register is the one that only the new netlist has,
and ``txf_rpf`` is named as the changed one. From each register's D pin it
follows the new netlist back to register outputs and ports
(``runs/019/cone.rpt``): 19 cells, reading 25 register outputs (the core
reset, ``aligned``, ``lost``, ``in_frame``, ``mf_locked``, ``check``,
``judged``, ``mismatched``, ``txf_rpf`` and the new register).
``flow/eco1.tcl`` then, on release 1.2's final database:

1. removes the fill and starts an incremental global route;
2. creates the new register as ``SDFHx1_ASAP7_75t_L`` and the cone's cells
   as ``eco1_*``, joined to the database's nets at the register outputs;
3. connects ``txf_rpf``'s D pin to the new cone and removes the gates of the
   old one that nothing else reads (five of them);
4. clocks the new flop from the nearest ``clk_core`` leaf and stitches it
   into the chain in front of the nearest flop on that leaf, and writes the
   ECO's chain report;
5. places the new cells at the mean of the cells they connect, legalized
   with every other cell locked and a site clear on each side;
6. checks hold at FF on the touched endpoints against the post-route ECO's
   margin of 9 ps, with placement parasitics, and would put a hold cell in
   front of any endpoint below it (none was);
7. destroys the wires of the nets whose pins changed and of the signal nets
   with M1 or M2 wires across the new cells, ends the incremental global
   route, freezes every other routed net (wire type FIXED) and routes in
   detail, then marks the frozen wires ROUTED again.

The released finish, timing, GDS and view scripts then run on the ECO's
folder. In run 019 the stage took 21 minutes, 16 of them in the detailed
route, whose violations went 379, 8, 17, 0 over its first four iterations.
Trial 019a, on the routed database before the post-route ECO, gave the same
cells, the same five removals and the same 91 nets
(``runs/019/eco1_trial019a.rpt``), and the configuration's goals were set
from it before the run.

.. code-block:: text

   eco1: 279903 fillers removed, fill is placed again by the finish stage
   eco1: 20 cells added, 5 removed: {_78732_ OR5x1_ASAP7_75t_R} {_78733_ OR4x1_ASAP7_75t_R} ...
   eco1: 42 signal nets with M1 or M2 wires across the new cells
   eco1: wires of 71 nets destroyed, 91 nets to route
   eco1: detailed route try 1 left 0 violations on 0 signal nets
   scan
     u_overhead_unit.good_before$_SDFFE_PP0P_: leaf clknet_leaf_65_core_clk_regs, chain 22 at place 79 in front of cfg_pid\[14\]$_SDFFE_PP0P_, 485 flops

The paths to the ECO's endpoints on the final parasitics (``make
eco1-paths``, ``runs/019/eco1_paths_func.rpt`` and
``runs/019/eco1_paths_shift.rpt``):

.. code-block:: text

   endpoint                                     mode    setup_ss    hold_ff  launch (setup path)
   u_overhead_unit.good_before$_SDFFE_PP0P_/D   func       586.5       40.2  u_overhead_unit.mismatched[2]$_SDFF_PP0_/QN
   txf_rpf$_SDFFE_PP1P_/D                       func       592.5       40.4  u_overhead_unit.mismatched[2]$_SDFF_PP0_/QN
   u_overhead_unit.good_before$_SDFFE_PP0P_/SI  shift     9593.3       21.8  cfg_pid[10]$_SDFFE_PP0P_/QN
   cfg_pid\[14\]$_SDFFE_PP0P_/SI                shift     9608.1       16.6  u_overhead_unit.good_before$_SDFFE_PP0P_/QN

The close view (``runs/019/eco1_close.png``, ``make eco1-pictures``) shows the
ECO's cells in red and the wires of the 91 nets that the stage routed again
in black, over the overhead unit's registers (pink) and the output stage's
(cyan), from the ECO's DEF without the supply nets.

.. image:: 019/eco1_close.png

Frozen and goals
----------------

``[frozen]`` in ``signoff/aralia_foht_eco1.toml`` starts from release 1.2's
final database and keeps ports, pins, pin order, outline, placement and the
clock tree. Its ``except`` names the new register, the one clock sink that
the ECO adds, and the five removed gates. The cells that the ECO adds move
no start cell and need no entry, and the fill is not counted.

.. list-table:: Sign-off command, ECO 1's configuration, run 019
   :header-rows: 1

   * - Item or figure
     - Result
     - Goal or limit
   * - ports, pins, pin_order, outline
     - 0 changes each
     - kept
   * - placement
     - 0 changes (5 allowed by ``except``)
     - kept
   * - clock_tree
     - 0 changes (1 allowed by ``except``)
     - kept
   * - cells_moved, cells_resized
     - 0, 0
     - at most 0, 0
   * - cells_added
     - 20
     - at most 20 (the release's bar: 40)
   * - cells_removed
     - 5
     - at most 5 (the release's bar: 20)
   * - nets_rerouted
     - 94
     - at most 100 (the release's bar: 150)
   * - equiv, against the resynthesized netlist
     - pass, 6 of 6
     -
   * - rtl, against the patched Verilog
     - pass, 7 of 7
     -

The sign-off command counts 94 rerouted nets where the stage routed 91; the
difference was not traced.

Before and after
----------------

.. list-table:: Release 1.2 (run 018's record, equal in run 019) and ECO 1 (run 019)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO 1
   * - Verdict, ``make signoff``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup, func, SS / TT / FF
     - +65.6 / +179.0 / +239.2 ps
     - +66.4 / +179.0 / +238.6 ps
   * - Hold, func, FF / TT / SS
     - +12.1 / +23.5 / +41.5 ps
     - +12.1 / +23.5 / +41.5 ps
   * - Setup, shift, SS
     - +388.7 ps
     - +388.6 ps
   * - Hold, shift, FF / TT / SS
     - +9.1 / +16.6 / +30.7 ps
     - +9.1 / +16.6 / +30.8 ps
   * - Power at TT, bench workload
     - 132.565 mW
     - 132.567 mW
   * - Block's own drop, VDD / VSS
     - 0.56% (3.89 mV) / 0.72% (5.05 mV)
     - 0.56% (3.89 mV) / 0.72% (5.05 mV)
   * - Hold cells
     - 4,654
     - 4,654
   * - Registers, scan flops
     - 10,899
     - 10,900
   * - Cells (taps and fill aside), cell area
     - 57,569, 8,865.5 um2
     - 57,584, 8,867.0 um2
   * - SLVT share
     - 2.32%
     - 2.33%
   * - Clock skew, core / members / mgmt
     - 59.6 / 38.4 to 56.6 / 10.2 ps
     - the same
   * - Insertion, core / members
     - 310.4 / at most 232.2 ps
     - the same
   * - Port register spread, core (FF, limit 47.05)
     - 39.1 ps
     - 39.1 ps
   * - Gray buses, delay / skew
     - at most 112.7 / 38.0 ps
     - at most 112.7 / 38.0 ps (write pointer 0: 29.3 ps for 29.4)
   * - Clock pin slew at TT
     - 55.4 ps
     - 55.4 ps
   * - Wire length, vias
     - 417,178 um, 541,897
     - 417,288 um, 542,147
   * - Stock-rule DRC markers (not judged)
     - 40,709
     - 40,706
   * - Patched bench (12 runs), coverage lines / branches
     - 99.6% / 98.8%
     - 99.6% / 98.9%
   * - Bench simulation time, all runs
     - 20.2 s
     - 29.0 s

Verdict
-------

``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for
``aralia_foht`` (29 checks) and ``aralia_foht_eco1`` (30 checks), and every
own check passed on both databases: four-state (the patched RTL for the
ECO), the proofs behind the scan hold exceptions, scan shift through all 26
chains (the ECO's chain report), Gray, clock, cell share, views with their
self-test, and the risk report. ``runs/signoff.csv`` gains the ECO's rows;
release 1.2's rows were rewritten unchanged. ``signoff run
signoff/aralia_foht_eco1.toml --release`` on the same build, at commit
3eb5061, failed its faults check: two faults, ``lef_clock_use`` and
``scan_in_crossed``, failed without the fault, because their make command
rebuilt release 1.2's recovery stage in the copy, whose hash reads
``build/flow/5_eco_func.spef``. With both databases the project is over 3 GB,
so the copies lacked that file. Commit 047ce53 adds it to the needs of those
faults in both configurations, and the release bars run again on the same
build gave SIGNOFF PASS with 31 checks passed, faults 8 of 8 and record 16 of
16:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       8 of 8 items passed, 419 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS aralia_foht_eco1: 31 passed; not applicable: antenna, rebuilt, levels

What was not checked
--------------------

- The sign-off command's mutant draw has no mutant in the changed logic
  (see The change).
- The bench fixes the clear of RPF at one core cycle after the group word of
  the second good check, the cycle of release 1.2's clear; the
  specification states it only relative to release 1.2.
- The ECO's own hold check runs only in ``func`` before routing; ``shift``
  on the ECO's endpoints was read after it, on the final parasitics (+16.6
  ps at worst).
