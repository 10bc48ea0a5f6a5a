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
