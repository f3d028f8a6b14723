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
flat synthesis, so logic cells are light grey. The routed block of run 009,
M5 to M7 and the grid, is in [runs/routed.png](runs/routed.png).

## Targets

The RTL is frozen at commit `9c1e44c` (`rtl/` unchanged since); a later RTL
change needs a reason from a report, a review or a failing test. The die
outline is 136.62 x 163.35 um (22,317 um2, `die_area_um2` of the sign-off
run). Figures are from run 009 (`runs/009-clean-signoff.rst`): `make signoff
SIGNOFF_FLAGS=--record` in a clean clone, with the files of commit `c155cdc`
(the clone started at `b19fa56` and was brought to `a9f9c6f` while make was
routing and to `c155cdc` before the sign-off command started; the commits
between change no file that a finished stage read).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells at first synthesis | about 50,000 | 49,583 (`MARKER_BITS` 63) | 002 |
| Group throughput (bench) | at least 447.0 Gb/s | 447.24 Gb/s | bench `test=workload` |
| Core WNS at placement (SS, 5% OCV, ideal clocks) | at least -47 ps | +92.0 ps | 006 |
| Member WNS at placement | at least -72 ps | +393.7 ps (worst member) | 006 |
| Utilization at floorplan | 54% | 53.90% | 006 |
| Setup, func, SS, routed | no violation | met, +53.2 ps (SS) | 009 |
| Hold, func, routed | no violation | met, +6.6 ps (FF; +16.8 ps at TT, +30.7 ps at SS) | 009 |
| Setup, shift | no violation | met, +374.9 ps (SS) | 009 |
| Hold, shift | no violation | met, +6.4 ps (FF; +16.8 ps at TT, +30.7 ps at SS) | 009 |
| Clock skew per domain | at most 80 ps | members 29.4 to 36.7, mgmt 9.7, core 60.2 ps | 009 |
| Insertion delay, core and members | at most 350 ps | members at most 231.9, core 311.5 ps | 009 |
| Port register spread, per clock | at most 5% of the period | core at most 39.7 ps (FF; 37.5 at SS; limit 47), members at most 12.9 ps | 009 |
| Gray buses, launch to first synchronizer | at most 600 ps | at most 119.8 ps | 009 |
| Gray buses, bit skew | at most 250 ps | at most 49.2 ps | 009 |
| SLVT share of cells | at most 28% | 3.25% of 64,846 cells | 009 |
| Clock pin slew at TT | at most 60 ps | at most 54.7 ps | 009 |
| Static IR drop per rail | at most 2% | VDD 1.77%, VSS 1.85% | 009 |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | met, worst slew 0.282 ns at SS (limit 0.32) | 009 |
| Routing, DRC, LVS | clean | 0 router violations, no open net, drc and lvs pass | 009 |
| Hand-off views against the layout | consistent | `make check-views` passes, and its self-test catches four known defects | 009 |
| Power (bench workload, TT) | reported | 134.80 mW at TT on the bench workload, with 3 mW added for each SRAM | 009 |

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
to 009); the whole sign-off run: SIGNOFF PASS in run 009.

The ECO stage has two rounds on the routed parasitics, each starting the
incremental global route before any edit: in shift, read with clock gate
views that pass the clock whatever the gate's enables (see below), the scan
clock's delay chains are sized so that each tree's mean arrival meets the
core tree's at FF and SS (`flow/scan_balance.tcl`), then hold is repaired
with a 10 ps margin, and with 22 ps on the data inputs' paths; in func, slew
and capacitance, hold with an 8 ps margin and the clock pins' slew; then the
whole block is routed again in detail.

Run 009's whole sign-off run (`make signoff SIGNOFF_FLAGS=--record` in a
clean clone, figures in `runs/signoff.csv`) gave SIGNOFF PASS: 27 checks
passed, and lock, frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (N/A, each with its reason in the run record).
`signoff/pending` is empty. Run 008's one miss, shift hold at FF on four
feed-through inputs by up to 2.1 ps, is closed: the shift round now repairs
the data inputs' paths to 22 ps, since the new detailed route moved them by
up to 12.1 ps, and shift hold at FF is +6.4 ps.

Open: no item; the release bars (`signoff run --release`) have not been run.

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

Known weaknesses: the ECO's hold repairs run on the route before the func
round's new detailed route, so their margins are a guess at that route (run
009 kept +6.4 ps in shift and +6.6 ps in func at FF, run 008 missed shift by
2.1 ps with a smaller margin); the shift round's hold buffers (3,292 cells
new or changed in that round, its delay chains included) also delay the paths
that they sit on in func (func setup +53.2 ps at SS, on a feed-through
input's path; +57.0 in run 008); the ECO's detailed route took
117 minutes in run 009 (78 in run 008); the members' scan paths scale from FF
to SS unlike the core's (about 10 ps early at FF and late at SS after the
balance); the timing models list VDD and VSS as plain input pins without
arcs, as OpenROAD writes them.
