Closure, fourth steps: one global route at the top, and the south passage
=========================================================================

Every run below is the top's main build at 8 threads, with the channel's
layout of the signed-off channel (flow f84cd49) and its views from each
corner's extraction, one corner a session. The tree, the tree plan and the
hold repair after the tree are the eleventh run's (336 cells at the slow
corner, 1,157 at the fast one).

Twelfth run: no incremental global route
----------------------------------------

Flow of commit 56486fb before its adjustments (the eleventh run's, with the
route in the grt stage taken out for a level that repairs on estimates, and
no antenna diodes at global route). The top now routes globally once, in
the electrical stage after its hold and electrical repairs on placement
estimates, and its antenna diodes come from the detailed route's own
rounds.

That one route took 34 minutes and 91 extra iterations and still left 27
overflowing edges, with 404 slew and 46 capacitance misses:

.. code-block:: text

   Metal2   273437  51701  18.91%  0 / 1 / 2
   Metal4   653675  95203  14.56%  0 / 1 / 9
   TopMetal1 71181   2305   3.24%  0 / 1 / 6
   Total   2296933 409779  17.84%  2 / 3 / 27
   [INFO GRT-0303] Global routing runtime = 00:34:15
   worst slack max -1.244
   worst slack min -0.671
   tns max -23.078

The worst slews were on the register-interface and test nets of the south
pins (``wire12205/A`` 5.322 ns against 1 ns, ``output480/A`` 3.716 ns).
Their guides read 4.3 to 4.7 mm for 1.14 mm of height between the port
strip and the band. ``net338``, from ``input338`` at (1,528, 29) to the band
at (1,517, 1,166), runs west on Metal3 at y 50 um to the die's edge, north
on Metal2 in the edge margin (x 0 to 7 um) to y 1,001 um, and east again on
Metal3, round SW, although the plain channel between SW and SC lies above
its pin:

.. code-block:: text

   Metal3 0.0 50.4 1404.0 57.6
   Metal2 0.0 50.4 7.2 1008.0
   Metal3 43.2 1044.0 1080.0 1051.2
   Metal3 1072.8 1058.4 1519.2 1065.6

A global route with no rip-up (``-congestion_iterations 0``) on the same
placement put its overflow in two places: vertical edges over and beside the
south partitions (x 1,500 to 2,000 um, y 100 to 900 um; edges of capacity 0
under the top's TopMetal1 straps) and the top of NC below the event pins
(capacity 20, usage 21 to 23). South of the band the only vertical passages
are the 36 um plain channel, the edge margins and TopMetal1 over the
partitions, and the stock adjustments hold back 15% of Metal4 and TopMetal1
there, where the top has no cell pins to reach.

The detailed route ran; its first antenna round found 425 nets and placed
609 diodes, and the run was stopped in its third antenna round for the next
one. No incremental global route ran.

The route in the grt stage was taken out because the top's repairs there run
on estimates and its antenna repair's incremental reroute had stalled; the
channel's grt stage is unchanged (its commands are the same, in the same
order).

Global-route trials on the same placement
-----------------------------------------

Each on a copy of the placement after the hold sessions, with one round of
electrical repair on estimates and a full global route, in a session of its
own (working scripts outside the repository):

.. list-table::
   :header-rows: 1

   * - Adjustments (Metal2, Metal4, TopMetal1)
     - Extra iterations
     - Route time
     - Worst setup
     - Slew and capacitance misses
     - Sampled south nets
   * - 0.65, 0.15, 0.15 (twelfth run)
     - 91, 27 edges left
     - 34 min
     - -1.244 ns
     - 450
     - 4.3 to 4.7 mm
   * - 0.65, 0.15, 0
     - 53 when stopped
     - over 13 min
     - not reached
     - not reached
     - not reached
   * - 0.4, 0, 0
     - 16, 0 overflow
     - 65 s
     - -1.005 ns
     - 44
     - 1.2 to 1.6 mm
   * - 0.65, 0, 0 (on the thirteenth run's placement)
     - 16, 0 overflow
     - 99 s
     - -0.246 ns
     - 87
     - 1.2 to 1.7 mm

Two more trials with the global router's resistance-aware option (stock
adjustments, and TopMetal1 at 0) were stopped with the second one, at the
45th and 53rd extra iteration. Freeing TopMetal1 alone did not help: the
nets need the plain channel's Metal4 as well.

Thirteenth run: no reserve on the vertical layers at the top
------------------------------------------------------------

Flow of commit 56486fb (Metal2 0.4, Metal4 and TopMetal1 0). Global routing
converged in 50 s after 16 extra iterations with setup at -0.987 ns
(``scan_out[15]``) and 83 slew and capacitance misses. Detailed routing was
slow with the fuller Metal2: 12,752 faults after its first pass and 889 after
its fourth, where the twelfth run had 7,680 and 13. The run was stopped in
the ninth pass (209 faults) for the next one.

Fourteenth run: Metal2 keeps its reserve
----------------------------------------

Flow of commit f1f1486: Metal2 at the stock 0.65, Metal4 and TopMetal1 at 0,
and the routed ECO stage applied to the top as to the channel. Global
routing:

.. code-block:: text

   Metal2   273437  43718  15.99%  0 / 0 / 0
   Metal4   820131  92677  11.30%  0 / 0 / 0
   TopMetal1 105089  7352   7.00%  0 / 0 / 0
   Total   2497297 366036  14.66%  0 / 0 / 0
   [INFO GRT-0303] Global routing runtime = 00:01:11
   worst slack max -0.617
   worst slack min -0.336
   tns max -1.963

with 109 slew misses. Eight of nine sampled south nets are 1.2 to 1.7 mm
long (``net12030``, from the band at x 2,241 um to the strip at x 1,768 um,
3.4 mm). The setup misses at global route are ``scan_out[14]`` (-0.617 ns)
and ``scan_out[12]``, seven configuration registers (``u_regs.cfg_word[68]``
to ``[75]``, -0.201 ns at worst) and one table request register; the hold
misses read in the same session (both corners loaded) are scan links into
the tracker's registers (-0.336 ns) and three AXI response registers.

Its detailed route reached 0 faults after 13 minutes; the first antenna
round found 381 nets over the ratio and placed 526 diodes, and the routing
that followed started again from 19,530 faults and was still at 21 after
its 20th pass, when the run was stopped for the fifteenth, which places the
diodes at global route.

Fifteenth run: antenna diodes at global route, and the routed ECO
-----------------------------------------------------------------

Flow of commit caf16c1 and after: the fourteenth run's with the antenna
repair back at the last global route. Its five rounds took 13 minutes
(2,796, 960, 357 and 200 nets rerouted) and left no violation; the placement,
tree and global route are the fourteenth run's. Detailed routing reached 0
faults in 15 minutes; one antenna round followed (37 nets, 44 diodes) and
ended with none:

.. code-block:: text

   [INFO DRT-0267] cpu time = 01:04:57, elapsed time = 00:14:55
   [INFO ANT-0002] Found 37 net violations.
   [INFO GRT-0015] Inserted 44 diodes.
   [INFO ANT-0002] Found 0 net violations.

The routed ECO (``flow/lib/eco_repair.tcl``, now with hold: the endpoints
of each corner listed in a session of their own from the routed layout's
extraction, ``flow/lib/eco_hold_list.tcl``) then ran on this layout. The
lists read hold at -1.005 ns at the slow corner (501 endpoints within the
0.05 ns margin) and -0.301 ns at the fast one (678), with setup at -2.218 ns
at the slow corner. The slew and capacitance repair found 961 pins within
20% of their limits, sized drivers in three rounds (961, 326, 303 pins) and
buffered the rest; the hold part put 1,478 delay cells at 686 endpoints.
Legalizing them took ten minutes and raised the wire length estimate by
22%, and the incremental global route of the changed nets then ran in maze
routing for more than ten minutes as written, and for more than six when
it left the overflow to the detailed router (``-allow_congestion``, five
iterations). Both were stopped. The first tries of the stage also found
three faults in the new code, each mended before the next: a report line
that names an output port (``corr_sample[31]``), a net driven by an input
port (the clock root's), and the hold slacks read in seconds, which gave
every listed endpoint one cell.

The top's ECO is therefore not applied (``flow/ramus_sfc/eco.tcl``, flow of
commit 47e5942), and the fifteenth run's routed layout was finished, filled
and streamed out as it was routed. Sign-off on it (``signoff run
signoff/ramus_sfc.toml --record``):

.. code-block:: text

   FAIL  structure    4 latches not listed under [[allow]] what = "latch"
   OPEN  electrical   slew/func/slow: 527 pins over; worst wire12223/A 2.613 ns (at most 1)
                      capacitance/func/slow: 1 pins over; worst input342/X 680.6 fF (at most 600)
   OPEN  slack        setup/func/slow: -2.2177 ns, bc_slot[0]$_DFFE_PN0P_/Q to ch_bc_phase[4]$_DFF_P_/D; 118 of 5258
                      output_setup/func/slow: -0.066248 ns, u_channel3/scan_out[0] to scan_out[12]
                      hold/func/slow: -1.005 ns, u_tracker.evt_phase_q[186]$_DFF_P_/Q to u_tracker.polarity[27]$_DFFE_PP_/SCD; 466 of 5256
                      hold/func/typ: -0.56372 ns; hold/func/fast: -0.30146 ns
   FAIL  clocks       port_skew/func/slow/clk: 0.60469 ns (at most 0.5), 2 of 366 port registers
                      (the pending row for clock slew had nothing left to hold: no clock pin over)
   OPEN  ir           drop/VDD: 1.4879 %, drop/VSS: 1.1954 % (at most 1.1), at u_channel2
   FAIL  drc          nothing fails under the pending row ramus_sfc:drc:*: remove the row
   FAIL  levels       nothing fails under the pending row ramus_sfc:levels:*: remove the row
   PASS  lvs, antenna, routing, grid, power (392.37 mW), gatesim, crossings, equiv, mutants
   SIGNOFF FAIL ramus_sfc (not signed off): 23 passed; failed: structure, drc, clocks, levels;
   open: ir, slack, electrical

So the grid's DRC faults are gone in the full deck (0 faults; the second
pass had 2,252), no clock pin breaks the slew limit, the levels check passes
with the signed-off channel, and the drop fell from 1.784% and 1.676% to
1.488% and 1.195%. The lockup latches are now listed under ``[[allow]]``
with their reason, and the pending rows for DRC, levels and clock slew are
removed. The same run again with those changes:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   OPEN  clocks       22 of 24 items passed
   SIGNOFF OPEN ramus_sfc (not signed off): 26 passed; open: ir, slack, clocks, electrical

Its figures are in ``runs/signoff.csv`` and ``runs/signoff_figures.rst``.

The worst setup path runs from ``bc_slot[0]`` through a buffer chain of
single-strength cells on the band's long wires (``place7564`` a
``sg13g2_buf_1`` driving 0.213 pF with 1.347 ns of slew, then
``sg13g2_nand2_1`` and ``sg13g2_a22oi_1`` driving 0.102 and 0.133 pF with
1.17 and 1.78 ns) to a distribution register whose clock arrives at
4.10 ns against 4.94 ns at the launch. The estimates that sized those
repeaters did not see the routed lengths; the routed ECO that sizes them is
the stage that stalled.

The worst hold path at the fast corner (``runs/ramus_sfc_worst_paths.txt``)
is a scan link from an event register, ``u_tracker.evt_phase_q[186]``, on
the ungated branch, whose clock arrives at 1.789 ns through a repeater that
the electrical repair on estimates put on its clock net (``wire10438``,
``sg13g2_buf_16``), into ``u_tracker.polarity[27]`` behind the top's clock
gate at 2.266 ns.

The project's checks on the final netlists
------------------------------------------

Run on the signed-off channel and this top, this pass:

.. code-block:: text

   ramus_sfc scan shift: 16 passed, 0 failed (110 s)          chains of 1,088 to 1,090
   ramus_sfc reset: 11 passed, 0 failed (15 s)
   PASS mbist_pin: 1 marches, test time 10273 cycles
   PASS mbist_reg: 1 marches, test time 10265 cycles
   PASS mbist_fault: 20 marches, 16 of 16 lanes faulted alone
   full_load 389.757 mW, read 57.030 mW, idle 7.202 mW
   read / full_load, with banks 14.6% (limit 35%); idle / full_load, standard cells 3.0% (limit 15%)
   PASS ramus_sfc coverage 98.26% (at least 95.0%); PASS sfc_channel coverage 97.36%
   ramus_sfc: 2323 flip-flops, 2323 on 16 chains (1088 to 1090 long), off chain:
     17 clock-gate latch (sg13g2_slgcp_1), 4 latch (sg13g2_dllrq_1)
   PASS sfc_channel: 12 files in build/handoff/sfc_channel
   PASS ramus_sfc: 12 files in build/handoff/ramus_sfc
   VDD: worst drop 17.855 mV (1.488 %), VSS: 14.345 mV (1.195 %) at u_channel2, limit 1.1 %
   func slow FAIL setup_wns=-2.218 hold_wns=-1.005 boundary_setup_wns=-0.094 boundary_hold_wns=0.246
   func fast FAIL setup_wns=2.370 hold_wns=-0.301 boundary_setup_wns=2.37 boundary_hold_wns=0.016
   FLAT TIMING FAIL

Flat timing reads the top's own figures: what fails lies inside the top,
and the paths across a partition's boundary miss setup by 0.094 ns at the
slow corner and meet hold by 0.016 ns at the fast one.

Two runs of this pass read files that another make command was writing at
the same moment: the channel's corner extractions and views were written
again (with the same content) by the flat-timing, hand-off and picture
targets, and the first power run stopped on the typical extraction half
written (``syntax error``); it was run again alone and passed. The cause of
the rewriting is not found; the corner extractions now keep their digest
(make had deleted it as an intermediate file), and two make commands on one
build should not run at once.

A trial of the other way round
------------------------------

A working script outside the repository applied the same ECO edits to the
fifteenth run's routed database (216 drivers sized, 103 buffered, 1,478 hold
cells at 686 endpoints, legalized with the wire length estimate up 22%) and
then routed every signal net again from a fresh global route, with no
incremental route. That global route needed more than 59 extra iterations
(about ten minutes) where the run's own had needed 17 (70 s), and the trial
was stopped there, before any timing could be read. The cells the ECO adds
crowd the routes as much as the incremental route found.

The channel's stages were not run again for these flow changes, which are
inactive at the channel or repeat its commands in the same order. The
channel's ECO stage was run once on a copy of its build with the final
``flow/lib/eco_repair.tcl`` and ``flow/lib/eco_hold_list.tcl``: its
``6_final.def``, ``6_final.v`` and ECO report are byte for byte those of the
signed-off layout (5 cells and 14 nets changed, 0 other cells moved).

Where this leaves the top
-------------------------

What is open is what the routed top needs mended and the flow cannot reach:
the band's long wires and the tree's spread after routing. The repairs run
on placement estimates, and every change after routing stalls in the
incremental global route over the detailed routes. The next steps are an
ECO that routes its changed nets from guides written for them alone (no
incremental route), or fewer cells to place: a clock tree that brings the
tracker's registers and the event registers that feed them to one arrival
(most hold misses are there), and repeaters sized for the routed lengths of
the band's long wires before the route rather than after it.
