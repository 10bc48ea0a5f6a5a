Second pass: both levels rebuilt from the frozen RTL
====================================================

Both levels were rebuilt from the RTL of commit 3aba4e6 with the flow
changes below, and signed off again. The figures of each run are in the run
table; this record gives the tool's own lines, the diagnosis and the fix of
each step that failed on the way.

Hold one corner a session
-------------------------

In the first pass hold was repaired with the slow and fast corners loaded in
one session, where the gated clocks are timed with a mix of the corners'
latencies; the channel read -0.551 ns there and -0.050 ns at sign-off. Hold
is now repaired in sessions of their own (``flow/lib/hold.tcl``), the slow
corner first and then the fast one, after the tree and again after global
routing. The channel's slow corner, never repaired before, needed buffers
after the tree:

.. code-block:: text

   [INFO FLW-0110] Hold repair at the slow corner on 5_2_setup.
   worst slack min -0.613
   [INFO RSZ-0046] Found 107 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 70 hold buffers.

Repair on global-route parasitics was tried three ways. With the router's
incremental mode every inserted buffer routes its nets again: 30 rounds of
the channel's fast-corner repair took over twenty minutes and the run was
stopped. On parasitics written as SPEF from the global route and read back,
ten rounds still took minutes. The repair therefore works on placement
estimates at both stages. Those read the channel's fast-corner hold about
0.05 ns better than its global route did (one endpoint under a 0.05 ns
margin on estimates, 92 endpoints at -0.003 ns on the route), so after
global routing the margin is 0.05 ns higher (``hold_route_allowance``).

Sessions after global routing
-----------------------------

A session that reads a database saved after global routing and routes it
again left pins without a route, and the parasitics then could not be read:

.. code-block:: text

   [WARNING EST-0026] Missing route to pin g_lane\[2\].u_lane.held_word\[0\]\[0\]$_DFF_P_/D in net _00000_.
   [ERROR EST-0104] inconsistent parasitics state

Each session now clears the saved guides before it routes. The same error
came after ``repair_antennas`` within a session, so the antenna diodes are
inserted at the end of the first global-route session, and nothing reads
the parasitics after them there. After the hold buffers a new route kept an
overflowing edge (one on Metal4 in the channel after 100 rounds), and the
diode repair's incremental reroutes then stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The last session (``flow/lib/electrical.tcl``) therefore routes the whole
level from no guides for each step, with no incremental route, repairs slew
and capacitance twice (the first round's fanout buffers had left one net at
1.305 ns), and writes the guides from a final route that may keep a few
overflowing edges for detailed routing.

Channel grid and clock pin
--------------------------

The band's Metal4 straps stopped at the banks' 7.56 um placement halo, below
the rail at the top of the row next to the upper banks (the straps ended at
y = 691.96 um, the rail lies at 699.3 um). That rail was fed only from the
corridor, and the row read 1.10% of drop. The bank grid's halo is now 2.0 um
in y, and the VDD straps reach 699.52 um. The ``clk`` pin, 0.2 by 0.6 um on
Metal4, was under the layer's least area of 0.144 um2 (M4.d); it is now 0.2
by 1.0 um.

Top clocks
----------

The tree builder balances each clock on its own. ``clk``'s registers are
balanced to the partitions' inner registers through the views' insertion
delay and sit about 4.8 ns down the tree at the slow corner, ``aclk``'s at
about 1.5 ns, so every crossing of the register interface missed hold by up
to 2.9 ns:

.. code-block:: text

   ch_tbl_wdata[52]$_DFF_P_/D (sg13g2_sdfrbpq_1)    4.826    1.948   -2.878 (VIOLATED)

The plan balances the two trees at the crossing registers. A chain of
``sg13g2_buf_2`` at ``aclk``'s root now makes up the difference of the mean
arrivals (``flow/lib/balance.tcl``); on the views of the first pass:

.. code-block:: text

   [INFO FLW-0121] Mean arrival of clk is 3.173 ns after aclk's.
   [INFO FLW-0123] 32 stages of sg13g2_buf_2 on aclk (0.099 ns each); clk now 0.021 ns after aclk.

The top's own registers still spread from about 4.1 to 5.6 ns, and the
event input registers at the top of the NC column are the late ones, so
the event ports and the early-branch enable registers' scan links need hold
buffers at both corners (about 1,100 at each corner on the views of the
first pass). The tree's spread is left open.

Top grid
--------

``signoff``'s drop was reproduced on the first pass's layout with the
channels' power on their supply pins and the five taps a rail as sources
(2.24% on VDD and 2.13% on VSS, against sign-off's 2.248% and 2.135%). The
same probe on candidate grids, before placement:

.. list-table::
   :header-rows: 1

   * - TopMetal1 straps
     - VDD
     - VSS
   * - 10 um at 75.6 um (first pass)
     - 2.24%
     - 2.13%
   * - 14 um, widened to 28 um north of the south partitions
     - 1.56%
     - 1.41%
   * - the same, with ideal TopMetal1
     -
     - 0.08%
   * - the same, with ideal vias to the partitions
     -
     - 1.32%
   * - the same, with 28 um straps over the south arm too
     -
     - 1.36%
   * - the same, with a second 12 um VSS bus bar
     -
     - 1.25%
   * - the same, with a 154 um tall VSS plate at the buses
     -
     - 0.79%
   * - 14 um, widened to 28 um only over the north partitions and up to
       the buses (as built)
     - 1.72%
     - 1.63%

So nearly all of the drop is in TopMetal1, and the larger part of it is the
buses' spreading from the five taps: the frozen bus centres leave no room to
widen them.

Widened north of the south partitions everywhere, the straps took most of
TopMetal1 from the top's own nets in the spine and the NC column. On the
routed channel's views the top's first global route then overflowed 6,871
edges after five rounds, 5,477 of them TopMetal1 over the south arm, where
1,346 nets crossed, and each further round took about 50 s; the run was
stopped after 50 rounds. The straps are now widened only over the north
partitions and from them up to the buses, which the probe reads at 1.72% on
VDD and 1.63% on VSS. The grid has 14 um straps, 28 um over ``u_channel0``
and ``u_channel3``, a TopMetal1 window 300 um wide over the south arm around
the plain channel between SW and SC, where the straps start at the top of the
partitions, and Metal1 via stacks of at most eight columns under the straps.

Two trials were dropped at global route. 24 um straps everywhere with rows
for repair buffers in the plain channel between SW and SC overflowed at
7,577 edges (6,213 with the window): the south-edge nets had to pass the
36 um channel, where the buffers drew them, and TopMetal1 over the
partitions is reached from the channel only over blocked layers. Without
the rows, the same nets route over the south arm on TopMetal1.

Channel routing and sign-off
----------------------------

The channel went through global routing with no overflowing edge once
Metal2 held back 0.55 of its capacity instead of 0.65: with 0.65 one
vertical edge in the port corridor between the lower banks overflowed,
where every port net climbs and the input ports' hold buffers sit. Detailed
routing took 1,207 s and ended with no violation; the antenna round after it
left no fault.

The first sign-off of the rebuilt channel passed setup and hold at every
corner, the drop, DRC (the clock pin at its new size) and LVS, and failed
electrical on the scan ports, which stitching had wired straight to flops
(``port_buffers``), on 16 pins at 1.091 ns and on one bank output at
66.18 fF. Stitching now puts a buffer at each scan port, and the repair at
global route takes margins of 30% on slew and 40% on capacitance. The
rebuilt channel then passed every check but electrical, with 7 pins at
1.012 ns against 1 ns and one bank output at 70.26 fF against 64 fF.

Repair on the routed database
-----------------------------

The repair on the routed database was tried again with the whole channel
routed anew after it, since routing only the changed nets had broken the
first pass. Its first run read the extraction nowhere: ``extract_parasitics``
alone does not reach the timer, which timed the routed channel at +0.603 ns
of setup. The extraction now goes through a SPEF. The repair itself still
works on estimates (``EST-0027 no estimated parasitics. Using wire load
models.``), and it split three nets for the kit's fanout limit of 8, which
counts antenna diodes that sign-off leaves aside; ``set_max_fanout`` in the
session does not lift the kit's limit. After routing, one of the new nets
reached four banks' BIST address pins:

.. code-block:: text

   g_lane[2].u_lane.u_bank.u_sram/B_BIST_ADDR[0]    0.595    1.516   -0.920 (VIOLATED)

The round is therefore not applied, and the channel's layout is the one
before it.

Top routing
-----------

With the channel's views, the top's hold repair after the tree added 1,014
buffers at the slow corner (worst -3.286 ns, the early-branch enable
registers' scan links and the event ports) and 1,240 at the fast corner.
The first global route with them did not converge: about 50 s a round, and
still overflowing after 50 rounds. The overflows sat at the top of the NC
column, where the event ports' hold buffers crowd the event registers, and
on TopMetal1 over the south arm. With the top's hold repair off, the same
route had no overflow, and setup repair at global route ended at +0.045 ns
on estimates. After the last electrical repair, which routes the level
anew, the diodes of the first route no longer matched: detailed routing left
224 nets over the ratio, and the diode repair then found no room for four
diodes:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 4 instances:
   [INFO DPL-0035]  ANTENNA_308

The last electrical session now inserts diodes again at the top. Detailed
routing then took 492 s and ended with no violation and no antenna fault.

Sign-off of the top
-------------------

.. code-block:: text

   OPEN  slack        setup/func/slow_1p08V_125C: -1.0933 ns, s_axi_awvalid to
                      u_axi_slave.aw_addr[13]$_DFF_P_/D; 61 of 5254 endpoints miss
                      hold/func/slow_1p08V_125C: -3.3062 ns,
                      u_clock_reset.g_channel_gate[1].u_gate.enable$_DFF_PN1_/Q to
                      g_channel[3].u_distribution.tbl_rdata[10]$_DFF_P_/SCD; 942 of 5252
   OPEN  electrical   slew/func/slow_1p08V_125C: 336 pins over; worst wire10570/A 3.579 ns
                      capacitance/func/slow_1p08V_125C: 31 pins over; worst s_axi_wdata[1] 963.5 fF
   OPEN  ir           drop/VDD: 1.7843 % (at most 1.1), 21.4 mV at u_channel2
                      drop/VSS: 1.6758 % (at most 1.1), 20.1 mV at u_channel2
   FAIL  clocks       slew/func/typ_1p20V_25C: 225.08 ps (at most 150), u_tracker.evt_phase_q[62]$_DFF_P_/CLK
                      port_skew/func/slow_1p08V_125C/clk: 0.61156 ns (at most 0.5), mbist_done$_DFF_PN0_/CLK
                      at 4.554, mean 3.943; 3 of 362 port registers over
   PASS  equiv        compared only with test_mode = 0, scan_en = 0, u_channel*/scan_in* = 0
   PASS  lvs          black boxes, not checked inside: sfc_channel (passed in its own report)

The setup misses and the electrical misses are on the register-interface
and test nets from the south edge: with no row between the south
partitions their buffers sit in the spine, over a millimetre from the pins.
The hold misses are unrepaired. ``equiv`` and ``rtl`` pass now that
``[[inserted]]`` holds the channels' ``scan_in`` pins at 0. The
gate-level runs pass with the RTL of the freeze. DRC took 515 s this
time and found 2,252 faults, all at the north edge where
``flow/lib/grid_top.tcl`` draws the buses, the jumpers and the taps:

.. code-block:: text

   FAIL  drc   rule/M4.b: 60 of 'M4.b: Min. Metal4 space or notch: 0.21 um' at (64.38, 2241.71)
               rule/M4.e: 60, at the same places
               rule/TV1.b: 1440 of 'TV1.b : Min. TopVia1 space: 0.42 um' at (4374.47, 2248.76)
               rule/V4.b: 660 of 'V4.b : Min. Via4 space: 0.22 um' at (4072.44, 2248.97)
               rule/topmetal1_pin_Offgrid: 32 at (446.91, 2254.56)

The M4 notches sit under each VSS strap at the top row's rail, the via
spacing faults where the jumpers' via arrays at the straps' south ends
overlap the via stacks of the rails below them, and the taps' edges at
W/10 plus or minus 10 um are off the 5 nm grid. None of these was seen
before, since the first pass's DRC did not finish.

Project checks
--------------

On the final netlists of this pass: the scan shift passes through the 4
channel chains (943 and 944 flops) and the 16 top chains (1,088 to 1,090);
the four-state reset run leaves no control output unknown (7 of 7 at the
channel, 11 of 11 at the top); both floorplan checks pass (channel 56.3%
after placement, top fences 59.6%). Flat timing (``make flat-timing``) reads
setup -0.371 ns and hold -3.238 ns at the slow corner in func, and hold
-1.468 ns at the fast corner; the boundary paths between the top and the
channels read setup +0.956 ns and hold -0.342 ns at the slow corner.

Workload power (``make power``, typical corner, on the final netlists and
the flow's extraction): full_load 387.133 mW (240.521 mW in cells, 146.612
mW in banks), read 54.851 mW, idle 6.139 mW; read over full load with banks
14.2% (limit 35%), idle over full load in standard cells 2.6% (limit 15%).
Sign-off's power check reads 389.9 mW at full load.
