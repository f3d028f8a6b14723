Run 005: first whole sign-off run
=================================

``signoff run signoff/aralia_foht.toml -D build=build/backend`` ran on the
routed database of run 004 (commit aba729b's configuration), and the project's
own scripts ran on the same database. This is the first run of every check;
the design is not signed off.

Results of the command
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, design, equiv, grid, crossings,
       macros, parasitics, corners, lvs, coverage, bench, routing, gatesim,
       power, drc, mutants, rtl
     - pass
   * - antenna
     - not applicable: the kit has no antenna rules
   * - electrical
     - fail: slew at the clock muxes' scan clock inputs
   * - slack
     - fail: hold in func at FF, setup and hold in shift
   * - ir
     - fail: 2.27% on VDD, 2.40% on VSS
   * - clocks
     - fail: port register skew of clk_core, and one clock pin's slew at TT
   * - sdc, constrained, exceptions, goals
     - pass
   * - record
     - error: runs/signoff.csv has no row yet, since this run was not made
       with ``--record``
   * - frozen, rebuilt, levels, faults
     - not applicable: nothing is frozen, no committed view, no hardened
       block and no planted fault is listed

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 15 pins over; worst u_core_clock_mux.u_select/B2 0.764 ns (at most 0.32)
   FAIL  slack        30 of 36 items passed
           fail hold/func/FF: -0.007982 ns (at least 0), ft_in[106] to u_feedthrough.first_stage[106]$_DFF_P_/D; 22 of 22584 endpoints miss
           fail setup/shift/SS: -0.22326 ns (at least 0), rst_rx3_n to u_mgmt_pin_sync.stage1[3]$_DFF_P_/D; 24 of 22737 endpoints miss
           fail hold/shift/FF: -0.054925 ns (at least 0), g_member[1].u_rx_framer.activity$_SDFF_PP0_/QN to u_group_aligner.u_sync_activity.stage1[1]$_DFF_P_/D; 1259 of 22713 endpoints miss
   FAIL  clocks       20 of 25 items passed
           fail port_skew/func/SS/clk_core: 0.059505 ns (at most 0.04705), ft_out[1]$_DFF_P_/CLK at 0.3222, mean 0.2627; 74 of 1951 port registers over
           fail slew/func/TT: 100.99 ps (at most 60), u_feedthrough.first_stage[227]$_DFF_P_/CLK; 1 of 10899 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.2697 % (at most 2), 15.9 mV at u_sram_m0_l2.u_macro (76.594, 142.224)
           fail drop/VSS: 2.395 % (at most 2), 16.8 mV at clkbuf_3_5_0_core_clk_regs (57.132, 116.64)

The drop is the block's own, from 96 VDD and 91 VSS feed points where the
chip's M8 straps (one a rail every 21.6 um) cross the block's M7 straps
(scripts/power_sources.tcl). The worst points are at the SRAM column and the
core clock tree beside it.

The run took 26 minutes and gave these figures:

.. code-block:: text

   figures: bench_group_gbps=447.24 synth_cells=49633 die_area_um2=22317 core_area_um2=21074
   cell_area_um2=9152.6 wire_length_um=4.3965e+05 power_mw=133.63 period_ns=0.941
   setup_slack_ns=-0.22326 hold_slack_ns=-0.06334 timed_endpoints=48394 exceptions=20
   SIGNOFF FAIL aralia_foht (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record

Results of the project's own scripts
------------------------------------

Clock trees (scripts/clock_report.tcl, SS, extracted parasitics):

.. code-block:: text

   clock       pins macros buffers  min_ps  max_ps mean_ps skew_ps
   clk_core    3881     12     248   270.3   350.8   286.2    80.5
   clk_rx0     1606      3      87   177.3   207.7   189.9    30.4
   clk_rx1     1606      3      85   175.5   201.1   187.3    25.7
   clk_rx2     1606      3      84   176.4   203.2   189.3    26.8
   clk_rx3     1606      3     101   199.6   233.6   211.1    34.0
   clk_mgmt     618      0      42   193.6   204.0   198.1    10.4
   FAIL clk_core skew                80.5 ps, limit 80
   FAIL clk_core insertion           350.8 ps, limit 350

Gray pointer buses (scripts/gray_report.tcl, the hand-off report):

.. code-block:: text

   bus              launch    capture   bits   worst_ps    skew_ps  result
   read pointer 0   clk_core  clk_rx0      8      114.5       29.8  PASS
   read pointer 1   clk_core  clk_rx1      8      110.7       30.4  PASS
   read pointer 2   clk_core  clk_rx2      8      110.3       29.0  PASS
   read pointer 3   clk_core  clk_rx3      8      110.1       26.2  PASS
   write pointer 0  clk_rx0   clk_core     8       99.4       31.7  PASS
   write pointer 1  clk_rx1   clk_core     8       95.8       27.5  PASS
   write pointer 2  clk_rx2   clk_core     8       90.8       25.6  PASS
   write pointer 3  clk_rx3   clk_core     8      120.9       55.1  PASS

Cells (scripts/cell_share.tcl): SLVT 2,110 of 61,925 cells (3.41%, limit
28%); utilization 60.02% after the tree, repair and fill-free placement.

The four-state simulation passed (``FOUR-STATE PASS: control outputs known
from 200 to 2200 ns, 24 registers read``), and the scan shift simulation of
the routed netlist found every chain at its stitched length
(``SCAN SHIFT PASS: 26 chains``, 309 to 484 flops).

Diagnosis and next steps
------------------------

- Hold in func at FF: 22 feed-through first stages from ``ft_in``. The flow
  repaired hold at the tree but ran no repair after routing. The next step is
  a scripted ECO on the routed database with hold buffers on those inputs.
- Shift: the scan clock balancing of run 004 was done at SS. It leaves the
  trees up to 63 ps apart at FF, and SDFH's hold check on D applies in shift,
  so every functional crossing path fails hold there. The reset pins' bound
  counts from the mean scan arrival, which the balancing raised to about
  630 ps. Balancing at FF, and buffering scan_clk at each mux (which also
  clears the slew failures), come next.
- IR drop: more M7 metal over the SRAM column and the core tree.
- Core clock tree: 0.8 ps over on insertion and 0.5 ps on skew; the
  feed-through stages along both edges stretch it over the whole die, which
  also leaves the ``ft_out`` port registers up to 62 ps later than the mean
  port register arrival.

