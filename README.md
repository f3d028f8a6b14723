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

The routed block of run 014 (M5 to M7 and the grid), 136.62 x 163.35 um:
the column of twelve macros in the middle, the feed-through bus crossing
from the north edge to the south edge, and the member inputs on the west
edge. The placed block of run 006, coloured by unit, is in
[runs/placed.png](runs/placed.png): members 0 to 3 in bands from north to
south, each member's three macros in its band, the core units to the east
and the feed-through flops along the north and south edges.

## Targets

The RTL is frozen at commit `9c1e44c` (`rtl/` unchanged since); a later RTL
change needs a reason from a report, a review or a failing test. The die
outline is 136.62 x 163.35 um (22,317 um2, `die_area_um2` of the sign-off
run).

The figures are from run 014 (`runs/014-frozen-eco-route.rst`), `make
signoff SIGNOFF_FLAGS=--record` in a clean clone whose every stage matches
commit `54d5cce`. Run 014 is not signed off: the sign-off command failed
one electrical item (the `scan_en` port drives six scan flops directly),
which placement fixes since `b2efc28`; no whole run has been made with that
fix. Run 009 (commit `c155cdc`, `runs/009-clean-signoff.rst`) is the last
run that gave SIGNOFF PASS, and its figures are in the last column.

| Target | Limit | Run 014 | Run 009 (signed off) |
|---|---|---|---|
| Cells at first synthesis | about 50,000 | 49,633 (`MARKER_BITS` 63; 49,583 in run 002) | 49,633 |
| Group throughput (bench) | at least 447.0 Gb/s | 447.24 Gb/s | 447.24 Gb/s |
| Core WNS at placement (SS, 5% OCV, ideal clocks) | at least -47 ps | +92.0 ps | +92.0 ps (run 006) |
| Member WNS at placement | at least -72 ps | +393.7 ps (worst member) | +393.7 ps (run 006) |
| Utilization at floorplan | 54% | 53.90% | 53.90% |
| Setup, func, SS, routed | no violation | met, +51.3 ps | met, +53.2 ps |
| Hold, func, routed | no violation | met, +3.2 ps (FF; +9.4 at TT, +22.9 at SS) | met, +6.6 ps (FF) |
| Setup, shift | no violation | met, +373.7 ps (SS) | met, +374.9 ps |
| Hold, shift | no violation | met, +3.2 ps (FF; +9.4 at TT, +11.0 at SS) | met, +6.4 ps (FF) |
| Clock skew per domain | at most 80 ps | members 27.3 to 39.2, mgmt 10.7, core 58.6 ps | members 29.4 to 36.7, mgmt 9.7, core 60.2 ps |
| Insertion delay, core and members | at most 350 ps | members at most 233.6, core 308.0 ps | members at most 231.9, core 311.5 ps |
| Port register spread, per clock | at most 5% of the period | core at most 38.0 ps (FF; 35.2 at SS; limit 47.05), members at most 12.6 ps | core at most 39.7 ps, members at most 12.9 ps |
| Gray buses, launch to first synchronizer | at most 600 ps | at most 125.4 ps | at most 119.8 ps |
| Gray buses, bit skew | at most 250 ps | at most 54.9 ps | at most 49.2 ps |
| SLVT share of cells | at most 28% | 3.26% of 64,608 cells | 3.25% of 64,846 cells |
| Clock pin slew at TT | at most 60 ps | at most 54.0 ps | at most 54.7 ps |
| Static IR drop per rail | at most 2% | VDD 1.77%, VSS 1.85% | VDD 1.77%, VSS 1.85% |
| Slew, capacitance, fanout | within Liberty's and the SDC's limits | met, worst slew 0.282 ns at SS (limit 0.32), capacitance 14.2 fF (limit 23.04) | met, worst slew 0.282 ns |
| Ports behind a buffer (sign-off command's port_buffers) | every port | **missed**: `scan_en` drives six `ft_out` flops' SE pins (fixed at placement in `b2efc28`, not yet in a whole run) | met |
| Routing, DRC, LVS | clean | 0 router violations, 0 open nets, drc and lvs pass | the same |
| Hand-off views against the layout | consistent | `make check-views` passes 40 items, and its self-test catches eight known defects | 21 items, four defects (func models only) |
| Power (bench workload, TT) | reported | 134.7 mW, with 3 mW added for each SRAM | 134.80 mW |

Run 014's setup slack at SS of the named risks (`make risk-report`,
`runs/014/risk_report.rpt`): the lockstep read loop +63.6 ps (through the
common enable +122.0 ps), the feed-through +51.3 ps, the members' worst
paths +355.6 to +368.7 ps, `clk_mgmt` +1143.3 ps. The cells that each stage
adds, from 49,633 after the floorplan to 64,608 at the end, are in
`runs/014/cell_counts.rpt`: 2,788 port buffers and 1,541 repair buffers at
placement; 652 tree buffers, 519 dummy loads and 7,163 func hold cells at
the tree stage with 24 scan delay cells, then 3,113 shift hold cells from its shift session; 503
func hold cells and 2 repair buffers at global route; 60 shift and 2 func hold cells and 7
repair buffers in the ECO.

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

The release bars must run in the clone that holds `build/`: each fault is
planted in a copy of the project and its build folder, and from another
clone with `-D build=...` those copies hold no build (run 014).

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

Closed: specification, interface and review; RTL of every unit at full
size, frozen at `9c1e44c` with the die outline, which the floorplan takes
as fixed coordinates and `scripts/check_floorplan.tcl` holds; reference
model and bench (twelve runs pass, 99.6% of lines and 98.4% of branches
covered; the sign-off command's mutants check in run 014 left only mutant
4, whose reason is in the specification, *Verification*); synthesis,
floorplan, grid, scan stitching, placement, clock trees, routing, the
post-route ECO, fill and GDS; the hand-off views for both modes at both
corners and their check against the layout; CI through placement; `make
signoff` end to end from a clean clone (runs 007 to 009, 012, 014); SIGNOFF
PASS in run 009.

The flow as run 014 ran it:

- The tree stage has two sessions: `flow/cts.tcl` builds the trees and
  repairs func timing, then `flow/eco.tcl` in shift, on placement
  parasitics, sizes the scan clock's delay chains so that each tree's mean
  arrival meets the core tree's at FF and SS (`flow/scan_balance.tcl`) and
  repairs shift hold to 5 ps, and 15 ps on the data inputs' paths (the 10th
  percentiles of run 011's movement from the tree stage to the route).
- The routing stage routes every cell once, repairing func timing at global
  route.
- The ECO stage repairs, on the routed parasitics, what they still show
  (shift hold with 3 ps, func slew, hold with 3 ps, and the clock pins'
  slew) and places the new and resized cells with a site clear on each
  side. Before its detailed route every routed net is frozen (its wire
  marked FIXED), so the router lays only the ECO's nets and the signal nets
  with M1 or M2 wires across the new cells, and never rips up a routed net;
  the marks go back to ROUTED afterwards. In run 014 that was 309 nets in
  30 minutes with no violation left and no DRT-1231, where runs 011 to 013
  met DRT-1231 or stalled with the clock roots' wires laid again beside the
  rails. A try that still has violations after ten iterations frees the
  nets in them for one more, and after that the router lays every signal
  net again from its guides.
- `make final-timing` reports both modes at FF and SS on the final database
  and parasitics, `make cell-counts` the cells that each stage adds, and
  `make risk-report` the setup slack at SS of the lockstep read loop, the
  feed-through and each clock's worst path.

Each of the project's own checks has a `[[fault]]` in
`signoff/aralia_foht.toml` that plants one bad input in a copy and must make
it fail (the slow ones only at a release). The timing models write VDD and
VSS as supply pins (`pg_pin`), and `make check-views` holds them, each
port's direction, the clock pins and every data input's setup and hold arcs.

Run 014 (`runs/014-frozen-eco-route.rst`) is the first whole run of this
flow to reach the sign-off command. It failed one item, below. Its release
bars, run in the clone that holds the build, gave the same verdicts, with
`exceptions` and `mutants` passing at the release bars, and seven of the
eight faults in the project's own checks caught in their copies; the
eighth's simulation was still compiling when the run was stopped, so no
verdict line of the release bars stands.

Open:

- Sign-off of the present flow: run 014 failed the sign-off command's
  port_buffers item. `buffer_ports` at placement passes over a port that a
  case analysis holds constant, so `scan_en` and `test_mode` stayed
  unbuffered and the tree stage's repair of `scan_en` left six flops on the
  port. Placement now lifts the case while it buffers the ports
  (`b2efc28`); on run 014's floorplan that gives one buffer on each port
  with unchanged placement and tree-stage timing, but no whole run has been
  made with it, so neither SIGNOFF PASS nor the release bars stand for the
  present commit.
- Release 1.0, the hand-off notes' final figures and the check from a new
  user's view wait for that run.
- Shift hold on the data inputs against func setup on the same paths: the
  shift repair still buys hold at FF with buffers three times slower at SS.
  With its margins at 5 and 15 ps, run 014 kept func setup at +51.3 ps
  after routing (run 011, at 15 and 25 ps: -44.6 ps).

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
equals the command's; on run 014's the flow gives +2.9 ps and the command
+3.2 ps, and the two worst endpoints were not compared.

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
does not state that case); the ECO's detailed route reads and rewrites every
routed net's wire to freeze it, with the patches' offsets taken from the
wire's raw operands, which the kit's Tcl interface gives but does not
decode (checked equal on all 66,127 wires of run 013's route); hold at FF
is met by 3.2 ps in both modes, on a feed-through scan path
(`ft_out[212]` to `ft_out[213]`'s SI pin).
