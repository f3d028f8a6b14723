Run 003: placement at the real core clock
=========================================

The flow ran from synthesis to detailed placement (``make place``) at SS with
5% on-chip variation, 10% on the macros, the specification's uncertainty,
scan flops and clock gates in place, and ideal clocks. It ran twice: first on
commit 46735e3 with the sizing parameters set, then after the fill check of
the aligner was registered (commit 9c1e44c).

First placement
---------------

.. code-block:: text

   clock          wns_ps       tns_ps
   clk_rx0         421.1          0.0
   clk_rx1         404.7          0.0
   clk_rx2         418.0          0.0
   clk_rx3         415.4          0.0
   clk_core         14.9          0.0
   clk_mgmt       1222.9          0.0

The worst core path ran from a synchronized Gray write pointer through its
conversion to binary, the subtraction of the read pointer and the compare with
124 words, into the overflow flag:

.. code-block:: text

   u_group_aligner.g_member[3].write_gray[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   65.2
   _42343_/Y (XOR2x2_ASAP7_75t_R) ... seven XOR and XNOR levels ...            425.1
   _77726_/Y (AO22x1_ASAP7_75t_R) ... subtract and compare ...                 847.8
   u_group_aligner.overflow$_SDFF_PP0_/D                                       873.9
   slack (MET)                                                                  14.9

The target was met, but with 15 ps against a clock tree, wires and parasitics
still to come. The overflow check does not need to act in the cycle the
pointer arrives, so it now compares registered copies of both pointers, one
cycle late. The one-cycle read loop was not on the list of worst paths.

Second placement
----------------

.. code-block:: text

   clock          wns_ps       tns_ps
   clk_rx0         403.8          0.0
   clk_rx1         391.8          0.0
   clk_rx2         399.4          0.0
   clk_rx3         399.0          0.0
   clk_core        152.8          0.0
   clk_mgmt       1186.2          0.0

The worst core path is now the pointer load at alignment
(``write_binary`` to ``ahead_binary``), with 152.8 ps of slack.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First
     - Second
   * - core WNS (ps)
     - 14.9
     - 152.8
   * - worst member WNS (ps)
     - 404.7
     - 391.8
   * - flops
     - 10,867
     - 10,899
   * - core, um
     - 132.462 x 159.030
     - 132.516 x 159.030
   * - utilization at floorplan
     - 53.87%
     - 53.90%
   * - design area after placement (um2)
     -
     - 11,511

The die is 136.620 x 163.350 um, in member bands (the core is taller than the
142 um that four rows of macros need). The picture of this placement is
runs/placed.png. Placement inserted 1,328 input and 1,460 output buffers at the
ports. The 26 scan chains hold 10,899 flops, the longest 484.

Not checked here: hold (no clock tree), the FF corner, routing and the shift
mode's timing; the CI checks of both modes' constraints passed on this
database.
