Run 016: hold cells at their causes, judged at the tree stage
=============================================================

How the runs were made
----------------------

Three builds, each in a clone of the repository of its own with an empty
HOME and ``THREADS=8``; none went past global route, and none is a
release.

- **Run 015 rebuilt** (commit aafdb9c, whose flow inputs equal release 1.0's
  0881ec6): ``make build/flow/4_cts.odb``. Its tree stage reproduced run 015:
  7,159 hold cells in the func session and 3,210 in the shift session, func
  setup at SS +76.6 ps on ``clk_core``, as in run 015's record. Run 015's
  final database is the copy that its release bars wrote
  (``layout/final.odb`` of that run's sign-off folder); it was not rebuilt.
- **Trial A** (adb8060): the tree stage with the func hold exception on SI
  pins, a shift hold exception on the paths from the data ports to D pins,
  hold repair with the cells that ``scripts/hold_cell_choice.py`` picks, and
  every hold margin raised by the chip's 6 ps.
- **Trial B** (41d244e): trial A without the shift exception on the data
  ports, which the sign-off command refuses (below); then global route.
  Its report covers the tree stage and global route.

``make hold-report`` (``scripts/hold_cells.tcl``, ``scripts/hold_report.py``)
counts each database's hold cells by the round that added them and by the
class of the endpoints that each one serves, found by following the netlist
from the cell's output to the endpoints and back from its chain's input to
the cone's sources. The three reports are in ``runs/016/``.

Where run 015's hold cells go
-----------------------------

From ``runs/016/hold_report_run015.rpt`` (``final`` is the global-route
repair and both ECO rounds together, since only the tree-stage databases were
rebuilt):

.. list-table:: Run 015, hold cells (all BUFx2_ASAP7_75t_R) by round and class
   :header-rows: 1

   * - Class
     - Tree, func
     - Tree, shift
     - Route and ECO
     - Cells
     - um2
   * - D pins fed from ports
     - 3,188
     - 3,156
     - 95
     - 6,439
     - 469.4
   * - SRAM inputs
     - 2,137
     - 0
     - 58
     - 2,195
     - 160.0
   * - scan SI pins
     - 1,453
     - 43
     - 395
     - 1,891
     - 137.9
   * - SI and SRAM inputs on one cell
     - 243
     - 0
     - 19
     - 262
     - 19.1
   * - D pins fed from registers of the same clock
     - 30
     - 0
     - 125
     - 155
     - 11.3
   * - other mixes
     - 108
     - 11
     - 28
     - 147
     - 10.7
   * - total
     - 7,159
     - 3,210
     - 720
     - 11,089
     - 808.4

The feed-through's first stage took 2,772 of the port cells, the members'
``rx_word`` registers 2,423, the framers' offset compare 861 and the time of
day stamp 317. In func 1,696 cells served SI pins, which no register samples
there. The shift session's 3,156 port cells are the shift repair of the data
inputs that put seven cells on ``ft_in[31]``.

The fixes
---------

- **SI pins in func** (``constraints/func.sdc``): ``set_false_path -hold -to``
  the SI pins of the SDFH cells, with ``tests/scan/d_unsampled.py --pin SI
  --se 0`` as its proof (every flavor's next state is independent of SI with
  SE low). ``make d-unsampled`` also runs both proofs with the other enable
  value and requires them to fail. In both trials the cut had no start
  point; a CI run of c0d27d7 then failed the sign-off command's early run on
  it (``port_hold``: the 26 ``scan_in`` ports timed for setup with hold cut),
  so the cut now starts at the registers and each ``scan_in`` port keeps its
  hold check to its chain's first flop. The early run on that CI's placed
  database then passed ``constrained``, ``exceptions`` and ``sdc``, and notes
  the cut at ``constraints/func.sdc:34`` as a false path inside one clock
  that needs the project's proof. The trials' figures below are from the
  unbounded cut, which also left the 26 paths from ``scan_in`` unrepaired.
- **Data ports to D pins in shift**: tried in trial A and withdrawn. The same
  early run failed ``constrained`` with it: ``port_hold: 1322 ports are timed
  against a clock for setup, with hold cut``, ``ft_in[0]`` first. In shift
  the feed-through and member data ports reach D pins alone, so the cut
  leaves them with no hold check, which the command's rule that a clocked
  port keeps its hold check refuses. The paths keep their shift repair.
- **Hold cells**: ``scripts/hold_cell_choice.py`` reads the A-to-Y arc of
  every BUF and HB cell of the three flavors at FF and SS (20 ps slew, 1.5
  fF). BUFx2_R, which run 015 used, gives 17.7 ps at FF for 31.6 ps at SS in
  0.073 um2. HB4xp67_SL gives 35.3 ps for 60.8 ps (1.72 ps at SS for each ps
  bought, against 1.78) in 0.102 um2, 30% less area for each ps bought.
  ``repair_hold`` (``flow/timing.tcl``) runs the repair with HB4xp67_SL alone
  and then HB1xp67_SL alone, barring every other buffer while it runs.
- **Chip margin**: ``chip_hold_margin`` (6 ps, ``flow/settings.tcl``) is added
  to every hold repair's margin: 16 ps at the tree stage's func session, 11
  ps (and 10 ps more on the data inputs) in its shift session, 16 ps at
  global route, 9 ps in both ECO rounds.

Results at the tree stage
-------------------------

.. list-table:: Hold cells at the tree stage (``runs/016/``)
   :header-rows: 1

   * - Class
     - Run 015
     - Trial A
     - Trial B
   * - D pins fed from ports
     - 6,344
     - 1,982
     - 2,922
   * - SRAM inputs
     - 2,137
     - 1,306
     - 1,306
   * - scan SI pins
     - 1,496
     - 1,726
     - 1,726
   * - D pins from registers, same clock
     - 30
     - 316
     - 316
   * - cells serving several classes
     - 362
     - 35
     - 36
   * - total cells
     - 10,369
     - 5,365
     - 6,306
   * - total area, um2
     - 755.9
     - 547.6
     - 643.6

Timing at the tree stage (placement parasitics, ``4_cts_timing.rpt`` and
``cts_shift_after_timing.rpt``): run 015 func setup at SS +76.6 ps on
``clk_core``, func hold at FF +5.0 to +9.6 ps, shift hold at FF +5.3 ps.
Trial B: func setup +76.2 ps, func hold at FF +11.2 to +17.2 ps, shift hold
at FF +11.0 ps. Every hold cell of both trials is HB4xp67_SL: the HB1xp67_SL
pass found nothing left to repair.

The SI cells moved from func to shift (1,726 there), as the exception
intends, and did not fall: chain neighbours on different clock leaves need
them in shift too. The func margin of 16 ps (10 before) raised the cells on
register-to-register D paths from 30 to 316.

Trial B at global route
-----------------------

``make build/flow/5_route.odb`` on trial B's tree database, stopped once the
global-route database and its reports were written (``5_global_timing.rpt``;
detailed routing was not run). The repair at global route, to 16 ps, added
241 hold cells (run 015: 609), 219 of them on register-to-register D paths
and 21 on SRAM inputs, for 6,547 hold cells and 668.2 um2 through global
route (``runs/016/hold_report_trial_b.rpt``). Func setup at SS was +54.6 ps
on ``clk_core`` (run 015 at global route: +31.7 ps), and func hold at FF
+15.6 to +16.4 ps on every clock. The chip margin costs its cells here: the
hold cells on register-to-register paths grew from 155 in all of run 015 to
535 through global route.

Not run, and open
-----------------

- No whole run: detailed route, the ECO, the sign-off command's slack on the
  routed block and the release bars were not run with these changes, so
  the hold margin at sign-off, the hold cell count of a routed block and
  func setup at SS after routing are not known.
- The chain order against the clock tree leaves and a repair of the SRAM
  inputs' hold next to the macro pins were not made.
