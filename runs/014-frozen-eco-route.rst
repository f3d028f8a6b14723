Run 014: a whole run with the ECO's routed nets frozen
=======================================================

How the run was made
--------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clone of the
repository at commit 3d97570, placed beside the project so that the locked
limits resolve. While it was routing, the clone was brought to 54d5cce,
which changes ``flow/eco.tcl`` alone, so the ECO rounds ran with the
frozen route described below. The scan check at the end made the tree
stage's shift session run again with the new file, and its ``4_cts.odb``
came out byte for byte as before (SHA-256 046b00cf...), the same as in runs
012 and 013, so every stage of the build matches 54d5cce. The routed
database ``5_route.odb`` is byte for byte run 012's (a53adb00...).

The release bars were first run from second clones on this build (below),
and then in the run's own clone: ``signoff run signoff/aralia_foht.toml
--release --out <a folder of its own> -j 8``.

The detailed route was paused for about 30 minutes in all while a trial of
the ECO ran on run 013's database beside it (below), since both need about
24 GB. Stage times therefore hold for this machine under that load only.

Trials on run 013's database
----------------------------

The router's own check (``drt::check_drc`` with a box, in database units)
was run around the 79 violations that run 013's second try left, in 52
boxes of about 2 um, on ``5_route.odb`` and on the shift round's
``5_eco_shift.odb`` read back: neither held a violation there. A copy of
``5_route.odb`` with three cells moved by one site gave 13 violations in
the same kind of box, so the check does find them. The violations between
clock tree wires and the rails are made inside the ECO's detailed route, by
the router ripping up and laying again clock wires beside the changed
nets, not read in with the database. The sign-off command's routing check
notes that it holds nets with a non-default rule to the LEF's spacing; the
clock roots carry such a rule, and their vias beside the rails meet the
LEF's spacing but not the rule's.

The router takes a net whose wire starts with a FIXED path as fixed: it
never rips it up, and any fixed net puts every iteration in its incremental
rip-up mode. The round now marks every routed net that way before its
detailed route and marks them ROUTED again afterwards. Each wire is encoded
again from its decoded paths, points, vias and patches; over all 66,127
wires of ``5_route.odb`` the new opcodes and operands equal the old ones
except the wire-type bits (42 s).

A trial of the func round with frozen nets on run 013's database (6
threads, beside this run's routing) gave:

.. code-block:: text

   eco: wires of 66059 routed nets frozen
   pin access 9.6 min
   iteration 0: 206 violations (21.0 min)   iteration 1: 18 (22.3 min)
   iteration 2: 9   iteration 3: 6   iteration 4: 6   stopped in iteration 5

No DRT-1231 and no clock or rail violation came up. The trial was stopped
in its fifth iteration to give this run's detailed route the memory, so
which six violations stayed is not known. A frozen wire across a new cell
can leave that cell's pins with no way in, so the round also takes the
wires off every signal net with an M1 or M2 wire across a new or moved cell
or the clear site beside it, and a try ends at its tenth iteration.

The ECO on the final route
--------------------------

.. code-block:: text

   shift round: 58 endpoints below 3 ps at FF, 60 hold buffers, 120 nets without wires
     scan_clk hold  -16.7 ps SS  -11.8 ps FF  (7 failing)  ->  +11.1 ps SS  +3.0 ps FF
   func round: repair_design 7 buffers on 5 nets and 1 resize, 2 hold buffers; 10 cells, 137 nets without wires
   eco: 72 new or moved cells, 172 signal nets with M1 or M2 wires across them
   eco: clock nets across them, which keep their wires: clknet_leaf_112_core_clk_regs and 5 more
   eco: wires of 65887 routed nets frozen
   pin access, then iteration 0: 715 violations (14.2 min)  1: 24 (14.8 min)  2: 5  3: 1  4: 1  5: 0
   eco: detailed route try 1 left 0 violations on 0 signal nets
   eco: wires of 65887 frozen nets marked ROUTED again

The round's detailed route took 30.3 minutes and the whole func round 40.7
(run 009's whole re-route: 117 minutes for the ECO), with no second try.
It laid 309 nets: the 137 of the two rounds' changed cells and the 172
signal nets whose M1 or M2 wires crossed the 72 cells that the round took
as new (its 10, the shift round's 60, and two more whose signal nets all
had no wires).

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (5_route)
     - After the ECO (6_final)
   * - func setup, SS
     - +51.3 ps
     - +52.4 ps (flow); +51.3 ps (sign-off command)
   * - func hold, FF
     - +1.4 ps
     - +3.2 ps
   * - shift hold, FF
     - -11.8 ps (7 endpoints)
     - +2.9 ps (flow); +3.2 ps (sign-off command)
   * - router violations
     - 0
     - 0

Verdict
-------

``make signoff`` (29 checks run):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  electrical   12 of 13 items passed, 291 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   PASS  slack        36 of 36 items passed, 294 s
   PASS  routing      5 of 5 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 1407 s
   PASS  ir           2 of 2 items passed, 1458 s
   PASS  mutants      2 of 2 items passed, 1639 s
   PASS  faults       2 of 2 items passed, 80 s
   SIGNOFF FAIL aralia_foht (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed: func setup +51.3 ps at SS, func and shift hold
+3.2 ps at FF, port register spread of the core at most 38.0 ps (FF,
limit 47.05), clock pin slew at TT 54.0 ps, static IR drop VDD 1.77% and
VSS 1.85%, power 134.7 mW at TT, slew at most 0.282 ns at SS, 0 router and
DRC violations, 0 open nets.

The one failure: the ``scan_en`` port drives two slew buffers and, directly,
the SE pins of six ``ft_out`` flops. ``buffer_ports`` at placement passes
over a port that a case analysis holds constant, and func holds
``scan_en`` and ``test_mode`` at 0, so both ports stayed unbuffered; the
tree stage's repair of those nets (case lifted) built a buffer tree from
the port and left the six nearest loads on it. The route and the ECO did
not touch the net. Run 009 had the same placement code; which of its
loads sat on the port was not checked.

The fix is at placement (b2efc28): the case on ``scan_en`` and
``test_mode`` is lifted while the ports are buffered. On this run's
floorplan the placement stage then inserts 1,330 input buffers (1,328
before), ``scan_en`` drives one buffer, and placement timing is unchanged
(core +92.0 ps). The tree stage on that placement keeps the port on one
buffer (upsized to BUFx12), builds 203 repair buffers for the two nets
instead of 1,056, and gives core setup +76.6 ps, hold at FF +5.0 ps and a
core skew of 56.9 ps (this run: +77.4, +5.0, 57.0). A whole run with the
fix has not been made.

Release bars
------------

The first two tries ran from a second clone with ``-D build=<this build>``.
The sign-off command plants each fault in a copy of the project and its
build folder, and a second clone has no build folder, so the faults' copies
held none of the run's files:

- At 54d5cce every check but ``faults`` gave the verdicts of ``make
  signoff`` above (``electrical`` failing alone; ``exceptions`` and
  ``mutants`` passing at the release bars). The faults' make targets then
  began to build the flow again from synthesis in their copies (one copy was
  routing after 18 minutes), and the run was stopped.
- At bdc91cb, which had told those targets to take the stage products as
  they are (``make -o``) on the wrong guess that the copies lost the files'
  times, ``faults`` gave ``1 of 8 items passed``: each of the seven slow
  faults' commands failed on the clean copy already, with
  ``build/flow/6_final.odb does not exist`` or the report's own ``FAIL
  database``. That change is taken back in the commit after this record.

The third try ran in the run's own clone at 54d5cce:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   PASS  exceptions   3 of 3 items passed, 1966 s
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed, 0 s

Every check but ``faults`` gave the same verdicts as ``make signoff``. The
faults then ran in copies that held the build: the clean copies' commands
passed, and seven of the eight faults made their check print the failure
that the configuration expects:

.. code-block:: text

   clock_leaf_downsized      FAIL clk_core skew                117.4 ps, limit 80
   common_enable_false_path  FAIL read loop, common enable     no timed path
   gray_hold_chain           FAIL write pointer 3 delay        810.2 ps, limit 600
   lef_clock_use             FAIL lef clock pins                 USE CLOCK missing on ['clk_rx2']
   osmc_queue_reset          203.943 ns: txf_osmc_valid unknown   FOUR-STATE FAIL: 2119 failed checks
   slvt_buffers              FAIL slvt share                   32.56% of 64608 cells, limit 28%
   sram_flipped              FAIL orientation u_sram_m2_l1.u_macro MX

The eighth, ``scan_in_crossed``, was still compiling the clean copy's
netlist simulation on one thread (``THREADS=1`` in its command) after 6
minutes when the run was stopped, so the
command's ``faults`` verdict and its last line were not reached. Those
lines are read from the faults' logs, not from the command's verdict.

What it decided
---------------

- Freezing the routed nets is the cause-level answer to DRT-1231 and to the
  clock-root violations: the router lays only the ECO's nets, never rips up
  a net whose pins have no access points, and never lays a clock wire
  again. The ECO on the final route now repairs what the routed parasitics
  show and routes 309 nets in 30 minutes with no violation.
- The block misses sign-off on one electrical item, which the placement
  fix removes at its cause; closing it takes a whole run from placement.

Not run: a whole run with the placement fix, and the release bars on it;
the end of the third try of the release bars on this build (the
``scan_in_crossed`` fault and the verdict line).
