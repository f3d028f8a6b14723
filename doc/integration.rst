Aralia-FOHT integration notes
=============================

Aralia-FOHT is the receive FlexO-4 overhead terminator, delivered to the chip
as one flat ASAP7 hard block, ``aralia_foht``. It takes the four members of
one FlexO-4 interface on their own recovered clocks, gives one aligned 640-bit
group word per core cycle, and carries the transmit framer's 544-bit bus from
its north edge to its south edge. The chip places two instances, one per 400G
group. The block contains 57,584 standard cells (taps and fill aside) and 12
``fakeregfile_128x64`` SRAM macros. It is timed in two modes, ``func`` and
``shift``, at SS (0.63 V, 100 C) and FF. The ports are listed in the
*Aralia-FOHT interface*, section Ports, and their behaviour is given in the
*Aralia-FOHT specification*.

This is release 1.3 of the block, built from commit 374234c: ECO 1 on the
routed database of release 1.2 (commit 4737a70). ECO 1 changes when RPF
clears and nothing else (see ECO 1). Its figures, the views, the Gray bus
report and the routed picture come from run 019, which rebuilt release 1.2's
database, made ECO 1 on it and signed off both with ``make signoff`` in a
clean clone, then ran the release bars on ECO 1's build. The run is recorded
in *Run 019: ECO 1 and release 1.3*. The other figures in these notes come
from run 018, release 1.2's release run, recorded in *Run 018: the block's
share of the IR budget and release 1.2*, called the run record below; ECO 1
moved their slacks by at most 0.8 ps, the power by 0.002 mW and the drop
and the SLVT share by at most 0.01 points (run 019's record). The ECO's
database is ``build/eco1/6_final.odb`` and release 1.2's
``build/flow/6_final.odb``. Release 1.1 (commit aa2ec12, run 017) and release
1.0 (commit 0881ec6, run 015) had the same RTL, outline, pins and budgets.
Release 1.2 changed the power grid (M7 straps every 2.7 um on each rail, and
SRAM M5 straps 0.216 um wide every 1.35 um) and the feed points (384 on VDD
and 343 on VSS, on the same assumed chip M8 plan), and it added the
threshold recovery stage (see Power and Hold margin).

Release 1.4 is being built and is not handed off. Its RTL gates each SRAM's
read clock and adds 64 spare groups for metal-only changes, its grid has
0.416 um M6 straps with bar vias to M7, and its build and open items are in
*Run 020: release 1.4 build*. The spare map (each group's place, cells and
clock, and the leaf of each spare flop) is ``runs/020/spare_map.rpt``, the
macro clock pins at TT are in ``runs/020/clock_report.rpt``, and power by
group on the workload and on its steady-state window is in
``runs/020/power_groups_workload.rpt`` and ``power_groups_window.rpt``. The
rest of these notes describe release 1.3.

Sign-off status
---------------

In run 019 ``make signoff`` gave SIGNOFF PASS for release 1.2 (29 checks) and
for ECO 1's configuration (30 checks, the frozen check and the ECO's goals
among them), with every one of the project's own checks passing on both
databases. The release bars on ECO 1's build gave SIGNOFF PASS with 31
checks passed, the faults planted in every own check among them (run 019's
record, section Verdict). Nothing is
pending at the sign-off command.

ECO 1
-----

Release 1.3 is ECO 1 on release 1.2's routed database. ECO 1 changes when RPF
clears: only at the second of two consecutive good overhead checks
(*Aralia-FOHT specification*, section Overhead unit, RPF from ECO 1). The
block is past its freeze, so ``rtl/`` stays release 1.2's, and the change is
a patch, ``eco/eco1.patch``, to ``rtl/overhead_unit.v`` and the testbench.
ECO 1 lives there until the next full build takes it into the RTL. ``make
eco1`` applies the patch to a copy, synthesizes it with the released
synthesis script and changes the final database of release 1.2 as follows:

- the fan-in cones of ``txf_rpf`` and of the new register
  ``u_overhead_unit.good_before`` are copied from the new netlist
  (``scripts/eco_cone.py``), and the gates of the old cone that nothing else
  reads are removed;
- the new register is a scan flop (``SDFHx1_ASAP7_75t_L``) clocked from the
  nearest ``clk_core`` leaf, and is stitched into the chain of that leaf;
- the new cells are placed with every other cell locked, and only the nets
  whose pins changed, and the signal nets whose M1 or M2 wires crossed the
  new cells, are routed again, with every other routed net frozen;
- fill, parasitics, timing, the GDS and the views are made by the released
  scripts (``flow/eco1.tcl``, ``mk/eco1.mk``).

The database has no spare cells, so ECO 1 changes the base layers. Its 20
new cells stand in the rows beside the overhead unit's registers, where five
gates were removed, and the fill is placed again around them. Nothing
changes at the ports: no pin is added, moved or resized, and the outline,
pin order and the placement of every other cell are those of release 1.2, as
the sign-off command's frozen check of run 019 confirms. Only the function
of ``txf_rpf`` and of RPF in ``STATUS`` changes (*Aralia-FOHT interface*,
section RPF in release 1.2 and from ECO 1 on).

.. list-table:: Cells and nets of ECO 1 (run 019, ``build/eco1/eco1.rpt``)
   :header-rows: 1

   * - Change
     - Count
     - Cells or nets
   * - Cells added
     - 20
     - the new register (``SDFHx1_ASAP7_75t_L``), six ``INVx1``, three
       ``AND4x1``, two ``NOR2x1``, two ``OR4x1``, two ``OR5x1``, one each of
       ``OR3x1``, ``AOI21x1``, ``AO21x1`` and ``BUFx2`` (``eco1_*``)
   * - Cells removed
     - 5
     - the old cone's ``OR5x1``, two ``OR4x1``, ``OR3x1`` and ``AO21x1``
       (``_78732_`` to ``_78736_``)
   * - Cells resized or moved
     - 0
     -
   * - Nets routed again
     - 94
     - by the sign-off command's count; the stage routed 91: 20 new nets, 29
       whose pins changed (among them the core leaf
       ``clknet_leaf_65_core_clk_regs``, the chain's scan enable and the
       status registers' outputs) and 42 across the new cells

The new register joins scan chain 22 (``scan_in[22]``, ``clk_core``) at place
79, in front of ``cfg_pid[14]``, on the same clock leaf, so that both of its
chain links stay within one leaf. The chain grows from 484 to 485 flops, and
the block has 10,900 scan flops. ``build/eco1/4_cts_scan.rpt`` is the ECO's
chain report, which the shift simulation and the release's chain flush read.

.. list-table:: Paths to the ECO's endpoints, run 019 (``make eco1-paths``), ps
   :header-rows: 1

   * - Endpoint
     - ``func`` setup SS
     - ``func`` hold FF
     - ``shift`` setup SS
     - ``shift`` hold FF
   * - ``u_overhead_unit.good_before`` D
     - +586.5
     - +40.2
     - +9,373.8
     - not timed (D)
   * - ``txf_rpf`` D
     - +592.5
     - +40.4
     - +9,379.8
     - not timed (D)
   * - ``u_overhead_unit.good_before`` SI
     - +806.0
     - not timed (SI)
     - +9,593.3
     - +21.8
   * - ``cfg_pid[14]`` SI, from the new register
     - +820.8
     - not timed (SI)
     - +9,608.1
     - +16.6

The paths not timed are those whose hold check the constraints drop on scan
flop pins (see Scan). No hold cell was needed: every endpoint had more than
the post-route ECO's margin of 9 ps at FF on placement parasitics, and the
block's worst slacks are those of release 1.2 (see Timing at sign-off).

Hold margin
-----------

The block meets hold at FF with at least 6 ps to spare in both modes: +12.1 ps
in ``func`` and +9.1 ps in ``shift`` in the sign-off command's figures (see
Timing at sign-off). Every hold repair of the flow works to its own margin
plus this chip margin of 6 ps (``chip_hold_margin`` in ``flow/settings.tcl``).
The reason is the chip's flat timing: with the kit, a chip that times a
block flat, with the block's netlist and parasitics among its own, has read
hold inside the block 4 to 6 ps worse than the block's own timing does. The
margin lets such a chip meet hold inside the block without an ECO of it. A
chip whose flat timing reads hold inside the block more than 9.1 ps worse
than the block's own timing must have the block repaired.

The hold cells are the kit's delay cell HB4xp67 (4,654 of them, 475.0 um2),
bought where the hold need arises: the scan chains follow the clock tree's
leaves, and each SRAM's write clock pin is clocked one tree stage ahead of
its nearest leaf (see Clock trees and Scan). The hold repairs place them as
SLVT cells (HB4xp67_SL). The threshold recovery stage (``flow/recover.tcl``)
then moves hold cells and other non-clock cells with at least 100 ps of setup
slack at SS one flavor up on the routed database, without new wires. In run
018 the stage left 3,409 hold cells as HB4xp67_R, 898 as HB4xp67_L and 347 as
HB4xp67_SL (``runs/018/hold_report_run018.rpt``).

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views/`` from the final
database and its parasitics, and ``make eco1-final`` writes release 1.3's
views into ``build/eco1/views/`` from the ECO's database in the same way. The
ECO changes no pin, so the abstract's pins are release 1.2's. Each mode and corner is written in a session of
its own, so no view mixes corners. The slow corner reads the kit's SS
libraries and the fast corner its FF libraries. Both read the macro's one
typical Liberty file.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``6_final.gds``, ``6_final.v``, ``6_final.spef``
     - layout, netlist, and parasitics of the final database
   * - ``aralia_foht.lef``
     - abstract with the outline, signal pins, M7 supply straps and
       obstructions, in which the seven clock ports are marked ``USE CLOCK``
   * - ``aralia_foht_slow.lib``, ``aralia_foht_fast.lib``
     - timing model of ``func`` at SS and at FF
   * - ``aralia_foht_shift_slow.lib``, ``aralia_foht_shift_fast.lib``
     - timing model of ``shift`` at SS and at FF
   * - ``aralia_foht_func_slow.sdc``, ``aralia_foht_func_fast.sdc``
     - ``func`` constraints as read on the final database, clocks propagated
   * - ``aralia_foht_shift_slow.sdc``, ``aralia_foht_shift_fast.sdc``
     - ``shift`` constraints, written in the same way

Each timing model is a library of its own name that contains the cell
``aralia_foht``, with VDD and VSS as ``pg_pin`` groups (``primary_power`` and
``primary_ground``) and a ``voltage_map``. Its arcs include the block's clock
insertion delay. The models and the SDC files are written without the port
driving cells of the block's constraints, because the chip brings its own
drivers. The SDC files name register pins of ``6_final.v`` as reference pins
(see Port budgets), so they must be used with that netlist and its SPEF.

The GDS holds the 12 macros as empty cells, because the kit's
``fakeregfile_128x64`` is an abstract without layout (``flow/gds.py``). The
netlist is simulated with the project's own macro model,
``sim/fakeregfile_128x64.v``, which the sign-off configuration also names.

View check
~~~~~~~~~~

``make check-views`` holds the views against the final database, and
``make signoff`` runs it after the sign-off command. In run 018 it passed all
40 of its items (``runs/018/check_views.rpt``).

.. list-table::
   :header-rows: 1

   * - Views
     - Items held
   * - abstract
     - name, size equal to the die, every signal pin as in the layout with its
       direction and shape, ``USE CLOCK`` on the seven clock ports, every pin
       on the die edge, and the supplies (VDD 48 shapes, VSS 49, as in the
       layout)
   * - each timing model
     - the cell, VDD and VSS as ``pg_pin`` groups with a ``voltage_map`` (VDD
       0.63 V in the slow models and 0.77 V in the fast ones) and no plain
       supply pins, every signal pin and its direction, the clock pins (the
       six functional clocks in ``func``, ``scan_clk`` in ``shift``), setup
       and hold arcs on each data input (1,324 inputs in ``func``, 1,325 in
       ``shift``), and a clock-to-output arc on every output
   * - fast models against slow
     - 1,466 clock tree and clock-to-output arcs in ``func`` and 1,461 in
       ``shift``, none of them slower in the fast model
   * - netlist
     - every port bit against the layout

The reset pins have setup arcs only. The other mode's clock ports and the
ports that case analysis holds have no arcs.

The self-test then plants eight known defects in copies of the views and
fails unless each one is caught. The defects are a pin moved in the abstract,
a pin dropped from the abstract, a fast model with the slow delays, a missing
netlist port, VDD and VSS as plain input pins, a data input without its hold
arc, ``scan_clk`` not a clock in ``shift``, and a line that the parser cannot
read. In run 018 the self-test found no failing item in the views as written
and caught all eight defects (``runs/018/check_views_selftest.rpt``).

Outline and pins
----------------

The outline was fixed at the RTL freeze and is set in ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - Area
     - x (um)
     - y (um)
     - Size
   * - die
     - 0 to 136.62
     - 0 to 163.35
     - 136.62 x 163.35 um, 22,317 um2
   * - core
     - 2.052 to 134.568
     - 2.16 to 161.19
     - 132.516 x 159.03 um, 21,074 um2

Cells, taps and macros fill 58.65% of the core (``runs/018/cell_share.rpt``).

Every signal pin is a rectangle on the die edge, 0.192 um deep and 0.024 um
wide, on M4 at the west and east edges and on M5 at the north and south edges.
``flow/floorplan.tcl`` spreads each group evenly over its span and puts each
pin on a routing track of its layer (0.048 um pitch, 0.012 um offset). The
abstract has 2,799 signal pins. Positions and pitches below are those of run
018's abstract (``build/flow/views/aralia_foht.lef``).

.. list-table::
   :header-rows: 1
   :widths: 8 22 6 7 42 15

   * - Edge
     - Ports
     - Layer
     - Pins
     - Order
     - Pitch
   * - west
     - ``rx0_data`` to ``rx3_data``, ``clk_rx0`` to ``clk_rx3``,
       ``rst_rx0_n`` to ``rst_rx3_n``
     - M4
     - 648
     - Member 0 is at the north, and each member spreads over its own quarter
       of the core height (39.76 um). Within it, from the south, come
       ``rxK_data[159]`` to ``rxK_data[80]``, ``clk_rxK``, ``rst_rxK_n``, and
       ``rxK_data[79]`` to ``rxK_data[0]``.
     - 0.240 um, some 0.288
   * - east
     - ``txf_*``, ``grp_valid``, ``grp_data``, ``grp_marker``
     - M4
     - 857
     - The pins spread over the core height. From the north come
       ``txf_rpf``, ``txf_fcc_*``, ``txf_osmc_*``, ``txf_tod_valid``,
       ``txf_tod_stamp`` and ``grp_valid``, then for members 0 to 3 in turn
       the member's 160 ``grp_data`` bits (lowest first) and 32
       ``grp_marker`` bits. ``grp_marker[127]`` is the last, at y = 2.27 um.
     - 0.192 um, some 0.144
   * - north
     - ``ft_in``, ``clk_core``, ``tod``, ``reg_*``, ``clk_mgmt``,
       ``rst_core_n``, ``rst_mgmt_n``
     - M5
     - 695
     - The pins take 695 slots over the core width, with ``ft_in[0]`` at the
       west end and ``clk_core`` in the middle slot (x = 68.316 um, between
       ``ft_in[346]`` and ``ft_in[347]``). East of x = 77.6 um the
       feed-through takes every other slot, and the other 150 pins take the
       slots between, from ``reg_rdata[31]`` to ``rst_core_n`` at the east
       end.
     - 0.192 um, some 0.144
   * - south
     - ``ft_out``, ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - M5
     - 599
     - ``ft_out`` takes the slots of ``ft_in``. ``scan_clk``, ``scan_en``,
       ``test_mode``, ``scan_in[0]`` to ``scan_in[25]`` and ``scan_out[0]`` to
       ``scan_out[25]`` follow in free slots from x = 77.68 to 118.86 um.
     - 0.192 um under the feed-through, about 0.76 um between scan pins

The transmit bus passes straight through the block. ``ft_in[i]`` stands
directly over ``ft_out[i]``, at the same x, for every bit, so the chip can run
the bus across the block in bit order. ``make check-floorplan`` fails when a
pair is apart. ``ft_out`` is ``ft_in`` two ``clk_core`` cycles later, and a
core reset does not stop it (*Aralia-FOHT specification*, section
Feed-through).

Blockages and routing layers
----------------------------

The block's signals route on M2 to M7, and no signal or clock net lies above
M7. The abstract obstructs M1 to M7 and the threshold-voltage implant layers
over the whole outline, so the chip can cross the block on M8 and above only.

Each macro blocks M1 to M4 and has a keep-out of 1.0 um on every side, in
which no standard cell or tap is placed. The macros stand in one column, three
to a member, which ends at x = 80.77 um. Their places are those of run 018
(``build/flow/6_final.def``).

.. list-table::
   :header-rows: 1

   * - Member
     - Macros (lanes 0, 1, 2)
     - y (um)
   * - 0
     - ``u_sram_m0_l0`` to ``u_sram_m0_l2``
     - 125.28 to 158.88
   * - 1
     - ``u_sram_m1_l0`` to ``u_sram_m1_l2``
     - 84.24 to 117.84
   * - 2
     - ``u_sram_m2_l0`` to ``u_sram_m2_l2``
     - 45.36 to 78.96
   * - 3
     - ``u_sram_m3_l0`` to ``u_sram_m3_l2``
     - 4.32 to 37.92

Lane 0 is placed at x = 47.034 um (MY), lane 1 at 64.044 um (R0) across an
8.65 um pin channel, and lane 2 at 72.414 um (MY).

Clocks
------

The chip must supply these clocks. The periods and uncertainties are those of
the block's constraints, which meet the locked limits.

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Frequency
     - Period
     - Setup uncertainty
   * - ``clk_rx0`` to ``clk_rx3``
     - member K's CDR
     - 698.75 MHz, +-20 ppm
     - 1,431 ps
     - 43.0 ps
   * - ``clk_core``
     - chip PLL
     - 1.0625 GHz
     - 941 ps
     - 28.3 ps
   * - ``clk_mgmt``
     - management
     - 250 MHz
     - 4,000 ps
     - 120 ps
   * - ``scan_clk``
     - tester
     - 100 MHz
     - 10,000 ps
     - 300 ps

``scan_clk`` is used in ``shift`` only, and the other clocks in ``func``. The
member period is that of 698.75 MHz at +20 ppm. Setup uncertainty is 3% of
each period, and the chip's jitter at each clock port must fit within it. Hold
uncertainty is 8 ps on every clock. Every clock is defined with a 50% duty
cycle. The five functional clocks are asynchronous to each other, and the
block relies on no phase relation between them. Each functional clock port
drives a clock mux that passes ``scan_clk`` when ``test_mode`` is 1, and
insertion delay counts from the port through the mux.

Clock trees
~~~~~~~~~~~

The table gives the late arrivals at SS, with the 5% late derate, from each
clock port to every register and macro clock pin, on the final database and
SPEF (``runs/018/clock_report.rpt``). The report covers SS only.

.. list-table::
   :header-rows: 1

   * - Clock
     - Clock pins (macros)
     - Buffers
     - Insertion (ps)
     - Skew (ps)
   * - ``clk_core``
     - 3,881 (12)
     - 247
     - 250.8 to 310.4, mean 270.0
     - 59.6
   * - ``clk_rx0``
     - 1,606 (3)
     - 88
     - 171.8 to 228.4, mean 189.9
     - 56.6
   * - ``clk_rx1``
     - 1,606 (3)
     - 85
     - 168.6 to 211.8, mean 186.2
     - 43.2
   * - ``clk_rx2``
     - 1,606 (3)
     - 85
     - 164.6 to 203.0, mean 184.3
     - 38.4
   * - ``clk_rx3``
     - 1,606 (3)
     - 104
     - 192.3 to 232.2, mean 211.6
     - 39.9
   * - ``clk_mgmt``
     - 618 (0)
     - 43
     - 190.2 to 200.4, mean 195.8
     - 10.2

Each macro's read clock pin hangs on the core tree's leaf nearest to it, and
its write clock pin one stage ahead of the member tree's leaf nearest to it,
where the clock comes at about the tree's earliest arrival. The macro wants
50 ps of hold on every input, and all its inputs but the read address and
enable are written on the member clock, so the earlier write clock takes a
stage's delay off their hold need. The member trees' skew includes the write
clock pins.

The limits are 80 ps of skew in every tree and 350 ps of insertion for
``clk_core`` and each member clock. ``clk_mgmt`` has no insertion limit. Clock
pin slew at TT is at most 55.4 ps against a limit of 60 ps (the sign-off
command's clocks check).

In ``shift`` the scan clock reaches every register through the six clock
muxes. The tree stage sizes the scan clock's delay chains so that each tree's
mean arrival meets the core tree's (see Known weaknesses). On the final
database the sign-off command found the mean arrival of ``scan_clk`` at its
port registers at 341.4 ps at FF, 401.8 ps at TT and 516.8 ps at SS. No clock
report of ``shift`` was made on the final database.

Port budgets
~~~~~~~~~~~~

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum delay
   * - ``rxK_data``
     - ``clk_rxK``
     - input 644 ps (45%)
   * - ``grp_data``, ``grp_marker``, ``grp_valid``
     - ``clk_core``
     - output 376 ps (40%)
   * - ``txf_*``
     - ``clk_core``
     - output 518 ps (55%)
   * - ``tod``, ``ft_in``
     - ``clk_core``
     - input 470 ps
   * - ``ft_out``
     - ``clk_core``
     - output 470 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``clk_mgmt``
     - input 1,600 ps (40%)
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_mgmt``
     - output 1,600 ps (40%)
   * - ``scan_in``, ``scan_out``
     - the chain's own clock
     - 40% of that clock's period

In ``shift`` every data port, ``scan_en`` included, has an input or output
delay of 4,000 ps (40%) against ``scan_clk``.

Every port delay counts from the mean clock arrival at the block's registers,
not from the clock port (*Aralia-FOHT specification*, section Timing
budgets). The constraints take it from ``at_mean_arrival``, a procedure of the
sign-off command's SDC file. Once the tree is built, it returns ``-clock CLOCK
-reference_pin PIN``, in which PIN is the clock pin of the register whose
arrival, midway between early and late, lies nearest the mean over the
clock's registers at every corner of the session. Macros and clock gates are
left out of the mean. Before the tree it returns ``-clock CLOCK`` alone.

Because the SDC files of the views are written one corner a session, each
names its own reference register. In run 018's ``func`` files ``clk_core``
counts from ``capture[44]`` at the slow corner and from ``ft_out[105]`` at the
fast corner. In its ``shift`` files ``scan_clk`` counts from ``ft_out[323]``
at the slow corner and from ``g_member[3].u_rx_framer.rot_data[101]`` at the
fast corner.

An input delay is therefore the time from the clock's arrival at the
reference register to the data's arrival at the port. An output delay is the
time left after the port, up to the same arrival one period later. A chip that
balances its own registers against the block's registers, with the block's
mean insertion delay (see Clock trees) counted as part of its tree, sees the
budgets as written. A chip that balances its tree to the block's
clock port gains that delay on every input path and loses it on every output
path. Every minimum delay is 0 against the same arrival. The chip must
therefore hold an input until the clock edge has reached the block's
registers, and an output does not change before that arrival.

The clock arrival at every register on a port path is held within 5% of the
clock period of the mean at every corner, which lets the reference register
stand for all of them.

.. list-table:: Port register spread (sign-off command, clocks check)
   :header-rows: 1

   * - Clock
     - Spread
     - Limit
   * - ``clk_core``
     - 36.5 ps at SS, 37.3 ps at TT, 39.1 ps at FF
     - 47.05 ps
   * - ``clk_rx0`` to ``clk_rx3``
     - at most 16.4 ps (``clk_rx1`` at SS)
     - 71.55 ps
   * - ``clk_mgmt``
     - 4.1 ps at SS, 4.1 ps at TT, 4.4 ps at FF
     - 200 ps
   * - ``scan_clk``
     - 44.0 ps at SS, 28.8 ps at TT, 35.4 ps at FF
     - 500 ps

The reset pins have no budget of their own in either mode. The constraints
give each a zero input delay against its domain's clock (``scan_clk`` in
``shift``), bound the path from the pin to the first stage of its
synchronizers to 600 ps without clock latency, and drop its hold check. The
chip can therefore assert and release a reset at any time relative to the
clocks.

Timing at sign-off
~~~~~~~~~~~~~~~~~~

The sign-off command timed both modes on extracted parasitics with 5% on-chip
variation on cells and nets and 10% on the macros (its slack check, run
record, section Verdict).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +65.6 ps
     - +179.0 ps
     - +239.2 ps
     - +41.5 ps
     - +23.5 ps
     - +12.1 ps
   * - ``shift``
     - +388.7 ps
     - +454.3 ps
     - +490.5 ps
     - +30.7 ps
     - +16.6 ps
     - +9.1 ps

``func`` setup is worst at every corner on a port path of the feed-through to
its first-stage register, from ``ft_in[237]`` at SS, through two hold cells,
and from ``ft_in[366]`` at TT and FF. ``func`` hold is worst at FF inside
member 2's framer (``g_member[2].u_rx_framer.delay_3[95]`` to
``delay_4[95]``), at TT inside member 0's framer (``delay_2[77]`` to
``delay_3[77]``), and at SS from member 2's ``word_marker[23]`` register to
its ``sram_wdata[183]`` register. ``shift`` hold at FF is worst from
``g_member[0].u_deskew_write.sram_wdata[115]`` to the SI pin of
``sram_wdata[181]`` in the same unit, and at TT and SS from the aligner's
``u_sync_mf_toggle.stage1[0]`` register to the SI pin of its
``mf_toggle_sync[0]`` register. ``shift`` setup is worst from ``rst_rx3_n`` to
a first synchronizer stage. The worst slew is 0.306 ns at SS, at the B pin of
the gate ``_59608_``, against a limit of 0.32 ns.

Resets
------

Each of the six reset pins is active low, asynchronous at the pin, and belongs
to one domain. The domain synchronizes its pin in two flops and resets its
logic synchronously, so a reset acts only while the domain's clock runs. What
each reset does in its own domain and in the others is given in the
*Aralia-FOHT specification*, section Resets, table Each reset alone.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Minimum low pulse
     - First transfer after the pin rises
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - ``clk_rxK``
     - 32 cycles (45.8 ns)
     - ``rxK_data`` from the third ``clk_rxK`` cycle
   * - ``rst_core_n``
     - ``clk_core``
     - 32 cycles (30.1 ns)
     - ``tod`` from the third ``clk_core`` cycle, and group words after the
       next complete set of multiframe starts
   * - ``rst_mgmt_n``
     - ``clk_mgmt``
     - 32 cycles (128 ns)
     - a request in the third ``clk_mgmt`` cycle

No port accepts a transfer while the logic behind it is in reset. The other
domains see a pin through their own synchronizers within three of their own
cycles (12 ns at most, in ``clk_mgmt``) and mask the domain in reset. A member
reset drops group alignment, and the group realigns once that member relocks.
A core reset leaves the feed-through running. A management reset returns the
configuration of every domain to its defaults.

In ``shift`` the reset pins reach only the D inputs of their synchronizers,
which no scan flop samples while ``scan_en`` is 1. Their level therefore does
not disturb a shift. The shift simulation holds every reset pin low.

Scan
----

The block has full scan with mux-D scan flops (``SDFH``), stitched after
placement and ordered again by clock tree leaf once the trees are built, so
that a chain passes from one leaf to the next about once a leaf
(``scripts/scan_leaf_order.tcl``). Each chain stays inside one clock domain,
and none ends on a synchronizer's first stage (*Aralia-FOHT specification*,
section Scan and clock gating).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``scan_clk``
     - in
     - 1
     - scan clock, 100 MHz
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the test enable of every clock gate, 0 in ``func``
       and 1 in ``shift``
   * - ``test_mode``
     - in
     - 1
     - static, selects ``scan_clk`` at the six clock muxes, 0 in ``func`` and
       1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 26 each
     - chain inputs and outputs

In ``func`` the registers are clocked by their functional clocks, and
``scan_clk`` reaches no register. In ``shift`` every register is clocked by
``scan_clk``, with every clock gate open. Capture, with the functional clocks
or with ``scan_clk`` while ``scan_en`` is 0, is not a mode of this block and
is not part of its sign-off. In ``func`` each ``scan_out`` is driven by its
chain's last flop and toggles with that register's function.

.. list-table:: Chains
   :header-rows: 1

   * - ``scan_in``, ``scan_out``
     - Domain
     - Chains
     - Flops per chain
   * - 4K to 4K + 3
     - ``clk_rxK``
     - 4 per member
     - 400, 401, 401, 401
   * - 16 to 23
     - ``clk_core``
     - 8
     - 483, 484, 483, 484, 484, 483, 485, 484
   * - 24 to 25
     - ``clk_mgmt``
     - 2
     - 309, 309

The lengths, 10,900 flops in all, are those of the ECO's chain report
(``build/eco1/4_cts_scan.rpt``): release 1.2's chain report from the tree
stage, equal to the placement's, with ECO 1's flop in chain 22 (see ECO 1).
Every ``SDFH`` has only a QN output, so a chain of odd length returns its
input inverted. The shift simulation of the ECO's final netlist (``make
scan-shift``) measured every chain at its reported length with no mismatch
(``build/eco1/sim/scan_shift/scan_shift.log``: ``SCAN SHIFT PASS: 26
chains``).

The shift constraints drop the hold check from registers to scan flops' D
pins, because no scan flop samples D while ``scan_en`` is 1. ``make
d-unsampled`` proves this from the kit's Liberty.

A chip that times the flat netlist in ``shift`` with OpenSTA and the kit's
Liberty must set ``scan_en`` to 1 on the SE pins of the scan flops, not on the
port. The kit's clock gate has a rising clock arc without a condition beside
falling arcs conditioned on SE, and OpenSTA drops that rising arc once a
constant makes the condition true. A constant on the ``scan_en`` port
therefore leaves the 1,633 registers behind clock gates without a rising scan
clock edge. The block's shift constraints and the views' shift SDC files set
the constant on every SE pin of the scan flops, hold ``test_mode`` at the
port, and put no constant on the ``scan_en`` port. The sign-off command times
those registers through its own copies of the kit's Liberty, whose gate arcs
carry no condition.

Power
-----

The block's supply pins are its M7 straps, which run north to south over the
core height (y = 2.151 to 161.199 um). They are 0.544 um wide, the widest M7
width in the kit's width table. Each rail has a strap every 2.7 um, and the
two rails alternate 1.35 um apart (``flow/grid.tcl``).

Below M7 the block's grid has M6 straps (0.576 um wide, 5.4 um pitch), M5
straps (0.12 um wide, 2.7 um pitch), M5 straps over each macro (0.216 um wide,
1.35 um pitch, reaching its M4 supply pins) and M1 rails with M2 followpins.

The chip's grid must join the M7 straps where the IR analysis fed them.
``scripts/power_sources.tcl`` takes the chip's M8 straps to run east to west,
one strap of each rail every 21.6 um with the two rails 10.8 um apart, as for
release 1.1. It writes a feed point at every crossing of a rail's M8 strap
with its own M7 straps into ``signoff/power_sources.toml``.

.. list-table::
   :header-rows: 1

   * - Rail
     - M7 straps
     - M7 strap centres, x (um)
     - M8 strap centres, y (um)
     - Feed points
   * - VDD
     - 48
     - 5.402 to 132.302
     - 5.4 + 21.6 n, n = 0 to 7
     - 384
   * - VSS
     - 49
     - 4.052 to 133.652
     - 16.2 + 21.6 n, n = 0 to 6
     - 343

A chip grid that joins the straps less densely, or at other places, changes
the block's drop, which must then be analyzed again with those points
(``make ir-report`` with ``FEED_STRIDE`` or ``CHIP_PITCH``). Fed at one M7
strap in four of each rail, the feed pattern of release 1.1 (96 and 91
points), the block drops 1.22% on VDD and 1.38% on VSS.

The limit of 2% of the supply holds from the chip's supply to the block's
cells, and the drops of the chip's grid and the block's grid add. The
block's own drop is held to 1.0% on each rail, so that the chip's grid down
to the feed points keeps at least 1.0%. The block's drop was found by the
sign-off command's ir check of run 018 with ideal supplies at the feed points
above, at the power of the bench workload at TT (132.6 mW in its power check,
in which each SRAM is assumed to draw 3 mW on top of its typical-view power).

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - At
     - Block's own drop
     - Left for the chip's grid
   * - VDD
     - 3.9 mV
     - ``u_sram_m3_l1``
     - 0.56% (estimate)
     - 1.44%
   * - VSS
     - 5.1 mV
     - ``clkbuf_4_1__f_core_clk_regs``, in the SRAM column
     - 0.72% (estimate)
     - 1.28%

The figures are estimates, since the SRAMs' power rests on their typical
view. ``make ir-report`` splits the drop by layer, tile and region
(``runs/018/ir_power_run018.rpt``): the M7 straps carry about 2 to 3 mV of
the worst drop over the SRAMs, the SRAMs' M5 straps 0.4 to 1.4 mV and the via
stacks from M5 to the M2 followpins up to 1.4 mV under the standard cells.

Gray bus report
---------------

The eight Gray pointer buses between the member domains and the core are
inside the block, but their report is part of the hand-off.
``runs/019/gray_report.rpt`` reports every bus on the ECO's final database and SPEF
at SS with 5% derates. The worst delay is that of any bit from the launch
register's clock pin to the first synchronizer stage, without clock latency,
as ``set_max_delay -ignore_clock_latency`` times it. The bit skew is the
spread of the bits' arrivals, counted from the launch clock edge at the port
with capture latency left out. The limits are 600 ps of delay and 250 ps of
skew. ``make gray-report DB=build/eco1/6_final.odb
SPEF=build/eco1/6_final.spef`` writes the report again into
``build/reports/gray_report.rpt``. On release 1.2's database the figures
differ only in write pointer 0's skew (29.4 ps).

Write pointer K is launched on ``clk_rxK`` and captured on ``clk_core``. Read
pointer K is launched on ``clk_core`` and captured on ``clk_rxK``.

.. list-table::
   :header-rows: 1

   * - Member K
     - Write pointer, delay and skew
     - Read pointer, delay and skew
   * - 0
     - 98.1 ps, 29.3 ps
     - 110.7 ps, 32.1 ps
   * - 1
     - 86.0 ps, 21.2 ps
     - 106.8 ps, 24.7 ps
   * - 2
     - 86.2 ps, 18.5 ps
     - 112.7 ps, 38.0 ps
   * - 3
     - 98.4 ps, 29.5 ps
     - 107.9 ps, 24.8 ps

All eight buses are within both limits. Read pointer 2 has the largest delay
and the largest skew.

Estimates
---------

The kit's ``fakeregfile_128x64`` has one timing view, typical (218 ps clock to
output), and an abstract without layout. These results rest on them and are
estimates:

- The timing of every path into or out of a macro, at SS and FF alike, uses
  the typical view with the macros' doubled derate. This covers the lockstep
  read loop, the write registers and the read capture.
- The clock trees of ``clk_core`` and the member clocks include the macros'
  clock pins, taken from the same view.
- The power and the IR drops take the macros' power from the typical view,
  with the allowance given in Power.
- DRC and LVS see the macros only as their abstract, because the GDS holds
  them as empty cells. They say nothing of the macros' own layout.

Known weaknesses
----------------

- ECO 1's testbench sees a status fault only through the loss of alignment
  that every status fault causes, after 16 cycles without a group word. If
  the aligner ever kept alignment through a fault, that rule would have to
  change.
- A core reset that left ECO 1's count set cannot be seen at the ports,
  because the status fault during the reset clears the count too. The
  sign-off command's mutant draw put no mutant in the changed logic, so the
  faults planted by hand in the run record are its only mutation test.
- ECO 1 routes every net whose pins change again whole, rather than adding
  one pin to its wires. The core clock leaf that took the new flop,
  ``clknet_leaf_65_core_clk_regs``, was routed again so, and its skew figures
  stayed those of release 1.2.
- ECO 1 removed the fill and the finish stage placed it again over the whole
  block (279,903 fillers), so the base layers differ from release 1.2's
  beyond the ECO's own rows. The frozen check does not count fill.
- Hold at FF is the smallest slack in both modes (see Timing at sign-off).
- In run 018 the hold slack at FF is 3.1 ps beyond the chip margin of 6 ps in
  ``shift`` and 6.1 ps beyond it in ``func`` (see Hold margin).
- The ECO's detailed route lays the nets of the cells it changed and the
  signal nets whose M1 or M2 wires cross those cells (399 nets in run 018, 166
  without wires and 233 across the new cells), with every other routed net
  frozen.
- The ECO repairs hold before its own detailed route, whose new wires can take
  a few ps off. In run 018 it left one member register path at +5.0 ps at FF,
  which the threshold recovery's hold pass took to +12.1 ps by moving a
  register one flavor up (``build/flow/5_recover.log``).
- The tree stage's ``shift`` session added its 1,358 hold cells on parasitics
  estimated from placement, which undercount long port wires.
- On the routed parasitics of run 018 ``scan_clk`` hold was still -7.1 ps at
  FF and -4.2 ps at SS, with 2 endpoints failing.
- The ECO's shift round changed 76 cells to clear those endpoints
  (``build/flow/5_eco_shift.log``).
- The shift hold cells also delay the paths they sit on in ``func``.
- The worst ``func`` setup path at SS is a feed-through input's path through
  two hold cells (see Timing at sign-off).
- The members' scan paths scale from FF to SS unlike the core's.
- The tree stage balances the scan clock on placement parasitics, with the
  core tree's mean (330.3 ps at FF, 491.2 ps at SS) as the target.
- After the balance in run 018 the mean over all registers was 321.9 ps at FF
  and 500.1 ps at SS (``build/flow/4_cts_shift.log``).
- After the balance in run 018 every tree was within 10.3 ps of the mean over
  all registers.
- The write clocks one stage ahead of their leaves widened the member trees'
  skew to 38.4 to 56.6 ps in run 018, against 29.1 to 49.0 ps in release 1.0
  and a limit of 80 ps.
- The skew of ``clk_rx0`` rose from 37.7 ps at detailed route to 56.6 ps on
  the final database of run 018, after the ECO sized five SRAM write clock
  drivers up. The cause was not traced further.
- The block now holds its own static IR drop to 0.56% on VDD and 0.72% on VSS
  (target at most 1.0%), which leaves the chip 1.44% and 1.28% of the 2%
  budget down to the block's feed points (see Power). These drops rest on the
  SRAMs' typical view with 3 mW added for each SRAM, and are estimates.
- The M6 straps are 0.576 um wide, which is not a width in the kit's M6 width
  table (0.032 to 0.544 um). The router's checker and the sign-off command's
  DRC pass them, but a deck that holds the width table would not.
- The threshold recovery spends the setup slack of the member domains and
  ``clk_mgmt`` at SS (worst +257.9 ps and +726.4 ps in run 018, against
  +356.4 ps and +1,099.4 ps in run 017).

The sign-off command ran these checks only in part, or not at all:

- The DRC deck ran on 48 of the die's 238 windows.
- The DRC's 40,709 markers in 16 rules that stock blocks also break were not
  judged.
- The kit has no LVS deck.
- The GDS's metal and vias were traced to the cells' pins without extracting
  any device.
- The routing check held the nets with a non-default rule, the clock roots
  among them, to the LEF's spacing and not to their rule's.
- No antenna check ran, because the kit has no antenna rules.
