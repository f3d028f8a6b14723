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

![placed block, coloured by unit](runs/placed.png)

The placed block (run 006): members 0 to 3 in bands from north to south
(blue, orange, green, red), each member's three macros (dark grey) in its
band, the core units to the east (aligner violet, output stage brown,
overhead unit pink, register port olive) and the feed-through flops (cyan)
along the north and south edges. Only flops keep their unit's name after
flat synthesis, so logic cells are light grey. The routed block of run 007,
M5 to M7 and the grid, is in [runs/routed.png](runs/routed.png).

## Targets

The RTL is frozen at commit `9c1e44c` (`rtl/` unchanged since); a later RTL
change needs a reason from a report, a review or a failing test. The die
outline is 136.62 x 163.35 um (22,317 um2, `die_area_um2` of the sign-off
run). Figures are from run 007 (`runs/007-clean-signoff.rst`): `make signoff
SIGNOFF_FLAGS=--record` in a clean clone, with the files of commit `8fb29d4`
(the clone started at `67213b0` and was brought to `8fb29d4`, which changes
only a script that the ECO stage reads, before make reached that stage).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells at first synthesis | about 50,000 | 49,583 (`MARKER_BITS` 63) | 002 |
| Group throughput (bench) | at least 447.0 Gb/s | 447.24 Gb/s | bench `test=workload` |
| Core WNS at placement (SS, 5% OCV, ideal clocks) | at least -47 ps | +92.0 ps | 006 |
| Member WNS at placement | at least -72 ps | +393.7 ps (worst member) | 006 |
| Utilization at floorplan | 54% | 53.90% | 006 |
| Setup, func, SS, routed | no violation | met, +66.0 ps (SS) | 007 |
| Hold, func, routed | no violation | met, +3.6 ps (FF; +12.6 ps at TT, +26.4 ps at SS) | 007 |
| Setup, shift | no violation | met, +376.4 ps (SS) | 007 |
| Hold, shift | no violation | -1.4 ps at SS (2 endpoints), -1.2 ps at FF (5); TT met | 007 (open) |
| Clock skew per domain | at most 80 ps | members 27.7 to 36.3, mgmt 10.2, core 61.3 ps | 007 |
| Insertion delay, core and members | at most 350 ps | members at most 231.6, core 312.1 ps | 007 |
| Port register spread, per clock | at most 5% of the period | core 38.5 ps at SS (limit 47), members at most 13.3 ps | 007 |
| Gray buses, launch to first synchronizer | at most 600 ps | at most 119.6 ps | 007 |
| Gray buses, bit skew | at most 250 ps | at most 49.0 ps | 007 |
| SLVT share of cells | at most 28% | 3.37% of 62,589 cells | 007 |
| Clock pin slew at TT | at most 60 ps | at most 54.1 ps | 007 |
| Static IR drop per rail | at most 2% | VDD 1.77%, VSS 1.85% | 007 |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | met, worst slew 0.286 ns at SS (limit 0.32) | 007 |
| Routing, DRC, LVS | clean | 0 router violations and drc passes; 3 nets open (routing, lvs and parasitics fail on them) | 007 (open) |
| Power (bench workload, TT) | reported | 133.96 mW at TT on the bench workload, with 3 mW added for each SRAM | 007 |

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
    make four-state d-unsampled scan-shift gray-report clock-report cell-share check-views   # the project's own checks alone

`make ci` runs `signoff run signoff/aralia_foht.toml --only lock,design,bench,coverage,mutants`,
then `make d-unsampled`, the flow through placement with its constraint, macro and supply checks in
both modes, `signoff run --early` on the placed database, and
`scripts/check_floorplan.tcl`. Build products go to `build/`, which is not
committed. `.ci/run` installs what CI needs and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | Verilog, one module per file |
| `model/` | reference model package used by the bench |
| `tb/` | self-checking top-level testbench, twelve runs |
| `sim/` | simulation model of the SRAM macro and stand-ins for three kit cells |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/` | one script a stage from synthesis to GDS and views, scan stitching, reports and checks |
| `tests/` | the four-state and scan shift simulations, and the proof that no scan flop samples D in shift |
| `mk/` | make targets of the project's own checks and of `make signoff` |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |

## Status

Closed: specification, interface and review; RTL of every unit at full size,
frozen at `9c1e44c` with the die outline; reference model and bench (twelve
runs pass, 26 of 30 and 18 of 20 mutants caught, 99.6% of lines and 98.4% of
branches covered, coverage in CI since the freeze); synthesis, floorplan,
grid, scan stitching, placement, clock trees, routing, the post-route ECO
stage, fill and GDS; CI through placement; `make signoff` end to end from a
clean clone (run 007).

The ECO stage has two rounds on the routed parasitics: in shift, the scan
clock's delay chains are sized so that each tree's mean arrival meets the
core tree's at FF and SS (`flow/scan_balance.tcl`), then hold is repaired;
in func, slew and capacitance, hold with a 5 ps margin and the clock pins'
slew; then the whole block is routed again in detail.

Run 007's whole sign-off run (`make signoff SIGNOFF_FLAGS=--record` in a
clean clone, figures in `runs/signoff.csv`) gave SIGNOFF FAIL: 22 checks
pass. Slew is now met, and the electrical check failed only on its stale
pending row, which is removed. Open, in `signoff/pending` with their figures:

- hold in shift: 2 endpoints at SS (-1.4 ps) and 5 at FF (-1.2 ps), against
  654 endpoints and -65.5 ps in run 006; the repair's 5 ps margin did not
  cover every endpoint after the new detailed route.
- three open nets (routing, lvs and parasitics fail on them): three of the
  func round's nine hold buffers drive nets that the round's incremental
  global route left without guides. `flow/eco.tcl` now routes the block
  globally again when any net lacks guides after the incremental route, and
  stops if any still does; this has not yet run.

The shift mode drops the hold check on paths from registers to scan flops'
D pins, since with `scan_en` high no scan flop samples D; `make d-unsampled`
proves that from the kit's Liberty and runs in CI and in `make signoff`.

Known weaknesses: about 1,050 hold buffers of the shift round sit on input
paths and delay them in func too (func setup still +66.0 ps); in shift the
flow's timer gives no rising scan_clk edge to the 1,633 registers behind
clock gates, so the flow's shift hold repair does not see their paths: the
kit's clock gate Liberty conditions the gate's CLK-to-GCLK arc on
`(ENA) + (!ENA * SE)`, and OpenSTA passes no rising edge through it with
`scan_en` held at 1 by case analysis (the sign-off command times these
registers, as its help on closing says; the scan shift simulation covers
their function). The design is not signed
off.
