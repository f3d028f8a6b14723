Run 018: the block's share of the IR budget and release 1.2
===========================================================

How the runs were made
----------------------

Every build ran in a clone of the repository with ``THREADS=8`` and an empty
HOME. The drop analyses ran on run 017's final database, as its release bars
had copied it, with the power table of the sign-off command's run on it.

- **Analysis of run 017** (``make ir-report``, commit b9ab966 and later):
  where the drop and the power go, and the grid variants below, each with
  ``GRID`` naming a variant of ``flow/grid.tcl``.
- **Trial G** (commit a0adbc2, the new grid alone): ``make route`` in a clean
  clone, stopped in its detailed route once its global route was read.
- **Run 018a** (commit 37eace6: the grid, an HB4xp67_R hold pass and the
  threshold recovery): ``make signoff`` in a clean clone beside the project,
  stopped in its detailed route when its global route showed the func
  setup of ``clk_core`` at +4.9 ps.
- **Run 018** (commit 38f5d06, then 4737a70 from the recovery stage on, in a
  clean clone beside the project): ``make signoff`` with ``--record``, then
  the release bars on the same build. The first ``make signoff`` (38f5d06)
  was stopped in its sign-off command once the recovery stage's session
  showed a func hold of +5.0 ps at FF. The clone was brought to 4737a70,
  which changes only ``flow/recover.tcl``, and ``make signoff`` rebuilt the
  recovery stage and every stage after it.

Where the drop goes
-------------------

``make ir-report`` solves each rail with OpenROAD's solver on the sign-off
command's feed points, resistances and instance currents (the power table of
its power check, plus 3 mW for each SRAM), in a session a rail. On run 017 it
gave 12.4 mV (1.77%) on VDD and 12.9 mV (1.84%) on VSS, the sign-off
command's figures. It then splits each 10.8 um tile's worst drop by level,
from the worst node of each layer in the tile (``runs/018/ir_power_run017.rpt``):

.. code-block:: text

   VDD, tiles over an SRAM (to its M4 pins): 60 tiles of 10.8 um, drop in mV
     level                                 mean    (75.6,0.0)   (75.6,10.8)   (75.6,21.6)   (75.6,32.4)    (64.8,0.0)
     M7 straps                             5.91          3.77          4.84          3.79          4.32          7.17
     V6 and M6 straps                      1.73          4.68          4.98          4.55          5.02          1.99
     V5 and M5 straps                      1.61          3.69          2.06          3.41          2.48          2.60
     V4 and SRAM M4 pins                   0.38          0.22          0.48          0.62          0.54          0.26
     total                                 9.64         12.36         12.36         12.36         12.36         12.02

   VSS, standard-cell tiles (to the M1 rails): 135 tiles of 10.8 um, drop in mV
     level                                 mean  (32.4,151.2)  (86.4,151.2)    (32.4,0.0)    (86.4,0.0)  (21.6,151.2)
     M7 straps                             1.92          5.68          5.37          5.26          4.99          4.62
     V6 and M6 straps                      0.44          1.27          0.65          1.29          0.57          0.91
     V5 and M5 straps                      0.31          0.23          0.30          0.05          0.04          0.20
     via stack M5 to M2                    0.49          0.93          1.08          0.50          1.36          0.74
     M2 followpins, V1 and M1 rails        0.02         -0.03          0.00          0.06          0.04         -0.01
     total                                 3.18          8.08          7.40          7.16          6.99          6.46

Every SRAM draws 7.9 mW (4.9 mW of its view's clock pin energy and the 3 mW
allowance), 11.3 mA on each rail over 281 um2, about 14 times
the standard cells' current density. The block's worst drop is in the SRAM
column (on VDD 12.4 mV at the SRAMs, against 6.3 mV in the member bands and
6.6 mV in the core zone).
Most of it is in the M7 straps, which carry the current north and south from
the chip's feed rows, 21.6 um apart, and which were only 5% of M7 for each
rail. The M6 straps carry it sideways to SRAMs without an M7 strap of their
rail above them, and the SRAM's three M5 straps of each rail carry it down
its 33.6 um height to the M4 pins. The M1 rails and M2 followpins carry
almost none of it.

Grid variants
-------------

Each variant replaced the grid of run 017's database and was solved with the
same currents, fed at every crossing of the same assumed M8 straps (one of
each rail every 21.6 um) with its own M7 straps:

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed points (VDD / VSS)
     - VDD
     - VSS
   * - release 1.1: M7 every 10.8 um a rail, SRAM M5 0.12 um every 2.7 um
     - 96 / 91
     - 1.77%
     - 1.84%
   * - A: M7 every 5.4 um a rail
     - 192 / 175
     - 1.24%
     - 1.31%
   * - B: A, and SRAM M5 0.216 um every 1.35 um
     - 192 / 175
     - 0.87%
     - 0.99%
   * - C: B with M7 every 2.7 um a rail (chosen)
     - 384 / 343
     - 0.56%
     - 0.72%
   * - D: B, and M7 straps every 2.7 um in each SRAM's own grid
     - 200 / 177
     - 0.93%
     - 1.22%
   * - C fed at one M7 strap in four (release 1.1's pattern)
     - 96 / 91
     - 1.22%
     - 1.38%

M7 is already at 0.544 um, the widest M7 width in the kit's width table, so
only the pitch could lower its resistance. B met the target by 0.01% on VSS
and left M7 the largest share over the SRAMs (3.6 to 5.3 mV). C halves the
M7 pitch again, and its straps cover 40% of M7, which global routing used
for 5.8% of its capacity (trial G). D put M7 straps in the SRAMs' own grid,
which cut the core grid's M7 straps over them and left less metal than B.

The chip's M8 plan is unchanged: its straps still cross the block every
21.6 um for each rail at the same heights. More M7 straps give those same
straps more crossings to via down at, which spreads each M8 strap's current
over more points without adding chip metal. Fed at one M7 strap in four, C
drops 1.22% and 1.38%, so the grid inside the block took about 0.5% off each
rail and the crossings the rest.

Where the power goes
--------------------

From the sign-off command's power table of run 017 (132.7 mW at TT on the
bench workload):

.. code-block:: text

   group                        cells  switching  internal  leakage    total
   clock trees                    658      4.235     5.394   0.0357    9.664
   registers                    10899      2.285    12.903   0.0286   15.217
   clock gates                      3      0.001     0.003   0.0001    0.004
   SRAM macros                     12      0.350    56.921   1.5468   58.817
   hold cells                    4598      0.551     0.629   0.0089    1.189
   other logic                  40564      6.489     5.300   0.0215   11.810
   SRAM allowance                  12                                 36.000

Leakage of the standard cells is 0.095 mW at TT, 0.07% of the block's
power, and the SLVT cells are 0.059 mW of it (the hold cells 0.009 mW).
Moving cells to slower flavors therefore buys little power at TT; it buys
more at SS, where leakage is several times larger, and it lowers the SLVT
share. The power that a flavor cannot recover is in the SRAMs and the
clocked registers:

- The SRAMs' view charges 1.345 pJ on every edge of both clock pins,
  whether or not the port is enabled, 4.7 mW a macro. In the bench workload
  ``ren_in`` is high in 35% of the core cycles and ``wen_in`` in 83% of the
  member cycles. Gating each SRAM's read clock with its read enable and its
  write clock with its write enable would save about 22 mW and 4 mW (an
  estimate on the typical view). This needs a clock gate in the SRAM wrapper,
  an RTL change, and is a candidate for a later functional change.
- The registers' internal power (12.9 mW) is mostly clock pin energy of the
  10,899 flops. The member framers' 6,460 flops and the 1,088 feed-through
  flops are not gated; the marker search must compare every frame and the
  feed-through has no valid, so neither is a candidate as the RTL stands.
  The clock trees (9.7 mW) shrink with any gating that moves a branch behind
  a gate.

The fixes
---------

**Grid.** Variant C (``flow/grid.tcl``): M7 straps of each rail every 2.7 um
and the SRAMs' M5 straps 0.216 um wide every 1.35 um. The pin channels
between the SRAMs keep the core grid's M5 and M6 straps as before, and every
macro is reached through its M4 pins as before.

**Hold cells by flavor.** ``scripts/hold_cell_choice.py`` now weighs leakage
with SS cost and area for each ps bought at FF. HB4xp67_R buys a ps at FF
with 28% less area than HB4xp67_SL and leaks 0.04 nW against 3.6 nW, at 2.05
ps of SS delay for each ps against 1.72. Run 018a put it first in every func
hold repair with 70 ps of setup slack kept after it. Its global route gave
``clk_core`` setup +4.9 ps, against +57.9 ps in trial G. The worst path was a
feed-through input through two HB4xp67_R cells from the tree stage's func
session and one HB4xp67_SL cell from its shift session (reported on 018a's
global-route database with placement parasitics, where it read +22.5 ps;
2,758 of its hold cells were HB4xp67_R):

.. code-block:: text

     1   18.0  769.3 v ft_in[2] (in)
     1   85.5  854.8 v hold9531/Y (HB4xp67_ASAP7_75t_SL)
     1  126.6  981.4 v hold5653/Y (HB4xp67_ASAP7_75t_R)
     1   34.6 1016.0 v input2744/Y (BUFx2_ASAP7_75t_L)
     1  107.1 1123.1 v hold5654/Y (HB4xp67_ASAP7_75t_R)

The func session saw the setup slack that the path had before the shift
session added its cell, which that session, timed at 100 MHz, cannot see.
The hold repair went back to HB4xp67_SL and HB1xp67_SL, and the flavor of a
hold cell is chosen after routing instead.

**Threshold recovery** (``flow/recover.tcl``, a stage between the ECO and
fill). On the routed database and the ECO's extraction, every cell that
drives no clock net and is not a register, clock gate or SRAM goes one flavor
up (SLVT to LVT, then LVT to RVT) where the worst setup slack through it at
SS is at least 100 ps. The swaps on any path that then falls below 60 ps of
setup (or below the worst before), or below its hold at FF, are undone. The
flavors share a footprint and pin layout, so no wire changes. The stage then
mends any hold path below the chip's margin and 2 ps at FF the same way,
slowing the first cell of the path that can go up, the launch register
included.

The whole run
-------------

Run 018's stages (``THREADS=8``, clock times of the build's files):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis and floorplan
     - 22:36
     - 1
   * - placement
     - 22:39
     - 3
   * - clock trees, func and shift sessions
     - 22:44
     - 5
   * - global route
     - 22:49
     - 5
   * - detailed route (32 minutes, 0 violations) and its reports
     - 23:24
     - 35
   * - ECO, shift round
     - 23:26
     - 2
   * - ECO, func round (its detailed route of 399 nets 17 minutes, 0 violations)
     - 23:48
     - 22
   * - threshold recovery (first make signoff; stopped in its sign-off command)
     - 23:55
     - 7
   * - threshold recovery again (4737a70), fill, GDS, final timing
     - 00:09
     - 6
   * - sign-off command and own checks (with ``--record``)
     - 00:38
     - 29
   * - release bars (started at 00:39)
     - 01:02
     - 23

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
     - +77.0 ps (run 017 +77.0)
     - +8.0 ps (+8.0)
     - +11.1 ps (+11.1)
   * - global route (after its repair)
     - +57.9 ps (+57.8)
     - +16.0 ps (+15.9)
     - not timed
   * - detailed route
     - +65.6 ps (+52.9)
     - +5.8 ps (+1.2)
     - -7.1 ps, 2 endpoints (-6.8 ps, 5)
   * - after the ECO
     - +67.8 ps (+55.9)
     - +5.0 ps, ``clk_rx0`` (+7.9)
     - +9.0 ps (+9.1)
   * - after the threshold recovery
     - +66.7 ps
     - +12.1 ps
     - not timed
   * - sign-off command
     - +65.6 ps (+56.0)
     - +12.1 ps (+7.9)
     - +9.1 ps (+9.1)

Up to global route run 018 matches trial G, and trial G matches run 017:
the new grid left placement, the trees and global routing's timing as they
were, with no overflow (M7 5.8% used, M5 24.3%). The recovery's session read
the ECO's hold at +5.0 ps on ``g_member[0].u_rx_framer.rot_data[153]`` to
``u_deskew_write.word_data[153]`` (a register, an RVT inverter and a
register), which its hold pass took to +12.1 ps by one swap. Its log:

.. code-block:: text

   recover: worst setup 67.8 ps at SS, worst hold 5.0 ps at FF, floor 60.0 ps
   recover: 5424 cells from SL to L
   recover: 5424 cells kept at L
   recover: 8736 cells from L to R
   recover: 8736 cells kept at R
   recover: worst setup 66.7 ps at SS, worst hold 5.0 ps at FF
   recover: hold round 1, 1 endpoints below 8 ps at FF, 1 cells one flavor up
   recover: worst setup 66.7 ps at SS, worst hold 12.1 ps at FF

No swap had to be undone: no path through a moved cell fell below the
floor of 60 ps, nor below its own hold.

Hold cells by round (``runs/018/hold_report_run018.rpt``): 2,943 in the tree
stage's func session, 1,358 in its shift session, 274 at global route, 76 in
the ECO's shift round and 3 in its func round, 4,654 in all (475.0 um2; run
017 4,598). After the recovery 3,409 are HB4xp67_R, 898 HB4xp67_L and 347
HB4xp67_SL; their power fell from 1.189 to 1.041 mW and their leakage from
8.9 to 0.9 uW at TT.

Drop of run 018 (``runs/018/ir_power_run018.rpt``):

.. code-block:: text

   VDD, worst pin by region (SRAM column x 47.0 to 80.8 um)
     member bands     2.10 mV  0.30%  clkbuf_leaf_9_core_clk_regs
     SRAM column      3.89 mV  0.56%  u_sram_m3_l1.u_macro
     core zone        2.39 mV  0.34%  FILLER_566_1484

   VSS, worst pin by region (SRAM column x 47.0 to 80.8 um)
     member bands     3.51 mV  0.50%  hold9716
     SRAM column      5.05 mV  0.72%  clkbuf_4_1__f_core_clk_regs
     core zone        3.58 mV  0.51%  clkbuf_leaf_27_core_clk_regs

The M7 straps still carry the largest share over the SRAMs (2.2 to 3.1 mV),
the SRAMs' M5 straps 0.4 to 1.4 mV, and under the standard cells the via
stacks from M5 to the M2 followpins carry up to 1.4 mV. Fed at release 1.1's
pattern, one M7 strap in four (``runs/018/ir_power_run018_release11_feed.rpt``),
run 018 drops 1.22% on VDD and 1.38% on VSS.

Targets of release 1.2
----------------------

.. list-table:: Run 018 against run 017 (the sign-off command's figures unless named)
   :header-rows: 1

   * - Figure
     - Target
     - Run 017 (release 1.1)
     - Run 018
   * - static drop, VDD
     - at most 1.0%
     - 1.77% (12.4 mV)
     - 0.56% (3.9 mV, ``u_sram_m3_l1``)
   * - static drop, VSS
     - at most 1.0%
     - 1.84% (12.9 mV)
     - 0.72% (5.0 mV, a core clock buffer in the SRAM column)
   * - power, bench workload at TT
     - at most 132.7 mW
     - 132.7 mW
     - 132.6 mW (switching 14.0, internal 81.0, leakage 1.62 mW)
   * - hold cells (``make hold-report``)
     - at most 5,500
     - 4,598
     - 4,654
   * - func setup at SS
     - at least +50 ps
     - +56.0 ps
     - +65.6 ps (``ft_in[237]`` to ``u_feedthrough.first_stage[237]``)
   * - func hold at FF
     - at least +6 ps
     - +7.9 ps
     - +12.1 ps (``delay_3[95]`` to ``delay_4[95]`` of member 2's framer)
   * - shift hold at FF
     - at least +6 ps
     - +9.1 ps
     - +9.1 ps (a member's write data flop to the next one's SI)
   * - global route overflow
     - none
     - 0
     - 0
   * - SLVT share
     - at most 28%
     - 11.66%
     - 2.32%
   * - skew, members / core / mgmt
     - at most 80 ps
     - 39.0 to 50.3 / 61.5 / 10.3 ps
     - 38.4 to 56.6 / 59.6 / 10.2 ps
   * - insertion, members / core
     - at most 350 ps
     - 231.8 / 310.8 ps
     - 232.2 / 310.4 ps
   * - Gray buses, delay / bit skew
     - at most 600 / 250 ps
     - 113.1 / 41.7 ps
     - 112.7 / 38.0 ps
   * - port register spread, core
     - at most 47.05 ps
     - 40.3 ps
     - 39.1 ps (FF)
   * - cells / cell area (taps, fill and macros aside)
     - reported
     - 57,514 / 8,859.8 um2
     - 57,569 / 8,865.5 um2
   * - wire length
     - reported
     - 416,239 um
     - 417,178 um

Power changed by -0.14 mW: the hold cells -0.15 mW, the other logic -0.03
mW, the clock trees +0.04 mW. Every other limit of the lock held.

Verdict
-------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` (``build/flow`` of the run,
29 checks run):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0
   PASS  slack        36 of 36 items passed, 184 s
   PASS  power        8 of 8 items passed, 337 s
   PASS  ir           2 of 2 items passed, 568 s
   PASS  routing      5 of 5 items passed, 626 s
   PASS  drc          3 of 3 items passed, 791 s
   PASS  clocks       25 of 25 items passed, 1034 s
   PASS  exceptions   3 of 3 items passed, 1034 s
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
   risk_report: worst setup slack at SS: read loop +79.2 ps (through common_enable +107.0 ps), feed-through +65.6 ps, clk_rx0 +269.1 ps, clk_rx1 +265.7 ps, clk_rx2 +341.9 ps, clk_rx3 +257.9 ps, clk_mgmt +726.4 ps, clk_core +65.6 ps

The reports are in ``runs/018/``, copied unchanged from the run's build:
``gray_report.rpt``, ``clock_report.rpt``, ``clock_report_cts.rpt``,
``cell_share.rpt``, ``check_views.rpt``, ``check_views_selftest.rpt``,
``cell_counts.rpt``, ``risk_report.rpt``, ``hold_report_run018.rpt`` and the
two ``ir_power_run018*.rpt``.

The release bars (``signoff run signoff/aralia_foht.toml --release --out
<a folder of its own> -j 8``, in the run's clone, with an empty HOME):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 176 s
   PASS  power        8 of 8 items passed, 668 s
   PASS  ir           2 of 2 items passed, 843 s
   PASS  mutants      2 of 2 items passed, 914 s
   PASS  clocks       25 of 25 items passed, 926 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 410 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS aralia_foht: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check passed (the lines above are excerpts), with mutants 29 of 30
caught (the survivor mutant 4) and nothing in ``signoff/pending``.
``record`` compared the figures with the ``runs/signoff.csv`` that the
recorded run had just written; against release 1.1's, cell area, wire
length, power and both slacks changed, and the exception figures did not
(``exceptions`` 22, ``excepted_endpoints`` 21,204). Each fault made its
check fail in its copy of the project and build:

.. code-block:: text

   slvt_buffers              the command exited with 2 and printed 'FAIL slvt share'
   lef_clock_use             the command exited with 2 and printed 'FAIL lef clock pins'
   osmc_queue_reset          the command exited with 2 and printed 'txf_osmc_valid unknown'
   sram_flipped              the command exited with 2 and printed 'FAIL orientation u_sram_m2_l1.u_macro'
   common_enable_false_path  the command exited with 2 and printed 'FAIL read loop, common enable'
   clock_leaf_downsized      the command exited with 2 and printed 'FAIL clk_core skew'
   gray_hold_chain           the command exited with 2 and printed 'FAIL write pointer 3 delay'
   scan_in_crossed           the command exited with 2 and printed 'SCAN SHIFT FAIL'

``slvt_buffers`` was changed for this release. The threshold recovery leaves
about 2% of the cells on SLVT, and the fault's swap of the LVT and RVT BUFx2
and INVx1 to SLVT then gave 23.96% on run 017's database after the
recovery, under the 28% limit, so the fault would not have been caught. It
now swaps the hold cells too (31.36% on that database).

Not run or run in part
----------------------

- Trial G and run 018a ran to global route only; their detailed-route
  figures are not known.
- The drop of each grid variant was solved on run 017's database with its
  grid replaced after routing, with run 017's currents; only variant C was
  built and routed.
- The SRAM clock gating is an estimate from the typical view's clock pin
  energy and the bench's enable activity; no RTL was changed.
- The sign-off command's notes, as at release 1.1: the DRC deck ran on 48 of
  the die's 238 windows, and 40,709 markers in 16 rules that stock blocks
  break too were not judged (34,194 in run 017). Most of the rise is in
  V6.M7.AUX.2, 8,113 markers against 2,166, at the four times as many M6 to
  M7 via arrays of the new grid, and V5.M6.AUX.2, 10,538 against 9,490. The
  kit has no LVS deck (metal and vias traced to the cells' pins); nets with
  a non-default rule were held to the LEF's spacing; the kit has no antenna
  rules; power and IR drop rest on the macro's typical view with 3 mW added
  for each macro.
- The first ``make signoff`` of run 018 (38f5d06) was stopped in its sign-off
  command, so its figures past the recovery stage's session are not known.
- ``clk_rx0``'s skew rose from 37.7 ps at detailed route to 56.6 ps at the
  end; the ECO's func round sized five SRAM write clock drivers up for slew
  in between, and the cause was not traced further.
