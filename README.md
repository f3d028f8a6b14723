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

The placed block (run 003b): members 0 to 3 in bands from north to south
(blue, orange, green, red), each member's three macros (dark grey) in its
band, the core units to the east (aligner violet, output stage brown,
overhead unit pink, register port olive) and the feed-through flops (cyan)
along the north and south edges. Only flops keep their unit's name after
flat synthesis, so logic cells are light grey.

## Targets

Figures from commit `COMMIT`, run names as in [runs/](runs/runs.csv).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells at first synthesis | about 50,000 | 49,583 (`MARKER_BITS` 63) | 002 |
| Group throughput (bench) | at least 447.0 Gb/s | 447.24 Gb/s | bench `test=workload` |
| Core WNS at placement (SS, 5% OCV, ideal clocks) | at least -47 ps | +14.9 ps | 003 |
| Member WNS at placement | at least -72 ps | +404.7 ps (worst member) | 003 |
| Utilization at floorplan | 54% | 53.87% | 003 |
| Setup and hold, both modes, SS and FF, routed | no violation | not routed yet | |
| Clock skew per domain | at most 80 ps | no clock tree yet | |
| Insertion delay, core and members | at most 350 ps | no clock tree yet | |
| Gray buses, launch to first synchronizer | at most 600 ps | constrained by `set_max_delay`; not measured after routing | |
| Gray buses, bit skew | at most 250 ps | not measured yet | |
| SLVT share of cells | at most 28% | 6.3% at synthesis | 002 |
| Static IR drop per rail | at most 2% | not run | |

## Build and test

The project needs the machine's tools: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform under
`$FLOW_HOME`, and the sign-off command `signoff`, which judges the design.

    make ci                  # the test command: function checks, flow through placement, early sign-off, floorplan checks
    make synth floorplan place
    make check-floorplan     # utilization, keep-outs, pin sides, macro orientation, scan chains, routing layers
    make early               # signoff run --early on the placed database
    make placed-picture      # a picture of the placed block (runs/placed.png)

`make ci` runs `signoff run signoff/aralia_foht.toml --only lock,design,bench,mutants`,
then the flow through placement with its constraint, macro and supply checks in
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
| `flow/`, `scripts/` | synthesis, floorplan, placement, scan stitching and checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |

## Status

Closed: specification, interface and review; RTL of every unit at full size;
reference model and bench (twelve runs pass); synthesis, floorplan, scan
stitching and placement at the real 941 ps core clock, meeting the placement
timing targets; CI through placement.

Open: clock trees, routing, GDS and the full sign-off; the hand-off views; the
Gray bus, clock and IR reports after routing. The design is not signed off.
Open items stand in `signoff/pending` and `tb/pending`.
