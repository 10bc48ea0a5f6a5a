Top first pass to GDS
=====================

``ramus_sfc`` was taken through the clock tree, global and detailed routing,
fill and GDS with ``make ramus_sfc-gds`` on the views of the routed channel,
at commit 0ecdcaa of the flow, and signed off with ``signoff run
signoff/ramus_sfc.toml --record``. Three tree runs failed before the one
that went through.

Clock tree
----------

The first tree on the routed channel's views asked for 421 hold buffers,
with hold read at -1.43 ns in a session with both corners loaded. The
fences of the top are core blocked outside them, and the buffers filled
them:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 679 instances:
   [INFO DPL-0035]  u_tracker.evt_phase_q\[80\]$_DFF_P_

The channel's sign-off showed that such a session reads hold several times
worse than sign-off does on the gated clocks (-0.551 ns against -0.050 ns),
so the top leaves hold repair out until it can be run one corner a session.
The second run then failed legalization on padding, because the fixed root
gates sit against other cells:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (4).
    u_clock_reset.u_top_gate.u_icg

The top now legalizes its tree without padding. The third run built the
tree. The channel views state an insertion delay of 2.33 ns at the slow
corner, and the builder balanced the top's registers to the partitions'
``clk`` pins plus that delay, with 59 delay buffers. The top's registers
sit about 5.8 ns down the tree, the root gates about 0.8 ns:

.. code-block:: text

    5.807 source latency u_tracker.evt_valid_q[28]$_DFF_PN0_/CLK ^
   -0.767 target latency u_clock_reset.u_top_gate.u_icg/CLK ^

The four enable registers of the channel gates were taken off the tree and
clocked from their gates' clock nets, as the plan places them.

Routing
-------

Global routing found no overflow (Metal3 at 23%, TopMetal1 at 2%) and 2.42 m
of wire. Setup read -1.349 ns and was repaired to -0.991 ns. 125 antenna
diodes were inserted. Detailed routing took 622 s and ended with no
violation and no antenna fault.

Sign-off
--------

.. code-block:: text

   FAIL  slack      setup/func/slow_1p08V_125C: -1.2538 ns, scan_in[14] to
                    u_tracker.age[64]$_SDFFE_PP0P_/SCD; 5 of 5254 endpoints miss
                    hold/shift/slow_1p08V_125C: -2.2511 ns,
                    u_clock_reset.g_channel_gate[1].u_gate.enable$_DFF_PN0_/Q to
                    u_mbist.phase[0]$_DFFE_PN0P_/SCD; 1165 of 5248 endpoints miss
   FAIL  electrical slew/func/slow_1p08V_125C: 314 pins over; worst wire10553/A 3.562 ns
                    capacitance/func/slow_1p08V_125C: 29 pins over; worst
                    s_axi_bready 967.1 fF (at most 600)
   FAIL  ir         drop/VDD: 2.248 % (at most 1.1), 27 mV at u_channel1
                    drop/VSS: 2.1346 % (at most 1.1), 25.6 mV at u_channel1
   FAIL  clocks     port_skew/func/slow_1p08V_125C/clk: 0.54516 ns (at most 0.5)
   FAIL  gatesim    synth/test=table: fails from seed3, ones: channel 1 sent e30
                    with no sample expected
   ERROR lvs        inside/sfc_channel: nothing shows that this macro is clean

The hold misses start at the enable registers on the early branch, which
also lie on the scan chains, and at every register that was left without
hold repair. The slews are on the long nets from the north-edge ports and
the scan ports to their registers. The far south arm sets the drop, as the
plan expected, and the TopMetal1 straps at 75.6 um carry too little for it.

In the gate-level runs the channels are simulated as RTL from random
starting states. The core reset is synchronized on assertion too, so it
reaches the channels a few edges after power-up, and until then their
state is random. Two assertions (the table-access check of the lane and the
write-spacing check of the channel) are not held off until a reset has
acted, and they stop the run in that window. The RTL bench built by
sign-off shows the same with ``+verilator+rand+reset+2 +verilator+seed+1``
and with all ones. Arming both assertions on the first reset was tried: it
passes the RTL bench, but it renames wires of the synthesized channel, so it
waits for the next rebuild of the channel and is not in this pass. From
seed 3 every run of the top's synthesized netlist also sees channel 1 send
a sample in every cycle after reset. A traced rerun showed the cause: the
synchronizer and delay flops of the core reset start at 0, so the core
reset is low from time 0 and never falls, and the channel gates, whose
enable registers reset to 0, keep every channel clock stopped through the
reset. No flop of the RTL channels is cleared in the simulation, and
channel 1's ``corr_valid`` starts at 1 and stays. In silicon the clear is a
level and the channel flops are held at 0, so this is a simulation
artefact, but sign-off's check is right to ask for it. Opening the channel
gates while the core reset is held (enable registers reset to 1) and
qualifying both assertions by reset passed every run from seeds 1 to 3 in a
patched copy of the netlist; all ones still stops on the channel's
assertion before the reset arrives. The change, with assertions armed by
the first reset so that all ones passes too, is in the RTL from commit
3aba4e6, and both levels are still to be rebuilt from it.

The first run also failed structure and crossings on its configuration. The
AXI address bits 1 and 0 are not decoded and are now allowed as unread
inputs, and the reset crossings and the related ``clk`` and ``aclk`` are now
listed. ``signoff run signoff/ramus_sfc.toml --only
structure,crossings,equiv,rtl`` passes structure and crossings with them.
