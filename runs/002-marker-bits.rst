Run 002: marker bits for the planned size
=========================================

The specification accepts 32 to 120 marker bits and asks for the value that
comes nearest 50,000 cells. The same script as run 001 was run at the values
below, from commit 46735e3 with only ``MARKER_BITS`` changed.

.. list-table::
   :header-rows: 1

   * - MARKER_BITS
     - allowed mismatches
     - cells
     - logic
     - area (um2)
   * - 55
     - 3
     - 47,973
     - 25,307
     - 10,157.9
   * - 56
     - 3
     - 48,287
     - 25,617
     - 10,197.1
   * - 59
     - 3
     - 48,675
     - 26,091
     - 10,253.3
   * - 60
     - 3
     - 48,973
     - 26,320
     - 10,306.8
   * - 61
     - 3
     - 49,113
     - 26,423
     - 10,296.7
   * - 62
     - 3
     - 49,354
     - 26,661
     - 10,355.4
   * - 63
     - 3
     - 49,583
     - 26,870
     - 10,364.5
   * - 64
     - 4
     - 52,034
     - 29,335
     - 10,674.2
   * - 120
     - 7
     - 64,788
     - 40,211
     - 12,437.4

Between 55 and 63 bits each bit adds about 200 cells. At 64 the allowance
rises from three to four mismatches, which widens every offset's count and
adds about 2,450 cells at once. 63 bits give 49,583 cells, 417 below the plan,
so ``MARKER_BITS`` is 63. With three allowed mismatches in 63 bits, a marker
at a raw error rate of 2e-4 fails with a probability near 9e-10, and a random
word passes at one offset with a probability near 5e-15.
