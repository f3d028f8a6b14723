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
    make risk-report DB=build/flow/6_final.odb SPEF=build/flow/6_final.spef   # setup slack at SS of the read loop, the feed-through and each clock
    make final-timing cell-counts   # both modes at FF and SS on the final database; cells that each stage adds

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

Closed: specification, interface and review; RTL of every unit at full size,
frozen at `9c1e44c` with the die outline, which the floorplan now takes as
fixed coordinates and `scripts/check_floorplan.tcl` holds; reference model
and bench (twelve runs pass, 29 of 30 and 20 of 20 mutants caught in a `--only mutants` run at 4ae84cc's bench, 99.6% of
lines and 98.4% of branches covered, coverage in CI since the freeze);
synthesis, floorplan, grid, scan stitching, placement, clock trees, routing,
the post-route ECO stage, fill and GDS; the hand-off views and their check
against the layout; CI through placement; `make signoff` end to end from a
clean clone (runs 007 to 009); the whole sign-off run: SIGNOFF PASS in run
009; the release bars on run 009's build (run 010) fail only where the
shift constraints were edited under the run.

The flow now repairs the scan clock and shift hold before routing, and its
post-route ECO routes only the nets of the cells that it changes (tried in
run 011, `runs/011-tree-stage-shift.rst`, not yet in a whole run):

- The tree stage has two sessions: `flow/cts.tcl` builds the trees and
  repairs func timing, then `flow/eco.tcl` in shift, on placement
  parasitics, sizes the scan clock's delay chains so that each tree's mean
  arrival meets the core tree's at FF and SS (`flow/scan_balance.tcl`) and
  repairs shift hold to 5 ps, and 15 ps on the data inputs' paths (the 10th
  percentiles of run 011's movement from the tree stage to the route),
  corrected by how far the constraints' reference register lies from the
  one that the sign-off command chooses at FF.
- The routing stage routes every cell once, repairing func timing at global
  route as before.
- The ECO stage repairs, on the routed parasitics, what they still show
  (shift hold with 3 ps, func slew, hold with 3 ps, and the clock pins'
  slew), places the new and resized cells with a site clear on each side,
  removes their nets' wires and routes those in detail. A pin without an
  access point (DRT-1231), or a violation left by the router, costs the
  nets concerned their wires for one more try; after that the router lays
  every signal net again from its guides, clock nets aside.
- `make final-timing` reports both modes at FF and SS on the final database
  and parasitics, `make cell-counts` the cells that each stage adds, and
  `make risk-report` the setup slack at SS of the lockstep read loop, the
  feed-through and each clock's worst path.

Each of the project's own checks has a `[[fault]]` in
`signoff/aralia_foht.toml` that plants one bad input in a copy and must make
it fail (the slow ones only at a release); the timing models write VDD and
VSS as supply pins (`pg_pin`), and `make check-views` holds them, each
port's direction, the clock pins and every data input's setup and hold arcs.

Run 011 tried the new flow on a build of its own. Its tree stage, with
margins of 15 and 25 ps, added 6,269 cells; after routing, func setup
missed by 44.6 ps on ten feed-through inputs whose paths carried up to
seven shift hold buffers (BUFx2_ASAP7_75t_R, about 15 ps each at FF and 45
at SS), and the core tree's skew was 93.9 ps (57.0 at the tree stage). The
ECO's shift round on the routed parasitics mended eight endpoints with 37
cells; its func round's first detailed route stopped with DRT-1231 on
`grp_data[482]`'s SI pin, as in run 006; its second try, with the
neighbours' wires removed, was cut off when the machine was shut down, and
its outcome is not known. The margins and the ECO's route were changed from
those findings.

Run 012, a whole run of the new flow from a clean clone at 11b0230
(`runs/012-whole-run-eco-route.rst`), held func setup at +51.3 ps and the
core tree's skew at 58.6 ps through detailed routing, with the tree stage's
shift repair at 5 and 15 ps (3,124 cells). Its ECO's func round, which took
the wires off 3,367 neighbouring nets, met DRT-1231 again and ended its
second try with 234 router violations, so the run stopped before the
sign-off command. The round now lays only the changed nets, with one more
try and then a whole route from the guides behind it (17745a1).

Run 013 ran the ECO again on run 012's route with the present round
(`runs/013-eco-changed-nets.rst`). Laying only the 137 changed nets, the
router started from 273 violations instead of 2,888, and still stopped with
DRT-1231 on the same scan flop's SE pin in its third iteration. Its second try, with that flop's nets freed, passed
that point and stalled at 79 violations, most of them between clock tree
roots' wires, which the round never frees, and the supply rails; the whole
route from the guides that followed was stopped unfinished. Whether the
routed database already holds those clock-root violations when read back
is the next question, ahead of another whole run.

Open:

- A whole run of the new flow (`make signoff` from a clean clone placed
  beside the project, then `signoff run --release` on its build) has not
  passed, since run 012 stopped at the ECO; run 009 stays the signed-off
  run, and the targets table is its.
- The ECO's detailed route on the final route: its incremental route stops
  with DRT-1231 (runs 012 and 013), and a run that reaches the whole route
  from the guides behind it takes about 3 hours for the ECO alone.
- Shift hold on the data inputs against func setup on the same paths: the
  shift repair still buys hold at FF with buffers three times slower at SS.
  With its margins at 5 and 15 ps, run 012 kept func setup at +51.3 ps after
  routing (run 011, at 15 and 25 ps: -44.6 ps).
- Mutant 4 (a counter's saturation value) survives, with the reason in the
  specification (*Verification*). Mutants 27 (member 1's Gray step right
  after a load) and 108 (the lockstep slip check) are caught since 02ad012
  and e9863ad, by the `clock_loss` and `overflow` runs.

Run 007's three open nets are closed (routing, lvs and parasitics pass).

The shift mode drops the hold check on paths from registers to scan flops'
D pins, since with `scan_en` high no scan flop samples D; `make d-unsampled`
proves that from the kit's Liberty and runs in CI and in `make signoff`.

In shift, `scan_en` is held at 1 on the scan flops' SE pins rather than on
the port. The kit's clock gate model gives its rising CLK-to-GCLK arc no
condition, beside falling arcs conditioned on `(ENA) + (!ENA * SE)`, and
OpenSTA drops such a default arc once a constant makes the condition true,
so that with the port held the 1,633 registers behind clock gates had only a
falling scan clock edge in the flow. With the gates' SE pins free the flow
reaches every register on the rising edge from the kit's own Liberty. The
sign-off command times those registers on the rising edge through its own
run-time copies of the sequential Liberty files, whose gate arcs carry no
condition; on run 009's final database the flow's shift hold at FF
(+6.41 ps on `ft_in[173]`, from the reference register `capture[509]`)
equals the command's.

Known weaknesses: the tree stage's shift repair works on placement
parasitics, which undercount long port wires (a scan input's path moved by
44.8 ps to the route in run 011), so the routed round still repairs a tail;
the members' scan paths scale from FF to SS unlike the core's (14 to 17 ps
early at FF and 13 to 18 ps late at SS after the balance in run 011); the
test of mutant 98 depends on a core clock stop of 170.5 to 175.5 ns, so a
change in the aligner's latency needs it tuned again, and the tests of
mutants 27 and 108 depend on exact cycle positions too (member 1's clock
stopped 9 member cycles into multiframe 16, which is the framer's delay to
the write pointer; the core stopped 250 ns to 2 us from 10 to 45 words into
member 0's frame); the bench's twelve runs took 31.4 s of simulation in the
sign-off command's bench check on a loaded machine, against its 40 s; the
aligner's skew window counts core cycles, so a core clock stop across the
members' starts lets their real spread exceed the buffer's depth, and the
slip check is then what drops alignment (the specification's skew limit
does not state that case); the timing models,
the abstract and the integration notes have not been through a whole run
since their change (run 009's views had VDD and VSS as plain pins).
