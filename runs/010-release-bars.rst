Run 010: the release bars on run 009's build
============================================

How the run was made
--------------------

``signoff run signoff/aralia_foht.toml --release -D
build=<run 009's clean clone>/build/flow --out <a folder of its own>``,
from the repository at commit 2fa60f3 with the specification's locked
limits copied in (the die area goal of the RTL freeze), so that ``lock``
was judged. The layout, netlist and parasitics were run 009's; the
configuration, constraints, RTL and bench were the repository's. The run
took 36 minutes.

While the run was timing, ``constraints/shift.sdc`` was edited in the
repository (commit 4c06e47 adds five comment lines and moves the scan
enable's case analysis onto the scan flops' pins). The timing sessions had
read the file before the edit, and the exceptions check read the comments
after it, so it found line 47, which had held ``set_max_delay`` with its
reason on line 46, now a heading.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1391 s
   FAIL  exceptions   2 of 3 items passed, 2157 s
           fail reasons: 1 of 21 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_max_delay at constraints/shift.sdc:47
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF FAIL aralia_foht (not signed off): 28 passed; failed: exceptions; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed with run 009's figures (func setup +53.2 ps at
SS, shift hold +6.4 ps at FF, IR 1.85%, power 134.80 mW, 0 DRC
violations, 0 router violations). Mutants at the release bars, with the
design's own bench only, gave the same 26 of 30 and 18 of 20 as run 009,
with survivors 4, 10, 12, 27, 98 and 108.

What it decided
---------------

- ``lock`` passes with the die area goal in the project's copy of the
  limits, and the design's die (22,317 um2) lies within it.
- The exceptions failure is an artifact of the edit during the run: the
  reason comment of ``set_max_delay`` in the shift constraints is unchanged
  since run 009, where the same check passed. The next whole run judges it
  on one set of files.
- ``faults`` has nothing to judge until the configuration lists faults for
  the project's own checks.

Not run: the project's own checks (run 009's stand), and ``--record``.
