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

![routed block, M5 to M7 and the supply grid](runs/routed.png)

The routed block of release 1.1 (run 017; M5 to M7 and the grid),
136.62 x 163.35 um: the column of twelve macros in the middle, the
feed-through bus crossing from the north edge to the south edge, and the
member inputs on the west edge. The placed block of run 006, coloured by
unit, is in [runs/placed.png](runs/placed.png): members 0 to 3 in bands
from north to south, each member's three macros in its band, the core units
to the east and the feed-through flops along the north and south edges.

## Release 1.1

Release 1.1 is built from commit `aa2ec12`, whose flow inputs are those of
`84795e3`. Run 017 (`runs/017-release-1-1.rst`) made it in a clean clone
placed beside the project, with an empty HOME:
`make signoff SIGNOFF_FLAGS=--record THREADS=8` gave SIGNOFF PASS with 29
checks passed and every own check passing, and `signoff run
signoff/aralia_foht.toml --release` on the same build then gave SIGNOFF
PASS with 30 checks passed, the faults planted in every own check among
them. The integration notes (*Aralia-FOHT integration notes*), the Gray
bus report and the hand-off views come from run 017. The commits after
`aa2ec12` add run 017's record and figures to the documents.

Release 1.1 keeps the RTL and the outline of release 1.0 and changes the
constraints and the flow, to recover hold cells at their causes and to
leave the chip a hold margin:

- Func drops the hold check on the scan flops' SI pins, from registers
  only, since no scan flop samples SI with `scan_en` low (`make
  d-unsampled` proves it from the kit's Liberty); each `scan_in` port keeps
  its hold check.
- Hold is repaired with the kit's delay cell HB4xp67_SL, then HB1xp67_SL,
  chosen from the kit's Liberty by `scripts/hold_cell_choice.py`, in place
  of BUFx2_R, which buys each ps at FF with more SS delay and area.
- The tree stage orders the scan chains by clock tree leaf
  (`scripts/scan_leaf_order.tcl`): 636 of the 10,873 links between flops
  cross between leaves, against 5,776 as stitched at placement, and the SI
  hold cells fell from 1,727 to 192 at the tree stage.
- Each SRAM's write clock pin hangs one tree stage ahead of its nearest
  leaf, at about its tree's earliest arrival, which takes a stage's delay
  off the hold need of every write input (the macro wants 50 ps on each);
  the SRAM input hold cells at the tree stage fell from 1,306 to 846.
- Every hold repair adds the chip's margin of 6 ps (`chip_hold_margin`),
  so that a chip that times the block flat, which reads hold inside a
  block 4 to 6 ps worse than the block alone, still meets hold.

`make hold-report` counts the hold cells of each stage's database by the
round that added them and the endpoints that they serve
(`runs/017/hold_report_run017.rpt`).

Release 1.0 is built from commit `0881ec6` (run 015,
`runs/015-release.rst`), with the same verdicts; it stays buildable from
that commit, and its figures stand beside release 1.1's below.

## Targets

The RTL is frozen at commit `9c1e44c` (`rtl/` unchanged since). The die
outline is 136.62 x 163.35 um (22,317 um2), fixed at the RTL freeze.
Figures are from run 017 (release 1.1, commit `aa2ec12`) and run 015
(release 1.0, commit `0881ec6`).

| Target | Limit | Release 1.1 (run 017) | Release 1.0 (run 015) |
|---|---|---|---|
| Cells at first synthesis | about 50,000 | 49,633 (`MARKER_BITS` 63) | 49,633 |
| Group throughput (bench) | at least 447.0 Gb/s | 447.24 Gb/s | 447.24 Gb/s |
| Core WNS at placement (SS, 5% OCV, ideal clocks) | at least -47 ps | +92.0 ps | +92.0 ps |
| Member WNS at placement | at least -72 ps | +393.7 ps (worst member) | +393.7 ps |
| Utilization at floorplan | 54% | 53.90% | 53.90% |
| Hold cells | at most 5,500 (release 1.1) | 4,598, 469.3 um2 | 11,089, 808.4 um2 |
| Setup, func, SS, routed | no violation; at least +50 ps (release 1.1) | met, +56.0 ps (+170.8 at TT, +232.0 at FF) | +19.0 ps (+160.9 at TT, +240.3 at FF) |
| Hold, func, routed | no violation; at least +6 ps at FF (release 1.1) | met, +7.9 ps at FF (+25.4 at TT, +43.0 at SS) | +3.1 ps at FF (+11.7 at TT, +25.4 at SS) |
| Setup, shift | no violation | met, +379.0 ps (SS) | +361.8 ps |
| Hold, shift | no violation; at least +6 ps at FF (release 1.1) | met, +9.1 ps at FF (+17.1 at TT, +15.1 at SS) | +3.6 ps at FF (+11.7 at TT, +24.9 at SS) |
| Clock skew per domain | at most 80 ps | members 39.0 to 50.3, mgmt 10.3, core 61.5 ps | members 29.1 to 49.0, mgmt 10.8, core 61.8 ps |
| Insertion delay, core and members | at most 350 ps | members at most 231.8, core 310.8 ps | members at most 242.4, core 309.3 ps |
| Port register spread, per clock | at most 5% of the period | core at most 40.3 ps (FF; limit 47.05), members at most 19.1 ps | core at most 40.3 ps, members at most 15.6 ps |
| Gray buses, launch to first synchronizer | at most 600 ps | at most 113.1 ps | at most 121.1 ps |
| Gray buses, bit skew | at most 250 ps | at most 41.7 ps | at most 50.6 ps |
| SLVT share of cells | at most 28% | 11.66% of 57,514 cells | 3.29% of 63,999 cells |
| Clock pin slew at TT | at most 60 ps | at most 51.2 ps | at most 55.8 ps |
| Static IR drop per rail | at most 2% | VDD 1.77%, VSS 1.84% | VDD 1.77%, VSS 1.85% |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | met, worst slew 0.282 ns at SS (limit 0.32), capacitance 14.9 fF (limit 23.04) | worst slew 0.285 ns, capacitance 15.1 fF |
| Ports behind a buffer | every port | met | met |
| Routing, DRC, LVS | clean | 0 router violations, 0 open nets, drc and lvs pass | the same |
| Hand-off views against the layout | consistent | `make check-views` passes 40 items, and its self-test catches eight known defects | the same |
| Cells and cell area (taps, fill and macros aside) | reported | 57,514 cells, 8,859.8 um2 | 63,999 cells, 9,197.3 um2 |
| Power (bench workload, TT) | reported | 132.7 mW, with 3 mW added for each SRAM | 134.8 mW |

The SLVT share rose because the hold cells are now SLVT delay cells (4,598
HB4xp67_SL). The setup slack at SS of the named risks (`make risk-report`,
`runs/017/risk_report.rpt`) is +74.3 ps for the lockstep read loop
(+133.7 ps through the common enable), +56.0 ps for the feed-through,
+356.4 to +377.2 ps for the members' worst paths and +1099.4 ps for
`clk_mgmt`. The cells that each stage adds, from 49,633 after the floorplan
to 57,514 at the end, are in `runs/017/cell_counts.rpt`.

| Stage | Cells added, run 017 | Run 015 |
|---|---|---|
| placement | 2,790 port buffers, 1,541 repair buffers (and 2,429 logic cells and 26 ties fewer) | the same |
| tree stage, func session | 652 tree buffers, 519 dummy loads, 24 scan delay cells, 209 repair buffers (net, after the chain order took out 38 wire buffers), 2,943 hold cells | 203 repair buffers, 7,159 hold cells |
| tree stage, shift session | 1,358 hold cells | 3,210 |
| routing (global route repair) | 225 hold cells, 2 repair buffers | 609 hold cells, 2 repair buffers |
| ECO, shift round | 68 hold cells | 103 |
| ECO, func round | 4 hold cells, 1 repair buffer | 8 hold cells, 1 repair buffer |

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
    make signoff             # every stage to GDS, then signoff run and the project's own checks
    make signoff SIGNOFF_FLAGS=--record   # the same, renewing runs/signoff.csv
    signoff run signoff/aralia_foht.toml --release   # the release bars, after make signoff, in the same clone
    make four-state d-unsampled scan-shift gray-report clock-report cell-share check-views   # the project's own checks alone
    make risk-report DB=build/flow/6_final.odb SPEF=build/flow/6_final.spef   # setup slack at SS of the read loop, the feed-through and each clock
    make final-timing cell-counts   # both modes at FF and SS on the final database; cells that each stage adds
    make hold-report         # hold cells of each stage's database by repair round and endpoint class (build/reports/hold_report.rpt)

The release bars must run in the clone that holds `build/`, because each
fault is planted in a copy of the project and its build folder. From another
clone with `-D build=...` those copies hold no build (run 014).

The sign-off command's `lock` check compares `signoff/aralia_foht.limits.toml`
with the issued limits, which it looks for in a fixed place beside the
clone. In a clone placed elsewhere it prints N/A for `lock`, and a release
run must then be repeated in a clone placed where the limits are found.
`make signoff` took about an hour and forty minutes at eight threads in run
017 (three and a half hours in run 015, whose routing took three times as
long) and needs about 25 GB of memory during detailed routing.

`make ci` runs `signoff run signoff/aralia_foht.toml --only lock,design,bench,coverage,mutants`,
then `make d-unsampled`, the flow through placement with its constraint, macro and supply checks in
both modes, `signoff run --early` on the placed database, and
`scripts/check_floorplan.tcl`. Build products go to `build/`, which is not
committed. `.ci/run` installs what CI needs and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | Verilog, one module per file |
| `model/` | reference model package used by the bench |
| `tb/` | self-checking top-level testbench, twelve runs |
| `sim/` | simulation model of the SRAM macro and stand-ins for three kit cells |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | one script a stage from synthesis to GDS and views, scan stitching, reports and checks |
| `tests/` | the four-state and scan shift simulations, the proof that no scan flop samples D in shift, and the faults planted in the project's own checks |
| `mk/` | make targets of the project's own checks and of `make signoff` |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |

## Status

Closed at release 1.1 (run 017, commit `aa2ec12`):

- specification, interface and design review; RTL of every unit at full
  size, frozen at `9c1e44c` with the die outline, which the floorplan takes
  as fixed coordinates and `scripts/check_floorplan.tcl` holds
- reference model and bench: twelve runs pass, 99.6% of lines and 98.8% of
  branches covered, 29 of 30 mutants caught; the survivor, mutant 4, has
  its reason in the specification (*Aralia-FOHT specification*, section
  Mutants that stay)
- the flow from synthesis to GDS, with scan stitching, the chain order by
  clock leaf, clock trees, routing and the post-route ECO, end to end from
  a clean clone by `make signoff`
- SIGNOFF PASS by `make signoff` and `signoff run --release`, with every own check
  passing and nothing in `signoff/pending`
- the hold cells at their causes and the chip's hold margin: 4,598 hold
  cells (target at most 5,500; release 1.0 had 11,089), func setup at SS
  +56.0 ps (target at least +50), hold at FF +7.9 ps in func and +9.1 ps in
  shift (target at least +6 in both)
- the hand-off views for both modes at both corners, their check against
  the layout, the integration notes and the Gray bus report
  (`runs/017/gray_report.rpt`)
- CI through placement (`.ci/run`)

Open: nothing is pending at the sign-off command. Capture mode is not a mode
of this block and is not signed off (*Aralia-FOHT specification*, section
Modes).

### The flow

- The tree stage has two sessions. `flow/cts.tcl` builds the trees, hangs
  each SRAM's write clock pin one stage ahead of its nearest leaf and its
  read clock pin on that leaf, orders the scan chains by clock leaf
  (`scripts/scan_leaf_order.tcl`), and repairs func timing (hold to 16 ps).
  `flow/eco.tcl` in shift, on placement parasitics, then sizes the scan
  clock's delay chains so that each tree's mean arrival meets the core
  tree's at FF and SS (`flow/scan_balance.tcl`) and repairs shift hold to
  11 ps, and 10 ps more on the data inputs' paths.
- Every hold repair uses the delay cell HB4xp67_SL, then HB1xp67_SL
  (`repair_hold` in `flow/timing.tcl`), and every hold margin includes the
  chip's 6 ps (`chip_hold_margin` in `flow/settings.tcl`).
- The routing stage routes every cell once and repairs func timing at
  global route (hold to 16 ps).
- The ECO stage repairs what the routed parasitics still show (shift hold
  with 9 ps, func slew, hold with 9 ps, and the clock pins' slew) and places
  the new and resized cells with a site clear on each side. Before its
  detailed route every routed net is frozen (its wire marked FIXED), so the
  router lays only the ECO's nets and the signal nets with M1 or M2 wires
  across the new cells and never rips up a routed net. The marks go back to
  ROUTED afterwards. In run 017 that was 345 nets (153 without wires, 192
  across the new cells) in 16 minutes, with no violation left.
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

- Hold at FF is met by 7.9 ps in func (`g_member[1].u_rx_framer.rot_data[51]`
  to `word_data[51]`) and by 9.1 ps in shift in run 017: the chip's 6 ps and
  2 to 3 ps more. The ECO repairs hold to 9 ps on the routed parasitics, and
  the margin rests on the kit's experience that flat timing reads hold
  inside a block 4 to 6 ps worse; a chip whose flat timing reads more than
  7.9 ps worse must repair inside the block.
- Shift hold on the data inputs still costs func setup on the same paths:
  func setup at SS is worst on `ft_in[360]` through three HB4xp67_SL hold
  cells in run 017 (+56.0 ps; run 015 had +19.0 ps through seven BUFx2).
- The SRAM write clocks hang one stage ahead of their leaf, which widened
  the member trees' skew (39.0 to 50.3 ps in run 017, against 29.1 to 49.0
  in run 015; limit 80). The read clocks stay on their leaves because the
  core tree's skew (61.5 ps) has less room.
- The chain order by clock leaf runs after the trees are built, so the
  placement's wire lengths were judged with the chains as first stitched.
  Wire length fell all the same (416,239 um in run 017 against 452,250 in
  run 015, with 6,485 fewer cells).
- The tree stage's shift repair works on placement parasitics, which
  undercount long port wires, so the ECO's shift round still repairs a tail
  (run 017: 5 endpoints, -6.8 ps at FF, 68 cells changed).
- The members' scan paths scale from FF to SS unlike the core's. After the
  balance in run 017 every tree was within 10.3 ps of the mean over all
  registers (321.9 ps at FF, 500.1 ps at SS), against the core tree's mean
  of 330.3 ps at FF and 491.2 ps at SS as the target
  (`build/flow/4_cts_shift.log`).
- The test of mutant 98 depends on a core clock stop of 170.5 to 175.5 ns,
  so a change in the aligner's latency needs it tuned again. The tests of
  mutants 27 and 108 depend on exact cycle positions too (member 1's clock
  stopped 9 member cycles into multiframe 16, which is the framer's delay
  to the write pointer, and the core stopped 250 ns to 2 us from 10 to 45
  words into member 0's frame).
- The bench's twelve runs took 24.4 s of simulation together in run 017's
  sign-off run (27.6 s in run 015's), against the sign-off command's guide of 40 s, so a longer
  test leaves little room.
- The aligner's skew window counts core cycles, so a core clock stop across
  the members' starts lets their real spread exceed the buffer's depth. The
  slip check then drops alignment. The specification's skew limit does not
  state that case.
- The ECO's detailed route reads and rewrites every routed net's wire to
  freeze it, with the patches' offsets taken from the wire's raw operands,
  which the kit's Tcl interface gives but does not decode (checked equal on
  all 66,127 wires of run 013's route).
