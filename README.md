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
flat synthesis, so logic cells are light grey. The routed block of run 008,
M5 to M7 and the grid, is in [runs/routed.png](runs/routed.png).

## Targets

The RTL is frozen at commit `9c1e44c` (`rtl/` unchanged since); a later RTL
change needs a reason from a report, a review or a failing test. The die
outline is 136.62 x 163.35 um (22,317 um2, `die_area_um2` of the sign-off
run). Figures are from run 008 (`runs/008-clean-signoff.rst`): `make signoff
SIGNOFF_FLAGS=--record` in a clean clone, with the files of commit `d1e70f2`
(the clone started at `ff6ce82` and was brought to `d1e70f2` while make was
routing; the commits between change no file that a finished stage read).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells at first synthesis | about 50,000 | 49,583 (`MARKER_BITS` 63) | 002 |
| Group throughput (bench) | at least 447.0 Gb/s | 447.24 Gb/s | bench `test=workload` |
| Core WNS at placement (SS, 5% OCV, ideal clocks) | at least -47 ps | +92.0 ps | 006 |
| Member WNS at placement | at least -72 ps | +393.7 ps (worst member) | 006 |
| Utilization at floorplan | 54% | 53.90% | 006 |
| Setup, func, SS, routed | no violation | met, +57.0 ps (SS) | 008 |
| Hold, func, routed | no violation | met, +2.6 ps (FF; +15.1 ps at TT, +30.3 ps at SS) | 008 |
| Setup, shift | no violation | met, +372.1 ps (SS) | 008 |
| Hold, shift | no violation | -2.1 ps at FF (4 endpoints, feed-through inputs); SS +6.8 ps, TT +12.6 ps | 008 (open) |
| Clock skew per domain | at most 80 ps | members 28.8 to 36.6, mgmt 11.6, core 60.9 ps | 008 |
| Insertion delay, core and members | at most 350 ps | members at most 232.1, core 311.8 ps | 008 |
| Port register spread, per clock | at most 5% of the period | core at most 40.5 ps (FF; 38.3 at SS; limit 47), members at most 13.0 ps | 008 |
| Gray buses, launch to first synchronizer | at most 600 ps | at most 120.8 ps | 008 |
| Gray buses, bit skew | at most 250 ps | at most 50.3 ps | 008 |
| SLVT share of cells | at most 28% | 3.32% of 63,528 cells | 008 |
| Clock pin slew at TT | at most 60 ps | at most 54.8 ps | 008 |
| Static IR drop per rail | at most 2% | VDD 1.77%, VSS 1.85% | 008 |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | met, worst slew 0.286 ns at SS (limit 0.32) | 008 |
| Routing, DRC, LVS | clean | 0 router violations, no open net, drc and lvs pass | 008 |
| Hand-off views against the layout | consistent | `make check-views` passes, and its self-test catches four known defects | 008 |
| Power (bench workload, TT) | reported | 134.28 mW at TT on the bench workload, with 3 mW added for each SRAM | 008 |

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
stage, fill and GDS; the hand-off views and their check against the layout;
CI through placement; `make signoff` end to end from a clean clone (runs 007
and 008).

The ECO stage has two rounds on the routed parasitics, each starting the
incremental global route before any edit: in shift, read with clock gate
views that pass the clock whatever the gate's enables (see below), the scan
clock's delay chains are sized so that each tree's mean arrival meets the
core tree's at FF and SS (`flow/scan_balance.tcl`), then hold is repaired
with a 10 ps margin; in func, slew and capacitance, hold with a 5 ps margin
and the clock pins' slew; then the whole block is routed again in detail.

Run 008's whole sign-off run (`make signoff SIGNOFF_FLAGS=--record` in a
clean clone, figures in `runs/signoff.csv`) gave SIGNOFF FAIL with 26 checks
passed and one failed item. Open, in `signoff/pending` with its figure:

- hold in shift at FF: 4 endpoints, feed-through inputs to their first
  register, at most -2.1 ps (3.3 ps in all); SS and TT pass. The shift
  round repaired them to 10 ps on the previous route's parasitics, and the
  func round's new detailed route of every net moved them by up to 12 ps.
  `signoff run --only slack` on the same build with that row gave slack
  OPEN, so that with the row the whole run would be SIGNOFF OPEN.

Run 007's three open nets are closed (routing, lvs and parasitics pass).

The shift mode drops the hold check on paths from registers to scan flops'
D pins, since with `scan_en` high no scan flop samples D; `make d-unsampled`
proves that from the kit's Liberty and runs in CI and in `make signoff`.

In shift the flow reads the kit's sequential Liberty files from run-time
copies (written by `flow/eco.tcl` into the build folder) whose clock gate
arcs carry no condition: the kit conditions the gate's CLK-to-GCLK arc on
`(ENA) + (!ENA * SE)`, and OpenSTA passes no rising edge through it with
`scan_en` held at 1 by case analysis, which left the 1,633 registers behind
clock gates without a scan clock in the flow until run 007.

Known weaknesses: the shift round's hold repair runs on the route before the
func round's new detailed route, so its margin is a guess at that route (run
008 missed by 2.1 ps at FF); 1,988 hold buffers of the shift round sit mostly
on input paths and delay them in func too (func setup +57.0 ps at the core);
the members' scan paths scale from FF to SS unlike the core's (about 10 ps
early at FF and late at SS after the balance); the timing models list VDD and
VSS as plain input pins without arcs, as OpenROAD writes them. The design is
not signed off.
