Closure, thirteenth steps: edge diodes
======================================

The strict antenna reading (``make antenna-strict``) failed the top's GDS
at the gates behind the channels' edges: the cells behind the channels'
input pins, inside the channels, and the top's cells that the channels'
outputs drive. The router's antenna repair sees neither side. It reads no
metal or gate inside a block, and it counts a diode or driver that only a
higher metal joins.

The flow now puts an ``sg13g2_antennanp`` beside each such gate before the
route that detailed routing follows (``flow/lib/diodes.tcl``):

- in the channel, beside each gate that an input port drives and beside
  each bank input that no tie cell drives;
- at the top, beside each gate that a channel output drives.

``electrical.tcl`` puts them before its repairs, and again beside the gates
that the repairs add before the last route. ``route_final.tcl`` does the
same for the top's last route. The routed ECO puts one beside each new gate
on the nets it changes. The channels' inputs are guarded inside the
channel: at the top their diodes would stand in the full NC column, where
the twelfth steps' run B failed to legalize.

All runs below used 8 threads unless stated.

The channel's first build
-------------------------

The channel took 523 diodes before its repairs and 65 more before its last
route. Detailed routing took 2,061 s, where the release run's whole channel
took 1,238 s: two Metal4 spacing faults stood through 20 iterations before
the router cleared them. The strict reading of the channel's GDS then
reported no gate shape, against 2 over 200 before.

Sign-off failed the layout on two opens and 0.9 ps of setup:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail opens: 2 of 27486 signal nets open: tbl_we (port tbl_we on Metal4 at 743.040 0.360 um
           does not reach hold12951/A), test_mode (port test_mode on Metal4 at 744.000 0.360 um does
           not reach input146/A)
   FAIL  slack        61 of 63 items passed
           fail setup/func/slow_1p08V_125C: -0.0009 ns (at least 0),
           g_lane[1].u_lane.u_bank.u_sram/A_DOUT[23] to tbl_rdata[23]$_DFF_P_/D

Both nets were whole after detailed routing. The routed ECO had put
47 diodes wherever legalizing had left an earlier one more than 25 um from
its gate, one of them beside ``bc_age[16]``'s pin. Its route rerouted the
port nets beside that pin, and the final extraction warned
``RCX-0114 Net 18338 tbl_we does not start from an iterm or a bterm``. The
ECO now puts diodes on the nets it changes only, and the channel's ECO
sizes for setup with a margin of 0.1 ns on its nominal extraction
(commit 0bc5cb4). On the same routed database the ECO then changed 10 cells
(2 sized for setup, nominal slack +0.066 to +0.157 ns), put no diode,
rerouted 80 other nets (0.3%), and sign-off passed routing, LVS, parasitics
and slack.

The diodes' order
-----------------

A clean clone of commit 0bc5cb4 built a channel whose routed DEF differed
from the working checkout's from the diodes on: the same diodes, numbered
in another order (``edge_diode_electrical_474`` at 741.12, 158.76 um in
one and at 708.00, 26.46 um in the other). The nets were sorted by their
Tcl handles, which follow memory addresses. Commit 2952081 keeps them by
name in the block's order.

A trial of the top on that channel
----------------------------------

The working checkout's top was laid out on the first channel's views, as
far as detailed routing:

.. code-block:: text

   placement, half-perimeter wire      1,629,988 um
   tree, clk registers (slow)          3.513 to 5.139 ns, mean 4.241 ns
   edge diodes                         220 before the repairs, 32 before the last route
   last global route                   2.28 m, setup +0.101 ns, hold +0.144 ns, TNS 0
   antenna repair of the last route    0 nets left

Detailed routing reached 0 faults. The first antenna round put 10 diodes,
and its detailed route went from 927 faults to 80 (58 Metal5 shorts) in
three iterations, then stayed at 10% of the fourth for 26 minutes. The
trial was stopped there.

The layouts of make signoff at commit 2952081
---------------------------------------------

``make signoff`` ran in a clean clone. It was started at commit 0bc5cb4 and
stopped during the top's placement. The clone was then brought to commit
2952081 and the recipe started again, so the content digests kept the
channel's stages up to the tree and rebuilt everything from the channel's
first global route on. Commit 1229f86, which changes only the floorplan
check, was pulled in before the recipe reached its own checks.

The channel:

.. code-block:: text

   edge diodes                         523 before the repairs, 65 before the last route
   detailed routing                    2,353 s; antenna rounds 9, 1, 0 nets
   routed ECO                          10 cells (2 sized for setup: nominal slack
                                       +0.068 to +0.157 ns), no diode;
                                       80 of 27,483 other nets rerouted (0.29%), PASS
   strict antenna reading              0 gate shapes reported, PASS

Its routed ECO again left ``tbl_we`` and ``test_mode`` open at their pins,
with no diode put by the ECO this time. The final extraction warned
``RCX-0114`` for both. In the routed database each of the two nets runs from
its port on Metal4 to a diode beside the port's first gate, and on through
the diode's pin to the gate. The ECO sized the port buffers ``input14`` and
``input20``, whose ports ``bc_age[18]`` and ``bc_age[23]`` stand 4 and
35 um from those two, and after the ECO's route each of the two nets kept
only its piece from the diode to the gate. The same ECO scripts on the
working checkout's channel route (the diodes in another order, 4 threads)
left both nets whole. The cause inside the router was not found.

Port nets routed again
----------------------

Commit bd307e5 has the routed ECO look, after its route and diode rounds,
for routed nets whose wire reaches none of a port's shapes, and route them
again, whole. The stage stops if a second route leaves one. On the clone's
databases the test names no net before the ECO (``6_2_route.odb``) and
``tbl_we`` and ``test_mode`` on the final one.

The channel's ECO ran again at commit bd307e5 on the clone's routed
database, in a second clean clone with the channel's build copied from the
first (so its stages up to detailed routing kept their digests), with 6
threads:

.. code-block:: text

   [INFO FLW-0212] 2 port nets lost their port in the route, routed again: tbl_we test_mode
   [INFO FLW-0138] ECO: 10 cells and 20 nets changed, 0 other cells moved.
   PASS wires: 87 of 27483 nets outside the ECO rerouted (limit 1.00%)
   strict antenna reading              0 gate shapes reported, PASS

The final extraction gave no ``RCX-0114`` warning.

The top in the clean clone
--------------------------

The clone's top was laid out on the channel of commit 2952081, whose ECO
had left the two opens:

.. code-block:: text

   placement, half-perimeter wire      1,640,860 um
   tree, clk registers (slow)          3.589 to 5.223 ns, mean 4.355 ns
   edge diodes                         220 before the repairs, 38 before the last route
   last global route                   2.43 m, setup -0.085 ns, TNS -0.129 ns, hold +0.010 ns
   detailed routing                    2,730 s; antenna rounds 38, 6, 2, 3, 3, 2 nets, 3 left

A GDS streamed from the routed DEF before the routed ECO (the flow's
``def2stream.py`` command, with the clone's channel GDS) gave the strict
reading:

.. code-block:: text

   14 gate shapes reported, 6 over 220
   FAIL gate shape at 2220.20, 2191.60 um: ratio 427.0 (Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
   FAIL gate shape at 2257.09, 1892.76 um: ratio 250.6 (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
   FAIL gate shape at 2210.12, 2187.61 um: ratio 239.3 (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)

.. list-table::
   :header-rows: 1

   * - Layout
     - Over 200
     - Over 220
     - Worst
   * - b8f1ece, final
     - 80
     - 57
     - 553.8
   * - 2952081, routed, before the ECO
     - 14
     - 6
     - 427.0

The shapes are the inputs of ``hold10842`` and ``hold10627`` on the input
port nets ``evt_polarity[11]`` and ``evt_phase[27]``, and of the port buffer
``input196`` behind ``hold10150``, at the north end of NC. The two port nets
hold 6 and 8 of the router's diodes, which legalizing put away from the
gate in the full column. No gate at a channel's edge is left. The top's
own input ports get no edge diode yet.

The top's routed ECO was in its first round when these records were
committed, so the top has no final GDS, strict reading of it, or sign-off
run on these layouts. Not run either: the project's own checks other than
the strict reading, and the analyses.
