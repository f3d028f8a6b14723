Run 021: release 1.4
====================

Release 1.4 is the block's next full build from RTL: ECO 1 in the RTL, one
read clock gate per SRAM, 64 spare groups, and M6 straps from the kit's width
table with bar vias from M6 to M7. Run 021 built it twice in one clean clone
beside the project (its ``build/`` a link to an empty folder, an empty
HOME, eight threads). Run 021a tried a
clock buffer of its own for each SRAM write clock pin and stopped at the
hold trim stage; run 021 built the release with run 020's clock tree
and its ``make signoff`` gave SIGNOFF PASS; its release bars failed
``faults``, so release 1.4 is not signed off at its release bars.

How the runs were made
----------------------

- **Run 021a** (commit 0bbaed6, then b803816 for a second post-route ECO
  round that was stopped before it finished): ``make signoff
  SIGNOFF_FLAGS=--record THREADS=8`` from synthesis. It stopped at the hold
  trim stage (see Write clock buffers). Excerpts of its logs are in
  ``runs/021/run021a.txt``.
- **Run 021** (commit 4ddbc21, which reverts both changes, so that
  every stage script is run 020c's): ``make signoff SIGNOFF_FLAGS=--record
  THREADS=8`` in the same clone rebuilt every stage from the tree stage,
  because the tree stage's script had changed back, and found synthesis,
  floorplan and placement up to date by the contents of their inputs. It ran
  the sign-off command and every own check (from 17:37 to 20:30 UTC, the tree stage to the last own check). Then ``signoff
  run signoff/aralia_foht.toml --release -j 8`` ran the release bars on the
  same build in the same clone (40 minutes; it was started when ``make signoff``'s sign-off command began, beside the own checks, which proved a mistake (see Verdict)).
- Nothing else ran in the clone while the builds ran. CI (``sh .ci/run`` with
  an empty HOME and four threads) passed in a clone of commit 542ecc4 in
  12 minutes, beside run 021a; the commits since change only the tree stage
  script back and documents.

Write clock buffers (run 021a)
------------------------------

Run 020 left two SRAM write clock pins over the 60 ps slew bar at TT
(``u_sram_m0_l2`` 84.0 ps, ``u_sram_m3_l0`` 63.0 ps), and traced the rise of
``clk_rx0``'s skew to the post-route ECO's sizing of the tree buffers that
drive write clock pins, which routes their nets again and moves the other
leaves on them. Both come from the same place: each write clock pin hangs
one stage ahead of its leaf, at the far end of a long net of the member
tree.

Run 021a gave each write clock pin a clock buffer of its own, 2 um outside
the macro's edge that holds the pin, on a net that carries the pin alone,
with its input on the stage-ahead net or the net ahead of it, at the size
among BUFx4, BUFx6f, BUFx8 and BUFx12 that brought ``wclk`` nearest the late
arrival at SS that the pin had on the stage-ahead net. At the tree stage all
twelve went onto the member trees' root nets, 15 to 21 ps earlier than that
arrival at SS, the member skews fell to 31.7, 31.7, 34.3 and 37.9 ps (run
020: 37.8 to 40.8) and, on a trial of the same script on run 020's placed
database, every macro pin's slew at TT was under 40 ps on placement
parasitics. Routing was clean (no overflow, 0 violations) with ``clk_core``
setup at +44.9 ps at SS.

The tree stage's shift session, on placement parasitics, added 880 hold cells
(1,496 in run 020), and the post-route ECO's shift round then found 274
endpoints under its 9 ps margin at FF (196 in run 020), 245 of its 274 new
hold cells within 12 um of the west edge, beside the member ports. The func
round's detailed route of the new nets, with every other routed net frozen,
stopped on a pin without an access point (DRT-1231), and its second try
stayed at 1,074 violations; the stage then laid the whole block again from
its guides, which stayed at the same 1,074 violations through every
iteration, 664 of them within 12 um of the west edge. The stage wrote its
database with those violations. On its extraction ``func`` hold at FF was
-16.1 ps (57 endpoints, most of them macro write data paths, which the new
route laid without the detours that had given them their hold), and the hold
trim stage, finding no hold cell it could take out, stopped the build.

A second post-route ECO round (commit b803816) would have repaired that hold
but not the route's violations, so it was stopped and reverted, and the
write clock buffers were reverted with it (commit 4ddbc21): the cause of the
unroutable cells was not found within the session, and release 1.4 is built
with run 020's tree. The two write clock pins over the bar stay open. The
write clock buffers were one attempt at them; run 020's ECO sizing of the
stage-ahead drivers was the other.

``scripts/spare_map.tcl`` now counts taps, fill and decaps out of the
standard cells that the spare share is taken of (commit 542ecc4): run 020's
report gave 0.19% because the fill was counted.

Before and after
----------------

Figures of run 021 are the sign-off command's (``runs/signoff.csv`` and its
report) and the own checks' (``runs/021/``). Run 018 is release 1.2, run 019
release 1.3 (ECO 1 on release 1.2's database), and run 020c the last build
of run 020, which was not signed off.

.. list-table::
   :header-rows: 1

   * - Target
     - Run 018 (release 1.2)
     - Run 019 (release 1.3)
     - Run 020c
     - Run 021 (release 1.4)
   * - func setup SS, at least +50 ps
     - +65.6 ps
     - +66.4 ps
     - +63.5 ps
     - +63.5 ps
   * - hold FF, at least +6 ps, func / shift
     - +12.1 / +9.1 ps
     - +12.1 / +9.1 ps
     - +8.2 / +8.1 ps
     - +8.2 / +8.1 ps
   * - hold cells, at most 5,500
     - 4,654
     - 4,654
     - 4,812
     - 4,812
   * - power at TT, sign-off workload, at most 112 mW
     - 132.6 mW
     - 132.6 mW
     - 110.4 mW
     - 110.4 mW
   * - power on the window, at least 10 mW below release 1.2
     - 135.1 mW
     -
     - 123.7 mW
     - 123.7 mW, 11.4 mW lower
   * - block's own drop VDD / VSS, at most 1.0%
     - 0.56 / 0.72%
     - 0.56 / 0.72%
     - 0.45 / 0.71%
     - 0.45 / 0.71%
   * - V6.M7.AUX.2 markers, at most 2,166 (all stock-rule markers)
     - 8,113 (40,709)
     - (40,709)
     - 0 (30,480)
     - 0 (30,480)
   * - skew, at most 80 ps
     - core 59.6, members up to 56.6
     - the same
     - core 73.0, members 38.0 to 47.2
     - core 73.0, members 38.0 to 47.2, mgmt 12.3
   * - insertion, at most 350 ps
     - core 310.4
     - the same
     - core 328.7, members up to 228.4
     - core 328.7, members up to 228.4
   * - read gate enables, at least +50 ps SS
     -
     -
     - +193.8 ps
     - +193.8 ps
   * - macro clock pin slew at TT, at most 60 ps
     - not measured
     - not measured
     - 2 of 24 over (84.0, 63.0 ps)
     - 2 of 24 over (84.0, 63.0 ps)
   * - port register spread, core, at most 47.05 ps
     - 39.1 ps
     - 39.1 ps
     -
     - 45.6 ps (FF)
   * - Gray buses, at most 600 ps and 250 ps
     - 112.7 and 38.0 ps
     - 112.7 and 38.0 ps
     -
     - 109.7 and 40.1 ps
   * - SLVT share, at most 28%
     - 2.32%
     - 2.33%
     - 2.67%
     - 2.67%

Run 021's figures equal run 020c's: the flow, the RTL and the settings are
the same, and the stages repeat at eight threads.

Power by group
--------------

Both figures are estimates on the macro's typical view, with 3 mW added for
each SRAM. The window is the steady-state window of the sustained run, all
four members aligned at full rate (``signoff/aralia_foht_window.toml``).
Release 1.2's window figure is run 020's measurement of run 018's final
database with the same configuration, in a clone of 374234c.

.. list-table:: mW at TT
   :header-rows: 1

   * - Group
     - Workload
     - Window
   * - SRAM read clock pins
     - 11.86
     - 22.56
   * - SRAM write clock pins
     - 22.56
     - 22.56
   * - SRAM allowance
     - 36.00
     - 36.00
   * - SRAM macros, other pins
     - 1.95
     - 2.31
   * - registers
     - 15.35
     - 16.49
   * - clock trees
     - 9.65
     - 10.18
   * - clock gates
     - 0.08
     - 0.14
   * - hold cells
     - 1.08
     - 1.13
   * - other logic
     - 11.86
     - 12.30
   * - total
     - 110.38
     - 123.66

On the workload the read clock pins fell from run 018's 34.3 mW to 11.9 mW;
the SRAM clock pins together from 56.9 to 34.4 mW.

Spares
------

The spares are run 020's: 64 groups of ten cells, placed and fixed by the
floorplan before global placement. Run 020's trial (020a) on a placed
database that held the groups ran ``make ci-flow``, ``make check-floorplan``
with its eight spare checks, the early sign-off and the logic checks
(structure, equiv, rtl and crossings on the placed netlist); all passed
(``runs/020/trial020a.txt``; the early run printed N/A for ``lock`` because
that clone was not beside the project). In run 021 the spare map passed (``runs/021/spare_map.rpt``): 64
groups, 640 of 58,361 standard cells (1.10%), every spare flop on the leaf
of its own clock nearest to it, at most 18.7 um away.

clk_rx0 skew
------------

Run 020's record traced the rise of ``clk_rx0``'s skew from 37.7 ps at
detailed route to 56.6 ps at the end of run 018: the post-route ECO's clock
pin slew repair sized the tree buffers that drive SRAM write clock pins up
and routed their output nets again, which moved the other leaves on those
nets by up to 13 ps. Run 021 has the same tree and repair: its post-route ECO sized two
such drivers again (``clkbuf_3_6_0`` and ``clkbuf_3_7_0`` of member 0,
BUFx16f to BUFx24), and ``clk_rx0`` ends at 47.2 ps.

Layout
------

``runs/021/routed_marked.png`` (``make marked-picture``) shows the routed
block without its supply nets, with the 640 spare cells in red and the 12
read gates in blue. ``runs/routed.png`` is the same picture without marks.

Verdict
-------

``make signoff`` gave SIGNOFF PASS with 29 checks passed
(``runs/021/signoff_run021.txt``, ``runs/signoff.csv``). Of the own checks,
four-state, d-unsampled, scan-shift, the Gray report, the tree-stage clock
report, cell-share, check-views with its self-test, cell-counts, the risk
report, read-gating (and its two bad inputs), the spare map, the power
groups and the power window passed; the final clock report failed its macro
clock pin slew item (two write clock pins, 84.0 and 63.0 ps at TT).

The release bars (``runs/021/release_run021.txt``) passed 29 checks and
failed ``faults``: of eight planted faults five were caught, and three were
errors:

- ``clock_leaf_downsized``: its command, ``make clock-report``, fails
  without the fault, because of the two write clock pins, so the fault
  cannot be judged while that item is open;
- ``slvt_buffers``: its build stopped, because it tried to give the
  dont_touch spare cells a new master; the fault script now leaves them
  (commit cc213cc), and was not run again;
- ``lef_clock_use``: its build found no abstract, because the release run
  was started while ``make signoff`` was still in its sign-off command, and
  the views are written by the own view check after it. A release run must
  start after ``make signoff`` has ended.

Release 1.4 is therefore not signed off at its release bars, and release
1.3 stays the released block.

What failed or went unchecked
-----------------------------

- The two write clock pins over the 60 ps bar are open. Two attempts
  failed: the post-route ECO's driver sizing (run 020) and a write clock
  buffer beside each macro (run 021a); a third, such as moving the tree's
  stage-ahead tap to a buffer that the router can lay within the ECO's
  route, was not tried.
- The release bars were not run again after the fault script was mended,
  and ``lef_clock_use`` was not judged.
- The cause of run 021a's 1,074 unroutable violations at the west edge was
  not found; the post-route ECO wrote its database with them.
- The mutants check passed with 28 of 30 caught; survivor 5
  (``rtl/clock_mux.v``: member 0's ``test_mode`` stuck at 1 at the
  management clock mux's select) has no
  test yet.
- The block's ir report by layer and tile (``make ir-report``) was not run
  on release 1.4.
