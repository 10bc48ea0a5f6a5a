Release candidate: make signoff from a clean clone of commit 2151d23
====================================================================

``git clone`` of commit 2151d23 into a fresh folder, ``build/`` a link to
an empty folder, ``make signoff`` with the ``Makefile``'s 8 threads, alone
on the machine for most of its run. Started 15:31:40 UTC, ended 17:47:04
UTC (135 minutes): the channel's stages 1,257 s, the top's 4,465 s
(detailed routing 1,719 s, the ECO's five rounds 1,847 s with their extractions and hold lists), then the
views, the hand-off set, both sign-off runs and the own checks.

What it rebuilt:

- the channel's final DEF, the same byte for byte as the signed-off
  channel's build;
- the top's placement (half-perimeter wire 1,629,684.6 um), first route
  after the tree (2,168,042 um) and last global route (2,317,982 um, setup
  +0.077 ns) as the fortieth run's; the ECO's rounds with the same
  counts (other nets rerouted 339, 94, 13, 35 and 4, each PASS); the
  final DEF and netlist the same byte for byte as the recorded layout's.

Sign-off, with the record compared:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sfc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ramus_sfc: 31 passed; not applicable: frozen, rebuilt, faults

The own checks, all PASS: scan shift (4 and 16 chains), four-state reset
(7 and 11 cases), the hand-off sets, ``FLAT TIMING PASS`` (func, shift and
mbist at the three corners; hold +0.014 ns at worst), ``POWER PASS``
(387.34 mW at full load, read 14.1%, idle standard cells 2.6%), the IR maps
(top VDD 1.055%, VSS 1.008%; channel 0.065%), the bench figures (8.00
cycles a sample, 17 cycles of latency) and both floorplan checks (top
utilization 59.4%).

The recipe ended with status 2:

.. code-block:: text

   tee: build/signoff/sfc_channel.txt: No such file or directory
   make: *** [Makefile:377: signoff] Error 1

``tee`` opened the channel's log before ``signoff`` had made
``build/signoff``, and the ``Makefile``'s ``pipefail`` carried its status
into the recipe's. The clean-clone run of commit 3dc0fed had printed the
same line (``runs/closure_tenth_steps.rst``), where the record check also
failed. Commit cea7640 makes the folder first. A rerun of ``make signoff``
on this build with that fix was stopped before it ended, and gave no
result.

Release 1.0 is commit 402261d, whose release run ended with status 0
(``runs/release_1_0.rst``).
