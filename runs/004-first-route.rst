Run 004: clock trees, routing and GDS
=====================================

The flow ran from synthesis to GDS and the hand-off views on commit bd991b3's
RTL with the registered fill check (``make cts route finish gds views
BUILD=build/backend THREADS=6``). The placement matched run 003b
(clk_core +152.8 ps).

Clock trees
-----------

The first tree kept each clock mux where placement had left it, near the
middle of its domain. The core mux sat 52 um from its port, and its weak
driver on that wire cost about 150 ps of insertion. The script now moves
every mux next to its port and fixes it there, adds a BUFx24 SLVT after each
mux for the trunk, and builds the trees from BUFx4 to BUFx16f SLVT with clock
wire RC taken on M5. Smaller sink clusters, BUFx24 in the tree and clock net
repair with a 40 um limit were each tried and each made the core tree worse.
The SRAM clock pins leave their nets before the tree and join the nearest
leaf of their own register tree afterwards.

.. list-table:: Trees after routing, latest arrival at SS from the port through the mux (ps)
   :header-rows: 1

   * - Clock
     - Insertion
     - Skew
     - SRAM pins
   * - clk_rx0
     - 177 to 208
     - 30.4
     - 196 to 208
   * - clk_rx1
     - 176 to 201
     - 25.7
     - 189 to 196
   * - clk_rx2
     - 176 to 203
     - 26.8
     - 193 to 195
   * - clk_rx3
     - 200 to 234
     - 34.0
     - 213 to 229
   * - clk_core
     - 270 to 350.8
     - 80.5
     - 283 to 323
   * - clk_mgmt
     - 194 to 204
     - 10.4
     -

The core tree misses both limits, by 0.8 ps of insertion and 0.5 ps of skew.
It was 359 ps and 68 ps after the tree and 375 ps and 75 ps at global route.
Its 3,881 sinks span the whole die, since the feed-through's stages sit along
the north and south edges, and its port is at the north-east corner.

Routing
-------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14598.
   [INFO DRT-0199]   Number of violations = 1351.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Global routing had no overflow and used 26.5% of the resources. M6 over the
SRAM column carried 20 to 35% of its 525 tracks. ``check_antennas`` found
nothing; the kit's LEF has no antenna rules, so that check is empty. Detailed
routing took 42 minutes and 22 GB on six threads, for 439,651 um of wire and
568,589 vias.

.. list-table:: Timing after routing, extracted parasitics (ps)
   :header-rows: 1

   * - Clock
     - Setup WNS, SS
     - Hold WNS, SS
     - Hold WNS, FF
   * - clk_rx0
     - 360.4
     - 26.4
     - 4.4
   * - clk_rx1
     - 355.5
     - 30.6
     - -1.0
   * - clk_rx2
     - 355.1
     - 27.3
     - 3.1
   * - clk_rx3
     - 363.3
     - 21.4
     - 2.0
   * - clk_core
     - 102.1
     - 14.6
     - -8.4
   * - clk_mgmt
     - 1129.6
     - 33.4
     - 10.0

Open after this run
-------------------

- Hold at FF after routing: 22 feed-through endpoints of clk_core (worst
  -8.4 ps) and one scan input into member 1 (-1.0 ps). No hold repair ran
  after routing; it is the next ECO.
- Shift mode: hold at FF fails at about 1,180 endpoints (worst -55 ps). The
  scan clock arrivals of the six trees were balanced at SS with delay cells,
  which speed up at FF more than the wires do. The SDFH hold check on D also
  applies in shift, so every functional crossing path is checked there.
- Shift mode: the reset pins' 600 ps bound fails by about 225 ps, because the
  input delay taken from the mean clock arrival includes the balanced scan
  clock latency of about 630 ps.
- The core clock tree's insertion and skew, above.
- The full sign-off run on this database (full1) and the Gray, clock and
  cell-share scripts on it are recorded in run 005.
