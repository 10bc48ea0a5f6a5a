Channel first pass to GDS
=========================

``sfc_channel`` was taken from the placed database through the clock tree,
global and detailed routing, fill and GDS with ``make sfc_channel-gds``,
and signed off with ``signoff run signoff/sfc_channel.toml``. The RTL is
that of commit daac4b7, which registers the bank words before the BIST
compare. The flow is that of commit 5e77e03, with the repair round on the
routed database switched off.

Clock tree
----------

The tree builder balanced the lane and update gates against the register
trees. The registers sit about 2.5 ns down the tree and the lane gates'
clock pins about 0.8 ns, so an enable into a lane gate pays about 1.7 ns::

   2.509 source latency u_ctrl.table_lane[0]$_DFF_P_/CLK ^
  -0.822 target latency u_ctrl.g_lane_gate[0].u_lane_gate.u_icg/CLK ^

Each bank's four clock pins were taken off the tree before it was built and
hung on one ``sg13g2_buf_4``, a sibling of the leaf buffer nearest the bank
on the lane's register tree. Timing repair after the tree left setup at
+0.038 ns and hold at +0.050 ns on estimated parasitics, with 242 hold
buffers.

Global route
------------

No layer overflowed (Metal2 at 64%, Metal3 at 56%). Setup read -0.867 ns
on global-route parasitics and was repaired to -0.007 ns. The first hold
repair at this stage, with a margin of 0.05 ns, made ten rounds in about
three minutes and then none in ten more, because each round routes its
nets again. It was stopped, and hold is now repaired here only where it
misses, in at most 20 rounds (149 s for the stage). Six antenna diodes
were inserted.

Detailed route
--------------

Detailed routing took 2,174 s. Two violations stayed through all 64
rounds and were gone after the antenna round that followed, which left no
antenna fault. The wire length is 1,255,024 um.

Repair on the routed database
-----------------------------

The planned repair round (``flow/lib/eco_repair.tcl``) extracts the
routed channel, repairs slew, capacitance and hold, and routes the changed
nets again. Its detailed route failed four times:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(12.395, 227.22)
     end=(12.48, 229.32), layer Metal2 on net net2658
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(702.72, 0.42)
     end=(701.76, 2.52), layer Metal3 on net tbl_rdata[18]
   [INFO DRT-0199]   Number of violations = 151447.
   Error: checkConnectivity break, net _00034_      (2,382 nets)

The router cannot read back some of its own off-grid jogs at bank pins and
ports. Routing those nets again removed the error, but the router then
treated the remaining wires as obstacles of the new ones and broke 2,382
nets. The round is off for this pass, and the routed database went to fill
and GDS as it was.

The same round first read hold at -0.551 ns, with both corners loaded in
one session. With the fast corner alone the same path read -0.222 ns, and
sign-off reads -0.050 ns. Hold repair in a session with both corners loaded
is not to be trusted on this design's gated clocks.

Sign-off
--------

.. code-block:: text

   FAIL  structure    fail unread_input: cfg_drop[0] ... cfg_drop[3]
   FAIL  electrical   slew/func/slow_1p08V_125C: 48 pins over; worst
                      g_lane[3].u_lane.held_word[1][121]$_DFF_P_/SCD 1.726 ns
                      capacitance/func/slow_1p08V_125C: 12 pins over; worst
                      g_lane[2].u_lane.u_bank.u_sram/A_DOUT[7] 87.24 fF (at most 64)
   FAIL  slack        hold/func/fast_1p32V_m40C: -0.049997 ns,
                      update_data[11] to u_sram/A_DIN[11]; 12 of 8012 endpoints
   FAIL  ir           drop/VDD: 1.1012 % (at most 0.5), 13.2 mV at (314.37, 699.132)
   PASS  lvs, routing, antenna, grid, placement, crossings, equiv, gatesim, mutants

``cfg_drop`` is read only with ``LANES`` = 3 and is now listed under
``[[allow]]`` with that reason. The other misses are open.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Parasitics
   * - placement (trial netlist)
     - -0.112
     - not timed
     - estimated, ideal clocks
   * - clock tree
     - +0.038
     - +0.050
     - estimated, both corners in one session
   * - global route
     - -0.007
     - +0.003
     - global route, both corners in one session
   * - sign-off
     - see the run table
     - -0.050 (fast)
     - extracted, one corner a session

Next
----

The slews are scan links and antenna diodes that were added after the
last electrical repair, and the capacitances are bank outputs that drive
the capture registers and the lanes. Both want ``repair_design`` after the
antenna diodes at global route. Hold at the bank inputs wants repair in a
session with the fast corner alone. The channel's VDD drop sits at the top
of the logic band under the upper banks, where only the Metal1 rails and
the 40.32 um Metal4 straps carry the current, so the logic band needs a
denser Metal4 pitch. The repair round on the routed database needs every
wire of the block destroyed and routed again from its guides, or must stay
off.
