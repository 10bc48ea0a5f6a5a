A release candidate run: make signoff from a clean clone of commit 5bc0dc4
==========================================================================

What was run
------------

``git clone`` of the repository at commit 5bc0dc4 into a fresh folder, an
empty ``build/`` (a link to an empty folder), and ``make signoff`` with the
``Makefile``'s default of 8 threads, started at 04:11 UTC. Other runs shared
the machine's 15 cores during it (the thirty-fourth run, the own checks of
the recorded layout), so its times are not a clean machine's.

The channel
-----------

Synthesis to GDS took 23 minutes (detailed routing 928 s, the routed ECO's
round 157 s). The rebuilt channel equals the signed-off one byte for byte:
``6_2_route.def``, ``6_final.def``, ``6_final.v``, the ECO report
``6_3_eco.rpt``, ``sfc_channel.lef`` and the Liberty views at the slow,
typical and fast corners. The digests of its stages equal those of the
kept build except for the tree stage and the final stage, whose scripts
changed this pass with no effect at the channel; the kept build's two
digest files were copied from this run.

The top
-------

Its stages to the last global route gave the same logs as the thirty-fourth
run, line for line except the run times, and the same guides
(``runs/closure_ninth_steps.rst``). Detailed routing took 2,361 s. The routed
ECO's first round then gave the thirty-fourth run's first round's messages
(265 pins within its margins, 17 cells sized for setup, 35 nets over the
antenna ratio and 83 diodes) and stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.
   Error: finish.tcl, 25 DRT-0352
   make: *** [Makefile:233: build/ramus_sfc/6_final.odb] Error 1

``make signoff`` ended with status 2 after 4,921 s (82 minutes): no top
GDS, no sign-off run and no own check. Commit 9a4fa43 lets the diodes'
incremental route leave its overflow to the detailed router.

Release 1.0 is not cut from this run.
