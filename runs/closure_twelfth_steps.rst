Closure, twelfth steps: the top laid out again for the table-access mend
=========================================================================

The mend of the AXI reset during a table access changes the top's RTL: the
top gate also opens while a table access is open. The top's netlist
changes with it, so the top was laid out again. The channel's RTL changed
only in an assertion, and its synthesis gave the same netlist byte for
byte. Its stages after synthesis were taken from their content digests.

All runs below used 8 threads on this session's machine, and each ran the
top's stages afresh from its floorplan. They ran two at a time, side by
side.

The recorded netlist on this session's flow
-------------------------------------------

As a reference, the top was synthesized from the RTL of commit 28d4aa6 and
placed with the flow of that commit. It placed to 1,629,684.6 um of
half-perimeter wire, as the fortieth closure run did. The tree step gave
its clk registers 3.552 to 4.881 ns at the slow corner (mean 4.091 ns).

Run A: the mend as an added enable term (commit d44ebd0)
---------------------------------------------------------

The mend added ``|table_busy`` to ``top_enable``. Synthesis gave 5,177
cells against 5,193, and the combinational mapping changed throughout.
Yosys numbers its generic cells in one sequence, and ABC maps in that
order.

.. code-block:: text

   placement, half-perimeter wire      1,654,617 um
   tree, clk registers (slow)          3.627 to 7.832 ns, mean 4.536 ns
                                       164 registers later than 5.542 ns, the latest
                                       channel 3's ch_tbl_wdata registers
   hold after the tree, slow corner    589 endpoints, worst -1.731 ns, 171 cells
   hold after the tree, fast corner    1,126 endpoints, 7 cells
   first global route                  2.53 m, setup -3.826 ns, -2.328 ns after repair
                                       (scan_out[14], 2 endpoints)
   last global route                   2.67 m, setup -0.939 ns, TNS -25.090 ns
   routed ECO, first round             500 cells; 935 of 14,248 other nets rerouted
                                       (6.6%), FAIL against 3%

The latest registers hang on clock buffers that each drive 0.20 to
0.36 pF over long wires, 0.8 to 1.3 ns a stage on placement estimates. The
run stopped at the wire check.

Run B: a diode at every partition pin (commit f5dc332)
-------------------------------------------------------

This run took A's netlist. An ``sg13g2_antennanp`` went beside each of the
620 partition inputs and each gate that a partition output drives, 836 in
all, before the first global route.

.. code-block:: text

   first global route                  2.59 m, setup -3.801 ns, +0.056 ns after repair
   last global route                   2.75 m, setup -0.469 ns, TNS -11.076 ns
   antenna repair of the last route    464 nets, then legalizing its diodes failed:
   [INFO DPL-0035]  u_tracker.evt_phase_q\[172\]$_DFF_P_
   [INFO DPL-0035]  u_tracker.evt_phase_q\[51\]$_DFF_P_
   [INFO DPL-0035]  u_tracker.evt_phase_q\[57\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

After the last electrical repair, the cells filled the fences as follows.
B held 699 of its diodes in the band and 133 in the column.

.. list-table::
   :header-rows: 1

   * - Fence
     - Run A
     - Run B
   * - band
     - 74.0%
     - 76.7%
   * - NC column
     - 88.3%
     - 88.8%
   * - port strip
     - 24.6%
     - 24.6%

Commit 686bf35 takes the diodes out again.

Run C: the gate area behind each pin in the channel's abstract (commit e2d3d4a)
-------------------------------------------------------------------------------

The abstract gave 151 channel pins their ANTENNAGATEAREA, summed from the
cells that each pin's net reaches inside the channel. The layout up to the
last global route matched run A's (2.67 m, setup -0.939 ns). Its antenna
repair then found 501 nets over the ratio, where A's found 467. The run was
stopped during detailed routing, because the OR form below used the same
abstract.

The OR form (commit b78b87c, with e2d3d4a's abstract)
-----------------------------------------------------

The same logic, written with ``table_wait`` ORed into the gate's enable by
an ``sg13g2_or2_1`` beside the gate, and ``top_enable`` as before. Its
synthesis gave 5,183 cells.

.. code-block:: text

   placement, half-perimeter wire      1,647,512 um
   tree, clk registers (slow)          3.589 to 5.210 ns, mean 4.336 ns
   hold after the tree, slow corner    533 endpoints, worst -0.552 ns, 47 cells
   hold after the tree, fast corner    591 endpoints, 11 cells
   first global route                  2.35 m, setup -0.263 ns
   last global route                   2.43 m, setup -0.015 ns, hold +0.132 ns
   antenna repair of the last route    435 nets, 4 left after five rounds
   after detailed routing              check_antennas: 2 nets
   routed ECO, first round             316 cells, 44 pins within the margins;
                                       759 of 13,353 other nets rerouted (5.7%), FAIL

The ECO's diode rounds did not converge. After its route they found 17,
10, 13, 13, 10, 10 and 10 nets over the ratio, each round a detailed route
that rips up neighbours. The nets left were inputs of ``u_channel2``:
``tbl_addr[3]`` to ``[5]``, ``tbl_wdata[19]`` and ``[20]``,
``bc_active[0]``, ``bc_slot[1]`` and ``bc_polarity[3]``. Their Metal2 at
the pin read a cumulative ratio of up to 298 against 200:

.. code-block:: text

   Net: ch_tbl_addr\[21\]
     Pin:   u_channel2/tbl_addr[3] (sfc_channel)
       Layer: Metal2
         Cumulative area ratio:  297.98
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The repair's diodes are legalized into the band, since the rows round the
partitions are kept free. There they do not join the pin's own Metal2.
Commit b8f1ece takes the gate areas out of the abstract again, so that
the top is laid out as before and the strict antenna reading stays open.

The layout that make signoff builds at commit b8f1ece
-----------------------------------------------------

The OR form's RTL, the flow with the writer's abstract. ``make signoff``
ran in the working checkout, with the top's build empty and the channel's
from earlier in the session, and from a clean clone with ``build/`` empty
(12:24 to 14:57 UTC, 153 minutes, beside the working checkout's run, which ended at 14:37). Both built the same final DEF and netlist of both levels, byte
for byte. Up to the last global route the layout is the OR form's above
(the abstract's antenna values change nothing before the router's antenna
repair):

.. code-block:: text

   last global route                   2.43 m, setup -0.015 ns, hold +0.132 ns
   antenna repair of the last route    406 nets
   detailed routing                    779 s
   routed ECO, five rounds             cells changed       249, 26, 7, 5, 5
                                       other nets rerouted 212 (1.6%), 79, 19, 6, 1, each PASS
                                       FLW-0140 pins       19, 11, 14, 15, 16
   hold cells                          1,148 from the flow, 186 from the ECO

Sign-off, the channel with the record compared and the top first with the
earlier record, then with ``--record``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sfc_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       17 of 20 items passed, 0 s
           fail cell_area_um2: 2.9328e+05, recorded as 2.8625e+05 (within 5.72e+03)
           fail setup_slack_ns: 0.078063, recorded as 0.3599 (within 0.174)
           fail wire_length_um: 2.2548e+06, recorded as 2.0776e+06 (within 4.16e+04)
   SIGNOFF FAIL ramus_sfc (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ramus_sfc: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ramus_sfc: 31 passed; not applicable: frozen, rebuilt, faults

The top's worst setup path is the top gate's enable, from
``u_tracker.evt_valid_q[8]`` through the OR beside the gate, +0.078 ns at
the slow corner (``runs/ramus_sfc_worst_paths.txt``). Sign-off's antenna
check noted ``not checked, for want of ANTENNAGATEAREA in the LEF: the
inputs of sfc_channel``.

The own checks in the working checkout: hand-off sets, scan shift,
four-state reset, flat timing (setup +0.062 ns, hold +0.014 ns, boundary
+0.452 and +0.020 ns), workload power (389.00 mW, read 14.5%, idle 2.8%),
IR maps (VDD 1.054%, VSS 1.010%), IR budget (1.398% and 1.339% at 1.25
times), bench figures and both floorplan checks (top 59.7%) passed. The
strict antenna reading passed the channel and failed the top:

.. code-block:: text

   80 gate shapes reported, 57 over 220
   FAIL gate shape at 806.35, 981.79 um: ratio 553.8 (Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
   FAIL gate shape at 797.96, 982.00 um: ratio 498.4 (Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
   FAIL gate shape at 2260.05, 891.28 um: ratio 379.2 (Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)

The analyses: memory BIST on the final netlists PASS (10,273 cycles by
pin, 10,271 by register), stuck-at coverage 97.36% (channel) and 98.26%
(top), the scan table, the power breakdown (389.00 mW at full load) and the corners table PASS.

The clean clone's recipe ended with status 1, and make reported Error 1.
There were two causes: the top's record compared against the earlier
layout's figures (the three misses above), and the strict antenna reading
of the top. Where its logs were read (the record misses, the workload power
ratios, the floorplan checks, the stuck-at coverage and the strict antenna
reading), they gave the same figures as the working checkout's.
