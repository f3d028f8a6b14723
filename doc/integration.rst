Aralia-FOHT integration notes
=============================

Aralia-FOHT is handed to chip integration as one flat hard block,
``aralia_foht``, in ASAP7. It takes the four members of one FlexO-4 interface
on their own recovered clocks, gives one aligned 640-bit group word per core
cycle, and carries the transmit framer's 544-bit bus from its north edge to its
south edge. The chip places two instances, one per 400G group. In run 014 the
block holds 64,608 standard cells (taps and fill aside) and 12
``fakeregfile_128x64`` macros. It is timed in two modes, ``func`` and
``shift``, at SS (0.63 V, 100 C) and FF. What the ports do is given in the
specification (*Aralia-FOHT specification*) and in the interface document
(*Aralia-FOHT interface*, section Ports).

Figures are from run 014, the latest whole run (``make signoff`` in a clean
clone, with every stage matching commit 54d5cce), taken from its final
database (``build/flow/6_final.odb``) and the reports of the run's build, and
recorded in *Run 014: a whole run with the ECO's routed nets frozen*, called the
run record below. Each figure names its run.

Run 014 did not sign off. The sign-off command gave SIGNOFF FAIL on one item,
the electrical check's ``port_buffers``: the ``scan_en`` port drives the SE
pins of six ``ft_out`` scan flops directly, with no buffer between (run record,
section Verdict). Every other check that ran passed. The fix is at placement
(commit b2efc28, which buffers ``scan_en`` and ``test_mode`` too) and has not
yet been through a whole run. Run 009 (``make signoff`` from a clean checkout
of commit c155cdc, SIGNOFF PASS), recorded in *Run 009: make signoff from a
clean checkout, with the ECO's new hold margins*, stays the last run that
signed off.
The release bars on run 014's build gave the same verdicts and did not reach
their last line (run record, section Release bars). Every figure below was found in run 014's files; run 009's
figures stand beside some of them for comparison.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views/`` from the final
database (``build/flow/6_final.odb``) and its parasitics. Run 014's build holds
every file of the table below in that folder. Each mode and corner is written
in its own session, so no view mixes corners. The slow corner reads the kit's
SS libraries and the fast corner its FF libraries. Both read the macro's one
typical Liberty file.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``aralia_foht.lef``
     - abstract with the outline, signal pins, M7 supply straps and
       obstructions, in which the seven clock ports are marked ``USE CLOCK``
   * - ``aralia_foht_slow.lib``, ``aralia_foht_fast.lib``
     - timing model of ``func`` at SS and at FF
   * - ``aralia_foht_shift_slow.lib``, ``aralia_foht_shift_fast.lib``
     - timing model of ``shift`` at SS and at FF
   * - ``aralia_foht_func_slow.sdc``, ``aralia_foht_func_fast.sdc``
     - the ``func`` constraints as read on the final database, clocks
       propagated, one file a corner
   * - ``aralia_foht_shift_slow.sdc``, ``aralia_foht_shift_fast.sdc``
     - the same for ``shift``
   * - ``6_final.v``
     - netlist
   * - ``6_final.spef``
     - parasitics of the final database
   * - ``6_final.gds``
     - layout

Each timing model is a library of its own name holding the cell
``aralia_foht``, with VDD and VSS as ``pg_pin`` groups (``primary_power`` and
``primary_ground``) and a ``voltage_map``. Its arcs include the block's clock
insertion delay. The models and the SDC files are written without the port
driving cells of the block's constraints, because the chip brings its own
drivers. The SDC files name register pins of ``6_final.v`` as reference pins
(see Port budgets), so they go with that netlist and its SPEF.

The GDS holds the 12 macros as empty cells, since the kit's
``fakeregfile_128x64`` is an abstract without layout (``flow/gds.py``). The
netlist is simulated with the project's own macro model,
``sim/fakeregfile_128x64.v``, which the sign-off configuration also names.

``make check-views`` holds the views against the final database: the
outline, the name, direction and shape of every pin and its place on the die
edge, the clock ports, the supplies, the pins and clocks of each timing model,
the setup and hold arcs of each data input, the fast models against the slow
ones, and the netlist's ports. Its self-test then plants eight known defects in
copies of the views and fails unless each is caught.

Run 014 wrote the views above, the ``shift`` models and the ``pg_pin``
supplies included, and ``make signoff`` ran ``make check-views`` on them after
the sign-off command. The check passed all 40 of its items, with none failing
(``runs/014/check_views.rpt``):

- the abstract: its name and size (136.62 x 163.35 um, as the die), 2,799
  signal pins as in the layout, their directions and shapes, ``USE CLOCK`` on
  the seven clock ports, every pin on the die edge, and the supplies (VDD 12
  shapes, VSS 13, as in the layout);
- each of the four timing models: the cell, VDD and VSS as ``pg_pin`` groups
  with a ``voltage_map`` (VDD 0.63 V in the slow models, 0.77 V in the fast
  ones) and no plain supply pins, 2,799 signal pins, their directions, the
  clock pins (the six functional clocks in ``func``, ``scan_clk`` in
  ``shift``), setup and hold arcs on each data input (1,324 inputs in
  ``func``, 1,325 in ``shift``; the reset pins have setup arcs only, and the
  other mode's clock ports and the ports that case analysis holds have none),
  and a clock-to-output arc on every output;
- the fast models against the slow ones: 1,466 clock tree and clock-to-output
  arcs in ``func`` and 1,461 in ``shift``, none of them slower in the fast
  model;
- the netlist's 2,799 port bits against the layout.

Its self-test found no failing item in the views as written and caught each
of the eight planted defects (``runs/014/check_views_selftest.rpt``): a pin
moved in the abstract, a pin dropped from the abstract, a fast model with the
slow delays, a netlist port missing, VDD and VSS as plain input pins, a data
input without its hold arc, ``scan_clk`` not a clock in ``shift``, and a line
that the parser cannot read.

Run 009 wrote its views with the ``flow/views.tcl`` of commit c155cdc, which
made the ``func`` models only, with VDD and VSS as plain input pins. Its
``make check-views`` passed 21 items and its self-test caught four defects
(``runs/009/check_views.rpt``).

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

Cells, taps and macros fill 60.96% of the core in run 014
(``runs/014/cell_share.rpt``; 61.04% in run 009).

Every signal pin is a rectangle on the die edge, 0.192 um deep and 0.024 um
wide, on M4 at the west and east edges and on M5 at the north and south edges.
``flow/floorplan.tcl`` spreads each group evenly over its span and puts each
pin on a routing track of its layer (0.048 um pitch, 0.012 um offset). The
abstract has 2,799 signal pins. Positions and pitches below are those of run
014's abstract (``build/flow/views/aralia_foht.lef``).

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
     - ``ft_out[i]`` is placed at the x of ``ft_in[i]``. ``scan_clk``,
       ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[25]`` and
       ``scan_out[0]`` to ``scan_out[25]`` follow in free slots from
       x = 77.68 to 118.86 um.
     - 0.192 um under the feed-through, about 0.76 um between scan pins

The transmit bus passes straight through the block. ``ft_out[i]`` stands
exactly south of ``ft_in[i]``, at the same x, for every bit, so the chip can
run the bus across the block in bit order. ``make check-floorplan`` fails when
a pair is apart. ``ft_out`` is ``ft_in`` two ``clk_core`` cycles later, and a
core reset does not stop it (specification, section Feed-through).

Blockages and routing layers
----------------------------

The block's signals route on M2 to M7, and no signal or clock net lies above
M7 (the routing top layer of the block's limits). The abstract obstructs M1 to
M7 and the threshold-voltage implant layers over the whole outline, so the
chip can cross the block on M8 and above only.

Inside, each macro blocks M1 to M4 and has a keep-out of 1.0 um on every side,
in which no standard cell or tap is placed. The macros stand in one column
from x = 47.03 to 80.77 um, three to a member, as placed in run 014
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
     - Hold uncertainty
     - Mode
   * - ``clk_rx0`` to ``clk_rx3``
     - member K's CDR
     - 698.75 MHz, +-20 ppm
     - 1,431 ps
     - 43.0 ps
     - 8 ps
     - ``func``
   * - ``clk_core``
     - chip PLL
     - 1.0625 GHz
     - 941 ps
     - 28.3 ps
     - 8 ps
     - ``func``
   * - ``clk_mgmt``
     - management
     - 250 MHz
     - 4,000 ps
     - 120 ps
     - 8 ps
     - ``func``
   * - ``scan_clk``
     - tester
     - 100 MHz
     - 10,000 ps
     - 300 ps
     - 8 ps
     - ``shift``

The member period is that of 698.75 MHz at +20 ppm. Setup uncertainty is 3%
of each period, and the chip's jitter at each clock port must fit within the
uncertainty given. Every clock is defined with a 50% duty cycle. The five
functional clocks are asynchronous to each other, and the block relies on no
phase relation between them. Each functional clock port drives a clock mux
that passes ``scan_clk`` when ``test_mode`` is 1, so insertion delay counts
from the port through the mux.

Clock trees
~~~~~~~~~~~

Run 014's clock report (``runs/014/clock_report.rpt``) gives the late
arrivals at SS, with the 5% late derate, from each clock port to every
register and macro clock pin, on the final database and SPEF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Clock pins (macros)
     - Buffers
     - Insertion (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``clk_core``
     - 3,881 (12)
     - 247
     - 249.4 to 308.0
     - 268.9
     - 58.6
   * - ``clk_rx0``
     - 1,606 (3)
     - 88
     - 172.6 to 207.1
     - 183.5
     - 34.5
   * - ``clk_rx1``
     - 1,606 (3)
     - 85
     - 170.4 to 197.7
     - 181.0
     - 27.3
   * - ``clk_rx2``
     - 1,606 (3)
     - 85
     - 170.4 to 199.5
     - 181.2
     - 29.1
   * - ``clk_rx3``
     - 1,606 (3)
     - 104
     - 194.5 to 233.6
     - 208.7
     - 39.2
   * - ``clk_mgmt``
     - 618 (0)
     - 43
     - 191.9 to 202.6
     - 197.2
     - 10.7

The limits are 80 ps of skew in every tree and 350 ps of insertion for
``clk_core`` and each member clock. ``clk_mgmt`` has no insertion limit.
Clock pin slew at TT is at most 54.0 ps against a limit of 60 ps in run 014
(the sign-off command's clocks check; run record, section Verdict). The clock
report covers SS only.

Run 014's clock report of the tree stage's database (``build/flow/4_cts.odb``,
with parasitics estimated from placement; ``runs/014/clock_report_cts.rpt``)
gave ``clk_core`` 266.0 to 323.0 ps and 57.0 ps of skew, the member clocks at
most 233.6 ps and 33.0 ps, and ``clk_mgmt`` 205.8 ps and 7.9 ps. On the
final database and SPEF the core tree's skew is 58.6 ps (table above).

In ``shift`` the scan clock reaches every register through the six muxes.
In run 014 the tree stage's ``shift`` session sized the scan clock's delay
chains, on parasitics estimated from placement, so that each tree's mean
arrival meets the core tree's. After it the mean over all registers was
322.7 ps at FF and 501.5 ps at SS, and every tree was within 10.7 ps of it
(``build/flow/4_cts_shift.log``). On the final database the sign-off command
found the mean arrival of ``scan_clk`` over its registers at 330.8 ps at FF,
391.4 ps at TT and 507.0 ps at SS. No clock report of ``shift`` was made
on the final database.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Maximum delay
   * - ``rxK_data``
     - ``func``
     - ``clk_rxK``
     - input 644 ps (45%)
   * - ``grp_data``, ``grp_marker``, ``grp_valid``
     - ``func``
     - ``clk_core``
     - output 376 ps (40%)
   * - ``txf_*``
     - ``func``
     - ``clk_core``
     - output 518 ps (55%)
   * - ``tod``, ``ft_in``
     - ``func``
     - ``clk_core``
     - input 470 ps
   * - ``ft_out``
     - ``func``
     - ``clk_core``
     - output 470 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``func``
     - ``clk_mgmt``
     - input 1,600 ps (40%)
   * - ``reg_ack``, ``reg_rdata``
     - ``func``
     - ``clk_mgmt``
     - output 1,600 ps (40%)
   * - ``scan_in``, ``scan_out``
     - ``func``
     - the chain's own clock
     - 40% of that clock's period
   * - every data port, ``scan_en`` included
     - ``shift``
     - ``scan_clk``
     - input and output 4,000 ps (40%)
   * - ``rst_*``
     - both
     - the domain's clock, ``scan_clk`` in ``shift``
     - none, but at most 600 ps from the pin to the synchronizer's first
       stage

Every port delay counts from the mean clock arrival at the block's registers,
not from the clock port (specification, section Timing budgets). The
constraints take it from ``at_mean_arrival`` in the sign-off command's SDC
file (``/opt/signoff/sdc.tcl``). Once the tree is built, that procedure returns
``-clock CLOCK -reference_pin PIN``, in which PIN is the clock pin of the
register whose arrival, midway between early and late, lies nearest the mean
over the clock's registers at every corner of the session. Macros and clock
gates are left out of the mean. Before the tree it returns ``-clock CLOCK``
alone. The SDC files of the views are written one corner a session, so each
names its own reference register. In run 014's ``func`` files ``clk_core``
counts from ``capture[61]`` at the slow corner and from
``u_feedthrough.first_stage[486]`` at the fast corner. In its ``shift`` files
``scan_clk`` counts from ``ft_out[75]`` at the slow corner and from
``g_member[1].u_rx_framer.offset_compare[5].counts[5]`` at the fast corner.

An input delay is therefore the time from the clock's arrival at the
reference register to the data's arrival at the port. An output delay is the
time left after the port, up to the same arrival one period later. A chip that
balances its own registers against the block's registers, with the block's
mean insertion delay counted as part of its tree, sees the budgets as written.
A chip that balances its tree to the block's clock port gains that delay on
every input path and loses it on every output path. In run 014 the mean late
arrival at SS was 268.9 ps for ``clk_core``, 181.0 to 208.7 ps for the member
clocks and 197.2 ps for ``clk_mgmt`` (``runs/014/clock_report.rpt``). Every
minimum delay is 0 against the same arrival, so the chip must hold an input
until the clock edge has reached the block's registers, and an output does not
change before that arrival.

The clock arrival at every register on a port path is held within 5% of the
period of the mean at every corner, so the reference register stands for all
of them.

.. list-table:: Port register spread in run 014 (sign-off command, clocks check)
   :header-rows: 1

   * - Clock
     - Spread
     - Limit
   * - ``clk_core``
     - 35.2 ps at SS, 36.2 ps at TT, 38.0 ps at FF
     - 47.05 ps
   * - ``clk_rx0`` to ``clk_rx3``
     - at most 12.6 ps (``clk_rx2`` at FF)
     - 71.55 ps
   * - ``clk_mgmt``
     - 4.9 ps at SS, 4.8 ps at TT, 5.0 ps at FF
     - 200 ps
   * - ``scan_clk``
     - 50.8 ps at SS, 34.8 ps at TT, 29.3 ps at FF
     - 500 ps

The reset pins have no budget of their own. The constraints give each a zero
input delay against its domain's clock, bound the path from the pin to the
first stage of its synchronizers to 600 ps without clock latency, and drop its
hold check, so the chip can assert and release a reset at any time relative to
the clocks.

Timing at sign-off
~~~~~~~~~~~~~~~~~~

The sign-off command timed both modes of run 014 on extracted parasitics with
5% on-chip variation on cells and nets and 10% on the macros (its slack check;
run record, section Verdict).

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
     - +51.3 ps
     - +182.9 ps
     - +255.2 ps
     - +22.9 ps
     - +9.4 ps
     - +3.2 ps
   * - ``shift``
     - +373.7 ps
     - +444.1 ps
     - +482.8 ps
     - +11.0 ps
     - +9.4 ps
     - +3.2 ps

``func`` setup is worst at every corner on a port path of the feed-through,
from ``ft_in[29]`` to its first-stage register. Hold is worst at TT and FF, in
both modes, on a scan path inside the feed-through's output registers, from
the ``ft_out[212]`` register to the SI pin of the ``ft_out[213]`` register, and
so is ``func`` hold at SS. ``shift`` hold at SS is worst from ``scan_in[10]``
to the SI pin of ``g_member[2].u_rx_framer.delay_1[3]``, and ``shift`` setup
from ``rst_rx3_n`` to ``u_mgmt_pin_sync.stage1[3]``. The worst slew is
0.282 ns at SS, at the D pin of the ``ft_out[223]`` register, against a limit
of 0.32 ns. In run 009, the last signed-off run, ``func`` setup at SS
was +53.2 ps and hold at FF +6.6 ps in ``func`` and +6.4 ps in ``shift``.

Resets
------

Each of the six reset pins is active low, asynchronous at the pin, and belongs
to one domain. The domain synchronizes its pin in two flops and resets its
logic synchronously, so a reset acts only while the domain's clock runs. The
specification (section Resets, table Each reset alone) states what each reset
does in its own domain and in the others. The chip's reset control needs the
figures below.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Shortest low pulse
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
which no scan flop samples while ``scan_en`` is 1, so their level does not
disturb a shift. The shift simulation holds every reset pin low.

Scan
----

The block has full scan with mux-D scan flops (``SDFH``), stitched after
placement. Each chain stays inside one clock domain, and none ends on a
synchronizer's first stage (specification, section Scan and clock gating).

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
     - shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static, selects ``scan_clk`` at the six clock muxes
   * - ``scan_in``
     - in
     - 26
     - chain inputs
   * - ``scan_out``
     - out
     - 26
     - chain outputs

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Registers are clocked by
   * - ``func``
     - 0
     - 0
     - their functional clocks, and ``scan_clk`` reaches no register
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``, with every clock gate open

Capture, with the functional clocks or with ``scan_clk`` while ``scan_en`` is
0, is not a mode of this block and is not part of its sign-off. In ``func``
each ``scan_out`` is driven by its chain's last flop and toggles with that
register's function.

.. list-table:: Chains
   :header-rows: 1

   * - ``scan_in``, ``scan_out``
     - Domain
     - Chains
     - Flops per chain
   * - 0 to 3
     - ``clk_rx0``
     - 4
     - 400, 401, 401, 401
   * - 4 to 7
     - ``clk_rx1``
     - 4
     - 400, 401, 401, 401
   * - 8 to 11
     - ``clk_rx2``
     - 4
     - 400, 401, 401, 401
   * - 12 to 15
     - ``clk_rx3``
     - 4
     - 400, 401, 401, 401
   * - 16 to 23
     - ``clk_core``
     - 8
     - 483, 484, 483, 484, 484, 483, 484, 484
   * - 24 to 25
     - ``clk_mgmt``
     - 2
     - 309, 309

The lengths, 10,899 flops in all, are those of run 014's stitch report
(``build/flow/3_place_scan.rpt``). Every ``SDFH`` has only a QN output, so a
chain of odd length returns its input inverted. The shift simulation of the
final netlist (``make scan-shift``) shifts at 100 MHz and measured every chain
at its reported length with no mismatch in run 014
(``build/flow/sim/scan_shift/scan_shift.log``: ``SCAN SHIFT PASS: 26
chains``).

In run 014 the ``scan_en`` port drives two slew buffers and, directly, the SE
pins of six ``ft_out`` scan flops, so that the sign-off command's electrical
check fails on ``port_buffers`` (run record, section Verdict). The placement
stage's port buffering passed over the port because ``func`` holds it at 0 by
case analysis. With the placement fix (commit b2efc28) the port drives one
buffer, which the tree stage upsizes to ``BUFx12``; this comes from the
stages up to the tree stage on run 014's floorplan, not from a whole run.

In ``shift`` every data port has 4,000 ps against the mean arrival of
``scan_clk`` (see Port budgets). The shift constraints drop the hold check from
registers to scan flops' D pins, because no scan flop samples D while
``scan_en`` is 1 (``make d-unsampled`` proves it from the kit's Liberty).

A chip that times the flat netlist in ``shift`` with OpenSTA and the kit's
Liberty must hold ``scan_en`` at 1 on the scan flops' SE pins, as the present
shift constraints do, and not on the port. The kit's clock gate has a rising
clock arc without a condition beside falling arcs conditioned on SE, and
OpenSTA drops that rising arc once a constant makes the condition true. A
constant on the port therefore leaves the 1,633 registers behind clock gates
without a rising scan clock edge (README, section Status). Run 014's shift
constraints hold the 10,899 SE pins, and so do its shift SDC files
(``aralia_foht_shift_slow.sdc`` and ``aralia_foht_shift_fast.sdc``), which
hold ``test_mode`` at the port and no constant on ``scan_en``. Run 009's
constraints still held the port, and so did its shift SDC files. The sign-off
command reaches those registers through its own copies of the kit's Liberty,
whose gate arcs carry no condition.

Power
-----

The block's supply pins are its M7 straps, which run north to south over the
core height (y = 2.151 to 161.199 um). Each rail has a strap every 10.8 um,
and each VDD strap stands 5.4 um east of a VSS strap (``flow/grid.tcl``).

.. list-table::
   :header-rows: 1

   * - Rail
     - Straps
     - Centres, x (um)
     - Width
     - Pitch
   * - VSS
     - 13
     - 4.052 to 133.652
     - 0.544 um
     - 10.8 um
   * - VDD
     - 12
     - 9.452 to 128.252
     - 0.544 um
     - 10.8 um

Below M7 the block's grid has M6 straps (0.576 um wide, 5.4 um pitch), M5
straps (0.12 um wide, 2.7 um pitch, also over the macros to reach their M4
supply pins) and M1 rails with M2 followpins.

The chip's grid must join the M7 straps where the IR analysis fed them.
``scripts/power_sources.tcl`` takes the chip's M8 straps to run east to west,
one strap of each rail every 21.6 um with the two rails 10.8 um apart, and
writes a feed point at every crossing of a rail's M8 strap with its own M7
straps into ``signoff/power_sources.toml``.

.. list-table::
   :header-rows: 1

   * - Rail
     - M8 strap centres, y (um)
     - Feed points
   * - VDD
     - 5.4 + 21.6 n, n = 0 to 7
     - 96
   * - VSS
     - 16.2 + 21.6 n, n = 0 to 6
     - 91

A chip grid that joins the straps less densely, or at other places, changes
the block's drop, which must then be analyzed again with those points.

The static drop of run 014 was found by the sign-off command's ir check at
the power of the bench workload at TT, 134.7 mW with 3 mW added for each macro
(its power check; run record, section Verdict), with ideal supplies at the
feed points above. The worst drop is 12.4 mV on VDD at ``u_sram_m3_l2`` and
12.9 mV on VSS at ``u_sram_m1_l2``. Run 009 gave the same two percentages at
134.80 mW.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop, run 014
     - Limit
     - Left for the chip's grid
   * - VDD
     - 1.77% (estimate)
     - 2%
     - 0.23%
   * - VSS
     - 1.85% (estimate)
     - 2%
     - 0.15%

The drops of the chip's grid and the block's grid add. If the 2% limit is to
hold from the chip's supply to the block's cells, the chip's grid down to the
feed points may drop at most 0.23% of the supply on VDD and 0.15% on VSS. A
larger share for the chip needs a lower limit for the block and a new run.

Gray bus report
---------------

The eight Gray pointer buses between the member domains and the core are
inside the block, but their report is part of the hand-off.
``runs/014/gray_report.rpt`` is run 014's report of every bus, on the final
database and SPEF at SS with 5% derates (run 009's is
``runs/009/gray_report.rpt``). It gives the launch and capture
clocks, the worst delay of any bit from the launch register's clock pin to the
first synchronizer stage (without clock latency, as ``set_max_delay
-ignore_clock_latency`` times it) and the bit skew, which is the spread of the
bits' arrivals counted from the launch clock edge at the port with capture
latency left out. The limits are 600 ps and 250 ps. ``make gray-report
DB=build/flow/6_final.odb SPEF=build/flow/6_final.spef`` writes it again into
``build/reports/gray_report.rpt``.

.. list-table::
   :header-rows: 1

   * - Bus
     - Launch
     - Capture
     - Worst delay
     - Bit skew
   * - write pointer 0
     - ``clk_rx0``
     - ``clk_core``
     - 91.8 ps
     - 25.1 ps
   * - write pointer 1
     - ``clk_rx1``
     - ``clk_core``
     - 86.2 ps
     - 19.4 ps
   * - write pointer 2
     - ``clk_rx2``
     - ``clk_core``
     - 94.1 ps
     - 24.4 ps
   * - write pointer 3
     - ``clk_rx3``
     - ``clk_core``
     - 125.4 ps
     - 54.9 ps
   * - read pointer 0
     - ``clk_core``
     - ``clk_rx0``
     - 113.1 ps
     - 38.4 ps
   * - read pointer 1
     - ``clk_core``
     - ``clk_rx1``
     - 113.4 ps
     - 30.5 ps
   * - read pointer 2
     - ``clk_core``
     - ``clk_rx2``
     - 111.1 ps
     - 37.8 ps
   * - read pointer 3
     - ``clk_core``
     - ``clk_rx3``
     - 110.5 ps
     - 24.7 ps

All eight buses are within both limits in run 014. The worst is write
pointer 3, at 125.4 ps and 54.9 ps (run 009: 119.8 ps and 49.2 ps).

Estimates
---------

The kit's ``fakeregfile_128x64`` has one timing view, typical (218 ps clock to
output), and an abstract without layout. These figures rest on them and are
estimates:

- The timing of every path into or out of a macro, at SS and FF alike, uses
  the typical view with a 10% derate. This covers the lockstep read loop, the
  write registers and the read capture.
- The clock trees of ``clk_core`` and the member clocks include the macros'
  clock pins, taken from the same view.
- In the power (134.7 mW in run 014) and the IR drops (1.77% and 1.85%) the
  macros' power comes from the typical view, with 3 mW added to each.
- DRC and LVS see the macros only as their abstract, since the GDS holds them
  as empty cells, so they say nothing of the macros' own layout.

Not run, or run in part, by run 014's sign-off command (its report in the
run's build):

- The DRC deck ran on 48 of the die's 238 windows, and 34,716 markers in 16
  rules that stock blocks break too were not judged.
- The kit has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
- The routing check held the nets with a non-default rule, the clock roots
  among them, to the LEF's spacing and not to their rule's.
- The kit has no antenna rules, so no antenna check ran.

Known weaknesses
----------------

These come from the README (section Status), the run record (sections The
ECO on the final route and Verdict) and run 014's build.

- Run 014 is not signed off: the ``scan_en`` port drives six scan flops' SE
  pins with no buffer between (see Scan). The placement fix (b2efc28) has not
  been through a whole run, nor have the release bars on such a run.
- Hold at FF is +3.2 ps in both modes in run 014, on the path from the
  ``ft_out[212]`` register to the ``ft_out[213]`` register's SI pin. The ECO
  repairs hold on the routed parasitics to 3 ps, and its func round then lays
  only the nets of the cells that it changed and the signal nets whose M1 or
  M2 wires cross those cells (309 nets in run 014), with every other routed
  net frozen. Run 009, with the older ECO, kept +6.4 ps in ``shift`` and
  +6.6 ps in ``func`` at FF.
- The tree stage repairs ``shift`` hold on parasitics estimated from
  placement, which undercount long port wires. In run 014 its ``shift``
  session changed 3,124 cells (``build/flow/4_cts_shift.log``), and on the
  routed parasitics ``scan_clk`` hold was still -11.8 ps at FF and -16.7 ps
  at SS, with seven endpoints failing, until the ECO's shift round added 60
  hold buffers (run record, section The ECO on the final route).
- The shift hold buffers also delay the paths they sit on in ``func``.
  ``func`` setup at SS is +51.3 ps in run 014, on a feed-through input's path
  (+53.2 ps in run 009).
- The members' scan paths scale from FF to SS unlike the core's. After the
  tree stage's balance in run 014 the member trees were 14.5 to 17.3 ps early
  at FF and 12.7 to 16.0 ps late at SS against its target, the core tree's
  mean (332.4 ps at FF, 493.6 ps at SS; ``build/flow/4_cts_shift.log``).
