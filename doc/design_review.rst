Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who read only the requirements and the plan. Each finding below comes
with a failing case that was worked through the plan. A second review of the
plan followed, and its cases that held are entered as S1 to S3. The plan of
release 1.4 (read clock gates, spare cells) was reviewed in the same way, and
its findings are R11 to R13. The bench run names refer to the top-level
testbench (tb/aralia_foht_tb.sv).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A member reset clears an event toggle at 1, and the management domain
       counts an event that never happened. After an even number of
       configuration writes a core reset leaves the core on defaults. After a
       core reset, old multiframe-start toggles look like new announcements.
     - serious
     - Shared state resets from the late tap, 16 cycles after the pin. Every
       receiver synchronizes the sender's pin and masks it first, and its edge
       registers follow the synchronizers during either reset. Configuration
       is reloaded after either reset (see S1).
     - bench runs reset_member, reset_core and reset_mgmt
   * - R2
     - A configuration bank gated on write gets no clock during reset and
       reads X. Registers gated on valid stay X until the first valid word.
     - serious
     - A gated register with a reset value is enabled by its function or its
       domain's reset.
     - bench run registers (defaults in the first accepted cycle); the
       four-state simulation (``make four-state``), which fails when the
       reset is taken out of either gate's enable
   * - R3
     - At 190 ns of skew the earliest member overwrites its multiframe-start
       word, and lockstep reads pair words a buffer lap apart with no alarm.
     - serious
     - The spread of the multiframe starts is timed in core cycles. Above 152
       cycles (100 words) alignment is refused and the skew alarm raised, at
       every multiframe.
     - bench run skew (120, 150 and 190 ns)
   * - R4
     - Gating the marker search once in frame freezes "no match", so the
       member drops out of frame three frames after every lock.
     - serious
     - The search is never gated, and the locked offset is checked at every
       expected marker.
     - bench run offsets
   * - R5
     - The read pointer jumps several Gray bits at alignment, and a member can
       capture a mixed value and see a false full buffer. As planned, nothing
       read the returned pointer.
     - serious
     - The returned pointer drives the member's full check. Outside the hold
       and settle states a pointer moves one Gray step a cycle, and the
       members ignore it while ``align_hold`` is set.
     - RTL assertions on both Gray pointers; bench run relock (0, 60 and
       120 ns)
   * - R6
     - The floorplan zones did not add up to the die, and the pin channels and
       the north edge were too small.
     - serious
     - Member bands with each member's macros in its own band, zones that sum
       to the core, feed-through pins over the whole north and south edges.
     - floorplan script and scripts/check_floorplan.tcl
   * - R7
     - A member whose clock stops keeps reporting lock, and its reset cannot
       act without a clock.
     - minor
     - A clock-activity monitor in the core marks the member lost in status
       and alarm.
     - bench run clock_loss
   * - R8
     - 54% was taken over the die, not the core.
     - minor
     - 54% sizes the core, and the 2 um margin is added outside it.
     - scripts/check_floorplan.tcl (utilization at 54 +- 1%)
   * - R9
     - With a column of macros per member, about 800 signals cross each column
       on M6.
     - minor
     - Each member's macros sit in its own band; the column field is a
       fallback, checked at global route.
     - run 004: no overflow at global route, M6 over the SRAM column at 20
       to 35% of its tracks; run 006, with M6 straps twice as wide: 23 to
       35%
   * - R10
     - A stock clock tree in LVT plus the clock mux and a gate exceeds 350 ps
       of insertion.
     - minor
     - SLVT clock path, BUFx12 with clock wire RC on M5, insertion measured
       from the port through the mux.
     - scripts/clock_report.tcl after routing (run 005): members at most
       234 ps, the core tree at 350.8 ps; run 006, with ``clk_core`` at the
       middle of the north edge: members at most 231.7 ps, core 312.1 ps;
       run 008: after the tree stage members at most 233.6 ps, core
       323.2 ps; after routing members at most 232.1 ps, core 311.8 ps;
       run 009, after routing: members at most 231.9 ps, core 311.5 ps;
       run 015 (release 1.0), after routing: members at most 242.4 ps,
       core 309.3 ps
   * - R11
     - One read gate for a member's three macro clock pins (about 80 fF with
       wire) through ``ICGx2_ASAP7_75t_SL`` takes 188 ps from clock to gated
       clock with a 403 ps transition at SS. Moving its clock pin that far
       ahead leaves the enable about +9 ps, and not moving it makes the macro
       pins late.
     - serious
     - One read gate per macro, ``ICGx4`` through the wrapper's size
       parameter, beside the macro's ``rclk`` pin, with its clock pin hung
       ahead of the leaf by its measured delay at its real load.
     - scripts/clock_report.tcl (macro clock pins at TT), scripts/risk_report.tcl
       (read gate enables), ``make read-gating``; run 020b: enables +193.8 ps
       at SS, every rclk pin 36 to 38 ps at TT, read-gating passes and fails
       on its bad input; run 021 (release 1.4): enables +193.8 ps at SS, every rclk pin 36.2 to 37.5 ps at
       TT, read-gating passes in both modes and fails on its bad input in both
   * - R12
     - About 116 spare ``SDFH`` flops with their clock pins tied low are
       unclocked register pins and unconstrained endpoints, so the placement
       check and the constraint checks fail in both modes, and the stitcher
       and the floorplan check expect every ``SDFH`` on a chain.
     - serious
     - Each spare flop is clocked from the nearest leaf of its own band's
       clock and stitched into that domain's chain with its data input
       tied; only the spare gates have tied inputs and unread outputs.
     - ``make check-floorplan`` spare checks and ``make spare-map``; trial
       020a: placement, floorplan, early sign-off, structure, equiv, rtl
       and crossings pass; run 021 (release 1.4): 64 groups, 640 cells (1.10%), every spare flop on the
       nearest leaf of its own clock, structure, equiv, rtl, crossings and
       placement pass in the sign-off run
   * - R13
     - On the sign-off workload reads take 35% of the core cycles and writes
       83% of the member cycles, so gating both ports saves about 26 mW. With
       all four members aligned at full rate reads take 66% and every member
       writes in every cycle, so the saving falls to about 12 mW and write
       gates save nothing.
     - minor
     - Read gates only. Power is measured on the sign-off workload (at most
       112 mW) and on a steady-state window of the sustained run, for release
       1.2 and 1.4 alike (at least 10 mW lower), and both are stated as
       estimates on the macro's typical view.
     - power check on the workload and on the window
       (signoff/aralia_foht_window.toml); run 020: 110.4 mW, and 123.7 mW
       on the window against release 1.2's 135.1 mW; run 021 (release 1.4):
       110.4 mW on the workload, 123.7 mW on the window (release 1.2:
       135.1 mW), both met
   * - S1
     - The update toggle of a configuration crossing goes 0, 1, 0 while a
       member clock is stopped, or while the member is still in its late
       reset; the member sees no edge and keeps old values while the
       registers read back new ones.
     - serious
     - Each domain acknowledges with its own toggle and loads whenever the
       synchronized update differs from its acknowledge (a level compare).
       The management domain sends only when idle and resends the newest
       word after the acknowledge, and after the domain's reset.
     - bench run clock_loss
   * - S2
     - A member's clock stops and alignment drops; the overhead unit judges
       only CRC-good frames, receives none, and RPF stays 0 for the whole
       fault.
     - serious
     - RPF is also set while the group is not aligned or any member is lost,
       out of frame or out of multiframe lock, and clears only after
       alignment returns and a good overhead check passes.
     - bench runs clock_loss and overhead
   * - S3
     - The marker is compared before error correction with no allowed
       mismatch; at a raw error rate of 2e-4 a member falsely leaves frame
       every few seconds.
     - serious
     - A marker matches with at most ``MARKER_BITS / 16`` mismatched bits, in
       the search and in the in-frame check.
     - bench run line_errors
