# Aralia-FOHT

Aralia-FOHT is the receive FlexO-4 overhead terminator of an 800G coherent DSP.
Four 100G members arrive as 160-bit words on their own recovered clocks
(698.75 MHz). Each is framed at any of 16 symbol offsets, locked to its
multiframe, checked for overhead CRC and written into a deskew buffer of three
two-clock SRAMs. The core clock (1.0625 GHz) reads the four buffers in lockstep
from a common multiframe start and sends one aligned 640-bit group word per
cycle, with its marker bits. The block also checks the group overhead, raises
RPF for the transmit framer, recovers the FCC and OSMC bytes with a time-of-day
stamp per multiframe, and carries a 544-bit transmit bus through two register
stages. It is one flat ASAP7 block of about 50,000 cells and 12 SRAM macros.

![routed block of release 1.7 without its supply nets](runs/routed.png)

The routed block of release 1.7 (run 026), 136.62 x 163.35 um, drawn
from its DEF without the supply nets: the M2 rails and the M5 to M7 straps
are left out, so that the column of twelve SRAMs (dark), the cells and the
M4 to M7 signal and clock wiring show. Registers are coloured by unit:
members 0 to 3 in bands from north to south (red, blue, green, orange), the
group aligner (violet), the output stage (cyan), the overhead unit (pink),
the feed-through along the north and south edges (olive) and the register
port (grey); other cells are light grey (`scripts/routed_picture.py`).
[runs/026/routed_marked.png](runs/026/routed_marked.png) marks the 640 spare
cells in red and the 12 read gates in blue (`make marked-picture`). The
block's own static drop on each rail in release 1.6, before and after the
grid ECO, is drawn in
[runs/025/ir_VSS_run024.png](runs/025/ir_VSS_run024.png),
[runs/025/ir_VSS_run025.png](runs/025/ir_VSS_run025.png) and their VDD
twins (`scripts/ir_map.py`: worst drop in each 0.5 um tile, blue none, red
7 mV).

## Release 1.7

Release 1.7 is release 1.6 built again from RTL with one change to the tree
stage: each SRAM write clock pin gets a clock buffer of its own
(`flow/cts.tcl`, commit `ee86eff`). Before it, each write clock pin hung
one tree stage ahead of its leaf at the far end of a long member tree net,
and three of them were over the 60 ps slew bar for macro clock pins at TT
(81.7, 80.7 and 71.2 ps in run 025), so the own clock report failed and
`make signoff` exited with status 2 on every build since release 1.4. The
buffer is placed on the tree net's driver and fed from the driver's input
net, and its size (BUFx4 to BUFx16f) is the one within 45 ps of transition
at SS on placement parasitics that brings the pin nearest its former
arrival; eleven came out BUFx8 and one BUFx12.

Run 026 (`runs/026-release-1-7.rst`) built it in a clean clone with ten
threads (`make signoff THREADS=10`; the detailed routes repeat exactly only
at the same thread count), every routing stage clean on its first try, and `make signoff
SIGNOFF_FLAGS=--record THREADS=10` then ran from the project on that build.
Every step passed: SIGNOFF PASS with 29 checks, and every own check,
the clock report among them (worst write clock pin 42.4 ps at TT, on
`u_sram_m1_l2`). Every target of release 1.6 stays met (see Targets); shift
hold at FF is +7.9 ps (+8.7 in run 025) and func hold at FF +9.6 ps (+11.5).
The release bars on the same build failed only `faults`: the fault
`clock_leaf_downsized`, which could not be judged while the clock report
failed on the write clock pins, is now judged and is not caught (see
Status), so release 1.7 is not signed off at its release bars.

The bench and two make targets changed with it (none of them is a stage
input):

- The bench's `offsets` run checks the miss count at a fresh lock: after
  the members lock again, the first two markers miss (one error too many)
  and the third matches, and every member must stay in frame with no new
  loss-of-frame event (*Aralia-FOHT specification*, section Frame lock:
  three misses in a row return to search). A framer whose miss count rests
  at 1 instead of 0 while out of frame (`rtl/rx_framer.v`, the value that
  `miss_count` takes at reset and out of frame) leaves frame at the second
  miss after a lock. It passed every earlier run, since every earlier run
  of missed markers came after a matched marker had cleared the count; it
  now fails the `offsets` run (`BENCH FAIL two missed markers after the
  lock STATUS`). `make bench-faults`, part of `make ci`, plants that fault
  in a copy of the RTL (`tests/bench_faults/framer_miss_count_at_lock.patch`)
  and fails unless the run fails with that text. On the bench before the
  new test, `make bench-faults` failed, since the run passed.
- `make signoff` ends with a list of its steps, each with PASS or FAIL
  (`build/reports/signoff_steps.txt`, `runs/026/signoff_steps.txt`), and
  the FAIL lines of the clock, Gray, risk and cell share reports, and exits
  non-zero if any step failed.
- `make read-gating` says, before the runs on its planted bad gates
  (`tests/faults/read_gate_enable_and_se.patch`), that they must fail on
  `u_sram_m2_l1` and `u_sram_m1_l0`, so their `READ-GATE FAIL` lines in the
  output of `make signoff` are expected; the check's last line says whether
  both modes passed and both bad gates failed.

## Release 1.6

Release 1.6 is release 1.5's routed database with a mended power grid,
made by a grid ECO. Release 1.5's own VSS drop, 1.03%, was over the 1.0%
share that the specification gives the block (*Aralia-FOHT specification*,
section Power grid): the core's M5 straps kept 1 um off each SRAM, and so
did the rows, so the west ends of the rows in the pin channel east of each
`l0` SRAM had their nearest VSS strap 2.6 um away and were fed from the
east only.

The mended grid (`flow/grid_mended.tcl`) gives every row end, at an SRAM's
halo or at the core's edge, an M5 strap of each rail within half the M5
pitch (1.35 um) inside the row: five edge straps over the core's height
(VSS at x = 56.838 um in the pin channel, VSS and VDD at 82.110 and 82.380
um east of the `l2` SRAMs, VSS and VDD at 134.268 and 133.998 um at the
core's east edge). Above and below each SRAM the core's M5 straps come to
0.1 um from its edge (1 um before), so that those in the rows between SRAM
bands and along the north and south edges reach M6 straps of both rails.
The script fails unless its feed check finds a strap of each rail within
1.35 um of every row end and an M6 via on every core M5 strap piece.

The grid ECO stage (`flow/grid_eco.tcl`, `make build/flow/5_grid.odb`,
between the threshold recovery and fill) rips up the floorplan's grid on
the routed database, draws the mended one, takes the wires off every net
that comes within its layer's margin of a new grid shape (3,053 nets, 108
of them clock nets) and lays them again with `flow/eco_route.sh` (first
try clean: 4,293 violations after the router's first iteration, 0 after
its seventh, 54 minutes). The floorplan stage still draws the earlier grid
(`flow/grid.tcl`), since a change to it rebuilds every stage; a layout from
RTL that draws the mended grid at the floorplan no longer needs the stage.

Run 025 (`runs/025-release-1-6.rst`) built it at commit `bda06fc` in run
023's build folder, whose stages up to the threshold recovery were up to
date by content (commits `dbe3b7f` and `e8c6b8b`). `make signoff
SIGNOFF_FLAGS=--record THREADS=8` ran the grid ECO, fill, timing, GDS and
views, the sign-off command, with the block's 1.0% share as its IR limit,
and every own check. The sign-off command gave SIGNOFF PASS with 29 checks
passed; the block's own drop is 0.49% on VDD and 0.63% on VSS. The same ir
check fails on release 1.5's database (VSS 1.031%,
`runs/025/ir_run024_share.txt`). Every own check passed but the clock
report, which fails on the same three SRAM write clock pins as in release
1.5. The release bars on the same build failed only `faults`, as in releases 1.4
and 1.5: `clock_leaf_downsized` cannot be judged while the clock report
fails on the write clock pins without it, and the other seven faults were
caught, so release 1.6 is not signed off at its release bars.

What the ECO cost against release 1.5: func setup at SS +57.7 ps (+66.2;
`ft_in[286]`, whose input buffer's net was laid again), shift hold at FF
+8.7 ps (+9.3), VDD drop 0.49% (0.48%), 1,068 more stock-rule DRC markers
(31,517, in the via rules V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2 at the
new via stacks), and the write clock pin of `u_sram_m1_l2` at 71.2 ps at TT
(70.7); every target that release 1.5 met stays met (see Targets).

## Release 1.5

Release 1.5 is release 1.4 with one mend in `rx_framer`: a member takes
`rxK_data` from the third `clk_rxK` cycle after its reset pin rises, as the
specification's Resets table says, and no longer starts its frame search on
a marker in the word presented in the last cycle of its early reset (commit
`a26c6d8`). The bench's `reset_member` run tests markers in the first,
second and third cycle at symbol offsets 0, 12 and 15, and every run drives
`scan_clk`, which the clock muxes must ignore in func. Its outline, ports,
pin order, clocks, modes, floorplan and grid are release 1.4's.

It was built again from RTL. Run 023 (`runs/023-release-1-5.rst`) built it
in a clean clone of commit `dbe3b7f`, with an empty HOME and eight threads,
from synthesis through the hold trim. Run 024 (`runs/024-release-1-5.rst`)
went on from the threshold recovery in the same build folder at commit
`e8c6b8b`, and `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS with
29 checks passed. Every own check passed but the clock report, which fails
on three SRAM write clock pins over the 60 ps slew bar at TT. Its own
VSS drop, 1.03%, was over the block's 1.0% share (the sign-off limit was
then the whole 2%), which release 1.6 mends. The release bars on the same
build failed only `faults`, whose fault `clock_leaf_downsized` cannot be
judged while the clock report fails without it (seven of eight faults
caught), so release 1.5 is not signed off at its release bars.

Changes to the flow since release 1.4 (`flow/eco.tcl`, `flow/eco_route.sh`,
`flow/eco_route.tcl`, `flow/hold_trim.tcl`, `flow/recover.tcl`):

- the post-route ECO's shift round mends hold in the 12 um strip along the
  west edge by hold cell flavor before it adds cells;
- its func round sizes no tree buffer that drives an SRAM write clock pin;
- its detailed route runs one try a session, and the stage fails unless a
  try ends clean;
- the hold trim passes its database on when no cell qualifies;
- the threshold recovery reads each timing search's paths before the next
  search or cell swap.

The ECO 1 scripts and patch (`eco/eco1.patch`, `flow/functional_eco.tcl`,
`mk/eco.mk`) stay in the tree outside the build and CI; ECO 1 ran at commit
`374234c` (release 1.3) and is in the RTL since release 1.4. `mk/eco.mk`
now names the database that the fill stage reads (`FINISH_IN`).

## Release 1.4

Release 1.4 is the block's next full build from RTL, built from commit
`4ddbc21` by run 021 (`runs/021-release-1-4.rst`) in a clean clone beside the
project, with an empty HOME and eight threads: `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS with 29 checks passed, and every own check passed but the clock report, which fails on two SRAM write clock pins over the 60 ps slew bar at TT. The release bars (`signoff run --release`) on the same build failed `faults` (see Status), so release 1.4 is not signed off at its release bars; release 1.3 stays the released block. Its outline,
ports, pin order, clocks, modes and floorplan are release 1.2's. The
figures in this README's Targets and Status come from that build; the
commits after `4ddbc21` add its record and documents only.

- ECO 1 is in the RTL (commit `d03521d`): RPF clears only at the second of
  two consecutive good overhead checks, as in release 1.3. The ECO 1
  configuration and stage left `make signoff` and CI; `make eco-source
  eco-synth functional-eco functional-eco-final ECO_NAME=...` is the
  general stage for the next change.
- Each SRAM's read clock passes through a clock gate of its own (`ICGx4`,
  through the wrapper's size parameter, enabled by the read enable, `SE` on
  `scan_en`), hung ahead of its leaf by the gate's delay at its real load.
  `make read-gating` shows that each `rclk` rises in exactly the read
  cycles in func and in every cycle in shift, and fails on a gate whose
  enable is tied high. Power at TT on the sign-off workload fell from
  132.6 mW (run 018) to 110.4 mW, and on the steady-state window of the
  sustained run from 135.1 to 123.7 mW; both are estimates on the macro's
  typical view.
- 64 spare groups of ten cells (640 cells, 1.10% of the standard
  cells) stand on a regular grid, fixed before global placement, each
  spare flop clocked from the nearest leaf of its band's clock and stitched
  into that domain's chain (`make spare-map`; map in the integration notes,
  section Spare cells).
- The M6 straps are 0.416 um wide, from the kit's M6 width table, and the
  M6 to M7 via arrays are drawn as bars that span the M7 strap: no V6.M7.AUX.2 marker in run 021 (8,113 in run 018), and 30,480 stock-rule markers in all (40,709).
- The RTL of release 1.4 is frozen at commit `90438d1`.

The lock now holds release 1.4's testbench, so `signoff lock` at an
earlier release's commit no longer matches that commit's `tb/`; the run
records of releases 1.0 to 1.3 stand as they were made.

## Release 1.3

The targets and folders named in this section are those of commit `374234c`.
Release 1.3 is ECO 1 on release 1.2's routed database, built from commit
`374234c`. ECO 1 changes when RPF clears: only at the second of two
consecutive good overhead checks, so that one good frame among bad ones no
longer drops RPF for a frame (*Aralia-FOHT specification*, section Overhead
unit, RPF from ECO 1). `rtl/`, `model/` and `tb/` are release 1.2's. ECO 1
lives in `eco/eco1.patch` until the next full build takes it into the RTL;
make applies it to a copy under `build/eco1/source` and never writes the
released folders.

Run 019 (`runs/019-release-1-3.rst`) made it in a clean clone placed beside
the project, with an empty HOME and eight threads. The clone first rebuilt
release 1.2's database with make, then built ECO 1 with `make eco1-final`.
`make signoff SIGNOFF_FLAGS=--record` then found every stage of both
databases up to date by the contents of their inputs, signed off release 1.2
as before (SIGNOFF PASS, 29 checks, its figures equal to run 018's record)
and ECO 1's configuration, `signoff/aralia_foht_eco1.toml` (SIGNOFF PASS, 30
checks), and ran every own check on both, all passing. `signoff run
signoff/aralia_foht_eco1.toml --release` on the same build gave SIGNOFF PASS with 31 checks passed, the faults planted
in every own check (8 of 8, on the ECO's database) and the record (16 of 16)
among them. It ran at commit `047ce53`, which adds one built file to two
faults' needs after a first release run had failed them (run record,
Verdict).

The ECO stage (`make eco1`, `flow/eco1.tcl`) copies the cones of `txf_rpf`
and of the new register from the patched RTL's netlist, made by the
released synthesis script, into release 1.2's final database, removes the
old cone's dead gates, stitches the new scan flop into the `clk_core` chain
of its nearest core leaf, places the new cells with every other cell locked
and routes only the changed nets with every other routed net frozen. It
added 20 cells, removed 5 and moved or resized none, and routed 94 nets
again (the sign-off command's frozen check and goals). The database has no
spare cells, so ECO 1 changes base layers. Ports, pins, pin order, the
outline, the placement and the clock tree are those of release 1.2, the new
register excepted. Every target of release 1.2 holds on the ECO's database,
within 1 ps or 0.01 mW of run 018.

## Release 1.2

Release 1.2 is built from commit `4737a70`. Run 018
(`runs/018-release-1-2.rst`) made it in a clean clone placed beside the
project, with an empty HOME: `make signoff SIGNOFF_FLAGS=--record THREADS=8`
gave SIGNOFF PASS with 29 checks passed and every own check passing, and
`signoff run signoff/aralia_foht.toml --release` on the same build then gave
SIGNOFF PASS with 30 checks passed, the faults planted in every own check
among them. The commits after `4737a70` added run 018's record and figures
to the documents. At release 1.3 the integration notes (*Aralia-FOHT
integration notes*) keep run 018's figures where ECO 1 did not change them,
and the Gray bus report and the hand-off views come from run 019.

Release 1.2 keeps the RTL and the outline and leaves the chip its share of
the IR budget. The block's own static drop fell from 1.77% to 0.56% on VDD
and from 1.84% to 0.72% on VSS, so the chip's grid keeps 1.44% and 1.28% of
the 2% limit down to the block's feed points:

- `make ir-report` splits the drop of each rail by layer and via level, by
  10.8 um tile and by region, with OpenROAD's solver on the sign-off
  command's feed points, resistances and currents, and the power by group
  and threshold flavor (`runs/018/ir_power_run017.rpt` and
  `runs/018/ir_power_run018.rpt`). Most of run 017's drop was in the M7
  straps between the chip's feed rows and the SRAMs, which draw 7.9 mW each
  with their allowance.
- The M7 straps of each rail stand every 2.7 um (10.8 um before), at 0.544
  um, the widest M7 width in the kit's width table, and the M5 straps over
  each SRAM are 0.216 um wide every 1.35 um (0.12 um every 2.7 um). The
  chip's assumed M8 plan is unchanged; it now crosses four times as many M7
  straps (384 and 343 feed points). Fed at release 1.1's pattern, one M7
  strap in four, the block drops 1.22% and 1.38%.
- A threshold recovery stage (`flow/recover.tcl`) moves every non-clock
  cell with 100 ps of setup slack at SS one flavor up on the routed
  database, without new wires, and mends the last hold misses at FF the
  same way: 5,424 cells from SLVT to LVT and 8,736 from LVT to RVT in run
  018, 4,307 of the 4,654 hold cells among them. The SLVT share fell from
  11.66% to 2.32%, and standard-cell leakage at TT from 0.095 to 0.075 mW.
- Power at TT on the bench workload is 132.6 mW (132.7 mW in run 017).
  Standard-cell leakage is under 0.1% of it. Most of it is the SRAMs'
  allowance (36 mW) and their clock pin energy (56.9 mW), and then the
  registers' internal power (12.9 mW), which only an RTL change can recover
  (run record, section Where the power goes).

Release 1.1 is built from commit `aa2ec12` (run 017,
`runs/017-release-1-1.rst`): it recovered the hold cells at their causes
and gave the chip a hold margin of 6 ps. Release 1.0 is built from commit
`0881ec6` (run 015, `runs/015-release.rst`). Both stay buildable from their
commits, with the same verdicts; release 1.0's figures are in its run
record.

## Targets

The RTL of releases 1.5 to 1.7 is that of commit `a26c6d8` (release 1.4's
at `90438d1`, release 1.0 to 1.2's at `9c1e44c`; release 1.3's ECO 1 was a
patch in `eco/`). The die outline is 136.62 x 163.35 um (22,317 um2),
fixed at the first RTL freeze. Figures are from run 026 (release 1.7, built
from RTL at commit `ee86eff`'s stage inputs with ten threads), run 025
(release 1.6, the grid ECO at commit `bda06fc` on release 1.5's stages),
runs 023 and 024 (release 1.5; commit `dbe3b7f` to the hold trim,
`e8c6b8b` from the threshold recovery on) and run 021 (release 1.4, commit
`4ddbc21`); release 1.3's are in run 019's record, release 1.2's in run
018's and release 1.1's in run 017's. A limit marked with a release is that
release's own target. The IR limit is the block's own share of the 2%
static drop (*Aralia-FOHT specification*, section Power grid), which the
sign-off command's limits file holds since release 1.6; releases 1.2 to
1.5 were judged against 2% and the share was compared by hand.

| Target | Limit | Release 1.7 (run 026) | Release 1.6 (run 025, grid ECO) | Release 1.5 (runs 023 and 024) | Release 1.4 (run 021) |
|---|---|---|---|---|---|
| Cells at first synthesis | about 50,000 | 50,257 (release 1.5's RTL) | release 1.5's netlist | 50,257 (with the 12 read gates and 640 spare cells) | 50,239 (with the 12 read gates and 640 spare cells) |
| Group throughput (bench) | at least 447.0 Gb/s | 447.24 Gb/s | 447.24 Gb/s | 447.24 Gb/s | 447.24 Gb/s |
| Core WNS at placement (SS, 5% OCV, ideal clocks) | at least -47 ps | +177.7 ps | release 1.5's placement | +177.7 ps | +168.8 ps |
| Member WNS at placement | at least -72 ps | +401.1 ps (worst member) | release 1.5's placement | +401.1 ps (worst member) | +402.0 ps (worst member) |
| Utilization at floorplan | 54% | 54.34% | release 1.5's floorplan | 54.34% | 54.32% (the spares and read gates added) |
| Static IR drop, block's own, per rail | at most 1.0% (the block's share of 2%) | met, VDD 0.48%, VSS 0.62% | met, VDD 0.49%, VSS 0.63% | met at 2%, VDD 0.48%, VSS 1.03% (over the block's 1.0% share) | met, VDD 0.45%, VSS 0.71% |
| Power (bench workload, TT) | reported; at most 132.7 mW (release 1.2) | met, 110.4 mW | met, 110.4 mW | met, 110.4 mW | met, 110.4 mW (target of release 1.4: at most 112 mW) |
| Hold cells | at most 5,500 (release 1.1) | met, 4,354 | met, 4,446 (the ECO added none) | met, 4,446 | met, 4,812 |
| Setup, func, SS, routed | no violation; at least +50 ps (release 1.1) | met, +58.9 ps (+175.5 at TT, +238.7 at FF) | met, +57.7 ps (+175.4 at TT, +238.9 at FF) | met, +66.2 ps (+185.0 at TT, +242.5 at FF) | met, +63.5 ps (+184.2 at TT, +243.2 at FF) |
| Hold, func, routed | no violation; at least +6 ps at FF (release 1.1) | met, +9.6 ps at FF (+24.3 at TT, +43.6 at SS) | met, +11.5 ps at FF (+24.6 at TT, +42.9 at SS) | met, +8.6 ps at FF (+21.5 at TT, +39.5 at SS) | met, +8.2 ps at FF (+24.9 at TT, +43.7 at SS) |
| Setup, shift | no violation | met, +362.9 ps (SS) | met, +376.8 ps (SS) | met, +376.3 ps (SS) | met, +379.6 ps (SS) |
| Hold, shift | no violation; at least +6 ps at FF (release 1.1) | met, +7.9 ps at FF (+17.0 at TT, +31.4 at SS) | met, +8.7 ps at FF (+14.7 at TT, +25.4 at SS) | met, +9.3 ps at FF (+15.1 at TT, +25.7 at SS) | met, +8.1 ps at FF (+16.7 at TT, +30.2 at SS) |
| Clock skew per domain | at most 80 ps | members 33.9 to 49.4, mgmt 10.9, core 68.3 ps (macro pins included) | members 39.5 to 47.4, mgmt 10.2, core 63.7 ps (macro pins included) | members 40.7 to 48.0, mgmt 10.4, core 63.2 ps (macro pins included) | members 38.0 to 47.2, mgmt 12.3, core 73.0 ps (macro pins included) |
| Insertion delay, core and members | at most 350 ps | members at most 238.3, core 305.6 ps | members at most 237.3, core 313.7 ps | members at most 236.5, core 312.2 ps | members at most 228.4, core 328.7 ps |
| Port register spread, per clock | at most 5% of the period | core at most 41.3 ps (FF; limit 47.05), members at most 22.6 ps | core at most 39.5 ps (FF; limit 47.05), members at most 25.3 ps | core at most 39.6 ps (FF; limit 47.05), members at most 25.2 ps | core at most 45.6 ps (FF; limit 47.05), members at most 20.1 ps |
| Gray buses, launch to first synchronizer | at most 600 ps | at most 170.4 ps | at most 186.1 ps | at most 186.1 ps | at most 109.7 ps |
| Gray buses, bit skew | at most 250 ps | at most 99.9 ps | at most 115.8 ps | at most 115.8 ps | at most 40.1 ps |
| SLVT share of cells | at most 28% | 2.91% of 57,953 cells | 2.70% of 58,032 cells | 2.70% of 58,032 cells | 2.67% of 58,361 cells |
| Clock pin slew at TT | at most 60 ps | met, registers at most 34.8 ps, macro pins at most 42.4 ps (24 of 24, own clock report) | registers at most 34.9 ps; macro pins: not met, 3 of 24 over (81.7, 80.7 and 71.2 ps, own clock report) | registers at most 35.1 ps; macro pins: not met, 3 of 24 over (81.8, 80.7 and 70.7 ps, own clock report) | registers at most 35.1 ps; macro pins: not met, 2 of 24 over (84.0 and 63.0 ps, own clock report) |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | met, worst slew 0.296 ns at SS, capacitance 16.4 fF | met, worst slew 0.294 ns at SS, capacitance 16.5 fF | met, worst slew 0.294 ns at SS, capacitance 16.5 fF | met, worst slew 0.296 ns at SS |
| Ports behind a buffer | every port | met | met | met | met |
| Routing, DRC, LVS | clean | 0 router violations, 0 open nets, drc and lvs pass | 0 router violations, 0 open nets, drc and lvs pass | 0 router violations, 0 open nets, drc and lvs pass | 0 router violations, drc and lvs pass |
| Global route | no overflow | met, 0 (M7 6.0% used) | release 1.5's; the grid ECO's route laid its nets from the database's guides | met, 0 (M7 6.3% used) | met, 0 (M7 5.1% used) |
| Hand-off views against the layout | consistent | `make check-views` passes 40 items, and its self-test catches eight known defects | `make check-views` passes 40 items, and its self-test catches eight known defects | `make check-views` passes 40 items, and its self-test catches eight known defects | `make check-views` passes 40 items, and its self-test catches eight known defects |
| Cells and cell area (taps, fill and macros aside) | reported | 57,953 cells, 8,938.0 um2 | 58,032 cells, 8,945.2 um2 | 58,032 cells, 8,945.2 um2 | 58,361 cells, 8,970.9 um2 |
| ECO 1 size | cells moved 0, added at most 40, removed at most 20, nets rerouted at most 150; the configuration's goals 0, 20, 5 and 100 | in the RTL; no ECO stage | in the RTL; no ECO stage | in the RTL; no ECO stage | in the RTL; no ECO stage |
| Wire length | reported | 420,034 um | 419,592 um | 419,463 um | 424,110 um |
| Power on the steady-state window of the sustained run (TT) | at least 10 mW below release 1.2's 135.1 mW (release 1.4) | met, 123.7 mW, 11.4 mW below (estimates on the macro's typical view) | met, 123.7 mW, 11.4 mW below (estimates on the macro's typical view) | met, 123.7 mW, 11.4 mW below (estimates on the macro's typical view) | met, 123.7 mW, 11.4 mW below (estimates on the macro's typical view) |
| SRAM read gate enables, setup at SS | at least +50 ps (release 1.4) | met, +208.1 ps | met, +205.3 ps | met, +213.0 ps | met, +193.8 ps |
| Stock-rule DRC markers, V6.M7.AUX.2 | at most 2,166 (release 1.4) | met, 0 (31,551 in all stock rules) | met, 0 (31,517 in all stock rules) | met, 0 (30,449 in all stock rules) | met, 0 (30,480 in all stock rules, 40,709 in run 018) |
| M6 strap width | in the kit's M6 width table (release 1.4) | met, 0.416 um | met, 0.416 um | met, 0.416 um | met, 0.416 um |
| Spare cells | about 1% of the cells (release 1.4) | 640 cells, 1.10% of the standard cells, 64 groups | 640 cells, 1.10% of the standard cells, 64 groups | 640 cells, 1.10% of the standard cells, 64 groups | 640 cells, 1.10% of the standard cells, 64 groups |

The IR figures are the sign-off command's, fed at the points of
`signoff/power_sources.toml`, and rest on the SRAMs' typical view with 3 mW
added for each; they are estimates. The setup slack at SS of the named risks
(`make risk-report`, `runs/026/risk_report.rpt`) is +76.0 ps for the
lockstep read loop (+148.1 ps through the common enable), +58.9 ps for the
feed-through, +243.9 to +352.2 ps for the members' worst paths and +723.0
ps for `clk_mgmt`; the threshold recovery spent member and `clk_mgmt` slack
that no target asks for. The cells that each stage adds, from 50,257 after
the floorplan to 57,953 at the end, are in `runs/026/cell_counts.rpt`; the
grid ECO stage adds none.

| Stage | Cells added, run 026 | Runs 023 and 024 |
|---|---|---|
| placement | 2,780 port buffers, 1,529 repair buffers (and 2,391 logic cells and 26 ties fewer) | 2,780 port buffers, 1,529 repair buffers (and 2,391 logic cells and 26 ties fewer) |
| tree stage, func session | 661 tree buffers, 12 write clock buffers, 528 dummy loads, 25 scan delay cells, 215 repair buffers, 3,046 hold cells | 661 tree buffers, 528 dummy loads, 25 scan delay cells, 215 repair buffers, 2,928 hold cells |
| tree stage, shift session | 1,241 hold cells | 1,426 hold cells |
| routing (global route repair) | 97 hold cells | 113 hold cells |
| ECO, shift round | 23 hold cells (and 426 hold cells one flavor up) | 29 hold cells (and 510 hold cells one flavor up) |
| ECO, func round | 4 repair buffers | 3 repair buffers |
| hold trim | 53 hold cells fewer | 50 hold cells fewer |
| threshold recovery | none (4,527 cells from SLVT to LVT and 7,881 from LVT to RVT) | none (4,756 cells from SLVT to LVT and 7,961 from LVT to RVT) |

The write clock buffers are counted among the logic cells in
`runs/026/cell_counts.rpt`, since their names are not those of the tree
builder's buffers.

## Build and test

The project needs the machine's tools: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform under
`$FLOW_HOME`, and the sign-off command `signoff`, which judges the design.

    make ci                  # the test command: function checks, flow through placement, early sign-off, floorplan checks
    make synth floorplan place
    make check-floorplan     # utilization, keep-outs, pin sides, macro orientation, scan chains, routing layers
    make early               # signoff run --early on the placed database
    make placed-picture      # a picture of the placed block (runs/placed.png)
    make cts route eco finish gds views picture   # clock trees, routing, post-route ECO, GDS and the hand-off views
    make build/flow/5_grid.odb   # the grid ECO alone: the mended grid on the recovered database, displaced nets laid again
    python3 scripts/ir_map.py build/signoff/aralia_foht/ir/VSS.voltage.csv VSS 0.7 vss.png   # a drop map from a sign-off run
    make signoff             # every stage to GDS, then signoff run and the project's own checks
    make signoff SIGNOFF_FLAGS=--record   # the same, renewing runs/signoff.csv
    signoff run signoff/aralia_foht.toml --release   # the release bars, after make signoff, in the same clone
    make four-state d-unsampled scan-shift gray-report clock-report cell-share check-views   # the project's own checks alone
    make risk-report DB=build/flow/6_final.odb SPEF=build/flow/6_final.spef   # setup slack at SS of the read loop, the feed-through and each clock
    make final-timing cell-counts   # both modes at FF and SS on the final database; cells that each stage adds
    make hold-report         # hold cells of each stage's database by repair round and endpoint class (build/reports/hold_report.rpt)
    make ir-report           # after make signoff: drop by layer, tile and region, power by group (build/reports/ir_power.rpt)
    make ir-report GRID=grid.tcl FEED_STRIDE=4   # the same with another grid, or fed at fewer M7 straps
    make eco-source eco-synth ECO_NAME=eco2   # a functional ECO: eco/eco2.patch applied to a copy under build/eco2 and synthesized
    make functional-eco functional-eco-final ECO_NAME=eco2 ECO_REGISTERS='name$$*'   # its stage on the final database, then fill, timing, GDS and views
    make bench-faults        # each fault of tests/bench_faults planted in a copy of the RTL, and the bench run it names must fail
    make read-gating         # each SRAM's rclk rises exactly in its read cycles (func) and in every cycle (shift), and fails on a bad gate
    make spare-map DB=build/flow/6_final.odb   # spare groups, their clocks and each spare flop's leaf
    make power-window power-groups   # the steady-state window's times; power by group from a sign-off run
    make marked-picture      # the routed picture with the spare cells and read gates marked

The release bars must run in the clone that holds `build/`, because each
fault is planted in a copy of the project and its build folder. From another
clone with `-D build=...` those copies hold no build (run 014).

The sign-off command's `lock` check compares `signoff/aralia_foht.limits.toml`
with the issued limits, which it looks for in a fixed place beside the
clone. In a clone placed elsewhere it prints N/A for `lock`, and a release
run must then be repeated in a clone placed where the limits are found.
`make signoff` took about an hour and forty minutes at eight threads in run
017 and about two hours in run 018. In run 019, with every stage of both
databases already built, its two sign-offs and own checks took 54 minutes;
the ECO stage alone takes about 21 minutes and the ECO's finish, timing,
GDS and views 4 more. Release 1.5 at eight threads (runs 023 and 024) took
about two hours from synthesis to routing, 81 minutes for the post-route
ECO, 46 for the hold trim, 7 for the recovery and fill, and 72 for the
final timing, GDS, sign-off command and own checks. Release 1.6's grid ECO
stage took 60 minutes (54 of them its route, about 19.5 GB) and the steps
after it 69 (run 025). Run 026 at ten threads, on this machine, took 2
hours 15 minutes from synthesis to the final timing (51 minutes to the
end of routing, 56 for the post-route ECO and the hold trim, 25 for the
grid ECO with its 18 minute route) and 45 minutes for the sign-off command
and own checks; the release bars came after. A whole build needs about 25 GB of memory during
detailed routing. `make ir-report` runs OpenROAD with its GUI library on Qt's offscreen
platform, for the solver's per-layer drop, and needs no display.

`make ci` runs `signoff run signoff/aralia_foht.toml --only lock,design,bench,coverage,mutants`,
then `make bench-faults`, `make d-unsampled`, `make read-gating`, the flow through placement with its constraint, macro and supply checks in
both modes, `signoff run --early` on the placed database, and
`scripts/check_floorplan.tcl`. Build products go to `build/`, which is not
committed. `.ci/run` installs what CI needs and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | Verilog, one module per file, with ECO 1, the read clock gates and the spare groups (release 1.4) and the `rx_framer` mend (release 1.5) |
| `eco/` | ECO 1's patch to release 1.2's RTL and testbench, kept as the record of release 1.3 |
| `model/` | reference model package used by the bench |
| `tb/` | self-checking top-level testbench, twelve runs |
| `sim/` | simulation model of the SRAM macro and stand-ins for three kit cells |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | one script a stage from synthesis to GDS and views, scan stitching, reports and checks |
| `tests/` | the four-state and scan shift simulations, the proof that no scan flop samples D in shift, the faults planted in the project's own checks, and the faults that the bench must catch (`tests/bench_faults/`) |
| `mk/` | make targets of the project's own checks and of `make signoff` |
| `signoff/` | the sign-off configuration, the steady-state power window's configuration, their shared part, locked limits |
| `runs/` | table of runs and a record of each run that decided something |

## Status

At this commit (release 1.7; layout figures from run 026, whose stage
inputs are those of commit `ee86eff`; the commits after it add records and
documents only):

- closed: every SRAM write clock pin within the 60 ps slew bar at TT (at
  most 42.4 ps), by a clock buffer of its own for each at the tree stage;
  the own clock report passes, and `make signoff SIGNOFF_FLAGS=--record
  THREADS=10` passed every step in run 026 (SIGNOFF PASS, 29 checks, and
  every own check), where a clean checkout of release 1.6 exited with
  status 2
- closed: every target of release 1.6 met on a build from RTL (see
  Targets), with the mended grid from the grid ECO stage
- closed: the bench catches a framer whose miss count rests at 1 out of
  frame (the `offsets` run, see Release 1.7); `make bench-faults` in CI
  holds it
- open: the release bars (run 026) failed `faults`: seven of eight faults
  were caught, and with the write clock pins mended `clock_leaf_downsized`
  can be judged and is missed; its core leaf on BUFx2 makes its 25
  registers 18.1 ps later, but the core skew only goes from 68.3 to 69.1
  ps, within 80, and the clock report has no item that one slow leaf must
  fail; no release bars have passed since release 1.3
- open: the comment above the write clock buffers in `flow/cts.tcl` tells
  of runs 021 and 021a and blames run 021a's unroutable hold cells on a
  place beside its buffers, which run 022 found elsewhere; left, since a
  change reruns every stage from the tree stage
- open: the floorplan stage still draws the earlier grid; a layout from RTL
  with the mended grid at the floorplan was not run (see Known weaknesses)
- open: the comment in `flow/grid_mended.tcl` gives a guessed reason for the
  straps that pdngen drops; left, since a change reruns the grid ECO stage
- open: the ECO route's paths for violations and for the whole route from
  the guides ran only on the flow's sample design, not on the block; the
  hold trim's own route still runs its two tries in one session

Release 1.6 (run 025, build commit `bda06fc` on runs 023 and 024's stages):

- closed: the block's own static drop within its 1.0% share on both rails,
  which the limits file now holds: VDD 0.49%, VSS 0.63% (1.03% in release
  1.5), by the mended grid (`flow/grid_mended.tcl`) drawn on release 1.5's
  routed database by the grid ECO stage (`flow/grid_eco.tcl`); SIGNOFF PASS
  of the sign-off command (29 checks) in run 025; the ir check with the
  1.0% limit fails on run 024's database (`runs/025/ir_run024_share.txt`)
- closed: the specification's Power grid section and strap table describe
  the grid as built (M6 straps 0.416 um, the edge straps, the 0.1 um halo
  above and below each SRAM, and the grid ECO)
- open then: three SRAM write clock pins over the 60 ps slew bar at TT
  (81.7, 80.7 and 71.2 ps), so the own clock report and `make signoff`
  failed, and the release bars failed `faults` (`clock_leaf_downsized` an
  error while the clock report fails without the fault)

Release 1.5 (runs 023 and 024, build commits `dbe3b7f` and `e8c6b8b`):

- closed: the `rx_framer` mend of the third-cycle rule for `rxK_data`
  (commit `a26c6d8`), with the bench's `reset_member` run testing markers in
  the first, second and third cycle after a member's reset at offsets 0, 12
  and 15 (it fails on the previous RTL); every bench run drives `scan_clk`,
  and the mutants check catches 29 of 30 mutants; the specification,
  interface and integration notes state a limit on `clk_core` stops and
  twelve rules that were missing or false
- closed: release 1.5's layout from RTL, with SIGNOFF PASS of `make signoff`
  (29 checks) in run 024: func setup +66.2 ps at SS, hold +8.6 ps (func) and
  +9.3 ps (shift) at FF, 4,446 hold cells, power 110.4 mW on the workload
  and 123.7 mW on the window, skew and insertion within their limits with
  the macro pins, every own check passing but the clock report
- closed: the post-route ECO's shift round mends hold in the west strip by
  hold cell flavor; its detailed route runs one try a session and ends clean
  (run 023: second try, 0 violations); the hold trim passes its database on
  when no cell qualifies; the threshold recovery no longer crashes the timer
- open: three SRAM write clock pins over the 60 ps slew bar at TT (81.8,
  80.7 and 70.7 ps), so the own clock report fails; the post-route ECO no
  longer sizes their drivers, and a buffer of their own at the tree stage
  (commit `6ea25a3`) was tried to the tree stage only
- open at release 1.5, closed in release 1.6: the block's own VSS drop was
  1.03%, over the 1.0% share that the specification gives the block; the
  core grid had no VSS M5 strap at the west ends of the rows in the pin
  channel between the `l0` and `l1` SRAMs, where two core clock buffers
  stood together
- open: the release bars (run 024) failed `faults`: seven of eight faults
  were caught, and `clock_leaf_downsized` is an error while the clock report
  fails without the fault; no release bars have passed since release 1.3
- open: the ECO route's paths for violations and for the whole route from
  the guides ran only on the flow's sample design, not on the block; the
  hold trim's own route still runs its two tries in one session

Release 1.4 (run 021, build commit `4ddbc21`):

- closed: ECO 1 in the RTL and `tb/` equal to the lock; the 12 read clock
  gates with `make read-gating` passing in both modes and failing on its bad
  input in both; the read gate enables at +193.8 ps at SS; 64 spare groups
  (1.10%) with the spare map; M6 straps of 0.416 um; V6.M7.AUX.2 markers 0;
  the block's drop 0.45% and 0.71%; func setup +63.5 ps at SS; hold +8.2 and
  +8.1 ps at FF; 4,812 hold cells; power 110.4 mW on the workload and 123.7
  mW on the window (11.4 mW below release 1.2's 135.1); skew and insertion
  within their limits with the macro pins; Gray buses, port spread and SLVT
  share within theirs; SIGNOFF PASS of `make signoff` (29 checks)
- open: two SRAM write clock pins over the 60 ps slew bar at TT (84.0 and
  63.0 ps), so the own clock report fails; write clock buffers beside the
  macros (run 021a) cleared them at the tree stage but left cells that the
  post-route ECO could not route, and were reverted
- open: the release bars failed `faults`: `clock_leaf_downsized` cannot be
  judged while the clock report fails without the fault; `slvt_buffers`
  planted nothing because the spare cells are dont_touch (fault script
  mended in `cc213cc`, not run again); `lef_clock_use` found no views
  because the release run was started beside `make signoff` before its view
  check had written them
- open at release 1.4: the mutants check passed with 28 of 30 mutants
  caught; survivor 5 (`rtl/clock_mux.v`: member 0's `test_mode` stuck at 1
  at the management clock mux's select) had no test (caught since, see
  above)
- open at release 1.4: the post-route ECO wrote its database even when its
  route left violations (run 021a); since commit `dbe3b7f` the stage fails
  unless a try ends clean

Closed at release 1.3 (run 019, commit `374234c`):

- ECO 1: RPF clears only at the second of two consecutive good overhead
  checks, stated with a table of cases in the specification and the
  interface document; the patch (`eco/eco1.patch`) holds the RTL change and
  the testbench's new and changed checks; the patched bench passes its
  twelve runs with 99.6% of lines and 98.9% of branches covered and 29 of
  30 mutants caught (the survivor is release 1.2's)
- the ECO stage on release 1.2's final database, with the new flop in scan
  chain 22 (485 flops), and SIGNOFF PASS of the ECO's configuration by `make
  signoff` and its release bars, with `equiv` against the resynthesized
  netlist, `rtl` against the patched Verilog and `frozen` against release
  1.2's database
- every target of release 1.2 on the ECO's database (see Targets)
- the views, the Gray bus report (`runs/019/gray_report.rpt`) and the
  routed picture from the ECO's database

Closed at release 1.2 (run 018, commit `4737a70`):

- specification, interface and design review; RTL of every unit at full
  size, frozen at `9c1e44c` with the die outline, which the floorplan takes
  as fixed coordinates and `scripts/check_floorplan.tcl` holds
- reference model and bench: twelve runs pass, 99.6% of lines and 98.8% of
  branches covered, 29 of 30 mutants caught; the survivor, mutant 4, has
  its reason in the specification (*Aralia-FOHT specification*, section
  Mutants that stay)
- the flow from synthesis to GDS, with scan stitching, the chain order by
  clock leaf, clock trees, routing, the post-route ECO and the threshold
  recovery, end to end from a clean clone by `make signoff`
- SIGNOFF PASS by `make signoff` and `signoff run --release`, with every own check
  passing and nothing in `signoff/pending`
- the block's share of the IR budget: its own static drop is 0.56% on VDD
  and 0.72% on VSS (target at most 1.0%), with power at TT 132.6 mW (at
  most run 017's 132.7 mW)
- release 1.1's targets kept: 4,654 hold cells (at most 5,500), func setup
  at SS +65.6 ps (at least +50), hold at FF +12.1 ps in func and +9.1 ps in
  shift (at least +6 in both)
- the hand-off views for both modes at both corners, their check against
  the layout, the integration notes with the grid, feed points and the
  chip's share of the drop, and the Gray bus report
  (`runs/018/gray_report.rpt`)
- CI through placement (`.ci/run`)

Open: nothing is pending at the sign-off command for either configuration.
`rtl/` does not yet hold ECO 1; the next full build takes the patch into it. Capture mode is not a mode
of this block and is not signed off (*Aralia-FOHT specification*, section
Modes). The SRAMs' clock gating, the largest power that is left, needs an
RTL change and is listed in run 018's record as a candidate.

### The flow

- The tree stage has two sessions. `flow/cts.tcl` builds the trees, hangs
  each SRAM's read gate on its nearest core leaf or a net ahead of it, by
  the gate's delay at its real load, hangs each SRAM's write clock pin one
  stage ahead of its nearest leaf, orders the scan chains by clock leaf
  (`scripts/scan_leaf_order.tcl`), and repairs func timing (hold to 16 ps).
  `flow/eco.tcl` in shift, on placement parasitics, then sizes the scan
  clock's delay chains so that each tree's mean arrival meets the core
  tree's at FF and SS (`flow/scan_balance.tcl`) and repairs shift hold to
  11 ps, and 10 ps more on the data inputs' paths.
- Every hold repair uses the delay cell HB4xp67_SL, then HB1xp67_SL
  (`repair_hold` in `flow/timing.tcl`), and every hold margin includes the
  chip's 6 ps (`chip_hold_margin` in `flow/settings.tcl`). The threshold
  recovery later moves a hold cell to LVT or RVT where its path has setup
  slack to spare.
- The routing stage routes every cell once and repairs func timing at
  global route (hold to 16 ps).
- The ECO stage repairs what the routed parasitics still show (shift hold
  with 9 ps, func slew and hold with 9 ps) and places the new and resized
  cells with a site clear on each side. In shift it first takes a missing
  path's delay from a hold cell in the 12 um strip along the die's west
  edge going one flavor up, since that strip, full of the member ports'
  paths and hold chains, could not route new cells (run 022's record). It
  names clock pins over 75 ps at SS and sizes no clock driver. It then
  unroutes the signal nets whose M1 or M2 wires cross the new cells and
  writes a database that `flow/eco_route.sh` routes in detail, one try a
  session (`flow/eco_route.tcl`), with no wire frozen: a try that stops on
  a pin without an access point (DRT-1231) is followed by one with that
  pin's nets unrouted too, a try with violations by one with the
  violations' nets unrouted, the third try routes every signal net again
  from its guides, and the stage fails unless a try ends clean. A second
  detailed_route in one session had reported the first one's state (run
  022f: 213 violations, where a fresh session's check found 5). In run 023
  it was 64 nets without wires and 64 across the new cells; the first try
  stopped on DRT-1231 and the second ended clean.
- The hold trim stage (`flow/hold_trim.tcl`) reads the post-route ECO's
  database and extraction, measures each mode in a session of its own and takes a hold cell out of a
  series run where setup through it at SS is under 80 ps and hold in both
  modes stays at 16 ps without it, then routes those nets with every other
  net frozen; with no cell chosen it passes its database on unchanged.
- The threshold recovery stage (`flow/recover.tcl`) reads the hold trim's
  database and extraction. Cells that drive no clock net and are not
  registers, clock gates or macros go one flavor up (SLVT to LVT, then LVT
  to RVT) where the worst setup slack through them at SS is at least
  100 ps, and the swaps on any path that falls below 60 ps of setup or below
  its hold are undone. A path still below 8 ps of hold at FF gets its first
  cell that can go one flavor up, the launch register included. A swap whose
  loads see more than 300 ps of transition at SS is undone too. The flavors
  share a footprint and pin layout, so no wire changes.
- The grid (`flow/grid.tcl`, with the floorplan) has M7 straps of each rail
  every 2.7 um, which are the block's supply pins, M6 straps 0.416 um wide
  every 5.4 um with bar vias to M7, M5 straps every 2.7 um and, over each
  SRAM, every 1.35 um.
- The grid ECO stage (`flow/grid_eco.tcl`) reads the threshold recovery's
  database, rips up that grid and draws the mended grid
  (`flow/grid_mended.tcl`): the same straps, an M5 edge strap of a rail at
  each row end that has none within 1.35 um, and the core's M5 straps 0.1 um
  from each SRAM above and below it. A feed check fails the stage unless
  every row end has a strap of each rail within 1.35 um and every core M5
  piece reaches M6. Every net with a wire within its layer's margin of a new
  grid shape loses its wires, and `flow/eco_route.sh` lays them again in
  `build/flow/grid`. The fill stage reads the stage's database.
- The floorplan places the 64 spare groups on their grid and fixes them
  before global placement (`scripts/spare_place.tcl`); the scan stitcher
  puts each spare flop on its domain's chain.
- Placement buffers every input port, `scan_en` and `test_mode` included,
  with their case analysis lifted while it does so.
- `make final-timing` reports both modes at FF and SS on the final database
  and parasitics, `make cell-counts` the cells that each stage adds, and
  `make risk-report` the setup slack at SS of the lockstep read loop, the
  feed-through and each clock's worst path.

Each of the project's own checks has a `[[fault]]` in
`signoff/aralia_foht.toml` that plants one bad input in a copy and must make
it fail (the slow ones only at a release). The timing models write VDD and
VSS as supply pins (`pg_pin`), and `make check-views` holds them, each
port's direction, the clock pins and every data input's setup and hold arcs.

The shift mode drops the hold check on paths from registers to scan flops'
D pins, because with `scan_en` high no scan flop samples D. Since release
1.0 the func mode drops it on the scan flops' SI pins, because with
`scan_en` low no scan flop samples SI. `make d-unsampled` proves both from
the kit's Liberty, checks that each proof fails with the other enable value,
and runs in CI and in `make signoff`.

In shift, `scan_en` is held at 1 on the scan flops' SE pins rather than on
the port. The kit's clock gate model gives its rising CLK-to-GCLK arc no
condition, beside falling arcs conditioned on `(ENA) + (!ENA * SE)`, and
OpenSTA drops such a default arc once a constant makes the condition true.
With the port held, the 1,633 registers behind clock gates would have only a
falling scan clock edge in the flow. With the gates' SE pins free the flow
reaches every register on the rising edge from the kit's own Liberty. The
sign-off command times those registers on the rising edge through its own
run-time copies of the sequential Liberty files, whose gate arcs carry no
condition.

### Known weaknesses

- ECO 1's testbench sees a status fault only through the loss of alignment
  that each one causes (16 cycles without a group word); the faults planted
  by hand in ECO 1's logic are listed in run 019's record, and one of them (a
  core reset that leaves the count set) cannot be seen at the ports.
- Release 1.3's ECO on release 1.2's database removed all fill and placed
  it again over the whole block, and the sign-off command counted 94 nets
  rerouted where its stage routed 91, which was not traced (run 019's
  record). Both stay with release 1.3.
- `make read-gating` simulates the RTL with the kit's clock gate model, not
  the final netlist; `equiv` and the sign-off command's gate-level
  simulation cover the netlist's function.
- The functional ECO stage (`make functional-eco`) adds new cells and does
  not draw on the spare cells, so a metal-only change must map its logic
  onto the spares by hand.
- The core scan chains hold 491 and 492 flops, so a change can add at most
  8 or 9 flops to each before a chain passes 500.
- Hold at FF is the smallest slack in both modes: +9.6 ps in func and
  +7.9 ps in shift in run 026 (+11.5 and +8.7 in run 025), the chip's 6 ps
  and a little more. The margin
  rests on the kit's experience that flat timing reads hold inside a block
  4 to 6 ps worse; a chip whose flat timing reads more than that margin
  worse must repair inside the block.
- The tree stage's hold repairs work on placement parasitics, which
  overcount the hold that the routed feed-through inputs need: in run 020a
  the worst `ft_in` path had +5.2 ps of setup with +116.2 ps of hold at FF.
  The hold trim stage takes the surplus back where setup is short, and
  func setup at SS is still worst on `ft_in` paths (+58.9 ps at SS, `ft_in[286]`, run 026;
  +57.7 ps in run 025, after the grid ECO laid its input buffer's net again).
  For that reason the hold repair keeps the SLVT delay cells, which cost the
  least SS delay for each ps of hold.
- The post-route ECO repairs hold before its own detailed route, whose new
  wires can take a few ps off; the recovery stage's hold pass mends what is
  left below 8 ps at FF by a cell's flavor.
- The members' scan paths scale from FF to SS unlike the core's, and the
  tree stage balances the scan clock on placement parasitics.
- Each SRAM write clock pin is on a clock buffer of its own, placed at the
  tree stage on placement parasitics (at most 44.9 ps of transition at SS
  there, 42.4 ps at TT once routed in run 026). The post-route ECO's func
  round sizes no buffer that drives a write clock pin and only names a pin
  over its bar, because a wider cell's nets had to be routed again among
  frozen wires (run 022e). The sign-off command's clocks check counts
  register clock pins only; the own clock report judges the macro pins.
- The floorplan stage draws `flow/grid.tcl`'s grid, and the mended grid
  (`flow/grid_mended.tcl`) comes from the grid ECO stage after routing,
  which lays again the nets that its new shapes displace (3,024 in run
  026, 109 of them clock nets; 3,053 and 108 in run 025). A layout from RTL with the mended grid at
  the floorplan was not run. `flow/grid_mended.tcl` repeats `flow/grid.tcl`'s
  specification and bar via code, because a change to `flow/grid.tcl`
  rebuilds every stage. The edge straps' places and the 0.1 um halo were
  found by trying pdngen, which drops some straps without a message; the
  script moves a dropped strap a site inward and its feed check fails the
  stage if a row end is still without one.
- The post-route ECO's shift round (`flow/eco.tcl`) reads each hold path's
  pins after it has swapped cells of earlier paths of the same search. A
  timing search's paths need not outlive a netlist change, and reading them
  after a later search crashed the threshold recovery in run 023. The round
  ran through in runs 022 and 023. The script is an input of the tree
  stage's shift session, so a change to it rebuilds every stage from there.
- The hold trim's detailed route runs two tries in one session, which is
  how the post-route ECO's route reported stale counts in run 022.
- The 12 um along the die's west edge hold the member ports' paths, their
  flops and about 1,500 hold cells (77% of that strip's core area in run
  022): the post-route ECO cannot add cells there, and its shift round
  leans on hold cell flavors, which run out at RVT.
- The test of mutant 98 depends on a core clock stop of 170.5 to 175.5 ns,
  so a change in the aligner's latency needs it tuned again. The tests of
  mutants 27 and 108 depend on exact cycle positions too (member 1's clock
  stopped 9 member cycles into multiframe 16, which is the framer's delay
  to the write pointer, and the core stopped 250 ns to 2 us from 10 to 45
  words into member 0's frame).
- The bench's twelve runs took 37.8 s of simulation together at commit
  `726f9bb` (with a detailed route running beside them; 29.7 s in run 021's
  sign-off run, 50 s in run 024's, where eight checks ran side by side;
  28.5 s at commit `5022933`, with the `offsets` run's new test, 238 us of
  simulated time against 219 us, and a layout run beside them),
  against the sign-off command's guide of 40 s, so a longer test has
  almost no room.
- `clk_core` may stop only while `rst_core_n` is low, and the pin stays low
  for at least 32 `clk_core` cycles after the clock runs again
  (*Aralia-FOHT specification*, section Clocks).
- The sign-off command's DRC leaves the markers of rules that stock blocks
  break unjudged: 31,551 in run 026 (31,517 in run 025, 30,449 in run 024,
  40,709 in run 018); the grid ECO's via stacks added about 1,070 in three
  via rules.
- The M7 straps cover 40% of M7. Global routing used 6.0% of M7's capacity
  in run 026 (6.3% in run 023); a change that needs more M7 for signals has less room.
- The threshold recovery spends the setup slack of the member domains and
  `clk_mgmt`, which no target asks for but a later change may want.
- The chain order by clock leaf runs after the trees are built, so the
  placement's wire lengths were judged with the chains as first stitched.
- The ECO's detailed route reads and rewrites every routed net's wire to
  freeze it, with the patches' offsets taken from the wire's raw operands,
  which the kit's Tcl interface gives but does not decode (checked equal on
  all 66,127 wires of run 013's route).
- The power figures rest on the macro's typical view, whose energy per
  clock edge sets the read gates' saving; they are estimates.
