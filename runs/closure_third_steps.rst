Closure, third steps: the top's port strip, tree target and balance chain
=========================================================================

Every run below is the top's main build at 8 threads, from floorplan, with
the channel's layout of the signed-off channel (flow f84cd49). The channel's
timing views are now written from the extraction at each corner's RC
(``make corner-spefs``), one corner a session: the view's insertion delay
is 2.308 ns at the slow corner, 1.460 ns at the typical one and 0.992 ns at
the fast one (2.271, 1.460 and 1.008 ns from the nominal extraction).

Seventh run: the port strip for port buffers only
-------------------------------------------------

The sixth run's global route took the leaf nets of ``aclk`` from the band to
the strip's registers round the die's west edge. The guides of
``clknet_5_0_0_aclk`` run 1.3 mm west along the strip on Metal3, 1 mm north
on Metal2 at x 0 to 7 um, and 1.4 mm east to its buffer in the band:

.. code-block:: text

   clknet_5_0_0_aclk drv clkbuf_5_0_0_aclk (1457,1153) sinks 4 strip 4
    Wire capacitance: 0.715-0.715

A leaf net (one that drives registers) keeps the signal layers in the global
router, so the clock layer range did not apply to it. The strip now takes
only the port buffers of the south pins: it is blocked while the logic is
placed, and the 131 port buffers are then moved beside their pins
(``flow/lib/place.tcl``, ``port_strip_buffers_only``).

.. code-block:: text

   [INFO FLW-0161] Port strip (7.68, 7.56) (3038.40, 45.36) blocked for global placement.
   [INFO FLW-0162] 131 port buffers moved into the port strip beside their pins.

The run's hold repair took 603 cells at the slow corner and 1,391 at the fast
one, and global routing converged after 60 extra iterations. Setup read
-4.690 ns at global route (TNS -162.8 ns), and legalizing after the setup
repair failed on seven cells at the top of NC (DPL-0036). NC held 65% of its
rows after placement and 87% after the hold repair, which put 1,795 of its
1,994 cells there; the band held 51% and 61%.

The worst setup path at global route starts at an ``aclk`` register and
passes eleven hold cells (7.5 ns) on its way to ``ack_resp[1]``. The hold
repair at the fast corner sees only that corner's setup, where the path has
room. Those cells were there because ``aclk``'s registers arrived 3.8 ns
before ``clk``'s: see the eighth run.

A global route with ``-resistance_aware`` on the same tree, in a session of
its own, took TopMetal1 from 4% to 13% of its tracks and setup from -4.690
to -4.480 ns (TNS -162.8 to -135.2 ns), in the same 60 extra iterations. The
option was not carried into the flow: no later run used it (this record
said otherwise until the fourth steps, ``runs/closure_fourth_steps.rst``).

Eighth run: the tree target and the fences
------------------------------------------

Changes: the band is sized for 80% of its cells and NC takes the rest of the
fenced area (band 8 rows, 30.24 um, NC 255.84 um wide instead of 10 rows and
228.48 um), the tree's target is raised to the 90% quantile of the top's
register arrivals, and the reset ports have an input delay, so that the
placement gate's check finds the synchronizers' first stages constrained.

.. code-block:: text

   [INFO FLW-0156] Tree target 4.818 ns: partition pins plus the view's 2.308 ns.
   [INFO FLW-0159] Tree target raised to 5.065 ns, the 90% quantile of 2202 registers.
   [INFO FLW-0154] clk registers: 2202 sinks, 4.882 to 5.464 ns, mean 5.020 ns.
   [INFO FLW-0154] clk partition inner registers: 4 sinks, 4.877 to 5.206 ns, mean 5.007 ns.

The registers' spread at the slow corner fell from 1.06 ns (4.68 to 5.74 ns)
to 0.58 ns. The balance chain on ``aclk`` then went from 33 stages to 34 and
back, and its fourth round took the chain out without putting it back: at
the slow corner the hold repair met -3.152 ns at ``ch_tbl_wdata[95]`` and
``aclk``'s registers read 0.64 ns at the fast corner against 2.2 to 3.3 ns
for ``clk``'s. The chain's rounds now stop at a length already tried, and
the stage fails if no chain is left. The run was stopped.

Ninth run
---------

The eighth run's changes with the balance chain mended.

.. code-block:: text

   [INFO FLW-0123] 34 stages of sg13g2_buf_2 on aclk (0.099 ns each); clk now -0.060 ns after aclk, placed.

Clock arrival by group after the tree (``scripts/clock_groups.tcl``,
placement parasitics, one corner a session):

.. list-table::
   :header-rows: 1

   * - Group
     - slow (min, mean, max)
     - fast (min, mean, max)
   * - ``aclk``'s registers
     - 5.062, 5.075, 5.087
     - 2.225, 2.238, 2.250
   * - configuration and status
     - 4.921, 5.003, 5.092
     - 2.247, 2.371, 2.629
   * - distribution
     - 4.882, 5.028, 5.201
     - 2.229, 2.554, 2.767
   * - tracker
     - 4.883, 5.018, 5.464
     - 2.252, 2.434, 3.059
   * - partition ``clk`` pins
     - 2.570, 2.700, 2.899
     - 1.313, 1.338, 1.364

At the slow corner the top's registers lie within 0.6 ns; at the fast one
they spread over 0.8 ns. The delay cells that bring early subtrees to the
target shrink more from the slow corner to the fast one than the long,
wire-dominated branches that reach the latest registers, so the padded
subtrees are early again at the fast corner. The hold repair took 336 cells
at the slow corner and 1,157 at the fast one, most of the latter on the scan
links and data inputs of the tracker's event registers.

Tenth run: repair on placement estimates after global routing
-------------------------------------------------------------

The ninth and tenth runs' global routes converged (59 extra iterations,
12 min) with setup at -0.956 ns and hold at -0.694 ns, and then the
electrical repair did not finish: after global routing, every repeater it
inserts routes its nets again by maze routing before the next slew is
measured (a stack sample shows ``RepairDesign::makeRepeater`` in
``GlobalRouter::updateDirtyRoutes``), and both runs were stopped after more
than 40 minutes in it. Global routing had left 286 slew misses, up to
5.678 ns on long nets of the port strip and the spine.

On a copy of the tenth run's routed database the same repair on placement
estimates, inside one incremental route, took 5 s and left 4 slew misses on
global-route parasitics (worst 1.679 ns); setup then read +0.521 ns, and
``repair_timing`` found nothing to do. The top now repairs so
(``repair_design_on_estimates``, ``flow/lib/grt.tcl`` and
``flow/lib/electrical.tcl``); the channel keeps its repair on global-route
parasitics. A copy of the flow in which the repair ran on estimates without
the incremental route crashed in legalizing (``GlobalRouter::addDirtyNet``,
signal 11), since the repair's new nets were unknown to the router.

In the flow, the repair on estimates went first and the one global route
after it (an incremental route after the repair rerouted nearly every net:
the legalizer had moved 13,421 cells by 4.5 um on average, and the route ran
past 20 minutes). That route converged with 0 overflow after 57 extra
iterations and read:

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:14:00
   worst slack max -0.421
   worst slack min -0.690
   [INFO RSZ-0094] Found 2 endpoints with setup violations.

The setup repair of those two endpoints (``scan_out[14]`` the worst) on
global-route parasitics then ran past 10 minutes in maze routing and was
stopped; the top's setup repair after the tree now also runs on estimates
before the route, and what the route shows is left to the later stages and
the routed ECO.

Every incremental route of the tenth run stalled the same way: after the
electrical repair on global-route parasitics, after the repair on estimates,
in the setup repair of two endpoints and in the first round of the antenna
repair (252 diodes, 2,343 nets rerouted), each for over ten minutes in maze
routing, and each logging the router taking the non-default rule off one
clock net (``GRT-0273 Disabled NDR (to reduce congestion) for net:
clknet_1_1_0__2800_``; once ``clknet_2_3_1_g_channel[0].u_distribution.clk_regs``).
The next run builds the tree without non-default rules (``cts_apply_ndr
none``); it has not been run.

The grid's slit fault is fixed in the drawing: a tap spans one bar of its
bus, and sign-off's source points move to the centre of that bar (y 2,274.31
and 2,235.31 um). The kit's DRC deck on the grid of the eleventh run, clipped
to the north strip (y 2,150 um to the edge) and streamed without the cells'
and partitions' layouts, finds no fault of the grid; what it reports is the
strip's global densities, which the missing cells, routes and fill and the
clipping set (Metal1 to Metal5, Activ and GatPoly under their minimum,
TopMetal1 at 74% over the strip against 42% over the die, no TopMetal2):

.. code-block:: text

   M4.b 0, M4.e 0, TV1.b 0, V4.b 0, pin off-grid 0, Slt.c.TM1 0
   (second pass: 60, 60, 1,440, 660, 32; tenth run: Slt.c.TM1 2)

The method was checked on the second pass's GDS, clipped the same way, where
it found the second pass's sign-off counts at the same places. The trial ran
from working scripts outside the repository (DEF from the database, the
flow's stream-out, a clip in KLayout and the kit's ``run_drc.py``); sign-off's
own DRC of a routed top is the result that counts.

Eleventh run: the tree without non-default rules
------------------------------------------------

The tenth run's flow with the tree built without non-default rules and the
taps on one bar. The tree's arrivals on placement estimates and the hold
repair (336 and 1,157 cells) are the tenth run's, since the estimates do not
see the rule. Global routing converged with 0 overflow; setup read worse than
with the rules, since the clock wires are narrower:

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:14:11
   worst slack max -0.814
   worst slack min -0.553
   tns max -2.721
   [INFO GRT-0015] Inserted 248 diodes.
   [INFO GRT-0009] rerouting 2558 nets.

The antenna repair's first incremental route then ran in maze routing for
over twenty minutes, until the run was stopped for this pass to land, now with no rule to take off, so the non-default
rules were not the cause of the stalls. On the sixth run the same stage's
antenna rounds finished and the run went on into the hold sessions; what
makes this level's incremental routes so slow now has not been found. The
next step is to route without incremental rounds where the flow allows it
(the antenna diodes of the last full route in the electrical stage only).
