Aralia-FOHT integration notes
=============================

Aralia-FOHT is the receive FlexO-4 overhead terminator, delivered to the chip
as one flat ASAP7 hard block, ``aralia_foht``. It takes the four members of
one FlexO-4 interface on their own recovered clocks, gives one aligned 640-bit
group word per core cycle, and carries the transmit framer's 544-bit bus from
its north edge to its south edge. The chip places two instances, one per 400G
group. The block contains 57,953 standard cells (taps and fill aside) and 12
``fakeregfile_128x64`` SRAM macros. It is timed in two modes, ``func`` and
``shift``, at SS (0.63 V, 100 C) and FF. The ports are listed in the
*Aralia-FOHT interface*, section Ports, and their behaviour is given in the
*Aralia-FOHT specification*.

This is release 1.7 of the block, built again from RTL in run 026 and
recorded in *Run 026: release 1.7, write clock buffers at the tree stage*,
called the run record below. Its RTL, floorplan, ports, pins and power grid
are those of release 1.6. The tree stage now gives each SRAM write clock
pin a clock buffer of its own, which brings every write clock pin below the
60 ps bar for macro clock pins at TT (see Read clock gates and write
clocks).

Release 1.6 was release 1.5's routed database with a mended power grid, made
by the grid ECO of run 025 (*Run 025: release 1.6, the grid ECO*). The grid
gives every row end an M5 strap of each rail within half the M5 pitch and
reaches the rows above and below each SRAM from M6 straps of both rails,
which brought the block's own drop on VSS from 1.03%, over its 1.0% share,
to 0.63% in run 025. Release 1.7 draws the same grid with the same grid ECO
stage after routing, and its own drop on VSS is 0.62% (see Power).

Release 1.5 was built from RTL by runs 023 and 024 (*Run 024: release 1.5*),
and releases 1.6 and 1.7 keep its RTL. It is release 1.4's RTL with one mend
in ``rx_framer`` (commit a26c6d8): a member takes ``rxK_data`` from the third
``clk_rxK`` cycle after its reset pin rises (*Aralia-FOHT specification*,
section Resets), and no longer starts its frame search on a marker in a word
presented while its early reset was still high. Its outline, ports, pin
order, clocks, modes, floorplan and budgets are those of release 1.4, which
differed from release 1.3 in four ways that releases 1.5 to 1.7 keep:

- ECO 1 is in the RTL: RPF clears only at the second of two consecutive good
  overhead checks (*Aralia-FOHT specification*, section Overhead unit, RPF
  from ECO 1), as in release 1.3;
- each SRAM's read clock passes through a clock gate of its own (see Read
  clock gates), which cut the block's power on the sign-off workload from
  132.6 mW in release 1.2 to 110.4 mW;
- 64 groups of spare cells stand on a regular grid, so that a later change
  can be made in the metal layers (see Spare cells);
- the M6 straps are 0.416 um wide, a width of the kit's M6 width table, with
  bar vias from M6 to M7 (see Power).

The post-route ECO differs from release 1.4's: its shift round mends hold
in the 12 um strip along the west edge by hold cell flavor before it adds
cells, its func round sizes no clock driver, and its detailed route runs
one try a session (``flow/eco_route.sh``, ``flow/eco_route.tcl``; see Hold
margin and Known weaknesses).

The figures in these notes, the views, the reports and the routed picture
come from run 026, except where a run is named. A clean clone of release 1.6
(commit 70c87ef) with the tree stage script of commit ee86eff built the block
with ten threads from synthesis to the GDS. The project's checkout at commit
ee86eff, whose stage inputs are the same, then ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=10`` on that build. It found every stage up
to date by the contents of its inputs, wrote the views and ran the sign-off
command and the project's own checks. The detailed routes repeat exactly
only at the same thread count, so release 1.7 must be rebuilt with
``THREADS=10`` and not the project's default of eight. The block's database
is ``build/flow/6_final.odb``. Release 1.6 (commit 70c87ef, runs 023 to 025),
release 1.5 (runs 023 and 024), release 1.4 (commit 4ddbc21, run 021) and
release 1.3 (commit 374234c, run 019), which was ECO 1 on release 1.2's
routed database (commit 4737a70, run 018), release 1.1 (commit aa2ec12, run
017) and release 1.0 (commit 0881ec6, run 015) stay buildable from their
commits with their records.

Sign-off status
---------------

In run 026 ``make signoff`` passed every step. The sign-off command gave
SIGNOFF PASS with 29 checks passed, with the block's 1.0% share as the ir
check's limit, and the project's own checks all passed, the clock report
among them. Every SRAM write clock pin is at most 42.4 ps at TT
(``u_sram_m1_l2``), below the bar of 60 ps for macro clock pins (see Read
clock gates and write clocks). The block's own static drop is 0.48% on VDD
and 0.62% on VSS (see Power).

The release bars (``signoff run signoff/aralia_foht.toml --release``) on
the same build gave SIGNOFF FAIL with 29 checks passed and ``faults``
failed: seven of its eight planted faults were caught, and the clock report
passed with ``clock_leaf_downsized`` planted (one core leaf buffer on BUFx2,
``clk_core`` skew 69.1 ps against 80). Release 1.7 is therefore not signed
off at its release bars.

ECO 1 and the next change
-------------------------

ECO 1 is part of the RTL from release 1.4 on, so ``rtl/overhead_unit.v``
holds the new register ``u_overhead_unit.good_before`` and the changed RPF
logic, and the block's function is that of release 1.3 but for release
1.5's mend of the member reset in ``rx_framer``. Release 1.3's
record of the ECO on release 1.2's database stays in *Run 019: ECO 1 and
release 1.3* and in ``eco/eco1.patch``.

The ECO stage that made release 1.3 is general: ``make eco-source eco-synth
functional-eco functional-eco-final ECO_NAME=NAME`` applies a patch
``eco/NAME.patch`` to a copy of the RTL, synthesizes it with the released
script, copies the changed cones into the final database, stitches new scan
flops into the chain of their nearest leaf, places the new cells with every
other cell locked and routes only the changed nets with every other routed
net frozen. It adds new cells and does not yet draw on the spare cells;
a change mapped onto the spares by hand changes only the metal layers (see
Spare cells and Known weaknesses).

Hold margin
-----------

The block meets hold at FF with at least 6 ps to spare in both modes: +9.6 ps
in ``func`` and +7.9 ps in ``shift`` in the sign-off command's figures (see
Timing at sign-off). Every hold repair of the flow works to its own margin
plus this chip margin of 6 ps (``chip_hold_margin`` in ``flow/settings.tcl``).
The reason is the chip's flat timing: with the kit, a chip that times a
block flat, with the block's netlist and parasitics among its own, has read
hold inside the block 4 to 6 ps worse than the block's own timing does. The
margin lets such a chip meet hold inside the block without an ECO of it. A
chip whose flat timing reads hold inside the block more than 7.9 ps worse
than the block's own timing must have the block repaired.

The hold cells are the kit's delay cell HB4xp67 (4,354 of them),
bought where the hold need arises: the scan chains follow the clock tree's
leaves, and each SRAM's write clock pin is clocked ahead of its nearest leaf
by a clock buffer of its own (see Read clock gates and write clocks, and
Scan). The hold repairs place
them as SLVT cells (HB4xp67_SL). On the routed database the post-route
ECO mends what is left below 9 ps at FF. Its shift round first moves hold
cells on those paths within 12 um of the west edge one flavor up (SL to L,
L to R), which keeps their footprints and their wires, and adds hold cells
only for what the swaps leave, because that strip holds the member ports'
input paths with their flops and hold chains, and new cells there left the
ECO's detailed route with violations (*Run 021: release 1.4*, section Write
clock buffers). In run 026 the shift round made 426 swaps in three rounds
and added 23 hold cells. A hold trim stage
(``flow/hold_trim.tcl``) then takes out, one at a time, hold cells of a
series run where setup through them at SS is under 80 ps and hold in both
modes stays at 16 ps without them, because the repairs on placement
parasitics buy more hold on long port wires than the routed paths need (53
hold cells in run 026). The threshold recovery stage (``flow/recover.tcl``)
then moves hold cells and other non-clock cells with at least 100 ps of
setup slack at SS one flavor up on the routed database, without new wires.
In run 026 it left 2,795 hold cells as HB4xp67_R, 911 as HB4xp67_L and 648
as HB4xp67_SL (``runs/026/power_groups_workload.rpt``).

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views/`` from the final
database and its parasitics. The pins are those of release 1.2. Each mode and corner is written in a session of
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
``make signoff`` runs it after the sign-off command. In run 026 it passed all
40 of its items (``runs/026/check_views.rpt``).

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
read. In run 026 the self-test found no failing item in the views as written
and caught all eight defects (``runs/026/check_views_selftest.rpt``).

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

Cells, taps and macros fill 59.00% of the core (``runs/026/cell_share.rpt``).

Every signal pin is a rectangle on the die edge, 0.192 um deep and 0.024 um
wide, on M4 at the west and east edges and on M5 at the north and south edges.
``flow/floorplan.tcl`` spreads each group evenly over its span and puts each
pin on a routing track of its layer (0.048 um pitch, 0.012 um offset). The
abstract has 2,799 signal pins. Positions and pitches below are those of run
026's abstract (``build/flow/views/aralia_foht.lef``), which keeps release
1.2's pins.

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
to a member, which ends at x = 80.77 um. Their places are those of release
1.2 (``build/flow/6_final.def`` of run 026).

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

``scan_clk`` is used in ``shift`` only, and the other clocks in ``func``.
``clk_core`` may stop only while ``rst_core_n`` is low, and the pin stays low
for at least 32 ``clk_core`` cycles after the clock runs again. The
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
SPEF (``runs/026/clock_report.rpt``). The macro pins count among the sinks,
``rclk`` behind its read gate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Clock pins (macros)
     - Buffers
     - Insertion (ps)
     - Skew (ps)
   * - ``clk_core``
     - 3,942 (12)
     - 260
     - 237.3 to 305.6, mean 263.5
     - 68.3
   * - ``clk_rx0``
     - 1,622 (3)
     - 89
     - 161.9 to 198.2, mean 185.3
     - 36.3
   * - ``clk_rx1``
     - 1,622 (3)
     - 90
     - 160.7 to 194.6, mean 183.0
     - 33.9
   * - ``clk_rx2``
     - 1,622 (3)
     - 93
     - 163.7 to 199.1, mean 187.4
     - 35.4
   * - ``clk_rx3``
     - 1,622 (3)
     - 102
     - 188.8 to 238.3, mean 214.3
     - 49.4
   * - ``clk_mgmt``
     - 622 (0)
     - 44
     - 191.2 to 202.1, mean 196.4
     - 10.9

The limits are 80 ps of skew in every tree and 350 ps of insertion for
``clk_core`` and each member clock. ``clk_mgmt`` has no insertion limit.
Register clock pin slew at TT is at most 34.8 ps against a limit of 60 ps
(the sign-off command's clocks check). Macro clock pin slew at TT is at most
42.4 ps against the same limit, at the write clock pin of ``u_sram_m1_l2``
(the block's clock report; see Read clock gates and write clocks).

In ``shift`` the scan clock reaches every register through the six clock
muxes. The tree stage sizes the scan clock's delay chains so that each tree's
mean arrival meets the core tree's (see Known weaknesses). On the final
database the sign-off command found the mean arrival of ``scan_clk`` at its
port registers at 315.8 ps at FF, 376.4 ps at TT and 492.6 ps at SS. No
clock report of ``shift`` was made on the final database.

Read clock gates and write clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM's read clock pin is driven by a clock gate of its own,
``u_sram_mK_lL.u_read_gate`` (``ICGx4_ASAP7_75t_SL``, through the wrapper's
size parameter), enabled by the macro's read enable and with its test enable
on ``scan_en``, so that ``rclk`` rises only in the core cycles that read and,
in ``shift``, in every cycle. ``ren_in`` stays connected. The write clocks are
not gated. ``make read-gating`` simulates the block's RTL and shows that each
``rclk`` rises in exactly the core cycles whose read enable is high in
``func`` and in every cycle in ``shift``. It fails on a copy whose gate
enable is tied high.

The gate stands on the free sites nearest the macro's ``rclk`` pin, just
outside the macro's 1.0 um halo and within 6 um of the pin
(``scripts/read_gate_place.tcl``). The tree stage hangs its
clock pin on the core leaf nearest to it or on a net ahead of that leaf, and
where no net of the path brings ``rclk`` within 5 ps of the leaf's register
arrival at SS it adds a clock buffer ahead of the gate, so that the macro pin
keeps the arrival of an ungated pin on that leaf (``flow/cts.tcl``, section
read gates). The gate enables close the lockstep read loop, and the risk
report holds them as a group of their own: +208.1 ps at SS
(``runs/026/risk_report.rpt``).

Each SRAM's write clock pin is driven by a clock buffer of its own,
``u_sram_mK_lL_u_macro_wclk_buffer``, on a net that carries that pin alone
(``u_sram_mK_lL_u_macro_wclk``). The pin is clocked ahead of the registers
on the member tree's leaf nearest to it. The macro wants 50 ps of hold on
every input, and all its inputs but the read address and enable are written
on the member clock, so the earlier write clock takes about a stage's delay
off their hold need.

The tree stage first hangs each write clock pin on the tree net that drives
the buffer of its nearest leaf. That net also drives the other leaf buffers
of its area, and its long wire to the macro would set the pin's transition.
The stage therefore moves the pin to a new buffer, placed on the tree net's
driver and fed from that driver's input net, so that the pin keeps the
driver's tap on the tree (``flow/cts.tcl``, section write clock buffers).
Of BUFx4, BUFx8, BUFx12 and BUFx16f it takes the size that brings the pin
nearest the arrival it had on the tree net, among those within 45 ps of
transition at SS on placement parasitics. The post-route ECO does not resize
the buffers: its func round names a write clock pin over its bar and sizes
nothing for it (see Known weaknesses).

In run 026 eleven write clock buffers are BUFx8 and one, that of
``u_sram_m0_l2``, is BUFx12. At the tree stage they brought the pins' arrival
at SS 1.7 to 12.2 ps earlier than on the tree nets, with 32.6 to 44.9 ps of
transition on placement parasitics, where the tree nets gave 52.3 to 77.2
ps. On the final database every write clock pin is at most 42.4 ps at TT
(``u_sram_m1_l2``), below the 60 ps bar, and arrives 9.5 to 22.4 ps earlier
than the mean of the registers on its leaf at TT.

.. list-table:: Macro clock pins at TT (``runs/026/clock_report.rpt``)
   :header-rows: 1

   * - Pins
     - Arrival at TT against the leaf's registers
     - Slew at TT
   * - 12 ``rclk``, behind their read gates
     - from 1.3 ps earlier (``u_sram_m0_l0``) to 22.3 ps earlier
       (``u_sram_m1_l0``) than the mean of their leaf's registers; gate
       delay 33.2 to 38.0 ps
     - 36.2 to 37.2 ps
   * - 12 ``wclk``, each on a clock buffer of its own
     - from 9.5 ps earlier (``u_sram_m3_l0`` and ``u_sram_m3_l1``) to
       22.4 ps earlier (``u_sram_m0_l2``) than the mean of their leaf's
       registers
     - 24.2 to 42.4 ps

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
names its own reference register: each clock's ``-reference_pin`` in the
files of run 026 is a register of that clock chosen so at that corner, and
a chip must read the SDC file of the corner it times.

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

.. list-table:: Port register spread (sign-off command, clocks check, run 026)
   :header-rows: 1

   * - Clock
     - Spread
     - Limit
   * - ``clk_core``
     - 37.9 ps at SS, 39.2 ps at TT, 41.3 ps at FF
     - 47.05 ps
   * - ``clk_rx0`` to ``clk_rx3``
     - at most 22.6 ps (``clk_rx3`` at SS)
     - 71.55 ps
   * - ``clk_mgmt``
     - 5.1 ps at SS, 4.9 ps at TT, 5.0 ps at FF
     - 200 ps
   * - ``scan_clk``
     - 60.1 ps at SS, 45.0 ps at TT, 36.9 ps at FF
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
variation on cells and nets and 10% on the macros (its slack check in run
026; the run record).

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
     - +58.9 ps
     - +175.5 ps
     - +238.7 ps
     - +43.6 ps
     - +24.3 ps
     - +9.6 ps
   * - ``shift``
     - +362.9 ps
     - +433.8 ps
     - +473.7 ps
     - +31.4 ps
     - +17.0 ps
     - +7.9 ps

``func`` setup is worst on a feed-through input's path to its first-stage
register, from ``ft_in[286]`` at every corner. ``func`` hold is worst inside
member 0's deskew writer at SS and TT, from the read pointer synchronizer's
``u_rptr_sync.stage1[2]`` to ``rptr_gray[2]``, and on the write address of
``u_sram_m3_l2`` at FF (``g_member[3].u_deskew_write.sram_waddr[6]`` to
``waddr_in[6]``). ``shift`` hold is worst from
``u_feedthrough.first_stage[278]`` to the SI pin of ``first_stage[313]`` at
SS, from ``u_reg_port.u_status_sync.stage1[0]`` to the SI pin of
``u_reg_port.status_raw[0]`` at TT, and from ``capture[162]`` to the SI pin
of ``u_overhead_unit.g_member[0].gid[17]`` at FF. The worst slew is 0.296 ns
at SS, at the A2 pin of the logic cell ``_75432_``, against a limit of 0.32
ns.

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
     - 404, 405, 405, 405
   * - 16 to 23
     - ``clk_core``
     - 8
     - 491, 491, 491, 492, 491, 491, 491, 492
   * - 24 to 25
     - ``clk_mgmt``
     - 2
     - 311, 311

The lengths, 11,028 flops in all with the 128 spare flops, are those of the
tree stage's chain report of run 026 (``build/flow/4_cts_scan.rpt``). Every
``SDFH`` has only a QN output, so a chain of odd length returns its input
inverted. The shift simulation of the final netlist (``make scan-shift``)
measured every chain at its reported length with no mismatch
(``build/flow/sim/scan_shift/scan_shift.log``: ``SCAN SHIFT PASS: 26
chains``) in run 026.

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

Spare cells
-----------

Sixty-four spare groups of ten cells, 640 cells or 1.10% of the standard
cells, let a later change be made in the metal layers. Each group holds a
two-input NAND and NOR, two inverters, a buffer, an ``AOI22``, an ``AO22``
that serves as a two-input mux with one of the inverters on its select (the
kit has no mux cell), a tie-low cell and two scan flops, all LVT
(*Aralia-FOHT specification*, section Spare cells). Every gate input and
both flops' data inputs are on the group's tie cell, and the gate outputs are
unread. The floorplan places the groups on a regular grid over the
standard-cell area, away from the pin channels and the macro halos, and fixes
them before global placement (``flow/floorplan.tcl``,
``scripts/spare_place.tcl``). Each spare flop is clocked from the nearest
leaf of its group's clock and stitched into that domain's chain.

.. list-table:: Spare-cell map (``runs/026/spare_map.rpt`` gives each group's place and each flop's leaf)
   :header-rows: 1

   * - Groups
     - Clock
     - Grid, centres (um)
     - Where
   * - ``spare_rxK[0]`` to ``spare_rxK[7]``, K = 0 to 3
     - ``clk_rxK``
     - x = 9.18, 18.20, 27.22, 36.18; two rows in member K's band (y = 131.2
       and 150.9 for member 0, 91.3 and 111.2 for member 1, 51.6 and 71.6 for
       member 2, 11.9 and 31.6 for member 3)
     - member zones west of the SRAM column
   * - ``spare_core[0]`` to ``spare_core[29]``
     - ``clk_core``
     - x = 88.9, 97.8, 106.9, 115.8, 124.7 (to within 0.7 um); y = 18.4, 43.7,
       68.9, 94.0, 119.1, 144.5
     - core zone east of the SRAM column
   * - ``spare_mgmt[0]``, ``spare_mgmt[1]``
     - ``clk_mgmt``
     - x = 93.4 and 102.3, y = 131.8
     - next to the register port

Every spare flop is on a leaf of its own clock at most 17.0 um away, the
nearest leaf but for the two flops of ``spare_rx2[4]``, whose leaf is 1.2
um farther than the nearest (``make spare-map`` fails when a flop's leaf
is more than 2 um farther than the nearest leaf of its clock). A change
that uses a spare flop takes it out of its chain by reconnecting the chain
around it, or keeps it on the chain with its data input moved from the tie
cell to the new logic.

Power
-----

The block's supply pins are its M7 straps, which run north to south over the
core height (y = 2.151 to 161.199 um). They are 0.544 um wide, the widest M7
width in the kit's width table. Each rail has a strap every 2.7 um, and the
two rails alternate 1.35 um apart (``flow/grid_mended.tcl``).

Below M7 the block's grid has M6 straps (0.416 um wide, a width of the kit's
M6 width table, 5.4 um pitch), M5 straps (0.12 um wide, 2.7 um pitch), M5
straps over each macro (0.216 um wide, 1.35 um pitch, reaching its M4 supply
pins) and M1 rails with M2 followpins. Where an M6 strap crosses an M7 strap
of its rail, the via array from M6 to M7 is drawn as bars of the kit's
0.032 x 0.544 um cut class, which span the M7 strap, because the kit's rule
V6.M7.AUX.2 wants every V6 cut as wide as its M7 wire; arrays where an M6
strap ends inside an M7 strap keep square cuts. The sign-off command's DRC
of run 026 found no V6.M7.AUX.2 marker in the windows it ran on, as in runs
025, 024 and 021 (8,113 in run 018 and 2,166 in run 017).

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
points), release 1.2's block dropped 1.22% on VDD and 1.38% on VSS (run
018); that pattern was not analyzed again for releases 1.4 to 1.7.

The limit of 2% of the supply holds from the chip's supply to the block's
cells, and the drops of the chip's grid and the block's grid add. The
block's own drop is held to 1.0% on each rail (*Aralia-FOHT
specification*, section Power grid), so that the chip's grid down to the
feed points keeps at least 1.0%. The block's drop was found by the sign-off
command's ir check of run 026 with ideal supplies at the feed points above,
at the power of the bench workload at TT (110.4 mW in its power check, in
which each SRAM is assumed to draw 3 mW on top of its typical-view power).

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - At
     - Block's own drop
     - Left for the chip's grid
   * - VDD
     - 3.36 mV
     - ``clkload307`` (62.3, 146.1 um), in the pin channel between member
       0's ``l0`` and ``l1`` SRAMs
     - 0.48% (estimate)
     - 1.52%
   * - VSS
     - 4.33 mV
     - ``clkbuf_leaf_21_core_clk_regs`` (60.1, 158.2 um), at the north edge
       above the pin channel
     - 0.62% (estimate)
     - 1.38%

Every row end, at an SRAM's halo or at the core's edge, has an M5 strap of
each rail within 1.35 um (half the M5 pitch) inside the row, so no row is fed
by its rails from one side only over more than that. The M5 pattern leaves
five row ends without one, and each gets an edge strap over the core's
height: VSS at x = 56.838 um, the west ends of the pin channel rows east of
the ``l0`` SRAMs; VSS at 82.110 and VDD at 82.380 um, east of the ``l2``
SRAMs; VSS at 134.268 and VDD at 133.998 um, at the core's east edge. Above
and below each SRAM the core's M5 straps come to 0.1 um from its edge, so
that the straps in the rows between two SRAM bands and along the north and
south edges reach M6 straps of both rails. The floorplan stage draws the grid
without these (``flow/grid.tcl``), and the grid ECO stage after the threshold
recovery draws the mended grid (``flow/grid_mended.tcl``) on the routed
database and lays again the nets that it displaced (see Known weaknesses).

The figures are estimates, since the SRAMs' power rests on their typical
view. Release 1.2's ir report (``runs/018/ir_power_run018.rpt``, ``make
ir-report``) split its drop by layer, tile and region: the M7 straps carried
about 2 to 3 mV of the worst drop over the SRAMs, the SRAMs' M5 straps 0.4 to
1.4 mV and the via stacks from M5 to the M2 followpins up to 1.4 mV under the
standard cells. That split was not made again for releases 1.4 to 1.7.

Power on the workload and on its steady-state window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's power check measures the block at TT on the sign-off
workload (the bench's runs). ``signoff/aralia_foht_window.toml`` runs the same
check on a steady-state window of the sustained run, in which all four
members are aligned at full rate (``make power-window`` finds the window's
times). ``make power-groups`` splits each figure by group. Both rest on the
macro's typical view, with 3 mW added for each SRAM, and are estimates.

.. list-table:: Power at TT by group, mW (``runs/026/power_groups_workload.rpt``, ``runs/026/power_groups_window.rpt``)
   :header-rows: 1

   * - Group
     - Workload, release 1.7
     - Window, release 1.7
     - Workload, release 1.2 (run 018)
   * - SRAM read clock pins
     - 11.9
     - 22.6
     - 34.3
   * - SRAM write clock pins
     - 22.6
     - 22.6
     - 22.6
   * - SRAM allowance (3 mW each)
     - 36.0
     - 36.0
     - 36.0
   * - SRAM macros, other pins
     - 2.0
     - 2.3
     -
   * - registers
     - 15.4
     - 16.5
     -
   * - clock trees and clock gates
     - 9.8
     - 10.4
     -
   * - hold cells and other logic
     - 12.9
     - 13.3
     -
   * - total
     - 110.4
     - 123.7
     - 132.6

On the window, release 1.2's final database (run 018's) measured 135.1 mW
with the same configuration, so release 1.7 draws 11.4 mW less there and
22.2 mW less on the workload. On the window the members are aligned at full
rate and the macros read in about two core cycles of three, so the read gates save
less than on the workload.

Gray bus report
---------------

The eight Gray pointer buses between the member domains and the core are
inside the block, but their report is part of the hand-off.
``runs/026/gray_report.rpt`` reports every bus on the final database and SPEF
at SS with 5% derates. The worst delay is that of any bit from the launch
register's clock pin to the first synchronizer stage, without clock latency,
as ``set_max_delay -ignore_clock_latency`` times it. The bit skew is the
spread of the bits' arrivals, counted from the launch clock edge at the port
with capture latency left out. The limits are 600 ps of delay and 250 ps of
skew. ``make gray-report DB=build/flow/6_final.odb
SPEF=build/flow/6_final.spef`` writes the report again into
``build/reports/gray_report.rpt``.

Write pointer K is launched on ``clk_rxK`` and captured on ``clk_core``. Read
pointer K is launched on ``clk_core`` and captured on ``clk_rxK``.

.. list-table::
   :header-rows: 1

   * - Member K
     - Write pointer, delay and skew
     - Read pointer, delay and skew
   * - 0
     - 100.0 ps, 27.3 ps
     - 114.7 ps, 25.5 ps
   * - 1
     - 107.8 ps, 38.5 ps
     - 110.8 ps, 23.8 ps
   * - 2
     - 169.3 ps, 99.9 ps
     - 109.3 ps, 30.3 ps
   * - 3
     - 90.0 ps, 20.8 ps
     - 170.4 ps, 79.8 ps

All eight buses are within both limits. One bit each sets the larger
figures of write pointer 2 (``g_member[2].u_deskew_write.gray[4]``, 169.3
ps) and read pointer 3 (``g_member[3].u_deskew_write.rptr_gray_async[0]``,
170.4 ps). No other bit takes more than 114.7 ps.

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
  because the status fault during the reset clears the count too (run 019's
  record, faults planted by hand).
- ``make read-gating`` simulates the RTL with the kit's clock gate model. It
  does not simulate the final netlist; ``equiv`` and the gate-level
  simulation of the sign-off command cover the netlist's function.
- The functional ECO stage adds new cells and does not draw on the spare
  cells, so a change made with it still changes the base layers; a
  metal-only change must map its logic onto the spares by hand.
- The core chains hold 491 and 492 flops, so a change can add at most 8 or
  9 flops to each before a chain passes 500 flops.
- Hold at FF is the smallest slack in both modes: +9.6 ps in
  ``func`` and +7.9 ps in ``shift``, which is 1.9 ps above the chip margin
  of 6 ps (see Hold margin).
- The tree stage repairs hold on parasitics estimated from placement, which
  undercount long port wires and overcount the hold that the routed
  feed-through inputs need; the hold trim stage takes the surplus back where
  setup is short (see Hold margin), and setup at SS is still worst on
  ``ft_in`` paths (see Timing at sign-off).
- The post-route ECO repairs hold before its own detailed route, whose new
  wires can take a few ps off; the threshold recovery's hold pass mends what
  is left below 8 ps at FF by moving a cell one flavor up.
- The post-route ECO's detailed route runs one try a session
  (``flow/eco_route.sh``, ``flow/eco_route.tcl``). Its first tries lay the
  nets without wires, those of the cells that both rounds added or changed
  and the signal nets whose M1 or M2 wires crossed those cells; a try that
  stops on a pin without an access point, or ends with violations, is
  followed by one with those nets unrouted too, the third try lays every
  signal net but the clock nets again from its guides, and the stage fails
  unless a try ends clean. In run 023 the first try stopped on a pin without
  an access point and the second was clean. In run 026 the first try was
  clean, as was the grid ECO's route (the same script, 3,024 nets). The
  paths for violations and for a whole route have run only on the flow's
  sample design. The hold trim stage's own route still runs up to two tries
  in one session (its first was clean in runs 024 and 026).
- The members' scan paths scale from FF to SS unlike the core's; the tree
  stage balances the scan clock on placement parasitics, with the core
  tree's mean as the target.
- The write clock buffers are sized at the tree stage on placement
  parasitics, and nothing after that stage sizes them again. The
  post-route ECO sizes no clock driver, because a larger driver is moved by
  legalization and its nets are routed again, which moves the other leaves
  on them (``clk_rx0``'s skew rose from 37.7 ps at detailed route to 56.6 ps
  in run 018 that way, as run 020's record traced). Its func round only
  names the clock pins over 75 ps at SS in its log. The routed write clock
  pins read 24.2 to 42.4 ps at TT in run 026, against the 60 ps bar.
- The mended grid comes from the grid ECO stage after routing; the
  floorplan stage still draws the earlier grid, and a layout from RTL with
  the mended grid at the floorplan was not run. In run 025 the ECO laid
  3,053 nets again, 108 of them clock nets, which took func setup at SS from
  +66.2 to +57.7 ps and added 1,068 stock-rule DRC markers at the new via
  stacks. In run 026 it laid 3,024 nets again, 109 of them clock nets.
  Both rails' drops (0.48% and 0.62%) rest on the SRAMs' typical view with
  3 mW added for each SRAM and are estimates.
- The threshold recovery spends the setup slack of the member domains and
  ``clk_mgmt`` at SS, which no target asks for but a later change may want
  (see the risk report, ``runs/026/risk_report.rpt``).

The sign-off command ran these checks only in part, or not at all:

- The DRC deck ran on 48 of the die's 238 windows (run 026).
- The DRC's 31,551 markers in 15 rules that stock blocks also break were
  not judged (31,517 in run 025, 30,449 in run 024, 30,480 in run 021,
  40,709 in release 1.2's run 018).
- The kit has no LVS deck.
- The GDS's metal and vias were traced to the cells' pins without extracting
  any device.
- The routing check held the nets with a non-default rule, the clock roots
  among them, to the LEF's spacing and not to their rule's.
- No antenna check ran, because the kit has no antenna rules.
