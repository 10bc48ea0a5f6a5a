Project checks on the first routed layouts
==========================================

The project's own checks ran with ``make scan-shift reset-x flat-timing
power ir-map`` and ``make sfc_channel-check-floorplan
ramus_sfc-check-floorplan`` on the final netlists and parasitics written by
the flow (``build/<level>/6_final.v`` and ``6_final.spef``) and on
sign-off's IR output. Each check's ``test-`` target was run too, and each
failed on its bad input as intended.

Scan shift
----------

Icarus shifted a pseudo-random pattern through every chain with
``scan_en`` and ``test_mode`` high. Each output bit matched the input bit
one chain length earlier.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths
     - Result
   * - ``sfc_channel``
     - 4
     - 944, 944, 944, 943
     - pass (21 s)
   * - ``ramus_sfc``
     - 16
     - 1,088 to 1,090 (145 or 146 top flip-flops and one channel chain)
     - pass (100 s)

Four-state reset
----------------

From all flip-flops unknown, both resets were applied and the clocks run.
No checked control output was unknown in the 32 cycles after reset: 7 of 7
at the channel (``corr_valid``, ``tbl_ack``, ``bist_done``, ``bist_fail``)
and 11 of 11 at the top (``corr_valid``, the AXI valid and ready signals,
``mbist_done``, ``mbist_fail``). ``s_axi_bresp`` and ``s_axi_rresp`` are
not reset and are not checked, since AXI reads them only with their valid.

Flat timing
-----------

OpenSTA read both final netlists, the top's SPEF and the channel's SPEF
once for each of the four copies, one corner a session. Every driver with a
load was annotated.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
     - Across a channel edge, setup and hold (ns)
   * - func, mbist
     - slow
     - -0.939
     - -2.566
     - -2.181
     - -779.460
     - +0.047, -1.612
   * - func, mbist
     - fast
     - +1.593
     - 0
     - -1.103
     - -416.478
     - +1.905, -0.677
   * - shift
     - slow
     - +14.693
     - 0
     - -2.181
     - -816.750
     - +14.693, -1.612
   * - shift
     - fast
     - +17.750
     - 0
     - -1.103
     - -434.720
     - +17.750, -0.677

The top's own sign-off, which times each channel through its Liberty view,
reads setup -1.254 ns and hold -2.251 ns at the slow corner. The flat run
uses the flow's single extraction at every corner, where sign-off extracts
at each corner's RC, so the two differ. The flat run was the first to use
the real parasitics, and it first failed on 2,739 unannotated drivers that
reach no load (unread ports and the tree's dummy loads); those are now left
out of the annotation count.

Power
-----

Each workload ran at gate level in Verilator on the final netlists, the
activity over its measured window was read by OpenSTA with the parasitics
at the typical corner.

.. list-table::
   :header-rows: 1

   * - Workload
     - Total (mW)
     - Standard cells (mW)
     - Banks (mW)
     - Ratio
     - Limit
   * - full_load
     - 389.952
     - 243.340
     - 146.612
     - reference
     -
   * - read
     - 54.481
     - 54.411
     - 0.070
     - 14.0% of total
     - 35%
   * - idle
     - 5.840
     - 5.835
     - 0.005
     - 2.4% of standard cells
     - 15%

Sign-off's own power of one channel over the same full-load window is
92.07 mW.

IR maps
-------

``scripts/ir_map.py`` drew sign-off's full-load node voltages
(``runs/ir_ramus_sfc_VDD.png``, ``runs/ir_ramus_sfc_VSS.png`` and
``runs/ir_sfc_channel_VDD.png``, since redrawn from the release run's
layouts). In the channel only the row directly
under the upper banks is over the limit, at up to 1.10% on ``VDD``, while
the rest of the logic band stays under 0.1% and ``VSS`` peaks at 0.055%.
That row's ``VDD`` rail is fed through far fewer straps than the others,
which points at the Metal4 straps stopping short of it at the bank halo.
At the top the spine west of the control column is over the limit, and the
worst node is channel 1 at the far end of the south arm.

Floorplan
---------

Both floorplan checks pass, the top's with 16 chains of at most 1,090
flip-flops and fences at 60.6%. The top's check reads the channel's chain
lengths, so it now runs after the channel's.
