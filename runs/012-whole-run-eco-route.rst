Run 012: a whole run of the new flow, stopped by the ECO's detailed route
=========================================================================

How the run was made
--------------------

A clone of the repository at commit 11b0230, placed beside the project, with
an empty build folder: ``make signoff SIGNOFF_FLAGS=--record THREADS=8``.
It ran from synthesis to the ECO's func round and was stopped by hand in the
finish stage, once the ECO had left 234 router violations, so the sign-off
command and the project's own checks did not run on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 11 min
     - identical to run 011
   * - tree stage, func (``flow/cts.tcl``)
     - 4.5 min
     - 7,163 hold buffers, core tree skew 57.0 ps
   * - tree stage, shift (``flow/eco.tcl``)
     - 4 min
     - 1,365 hold endpoints, 3,124 cells changed
   * - global route and repair
     - 15 min
     - no overflow, 503 func hold buffers
   * - detailed route
     - 76.6 min
     - 0 violations
   * - ECO, shift round
     - 4 min
     - 58 hold endpoints, 60 cells
   * - ECO, func round
     - 111 min
     - 10 cells, 234 violations left

Tree stage and routing
----------------------

With the tree stage's shift repair at 5 ps, and 15 ps on the data inputs,
the clock trees and func setup came through routing as in run 009, and the
core tree's skew stayed under its limit (run 011: 93.9 ps after 6,269
cells of shift repair).

.. code-block:: text

   clock       setup_wns    setup_tns  failing  hold_wns_ss  hold_wns_ff  failing     (5_route, extracted)
   clk_rx0         367.3          0.0        0         30.9          5.8        0
   clk_rx1         356.0          0.0        0         28.2          3.5        0
   clk_rx2         365.5          0.0        0         29.9          5.6        0
   clk_rx3         368.7          0.0        0         31.4          5.9        0
   clk_core         51.3          0.0        0         22.8          1.4        0
   clk_mgmt       1140.4          0.0        0         33.4          9.0        0

.. list-table:: Core tree at SS
   :header-rows: 1

   * - Database
     - Min (ps)
     - Max (ps)
     - Skew (ps)
   * - tree stage, placement parasitics
     - 266.2
     - 323.2
     - 57.0
   * - global route
     - 274.2
     - 339.4
     - 65.1
   * - detailed route, extracted
     - 249.4
     - 308.0
     - 58.6

The member trees' skew after routing was 27.3 to 39.2 ps, and
``clk_mgmt``'s 10.7 ps.

ECO
---

The shift round found seven endpoints under zero on the routed parasitics
(-11.8 ps at FF) and 58 under its 3 ps margin, and added 60 hold buffers.
The func round added seven slew buffers and two hold buffers and resized one
cell. Its timing after the round, on a fresh extraction:

.. code-block:: text

   clock       setup_wns    setup_tns  failing  hold_wns_ss  hold_wns_ff  failing
   clk_core         54.6          0.0        0         22.7          2.9        0

The round had 137 nets without wires (the two rounds' changes), and took
the wires off 3,367 more, every signal net of a cell within a micron of a
pin on those 137 nets. The router's first try reached its third iteration
in 53 minutes and stopped there:

.. code-block:: text

   [ERROR DRT-1231] Pin g_member\[3\].u_rx_framer.delay_1\[156\]$_DFF_P_/SE does not have access point

That pin's cell lost its four signal nets' wires and the router ran again.
The second try ran 64 iterations in 48 minutes and ended with 234 violations:

.. code-block:: text

   97 Metal Spacing   50 Short   53 Lef58EolKeepOut   13 Lef58SpacingEndOfLine
   13 Lef58CutSpacingTable   8 Recheck         (130 signal nets, the rest on VDD, VSS and core_clk_regs)

They lie in a few clusters, the largest near (10, 155) um at member 0's
framer and one beside ``u_sram_m1_l1``. The main route had laid the whole
block clean in 76.6 minutes. Taking the wires off thousands of nets made
the round a second route of a large part of the block, without the pin
access that a full route computes for every pin. In a routed database the
router finds access points only for the pins of nets without wires, so when
its repair rips up a routed net beside them, a pin of that net can have
none. That is the DRT-1231 of runs 006 and 011 as well.

What it decided
---------------

- The tree-stage shift repair with 5 and 15 ps margins is kept. It held func
  setup (+51.3 ps routed) and the core tree's skew (58.6 ps).
- The ECO's func round now lays only the changed nets (commit 17745a1). A
  pin that the router names in DRT-1231, or a net in a violation that it
  leaves, loses its wires for one more try. After that every signal net but
  the clock nets is routed again from its guides, which the main route showed
  to finish clean.

Not run: fill, GDS, views, the sign-off command, the project's own checks,
``make cell-counts`` and ``make risk-report`` on this build.
