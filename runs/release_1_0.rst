Release 1.0: make signoff from a clean clone
============================================

``git clone`` of commit 402261d into a fresh folder, ``build/`` a link to
an empty folder, ``make signoff`` with the ``Makefile``'s 8 threads, alone
on the machine for most of its run. Started 18:56:58 UTC, ended 21:19:23
UTC (142 minutes) with status 0. The channel's stages took 1,238 s and the
top's 4,400 s (detailed routing 1,747 s, the ECO's five rounds 1,726 s
without their extractions and hold lists). The views, the hand-off set,
both sign-off runs, the own checks and the analyses followed.

What it rebuilt:

- the channel's final DEF, the same byte for byte as the signed-off
  channel's build;
- the top's stages up to detailed routing with the same content digests as
  the release run of commit 2151d23, and the same last global route
  (2,317,982 um, setup +0.077 ns);
- the ECO's rounds with the same counts (other nets rerouted 339, 94, 13,
  35 and 4, each PASS), every round's DEF and the final DEF and netlist
  the same byte for byte as the recorded layout's.

The report after each ECO round now reads the extraction at each corner's
RC. Its counts of pins within the ECO's margins were:

.. list-table::
   :header-rows: 1

   * - Round
     - 1
     - 2
     - 3
     - 4
     - 5
   * - nominal extraction (release run of commit 2151d23)
     - 2
     - 2
     - 0
     - 0
     - 0
   * - each corner's RC (this run)
     - 14
     - 7
     - 5
     - 5
     - 0

After the fourth round it named the five pins that sign-off had failed on
that round's layout:

.. code-block:: text

   eco_diode_6_3_46/A                      1.000    1.010   -0.010 (VIOLATED)
   wire10922/A                             1.000    1.010   -0.010 (VIOLATED)
   _3521_/B1                               1.000    1.007   -0.007 (VIOLATED)
   [INFO FLW-0140] 5 pins within the ECO's margins on the final extraction.

Sign-off, with the record compared:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sfc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ramus_sfc: 31 passed; not applicable: frozen, rebuilt, faults

The own checks, all PASS:

- scan shift (4 and 16 chains) and four-state reset (7 and 11 cases);
- the hand-off sets;
- ``FLAT TIMING PASS`` in func, shift and mbist at the three corners, hold
  +0.014 ns at worst;
- ``POWER PASS`` (387.34 mW at full load, read 14.1%, idle standard cells
  2.6%);
- the IR maps over each die (top VDD 1.055%, VSS 1.008%; channel 0.065%
  and 0.061%);
- the bench figures (8.00 cycles a sample, 17 cycles of latency);
- both floorplan checks (top utilization 59.4%).

The IR budget:

.. code-block:: text

   VDD: top at u_channel1 12.656 mV (1.055 %) + channel 0.777 mV (0.065 %) = 1.119 % at full load, 1.399 % at 1.25 times, limit 2.0 %
   VSS: top at u_channel2 12.099 mV (1.008 %) + channel 0.732 mV (0.061 %) = 1.069 % at full load, 1.337 % at 1.25 times, limit 2.0 %
   IR BUDGET PASS

The analyses, all PASS:

- ``MBIST GATE PASS`` (10,273 cycles by pin, 10,265 by register, each of
  the 16 lanes failed alone);
- the scan table;
- stuck-at coverage 97.36% (channel) and 98.25% (top);
- the power breakdown (``runs/power_breakdown.rst``);
- the corners table (``runs/corners.rst``).

The ``runs/`` copies of the IR maps, the power breakdown and the corners
table are this run's outputs.

Compared with the release run of commit 2151d23:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 2151d23
     - Commit 402261d
   * - Exit status
     - 2 (``tee`` opened ``build/signoff/sfc_channel.txt`` before the folder
       existed)
     - 0
   * - Time
     - 135 minutes
     - 142 minutes, with the analyses
   * - Top's final DEF and netlist
     - the recorded layout's
     - the recorded layout's
   * - Analyses and IR budget
     - not run by the recipe
     - run, PASS
