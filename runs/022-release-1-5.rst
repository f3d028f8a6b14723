Run 022: release 1.5
====================

Release 1.5 is to be release 1.4 with one RTL mend in ``rx_framer``, built
again from RTL: a member no longer takes the ``rxK_data`` word presented in
the last cycle of its early reset. Run 022 rebuilt the block in one clean
clone beside the project (its ``build/`` a link to an empty folder, an empty
HOME, eight threads). Synthesis, floorplan, placement, the tree stage and
routing passed; the post-route ECO could not route its own cells with
release 1.4's flow scripts (pass 022a), nor after the changes of passes 022b
to 022f, of which two stand. Release 1.5 has no final database yet and is
not signed off.

The fault
---------

*Aralia-FOHT specification*, section Resets, row ``rst_rxK_n``: ``rxK_data``
is taken from the third ``clk_rxK`` cycle after the pin rises, counted from
the first rising edge at which the synchronizer's first stage sees the pin
high. The early reset ends at the third edge, so the member is in reset
through cycle 2. In ``rx_framer`` the compare window was taken when
``!rst && !rst_delayed``; its older half (window bits 159:0) is ``delay_1``,
which in the first window taken held the word presented in cycle 2. A
marker in that word started the frame search, the member went in frame one
frame early, and its frames were written from that point. The bench's
``reset_member`` test released member 0 with the marker of frame 11 in the
cycle 2 word and expected that marker to be found, so it held the fault as
the design's behaviour.

The mend (commit a26c6d8) takes a window only when a second delayed copy of
the early reset is also low, so both of its words were presented in cycle 3
or later. The register port already accepts a held request in the third
``clk_mgmt`` cycle, and ``tod`` is taken only with a capture word, which the
core's read pipeline cannot hold within three cycles of its reset; neither
changed.

Tests
-----

- ``reset_member`` now expects member 0 out of frame on the marker of frame
  12 and in frame on that of frame 13, and ends with three rounds of member
  resets in mid-traffic (``reset_release_rounds``): each member is held in
  reset for 50 cycles or more and released so that its marker word arrives
  in cycle 1, 2 or 3, with the marker at symbol offset 0, at offset 12
  (starting at bit 120 of word 0, across cycles 2 and 3) or at offset 15.
  One marker after the releases only the members whose marker was in the
  cycle 3 word are in frame; two markers after, all four are, and the group
  aligns again.
- On the previous RTL, a first version of the rounds failed at round 0
  (``STATUS`` in-frame bits 0xF where 0xC is due) and ``reset_member``
  fails at its member 0 check; with the mend both pass (Verilator,
  ``MARKER_BITS`` 63). With ``MARKER_BITS`` 120 written into a copy of the
  top's default and the bench's parameter, ``reset_member`` also passes.
- Every func run now drives ``scan_clk`` at 100 MHz, which every clock mux
  must ignore (commit 5cd5521). The mutants check's survivor 5 (``test_mode``
  stuck at 1 at pin B2 of ``u_mgmt_clock_mux.u_select``) fails
  ``registers`` and ``workload`` with it (mutant written by hand into a copy
  of the RTL).

How the runs were made
----------------------

Every pass ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in the same
clone after ``git pull``; each rebuilt what the contents of its inputs asked
for. The ECO script is an input of the tree stage's shift session too, so
each pass reran that session; it wrote the same tree database each time, and
routing was not run again after run 022a.

.. list-table::
   :header-rows: 1

   * - Pass
     - Commit
     - What changed
     - Where it stopped
   * - 022a
     - a26c6d8
     - the RTL mend, release 1.4's flow
     - post-route ECO, func round: the frozen route's first try stopped on
       DRT-1231, the second left 1,048 violations, 699 of them within 12 um
       of the west edge; stopped in the whole route from the guides
   * - 022b
     - 2da3795
     - the ECO's new cells start 12 um from the west edge
     - func round: 1,190 violations at the first try's stop, 3,291 after
       the second try's first iteration; stopped
   * - 022c
     - 41c0326
     - in place of 022b: shift hold in the strip first by hold cell flavor
     - shift round: the endpoints below the margin rose from 290 to 1,225
       over eight rounds of swaps; stopped
   * - 022d
     - 6e81aac
     - swaps before the incremental global route, extraction read again
     - the same rise (290 to 1,182); stopped
   * - 022e
     - 39f34fb
     - only the repairs' hold cells are swapped
     - shift round: 510 swaps, 29 new cells, 58 nets without wires; func
       round: 235 violations after the second try, 13 of them in the
       strip, 15 on ``clknet_0_g_member[0].clk``; stopped
   * - 022f
     - 726f9bb
     - the func round no longer sizes clock drivers for pin slew
     - func round: 64 nets without wires and 64 across the new cells; the
       first try stopped on DRT-1231, the second left 213 violations on
       132 nets (18 in the strip); the whole route from the guides also
       left 213, the stage wrote its database with them, and the hold trim
       stage stopped the build (no hold cell qualified)

Synthesis, floorplan, placement, the tree stage and routing are those of
pass 022a for every pass (commit a26c6d8's RTL and release 1.4's scripts for
those stages). Excerpts of the passes' logs are not committed; the figures
here were read from them.

The post-route ECO's west strip
-------------------------------

Pass 022a's post-route shift round found 174 failing endpoints and 290 below
its 9 ps margin at FF (worst -7.8 ps); on 261 of the 290 the path held a
hold cell of the repairs within 12 um of the die's west edge (pass 022e's
count). It put 256 of its 290 new hold cells within 12 um of the
die's west edge, where the member ports' 640 input paths, their flops and
their hold chains already held 77% of the core area in cells (1,511 hold
cells, counted on the routed database). The func round froze every routed
net and laid the new ones; its second try stayed at 1,048 violations, 699 of
them in that strip, in three bands at x = 3 to 4, 7 to 9 and 11 to 12 um.
Run 021a had stopped the same way (1,074 violations, 664 there) and run 021
had routed clean on its second try, so run 021a's failure, which run 021's
record had left open, did not come from its write clock buffers. With
fewer new cells in the strip (pass 022e) 13 of the 235 violations left
were there.

The shift round on the routed database now first mends a missing path with
a hold cell of the repairs in the strip that goes one flavor up (SL to L, L
to R). The flavors share footprint and pins, so the swapped cell keeps its
wires, and those paths start at member ports, whose func setup has over
300 ps to spare. The swaps run before the round starts its incremental
global route and the extraction is read again after each round of swaps
(pass 022c swapped under the incremental route and found 6,110 nets without
wires). Passes 022c and 022d also swapped the scan clock's delay cells beside
the member clock muxes, which are HB cells in the strip too, and made the
member trees later in shift; only cells named ``hold*`` are swapped now.

The func round sized member tree buffers from BUFx16f to BUFx24 for the
SRAM write clock pins on their nets (89.5 and 76.1 ps at SS in pass 022e).
The larger cell is wider, so legalization moved it and both its clock nets,
the member root net among them, were laid again with every other net
frozen: 235 violations stayed after the second try, 15 of them on
``clknet_0_g_member[0].clk``. Run 020's record had traced ``clk_rx0``'s
skew rise to the same sizing. The round now names such pins and sizes
nothing; the clock report judges them at TT.

Write clock buffers (trial, not in the release)
-----------------------------------------------

Commit 6ea25a3 gave each SRAM write clock pin a clock buffer of its own at
the tree stage, placed on its tree net's driver and fed from the driver's
input net, sized within 45 ps of transition at SS on placement parasitics.
On run 022a's placed database the tree stage (six threads, in a scratch
folder, and again at eight threads in a second clean clone, with the same
result) put the write clock pins at 34.1 to 44.9 ps of transition at SS
(48.5 to 77.2 ps without the buffers), 2 to 12 ps earlier; the member skews
at SS became 32.8 to 36.5 ps (38.4 to 43.1), with 3,046 func hold cells
(2,928) and 591 shift hold cells at the tree stage (548). The second clone's
build was stopped at the tree stage, before routing, and the change was
reverted (commit 178729f), so that release 1.5's layout differs from release
1.4's only by the RTL mend and the ECO changes it needed. It is not in the
release and its routed figures are not known.

Before and after
----------------

No pass reached the final database, so the comparison stops at routing.
Run 021 is release 1.4; its figures at routing are not in its record.

.. list-table:: Run 022 at detailed route (``5_route_timing.rpt``, ``5_route_clocks.rpt``)
   :header-rows: 1

   * - Figure
     - Run 022
   * - router violations, global route overflow
     - 0, 0
   * - func setup at SS, worst clock
     - ``clk_core`` +19.0 ps (run 020: +4.1 ps at the same point, +63.5 ps at the end)
   * - func hold at FF, worst clock
     - ``clk_rx0`` +8.2 ps
   * - shift hold at FF before the post-route shift round
     - -7.8 ps, 174 failing endpoints, 290 below 9 ps
   * - shift hold at FF after it (passes 022e and 022f)
     - +9.0 ps, by 510 hold cell swaps and 29 new cells
   * - skew at SS with macro pins
     - members 40.7 to 47.8 ps, core 62.4, mgmt 10.5
   * - SRAM write clock pins over 75 ps at SS (pass 022f's func round)
     - three: ``u_sram_m0_l0`` 89.5, ``u_sram_m0_l1`` 90.4, ``u_sram_m1_l2`` 76.1 ps

Verdict
-------

Release 1.5 is not built: no pass wrote a routed database without
violations after the post-route ECO, so the hold trim, the threshold
recovery, fill, GDS, views, the sign-off command and the own checks did not
run on it, and the release bars were not run. The RTL mend, its tests and
the function checks stand on their own: at commit 726f9bb the sign-off
command's lock, design, bench, coverage and mutants checks ran with
``--only``; bench failed on ``scan_clk``'s null period in ``design.json``,
which the bench now toggles, and passed with 10.0 ns (commit 3fbffb3); mutants caught 29 of 30 (survivor 4, release 1.2's).

What failed or went unchecked
-----------------------------

- The post-route ECO's frozen route still fails: pass 022f left 213
  violations on 132 signal nets after its second try, on long nets whose
  M1 or M2 wires crossed a new cell and which the round lays again end to
  end among frozen wires (``net1821`` alone, 105 um long, held 27 in pass
  022e). Untried: letting the second try rip up routed signal nets (clock
  nets still frozen), or giving the crossing nets' wires back to the router
  in part.
- The whole route of the block from its guides, the ECO's last fallback,
  also stayed at 213 violations in pass 022f, and the hold trim stage then
  stopped the build, as in run 021a.
- The tree-stage write clock buffers (commit 6ea25a3) were not routed.
- The bench's twelve runs took 37.8 s of simulation together (Verilator
  walltimes, with the ECO's route running beside them), against the
  sign-off command's guide of 40 s; ``reset_member`` takes 6.0 s of it.
- ``tod`` is taken only with a capture word, so the third-cycle rule holds
  for it; at the first edge of a core reset, a capture word already held
  can still load ``txf_tod_stamp`` while ``txf_tod_valid`` goes to 0. No
  test looks at the stamp without its valid.
- The bench's ``overflow`` run stops ``clk_core`` outside a core reset,
  which the specification's Clocks section now rules out for a chip; the
  run still passes.
