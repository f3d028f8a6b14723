Run 011: shift repair at the tree stage, ECO on the final route
================================================================

How the run was made
--------------------

A clone of the repository in a folder of its own, with an empty build
folder, ``make final-timing THREADS=8``. Synthesis to placement ran at
commit f9c3b99, the tree stage's shift session at 905dd34 (after two
failed starts, below), routing at 905dd34 and the ECO's shift round at
5d92068. The ECO's func round stopped in detailed routing and was run again
by hand (the Makefile's command line) at 745481b. No sign-off command was
run on this build. It decided the changes listed at the end.

Floorplan and placement
-----------------------

With the outline now fixed in the settings, ``2_floorplan.odb`` and
``3_place.odb`` came out identical to run 009's, byte for byte.

Tree stage
----------

``flow/cts.tcl`` gave run 009's trees and func repair (7,163 hold
buffers). The new shift session (``flow/eco.tcl`` on placement parasitics)
first stopped with EST-0104 in the hold repair: ``replace_cell`` in the
scan balance left the sized cells' nets without parasitics, so every tree
read about 50 ps early and the balance worked on false arrivals. The
balance now estimates those nets again and invalidates arrivals after each
size (``sta::delays_invalid`` took 10.6 s a size, ``sta::arrivals_invalid``
0.5 s, with the same arrival).

.. code-block:: text

   scan balance before: mean over all registers 343.7 ps FF, 540.2 ps SS; worst tree 46.6 ps from it
   scan balance after: mean over all registers 322.7 ps FF, 501.5 ps SS; worst tree 10.7 ps from it
   eco: 1325 data inputs against u_reg_port.avail[1]$_SDFFE_PP0P_/CLK, repaired with 10 ps more
   [INFO RSZ-0046] Found 3835 endpoints with hold violations.
   eco: 6269 cells new, changed or removed, on 12214 nets

The member trees end 14 to 17 ps early at FF and 13 to 18 ps late at SS,
since their delay chains scale more from FF to SS than the core's path.

With the scan enable held on the scan flops' SE pins, the kit's own
Liberty reached all 10,911 registers on the rising scan clock edge.

Routing
-------

.. code-block:: text

   clock       setup_wns    setup_tns  failing  hold_wns_ss  hold_wns_ff  failing
   clk_core        -44.6       -201.1       10         36.1         -0.8        1

   clock        sinks    min_ps    max_ps   mean_ps   skew_ps
   clk_core      3881     250.1     344.0     270.3      93.9

Detailed routing took 79.5 minutes to 0 violations. Func setup missed on
ten feed-through inputs: ``ft_in[33]`` reached its first stage through
nine hold buffers, seven of them from the tree stage's shift repair
(BUFx2_ASAP7_75t_R, about 15 ps each at FF and 43 to 54 ps at SS). On
placement parasitics the same paths had +22.1 ps. The shift repair buys
hold at FF with stages that are three times slower at SS, and nothing in
the shift session limits a data input's path to what func allows. The core
tree's skew rose from 57.0 ps at the tree stage to 104.3 ps at global route
and 93.9 ps after detailed routing (run 009: 65.1 and 61.0), over the 80 ps
limit, on a block with 6,300 more cells than run 009 had at that point.

A limit on the data inputs' func path during the shift repair (a
``set_max_delay`` per group of inputs) was tried on the tree stage: it left
the feed-through inputs' func setup on placement parasitics at +9.0 ps,
against +22.1 ps without it (that trial also carried the reference
correction below), so it was taken out again.

Movement from the tree stage to the route
-----------------------------------------

``scripts/endpoint_slacks.tcl`` on ``4_cts.odb`` (placement parasitics)
and on ``5_route.odb`` with its SPEF, both modes, and
``scripts/slack_movement.py`` over the endpoints under 40 ps:

.. code-block:: text

   shift, port paths:     1155 endpoints; worst -44.8 ps, 10th percentile -10.4 ps, median +0.8 ps
   shift, register paths: 11465 endpoints; worst -18.2 ps, 10th percentile -2.9 ps, median -0.2 ps
   func, register paths:  16532 endpoints; worst -26.1 ps, 10th percentile -2.9 ps, median -0.2 ps

The worst port path is ``scan_in[10]`` to member 2's first chain flop,
whose long wire the placement estimate undercounts. The tree stage now
repairs shift hold to those 10th percentiles (5 ps, and 15 ps on the data
inputs), and the routed round mends the tail.

The tree stage's shift session was run again at 558f9ea on the same
``4_cts_func.odb`` (in another folder), with those margins and the
reference correction below (+4.2 ps):

.. code-block:: text

   [INFO RSZ-0046] Found 1365 endpoints with hold violations.
   eco: 3124 cells new, changed or removed, on 6170 nets

and func timing on its placement parasitics gave the feed-through inputs
+86.2 ps of setup at SS (+22.1 ps after the 15 and 25 ps repair), and
``clk_core`` +77.4 ps, as before any shift repair. It was not routed.

The data inputs' reference register
-----------------------------------

The shift constraints take as reference the register nearest the mean
arrival at every corner of the session. The sign-off command's hold
session has FF alone, and so a register nearest the FF mean. After the
tree-stage repair (data inputs to 25 ps against ``u_reg_port.avail[1]``),
a new two-corner session on the same database chose
``g_member[3].u_rx_framer.rot_data[141]`` and read the data inputs' worst
at +11.5 ps, while an FF-only session read them within 3 ps of that. The
repair now adds, to the data inputs' margin, how much later its reference
arrives at FF than the register nearest the FF mean (+4.2 ps on the tree
stage's database, -3.7 ps on the routed one).

ECO on the final route
----------------------

Shift round (routed parasitics, 3 ps):

.. code-block:: text

   before  scan_clk  hold_wns_ss -6.4  hold_wns_ff -11.6  failing 8
   after   scan_clk  hold_wns_ss 21.5  hold_wns_ff   3.1  failing 0
   eco: 37 cells new, changed or removed, on 74 nets

Func round: two slew buffers and two hold buffers, 82 nets without wires.
The first detailed route kept every other net's wires and stopped after
pin access and one iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin grp_data\[482\]$_SDFF_PP0_/SI does not have access point

It is the pin that stopped run 006's ECO. The router computes access points
only for the pins of nets without wires, around the wires already laid, and
found none for that SI pin, whose net a hold buffer had split. The round
now also removes the wires of every signal net of a cell within a micron
of a pin to be routed (clock nets keep theirs), and tees the router's log
to a file, from which a pin still without an access point is read for a
second try (the Tcl error carried only ``DRT-1231``).

The second try, with the wires of 1,456 nets removed, was started by hand
(the Makefile's command line) at 745481b. After 18 minutes it stood at 70%
of its first iteration with 611 violations, when the machine that ran it was
shut down. Its outcome is not known, and the build folder was lost with the
machine, so the round's runtime, its final cell count and its after figures
were not measured. The round stays to be proven in the next whole run.

Cells by stage
--------------

Not counted: ``make cell-counts`` had not run on this build before it was
lost. The tree stage's figures above (6,269 and 3,124 cells changed) are the
only counts that this run gives.

What it decided
---------------

- The shift session at the tree stage is kept, with its margins cut to
  5 ps and 15 ps from the measured movement.
- The stale-parasitics fix in the scan balance, and the reference
  correction, are kept.
- The ECO's func round removes neighbours' wires around the pins that it
  routes.
- Open: func setup on the data inputs against shift hold at FF, and the
  core tree's skew after routing, both for the next whole run.

Not run: the ECO's func round to its end, fill, GDS, views, the sign-off
command and the project's own checks on this build.
