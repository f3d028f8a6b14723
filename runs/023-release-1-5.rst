Run 023: release 1.5, second build
==================================

Run 023 built release 1.5 (release 1.4 with the ``rx_framer`` mend of the
third-cycle rule for ``rxK_data``) again from RTL, on a new machine whose
build folders were empty, in one clean clone beside the project (its
``build/`` a link to an empty folder, an empty HOME, eight threads). With
the post-route ECO's detailed route now run one try a session, the
post-route ECO routed clean and the hold trim stage passed; the threshold
recovery stage then crashed inside OpenROAD's timer, twice at the same
point. Release 1.5 has no final database yet and is not signed off.

How the run was made
--------------------

- ``make route THREADS=8`` from commit 4b0208f ran synthesis, floorplan,
  placement and the tree stage's func session; it was stopped in the tree
  stage's shift session, and ``make signoff SIGNOFF_FLAGS=--record
  THREADS=8`` then ran from commit dbe3b7f in the same clone (the shift
  session again, and every stage after it), from 10:01 to 13:45 UTC, when
  the threshold recovery stopped the build.
- ``make build/flow/5_recover.odb THREADS=8`` then ran the threshold
  recovery alone again in the same clone, on the same inputs, and
  ``flow/recover.tcl`` ran a third time at one thread in a scratch folder
  on copies of them.
- Nothing else heavy ran beside the build. A trial of ``flow/eco_route.tcl``
  and ``flow/eco_route.sh`` on the flow's sample design (``gcd``, routed by
  the kit's flow scripts in a scratch folder, four threads) ran while the
  block routed: a try of eight listed nets and a whole route were clean,
  and a list naming a net that is not in the block stopped the try with an
  error.

Excerpts of the logs and reports are in ``runs/023/run023.txt``.

What changed since run 022
--------------------------

Commit dbe3b7f:

- The post-route ECO's func round no longer routes in its own session. It
  writes a database whose nets without wires are both rounds' new cells'
  and the routed signal nets whose M1 or M2 wires crossed a new cell, and
  ``flow/eco_route.sh`` runs ``flow/eco_route.tcl`` once for each try, one
  detailed_route a session, with no wire frozen. A try that stops on a pin
  without an access point (DRT-1231) is followed by one from the same
  database with those pins' nets unrouted too; a try that ends with
  violations by one from its own database with the violations' nets
  unrouted; the third try routes every signal net but the clock nets again
  from its guides and the fourth mends what that left. The stage fails
  unless a try ends clean, the router's count of its last iteration
  agrees with its report, and no net is left without wires.
  Reason: in run 022f the second try and the whole route from the guides,
  the second and third detailed_route of one session, both reported 213
  violations with iterations of no seconds from the fourth on, while the
  router's own check (``check_drc``) of the whole route's database, in a
  fresh session, found 5.
- The hold trim stage passes its database and parasitics on unchanged when
  no hold cell qualifies, where it stopped the build in runs 021a and 022f.
- ``flow/eco.tcl`` takes the wire procedures from
  ``scripts/route_freeze.tcl`` instead of a copy of its own.

Results
-------

Synthesis, floorplan, placement, the tree stage and routing gave the same
figures as run 022: routing with 0 violations and no overflow, func setup at
SS +19.0 ps (``clk_core``), func hold at FF +8.2 ps (``clk_rx0``), member
skews 40.7 to 47.8 ps, core 62.4 ps, mgmt 10.5 ps at SS with the macro pins.

.. list-table:: Run 023 after routing
   :header-rows: 1

   * - Stage
     - What it did
     - Timing after it
   * - post-route ECO, shift round
     - 290 endpoints below 9 ps at FF; 510 hold cell swaps in the west strip
       over three rounds, then 29 new cells on 58 nets (as run 022e/f)
     - shift hold at FF +9.0 ps, at SS +24.8 ps
   * - post-route ECO, func round
     - 4 cells new or changed on 6 nets (the slew repair of the feed-through
       net); 64 nets without wires and 64 crossing nets unrouted; the SRAM
       write clock pins named: ``u_sram_m0_l0`` 89.5, ``u_sram_m0_l1`` 90.4,
       ``u_sram_m1_l2`` 76.1 ps at SS
     - (before its route) func setup +18.7 ps, hold at FF +8.9 ps
   * - its detailed route, try 1
     - 128 nets; stopped after 12 minutes on DRT-1231, the SE pin of
       ``g_member[0].u_rx_framer.rot_data[121]``, whose four signal nets
       went into try 2's list
     -
   * - its detailed route, try 2
     - 132 nets; violations 452, 103, 82, 9, 9, 0 over six iterations,
       42 minutes of routing; clean
     - func setup at SS +19.0 ps, hold at FF +8.9 ps (``clk_rx3``)
   * - hold trim
     - 50 hold cells out, their nets routed again with every other net
       frozen: 0 violations after 35 minutes
     - func setup at SS +78.2 ps, hold at FF +8.9 ps
   * - threshold recovery
     - 4,756 cells SL to L and 7,971 cells L to R, 3 swaps undone for the
       slew at their loads; then the process stopped (below)
     - none written

The threshold recovery's crash
------------------------------

Both runs of ``flow/recover.tcl`` stopped at the same point: after the
second flavor step's slew undo, in the first ``find_timing_paths`` of the
round that undoes swaps on paths below their floor. The first run ended on
signal 11; the second on an assertion in OpenROAD's timer
(``std::vector<sta::TableBlock<sta::Edge>*>::operator[]``: ``__n <
this->size()``), then signal 6. A third run at one thread, in a scratch
folder on copies of the same database and parasitics, stopped at the same
point on signal 11, so the crash does not come from the thread count. The
stage script is release 1.4's, which
ran through on run 021's database; what differs here is the database (50
hold cells taken out by the trim stage, 38 in run 020's trial) and the
swaps on it. The cause inside the timer was not looked into further, and
no stage after the recovery ran.

Verdict
-------

Release 1.5 is not built: the recovery stage stopped the build, so fill,
the final database, GDS, views, the sign-off command, the own checks and
the release bars did not run on the mended RTL's layout. The post-route
ECO's route, open since run 021a, now ends clean on this block.

What failed or went unchecked
-----------------------------

- The threshold recovery crashes in OpenROAD's timer on this build's
  trimmed database (above); untried: timing the block again from a fresh
  session between the swap steps, or leaving the L to R step's slew undo to
  a session of its own.
- The ECO route's paths for violations, for the whole route and for the
  fourth try did not run on the block: try 2 was clean. On the sample
  design only the clean path and a bad net list were seen.
- The hold trim's own detailed route still runs up to two tries in one
  session; its first try was clean here, so its second was not needed.
- The three SRAM write clock pins over 75 ps at SS stay (the clock report
  judges them at TT); the open items of release 1.4 and run 022 stand.
