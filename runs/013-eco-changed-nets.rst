Run 013: the ECO's func round on run 012's route, changed nets only
===================================================================

How the run was made
--------------------

A clone of the repository at commit 17745a1, placed beside the project,
with run 012's build folder copied in: ``make final-timing THREADS=8``. The
flow's inputs differ from run 012's in ``flow/eco.tcl`` alone, so make ran
the tree stage's shift session again, whose ``4_cts.odb`` came out byte for
byte as run 012's (SHA-256 046b00cf...), kept run 012's route, and ran both
ECO rounds again. The shift round gave run 012's 60 cells. The func round
gave its 10 cells and 137 nets without wires, and this time took no other
net's wires.

Detailed route
--------------

.. code-block:: text

   try 1: pin access 7.4 min; iteration 0 273 violations, iteration 1 87, then in iteration 2:
   [ERROR DRT-1231] Pin g_member\[3\].u_rx_framer.delay_1\[156\]$_DFF_P_/SE does not have access point
   eco: wires of 4 nets destroyed for another try

Without the neighbours' wires taken off, the router started from 273
violations against run 012's 2,888, and still stopped on the same pin at the
same iteration. The pin belongs to a scan flop at x = 4.9 um in member 3's
framer, near the west edge, on a 13-pin scan enable net (``net5449``).
Which ECO cells, if any, lie next to it was not checked. Stopping on the
same pin in the same iteration, with a tenth of the violations to mend,
fits the cause named in run 012 (the repair reaching a routed net whose
pins have no access points) rather than the number of wires that the round
removes.

The second try, with that cell's four signal nets freed, passed the third
iteration, went from 356 violations to 166 and 79, and stayed at 79 until
its 64th iteration:

.. code-block:: text

   eco: detailed route try 2 left 79 violations on 22 signal nets
   70 Metal Spacing   5 Short   3 Lef58CutSpacingTable   1 Lef58EolKeepOut
   nets in them: VSS 31, VDD 28, clknet_0_* roots of six trees 4 or 5 each, then single signal nets

Most of the 79 are on M1 and M2 between a clock tree's root net and a supply
rail, spread over the die, and the same class was in run 012's 234 (for
example ``core_clk_regs`` against VDD at (68.03, 81.82) um beside
``u_sram_m1_l1``, in both runs). The round keeps every clock net's wires,
the main route had reported none of these, and no ECO cell was placed on a
root net, so these look like violations that the router finds on reading
the routed clock roots back, not ones that the ECO makes. That was not
proved in this run.

After the second try the round took the wires off all 65,529 signal nets
and began routing the block again from its guides. The run was stopped
about 20 minutes later, with the rest of this session's work to land, so that
route's result is not known.

What it decided
---------------

- Laying only the changed nets cuts the router's work by a factor of ten
  but does not avoid DRT-1231. The retry with the named cell's nets freed
  passed that point.
- The violations that neither try mended involve the clock roots' wires,
  which the round never frees. Whether the routed database already holds
  them when read back (a DRC check of ``5_route.odb``) decides whether the
  round must free the clock roots as well, or whether the whole route from
  the guides can end clean. That is the next step, ahead of another whole
  run.

A ``drt::check_drc`` of run 012's ``5_route.odb``, read back, was started
beside that route and had not finished after 18 minutes, so it decided
nothing.

Not run: the whole route from the guides to its end, fill, GDS, views,
the sign-off command and the project's own checks on this build.
