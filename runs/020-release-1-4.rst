Run 020: release 1.4 build (not signed off)
===========================================

Release 1.4 is the next full build from RTL: ECO 1 in the RTL, one read
clock gate per SRAM, 64 spare groups, M6 straps from the kit's width table
and bar vias from M6 to M7. Run 020 built it three times in one clean clone
beside the project (``THREADS=8``, empty HOME). It is not signed off, and
release 1.3 stays the current release.

How the runs were made
----------------------

- **Trial 020a** (commit 0288f20, placement only, in a clone of its own):
  the spare groups and read gates on a placed database. ``make ci-flow``,
  ``make check-floorplan`` (with the eight spare checks), the early sign-off
  and the logic checks (structure, equiv, rtl, crossings on the placed
  netlist) all passed (``runs/020/trial020a.txt``). The early run printed N/A
  for ``lock`` because that clone was not beside the project.
- **Build 020a** (0288f20): ``make signoff SIGNOFF_FLAGS=--record``. After
  detailed route ``clk_core`` setup at SS was +4.1 ps, and +5.4 ps after the
  post-route ECO, on feed-through input paths with four hold cells. The
  build was stopped at the recovery stage.
- **Build 020b** (b6d0460): the hold trim stage (``flow/hold_trim.tcl``) took
  37 hold cells out (setup +5.4 to +71.6 ps). The sign-off command failed
  ``electrical``: the recovery had moved two port input buffers to RVT, and
  their loads saw 0.330 and 0.326 ns at SS (limit 0.32 ns). The own checks
  all passed except the clock report (see Open).
- **Build 020c** (c8e1ea5): the recovery undoes a swap whose loads see more
  than 300 ps, which undid exactly those two. The stages from the recovery
  were rebuilt. The sign-off command passed 28 checks and failed
  ``faults`` (``runs/020/signoff_run020c.txt``), and the own checks were
  stopped (see What failed).

Cause and fix of the setup loss
-------------------------------

On build 020a's routed database the ``ft_in`` paths carried more hold cells
than release 1.2's (23 ports with four, 372 with three, against none and
270), and the worst, ``ft_in[32]``, had +5.2 ps of setup with +116.2 ps of
hold at FF in ``func`` and +101.6 ps in ``shift``. The hold repairs on
placement parasitics had bought far more than the routed paths need. The
hold trim stage measures each mode in a session of its own and takes one
cell out of a run of series buffers where setup through it is under 80 ps
and hold in both modes stays at 16 ps without its delay, then routes the
nets with every other net frozen (0 violations).

.. code-block:: text

   hold trim: 37 hold cells out
   clk_core setup +71.6 ps SS after the trim, +62.9 ps after the recovery

Figures of build 020c
---------------------

From the sign-off command (``runs/signoff.csv``) and the own checks of
build 020b, whose database differs from 020c's only in the flavor of two
port buffers.

.. list-table::
   :header-rows: 1

   * - Target
     - Run 018 (release 1.2)
     - Run 019 (release 1.3)
     - Run 020c
   * - func setup SS, at least +50 ps
     - +65.6 ps
     - +66.4 ps
     - +63.5 ps
   * - hold FF, at least +6 ps, func / shift
     - +12.1 / +9.1 ps
     - +12.1 / +9.1 ps
     - +8.2 / +8.1 ps
   * - hold cells, at most 5,500
     - 4,654
     - 4,654
     - 4,812 (020b)
   * - power at TT, sign-off workload, at most 112 mW
     - 132.6 mW
     - 132.6 mW
     - 110.4 mW
   * - power on the steady-state window, at least 10 mW below release 1.2
     - 135.1 mW
     -
     - 123.7 mW (020b), 11.4 mW lower
   * - SRAM read clock pins, workload
     - 34.3 mW
     - 34.3 mW
     - 11.9 mW (020b)
   * - block's own drop VDD / VSS, at most 1.0%
     - 0.56 / 0.72%
     - 0.56 / 0.72%
     - 0.45 / 0.71%
   * - stock-rule DRC markers (V6.M7.AUX.2)
     - 40,709 (8,113)
     - 40,709
     - 30,480 (0 on the same 48 windows of release 1.2's database with this grid)
   * - skew, at most 80 ps
     - core 59.6, members up to 56.6
     - the same
     - core 73.0, members 38.0 to 47.2 (020b)
   * - insertion, at most 350 ps
     - core 310.4
     - the same
     - core 328.7, members up to 228.4 (020b)
   * - read gate enables, at least +50 ps SS
     -
     -
     - +193.8 ps (020b)
   * - macro clock pin slew at TT, at most 60 ps
     - not measured
     - not measured
     - 2 of 24 over: ``u_sram_m0_l2`` wclk 84.0 ps, ``u_sram_m3_l0`` wclk 63.0 ps (020b)

Both power figures rest on the macro's typical view and are estimates.
Release 1.2's were measured the same way on its final database (run 018's,
whose hash equals the one the release bars recorded), with the window
configuration ``signoff/aralia_foht_window.toml`` in a clone of 374234c,
since the locked testbench of release 1.4 fails release 1.2's RPF rule. By
group (``runs/020/power_groups_workload.rpt`` and
``power_groups_window.rpt``), the read clock pins fell from 34.3 to 11.9 mW
on the workload and to 22.6 mW on the window, and the write clock pins stay
at 22.6 mW.

The spares are 640 cells (1.10% of the standard cells), and every spare flop
is on a leaf within 2 um of the nearest of its own clock
(``runs/020/spare_map.rpt``). ``runs/020/routed_marked.png`` shows the
spare cells in red and the read gates in blue.

clk_rx0 skew
------------

``scripts/clock_trace.tcl`` and ``scripts/clock_trace_compare.py`` compare
each sink's arrival and clock path between two databases. From detailed
route to the post-route ECO of build 020a, ``clk_rx0`` spread from 34.7 to
47.4 ps. The ECO's clock pin slew repair sized two buffers of the tree
that drive macro write clock pins (``clkbuf_3_6_0`` and ``clkbuf_3_7_0``,
BUFx16f to BUFx24), and routed their output nets again, because the wider
cell's pins moved. The leaves on those nets moved by -9.7 to +12.6 ps, and no
other leaf by more than 0.4 ps. Release 1.2's rise from 37.7 to 56.6 ps came
after the same repair sized five such drivers, which is the same mechanism.

What failed or went unchecked
-----------------------------

- Build 020c's ``faults`` check failed ``sram_flipped``. While the build ran,
  a ``make marked-picture`` called from the project with ``BUILD`` pointing
  at the clone wrote the clone's stage hash files with absolute paths, so
  every stage looked changed. In the fault's copy ``make check-floorplan``
  rebuilt the placement and lost the planted fault, and in the clone the own
  check ``scan-shift`` began to rebuild the whole chain, so the build was
  stopped. The sign-off command's other checks read the final database and
  netlist, which that rebuild had not reached.
- The release bars were not run.
- The own checks of 020c did not run past ``d-unsampled``; their figures
  above are 020b's.
- Two macro write clock pins miss the 60 ps slew bar at TT. They hang one
  tree stage ahead of their leaves on long level-3 nets, and the post-route
  ECO's driver sizing does not shorten a transition that the wire sets. The
  sign-off command's clocks check counts register clock pins only.
- Hold at FF keeps +8.2 ps in func, 2.2 ps over the chip's margin.
