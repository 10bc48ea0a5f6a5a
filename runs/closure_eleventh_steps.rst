Closure, eleventh steps: the fast corner's port hold, and a band shaped to its cells
=====================================================================================

Why the fortieth run's routed extraction named 200 hold endpoints
-----------------------------------------------------------------

The fortieth run's last global route read hold -0.011 ns, and its routed
ECO's hold lists named 200 endpoints within 0.05 ns at the fast corner
(worst -0.178 ns at ``g_channel[3].u_distribution.sample[1]``), 86 of them
the tracker's event phase registers and 25 the distribution registers'
samples. Both groups sit behind input ports, whose budgets count from a
register that the SDC picks where the clock's arrival is nearest the
registers' mean (``at_mean_arrival``, sign-off's ``sdc.tcl``) at the time
it is read. The flow's stages read the SDC before their fresh global route;
the ECO and sign-off read it on the extraction.

Scratch sessions on the fortieth run's databases at the fast corner, func
SDC, the hold endpoints within 0.05 ns counted by ``find_timing_paths``:

.. list-table::
   :header-rows: 1

   * - Database and parasitics
     - SDC read before the parasitics
     - SDC read again after them
   * - last global route (``6_1_grt``, a fresh route)
     - 1 endpoint, worst +0.028 ns
     - 202 endpoints, worst -0.186 ns
   * - the same with the flow SDC
     - 1 endpoint, worst +0.028 ns
     - 202 endpoints, worst -0.187 ns
   * - routed (``6_2_route``, the ECO's fast extraction)
     - 71 endpoints, worst -0.017 ns
     - 200 endpoints, worst -0.178 ns

The global route's parasitics were right; the reference register was
not. Read before the route, the SDC took ``u_tracker.evt_phase_q[109]``,
which the route put at 1.829 ns, about 0.2 ns after the registers' mean,
so the flow's hold repair saw the input ports' data 0.2 ns late. Commit
65ec414 reads the session's SDC again after each fresh route
(``update_parasitics``, ``flow/lib/common.tcl``); commit fac5227 makes
that a level's setting (``sdc_on_route``), which the top leaves off for
now (below).

The band shaped to its cells, and a narrower port strip
--------------------------------------------------------

On the fortieth run's routed layout (``6_2_route.def``, cell widths from
the kit's LEF, fill left out) the band's ten rows held 75 to 100% of their
width from x = 700 to 3,100 um, 30 to 56% west of 600 um and under 62%
east of 3,300 um, falling to 1% at its east end; the column held 82.6% and
the port strip 22%. The upper rows of the band were fuller (80 to 87%)
than the lower ones (44 to 50%).

Commit 65ec414 lets the band keep fewer rows at its ends than in its
middle (``spine_end_rows``, ``spine_middle``; the rest of the band's ends
is blocked like the core outside the fences), gives the middle twelve rows
from 600 to 3,300 um, and narrows the port strip from 500 to 300 um (its
151 pins span 72 um). The column takes what is left, so the fences hold
58% together.

The forty-second run: six rows at the ends, the SDC read again
--------------------------------------------------------------

Commit 65ec414, stages from synthesis with the signed-off channel's views,
8 threads. The band became 45.36 um high between x = 600 and 3,300 um and
22.68 um at its ends, the column (2175.36, 1198.26) to (2393.76,
2192.40) um and the strip (1373.28, 7.56) to (1673.28, 45.36) um. The
top's floorplan check on the placement passed, utilization 59.8%
(226,192 of 378,148 um2). The placement left the band's ends 1 to 24%
full west of 600 um and 5 to 16% east of 3,400 um.

The hold repair after the tree met 314 endpoints at the slow corner
(worst -0.761 ns, the tracker's event registers) and 1,415 at the fast
corner; 12,943 cells were placed after it (12,148 on the fortieth run).
The global routes read 2.56 m of wire at the first global route and
2.65 m at the last (2.22 m and 2.32 m on the fortieth run). After the last
electrical repair (``6_1_4_electrical``) the column held 85.8% of its rows,
88 to 99% in its top 400 um; the band's lower six rows held 82 to 100%
from x = 600 to 2,400 um, and its ends 2 to 35%. The last global route's
antenna repair then failed to legalize its cells there:

.. code-block:: text

   [INFO GRT-0012] Found 460 antenna violations.
   [INFO GRT-0302] Inserted 325 jumpers for 298 nets.
   [INFO DPL-0034] Detailed placement failed on the following 9 instances:
   [INFO DPL-0035]  u_tracker.evt_valid_q\[16\]$_DFF_PN0_
   ...
   [ERROR DPL-0036] Detailed placement failed.

The event registers' clock arrives late: on the last electrical repair's
database, slow corner, SDC read on the route, the mean arrival was
4.231 ns and ``u_tracker.evt_valid_q[16]`` was clocked at 4.897 ns, at the
end of a 0.448 pF clock wire (``wire9884``) and a leaf buffer 0.622 ns
later; its input ``evt_valid[16]`` had two ``sg13g2_dlygate4sd3_1``
(1.98 ns) and read hold +2.013 ns.

The forty-third and forty-fourth runs: three rows at the ends
-------------------------------------------------------------

Commit fac5227 keeps three rows at the band's ends, and makes the SDC's
second reading a setting (``sdc_on_route``): off in the forty-third run
(8 threads), on in the forty-fourth (a worktree's change, 4 threads). The
column became 232 um wide; the placement, the same in both, passed the
top's floorplan check at 58.6% (221,486 of 377,901 um2).

.. list-table::
   :header-rows: 1

   * - Stage
     - Fortieth run (b5e89cb)
     - Forty-third (SDC read before the route)
     - Forty-fourth (read again on it)
   * - placement, half-perimeter wire
     - 1.630 m
     - 1.688 m
     - 1.688 m
   * - hold repair after the tree, slow corner
     - 420 endpoints, worst -0.445 ns
     - 295, worst -0.635 ns
     - 292, worst -0.541 ns
   * - hold repair after the tree, fast corner
     - 515 endpoints
     - 1,184
     - 1,266
   * - cells after it
     - 12,148
     - 12,572
     - 12,610
   * - first global route
     - 2.22 m
     - 2.58 m
     - 2.61 m
   * - last global route
     - 2.32 m, setup +0.077 ns
     - 2.69 m, setup -0.036 ns
     - 2.67 m, setup -0.405 ns
   * - routed ECO, first round
     - 482 cells; 397 other nets rerouted (3.05%), FAIL
     - 250 cells; 872 (6.5%), FAIL; setup -0.519 ns before it
     - 241 cells; 369 (2.76%), PASS; setup -0.790 ns before it

The fast corner's hold repair after the tree worked on the tracker's scan
links for about 1,200 iterations (``RSZ-0064`` at the end) and added about
1,000 cells. Its worst link on the forty-third run, in a scratch session
on ``5_3_hold`` (fast corner, flow SDC, fresh global route):
``u_tracker.phase[148]``, on the top gate's branch and clocked at
1.592 ns, into ``u_tracker.evt_phase_q[185]/SCD``, on the free branch and
clocked at 2.198 ns, hold -0.156 ns. The fortieth run's tree, from the
other fences, put 11 buffers there. The shaped fences changed the tree,
and the wire grew by a sixth.

The forty-fourth run's ECO rounds passed the wire check (369, 146 and
then fewer other nets rerouted), but setup stayed short: -0.790 ns on the
routed extraction, -0.542, -0.614 and -0.537 ns after the first three
rounds, which only size for setup. The worst path after the second
round, in a scratch session (``6_4_eco`` with the third round's slow
extraction, func SDC read on it):

.. code-block:: text

   Startpoint: evt_valid[8] (input port clocked by clk)
   Endpoint: u_tracker.evt_valid_q[8]$_DFF_PN0_
                           4.300    8.739 ^ input external delay
     2    0.047    0.158    0.121    8.860 ^ evt_valid[8] (in)
     1    0.038    0.261    0.843    9.703 ^ hold11208/X (sg13g2_dlygate4sd3_1)
     2    0.128    0.815    1.285   10.988 ^ hold9862/X (sg13g2_dlygate4sd3_1)
     2    0.029    0.102    0.484   11.472 ^ eco_buffer11545/X (sg13g2_buf_4)
     2    0.028    0.069    0.204   11.676 ^ eco_buffer11510/X (sg13g2_buf_4)
     2    0.164    1.034    0.824   12.500 ^ input297/X (sg13g2_buf_1)
     1    0.010    0.097    1.024   13.525 ^ hold9863/X (sg13g2_dlygate4sd3_1)
                                    -0.931   slack (VIOLATED)

The hold repair of each corner's session sees setup at its own corner
only: at the fast corner it put three ``sg13g2_dlygate4sd3_1`` on the
event input, two of them ahead of the port buffer and driving its wire,
3.15 ns at the slow corner. Eleven event inputs missed setup so, by up to
0.931 ns. The forty-third run's routed ECO, which reads the SDC on the
extraction, read -0.519 ns, and its setup sizing took input buffers
(18 of the 31 cells it sized, ``input48`` among them) and hold cells (10).

The forty-fifth run: the fortieth run's fences, the SDC read again
------------------------------------------------------------------

Commit 206abe7: ``flow/ramus_sfc/floorplan.tcl`` back at commit f19e0df
and the strip at 500 um, so that the placement is the fortieth run's
(the same half-perimeter wire, 1,629,684.6 um, and the same first route
after the tree, 2,168,042 um), with ``sdc_on_route`` on; 8 threads. The
hold repair after the tree met 496 endpoints at the slow corner (worst
-0.595 ns; 420 and -0.445 ns on the fortieth run) and 737 at the fast
corner (515), and 12,510 cells were placed after it (12,148). The first
global route read 2.50 m of wire (2.22 m), the last 2.57 m with setup
-0.229 ns. Detailed routing completed with no violation, and the antenna
repair after it failed to legalize its last diode:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  ANTENNA_569
   [ERROR DPL-0036] Detailed placement failed.

Read again on the route, the SDC's port budgets made the flow's hold
repairs put delay cells on the event and sample inputs before detailed
routing, which the fences at 58% did not hold, and which the fast
corner's session sized against setup at its own corner only. Commit
e1e90db leaves ``sdc_on_route`` off at the top.

The fortieth run's routed layout with a longer hold cell and a fifth round
---------------------------------------------------------------------------

The fortieth run's first ECO round had put two or three
``sg13g2_dlygate4sd1_1`` at most of its 206 hold endpoints (0.08 ns each
at the fast corner on the lightest load, 0.22 ns at the slow corner).
One ``sg13g2_dlygate4sd3_1`` gives 0.24 ns at the fast corner and 0.66 ns
at the slow corner on a light load (0.0234 pF), for 16.3 um2 against
three short cells' 43.5 um2 and 0.85 ns. Commit e1e90db puts it where
fewer of it than of the short cell meet the need and the slow corner's
setup allows it (``eco_hold_long_cell``, ``flow/lib/eco_repair.tcl``).
The stages up to detailed routing are the fortieth run's (the flow of
commit e1e90db builds them the same, with ``sdc_on_route`` off); the ECO
ran on its routed database in the same worktree, 8 threads:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells changed
     - Other nets rerouted (wire check, 3%)
     - Setup, hold after it (ECO session)
   * - first
     - 395 (hold cells at 206 endpoints: 68 long, 138 short)
     - 339 of 13,007 (2.6%), PASS
     - +0.676 ns, +0.045 ns
   * - second
     - 20
     - 94, PASS
     - 
   * - third
     - 10
     - 13, PASS
     - +0.609 ns, +0.045 ns
   * - fourth
     - 9
     - 35, PASS
     - +0.652 ns, +0.045 ns

Sign-off on that layout failed the electrical check alone: 5 pins at
1.01 ns of slew at the slow corner (``wire10922/A`` and the antenna diode
beside it among them), which the fourth round's routing had left. The
stage's own last report (``FLW-0140``) reads the nominal extraction, not
the slow corner's, and named none. Commit 311d9f9 adds a fifth round; run
on the fourth round's database (renamed ``6_6_eco``, as the flow saves it
with five rounds), it put a repeater halfway along the 2,469 um wire
behind those pins, changed 10 cells and rerouted 4 other nets (PASS).

Sign-off on it, from the worktree's build (``signoff run
signoff/ramus_sfc.toml --record``, lock compared, the channel's sign-off
run of its recorded layout beside it):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 71 s
   PASS  slack        60 of 60 items passed, 73 s
   PASS  clocks       24 of 24 items passed, 128 s
   PASS  ir           2 of 2 items passed, 234 s
   PASS  lvs          10 of 10 items passed, 317 s
   PASS  drc          3 of 3 items passed, 601 s
   SIGNOFF PASS ramus_sfc: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.360 ns at the slow corner (``u_channel2`` to ``scan_out[10]``);
hold +0.057, +0.055 and +0.051 ns at the slow, typical and fast corners;
port skew 0.425 ns (``clk``, ``strobe`` at 4.337 ns against the mean's
3.913 ns) and 0.036 ns (``aclk``); clock slew 48.1 ps; drop VDD 1.055% and
VSS 1.008%; power 389.96 mW; 286,249 um2 of cells; 2.08 m of wire. The
figures are in ``runs/signoff.csv`` from commit 2151d23.
