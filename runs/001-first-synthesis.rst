Run 001: first synthesis at full size
=====================================

The whole RTL at commit 46735e3 was synthesized with flow/synth.tcl (Yosys,
ASAP7 SS, LVT, RVT and SLVT, ``abc -D 941``), with the planned 64 marker bits
compared at each offset.

.. code-block:: text

   class           cells
   total           52034
   macros             12
   flops           10867
   clock_gates         3
   ties              812
   buffers         11005
   logic           29335
   LVT             11924  22.9%
   RVT             37071  71.3%
   SLVT             3027   5.8%
   area          10674.2 um2

The count is 4% above the planned 50,000. The members are about three quarters
of it, and most of each member is the 16-offset marker search. Buffers include
the inverters behind every DFFHQN flop, and 768 of the ties hold the macros'
write masks high.

The figure sets ``MARKER_BITS`` (run 002) and the number of scan chains: 10,867
flops in chains of at most 500, kept inside their domains, need four chains a
member, eight for the core and two for management, so ``SCAN_CHAINS`` was set
to 26.
