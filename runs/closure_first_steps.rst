Closure, first steps: the routed ECO and the top's new floorplan
================================================================

Routed ECO on the channel
-------------------------

``flow/lib/eco_repair.tcl`` is now the channel's ECO stage (``flow/sfc_channel/eco.tcl``).
It reads the extraction of the routed database, takes every pin within 20% of its slew or
capacitance limit (sign-off's slow extraction reads about 11% above the flow's on these nets:
``place10934/A`` at 0.916 ns here and 1.012 ns in sign-off, ``A_DOUT[5]`` at 63.3 fF and
70.26 fF), sizes the driver up within its family while the routed parasitics still hold, and
buffers the loads of a driver that has no larger size. A bank output keeps its nearest load, the
capture register, and hands the others to the buffer. ``repair_design`` is not used, so no net is
split for the fanout limit that counts antenna diodes.

The two misses of the second pass had plain causes. ``g_lane[3]`` ``A_DOUT[5]`` drives its capture
register at (876, 270) and also an ``a22oi`` of the table read mux at (659, 278), 240 um away.
The seven slow pins are the loads of ``place10935``, an ``sg13g2_buf_1`` from placement repair
that drives 127 fF of wire over 600 um.

On the second pass's routed channel (``6_2_route``):

.. code-block:: text

   [INFO FLW-0132] Round 1: 17 pins within the margins (20% slew, 20% capacitance).
   [INFO FLW-0134] Sized place10935 from sg13g2_buf_1 to sg13g2_buf_2 (place10935/X).
   [INFO FLW-0134] Sized g_lane\[3\].u_lane.held_word\[0\]\[65\]$_DFF_P_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   [INFO FLW-0132] Round 2: 7 pins within the margins (20% slew, 20% capacitance).
   [INFO FLW-0137] Buffered 3 of 3 loads of _21727_/X with eco_buffer13498.
   [INFO FLW-0137] Buffered 1 of 1 loads of _24197_/Y with eco_buffer13499.
   [INFO FLW-0137] Buffered 1 of 2 loads of g_lane[3].u_lane.u_bank.u_sram/A_DOUT[5] with eco_buffer13500.
   [INFO FLW-0144] Attempt 1: 29 nets with wires the router cannot read are routed again.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0138] ECO: 5 cells and 14 nets changed, 0 other cells moved, 26990 other nets rewired by the router.
   [INFO FLW-0140] 0 pins within the margins after the ECO.

Only the five changed cells moved. The changed nets are routed again after an incremental global
route. Wires of 29 other nets, with short diagonal jogs at the bank pins, are refused by the
router when read back from the database (DRT-1010), so those nets are routed again as well. The
wire check does not yet show that the other nets are unchanged. The router writes back every
net's wire: of the nets compared in DEF, net ``_00005_`` keeps its path but loses a patch shape
and is encoded differently. A comparison of the wire geometry is open.

The channel was rebuilt with this stage, and the ECO made the same five changes there. Sign-off's
electrical check then passed, but the full run failed routing, parasitics and LVS:

.. code-block:: text

   FAIL  routing      4 of 9 items passed, 219 s
           fail opens: 3 of 27409 signal nets open: eco_net13497 (_23739_/A1 on Metal1 at 594.730 497.348 um does not reach _22393_/A1), ...
           fail rules/Min_Area/Metal2: 8550 in .../routing/violations.txt: _00000_ at 55.200 263.760 um, _00005_ at 221.760 265.440 um, ...
           fail rules/Min_Area/Metal3: 879 ...
           fail rules/Min_Area/Metal4: 368 ...
   FAIL  lvs          9 of 10 items passed, 337 s
           fail opens: 3 opens: eco_net13499 is in 2 pieces, ...

The router, started on a database read back from disk, writes back every net and drops the area
patches that the first detailed route had added (``_00005_`` above is the net whose patch was seen
missing in DEF). The three new nets were routed in the first, failed attempt and not completed in
the second. The stage is not applied until both are understood, and the channel stays at the
second pass's layout. Its own checks did not catch either fault: the wire comparison counts every
net as changed, and the stage has no open-net check.

The top's floorplan and grid, not yet through sign-off
------------------------------------------------------

These changes are in ``flow/ramus_sfc/`` and ``flow/lib/grid_top.tcl``, and the top was not
rebuilt with them in the main build:

* The buses are 50 um tall instead of 12 um, so the north row moves about 80 um south. Each tap
  feeds its bus over W/10 to either side, and at 12 um that spreading made most of the drop.
  The supply sources of sign-off move to the new bus centres.
* The outer straps run on up to 1.8 um below the VSS bus, and the jumpers start 0.5 um above the
  straps' ends, clear of the top row's rail vias (M4.b, M4.e, TV1.b, V4.b). Tap edges are on the
  5 nm grid.
* The south row moves up by 8 rows. A 500 um strip of rows under the plain channel between SW
  and SC is left open for the port buffers of the register interface and test pins.
  ``scripts/check_floorplan.tcl`` accepts it as a fence.
* The TopMetal1 window over the south arm is gone.

The spine band must sit above the notch line, so the buses could not grow to 60 um each:

.. code-block:: text

   [ERROR FLW-0054] The spine band of 37.8 um does not fit below the north partitions.

A trial run of the top with 50 um buses and hold repair on, using the views of the rebuilt
channel before its ECO, reached global routing and stopped there:

.. code-block:: text

   [INFO FLW-0055] Fence spine (7.68, 1152.90) (3907.68, 1190.70).
   [INFO FLW-0059] Fence strip (1273.44, 7.56) (1773.12, 37.80).
   [INFO FLW-0060] Drew 120 strap ends and 60 jumpers on the north edge.
   [INFO FLW-0123] 26 stages of sg13g2_buf_2 on aclk (0.100 ns each); clk now -0.001 ns after aclk.
   worst slack max -4.536                       (after the tree and setup repair)
   [INFO RSZ-0032] Inserted 1392 hold buffers.  (slow corner)
   [INFO RSZ-0032] Inserted 1712 hold buffers.  (fast corner)
   worst slack min -0.020

The setup figure after the tree is far worse than in the second pass. Its paths have not been
read yet. The worst one seen in the flow SDC runs from ``u_channel3`` ``scan_out[0]``, whose
view gives 3.573 ns from the partition's clock pin, to the port ``scan_out[12]`` (-0.299 ns). The
clock arrivals of the second pass's top show why hold needs so many buffers. The partitions'
``clk`` pins arrive at 2.25 to 2.43 ns. The distribution and tracker registers arrive at 3.5 to
4.4 ns, the crossing registers at 4.6 ns, and the ``aclk`` registers at 5.4 ns, 1 ns after the
``clk`` registers they were balanced to.

The trial's first global route ended with 4,963 overflowing edges (Metal3 2,453, Metal5 1,159),
most of them at x 3,000 to 4,000 um and y 500 to 1,750 um, over the notch and the spine's east end.
With the north row 80 um lower, the spine under ``u_channel3`` is 48 um tall, and the nets to its
ports and to the ``corr_*`` pins on the notch have no room left there. The north row cannot move
south by that much at NE. The trial was stopped there.
