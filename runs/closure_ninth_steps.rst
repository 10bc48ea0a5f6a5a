Closure, ninth steps: the top gate's chain, ECO rounds three and four, and the thirty-second run read again
===========================================================================================================

The recorded top layout, rounds three and four
----------------------------------------------

The top's recorded layout (``runs/closure_eighth_steps.rst``: the
twenty-seventh run with two ECO rounds) was open on four slew pins at the
slow corner: the top gate's output net and ``place7774/A``.

**The gate's net.** A scratch session on the recorded layout (slow corner,
sign-off's slow extraction) read the gate, ``sg13g2_slgcp_1``, driving
0.174 pF (0.142 pF of wire): ``delaybuf_11_clk`` beside it, above 683
registers at 5.094 ns on average, and ``clkbuf_regs_1_clk`` about 500 um
away, above 1,217 registers at 4.686 ns. The kit has no larger clock gate.

**A chain beside the gate** (``eco_gate_chains``, ``flow/lib/eco_repair.tcl``,
commit e174ec5). A level names a clock gate and a chain of cells; when the
report names a pin of the gate's net, the chain goes beside the gate, its
last cell taking every load and its earlier cells standing in for the delay
that the gate's slow edge gave the registers below it. Three third rounds on
copies of the recorded layout (4 threads each, ``Makefile`` round commands
by hand, ``ECO_IN=6_4_eco``), read on each round's nominal extraction at the
slow corner, mean arrival of the 1,217 and 683 registers (4.486 and 4.932 ns
on the recorded layout on the same reading):

.. list-table::
   :header-rows: 1

   * - Chain
     - Registers below ``clkbuf_regs_1_clk``
     - Below ``delaybuf_11_clk``
     - Gate's output slew
     - Session: setup, hold
     - Sign-off (``--only slack,clocks``)
   * - ``sg13g2_buf_16``
     - 3.869 ns (-0.617)
     - 4.319 ns (-0.613)
     - 0.199 ns
     - +0.167, -0.553 ns
     - not run
   * - ``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_16``
     - 4.100 ns (-0.386)
     - 4.552 ns (-0.380)
     - 0.080 ns
     - +0.378, -0.344 ns
     - not run
   * - ``sg13g2_dlygate4sd2_1``, ``sg13g2_buf_16``
     - 4.185 ns (-0.301)
     - 4.637 ns (-0.295)
     - 0.080 ns
     - +0.455, -0.267 ns
     - hold -0.249 ns (slow), port skew 0.672 ns
   * - ``sg13g2_dlygate4sd1_1`` twice, ``sg13g2_buf_16``
     - 4.310 ns (-0.176)
     - 4.760 ns (-0.172)
     - 0.087 ns
     - +0.566, -0.155 ns
     - hold -0.135 ns (slow), port skew 0.569 ns
   * - ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_16``
     - 4.514 ns (+0.028)
     - 4.965 ns (+0.033)
     - 0.087 ns
     - +0.503, +0.031 ns
     - hold -0.021 ns (fast, 5 endpoints behind ``u_channel2``); clocks pass

The session's figures are the func SDC's worst setup and hold at the slow
corner on the round's nominal extraction (the recorded layout read +0.521
and +0.005 ns on the same reading); sign-off's are its own.

Registers brought earlier break hold on the register interface's crossings
(``ack_resp[0]`` to ``s_axi_bresp[0]``) and the port-skew window
(``g_channel[2].u_distribution.sample[1]`` stays at 4.976 ns). The top keeps
``sg13g2_dlygate4sd3_1`` and ``sg13g2_buf_16``; at the fast corner the chain
puts the registers about 0.07 ns later, so a fourth round times it
(``ramus_sfc_ECO_ROUNDS`` = 4 in the ``Makefile``).

**Round three** (``ECO_IN=6_4_eco``, the second round's result): sized
``place7775`` (``sg13g2_buf_2`` to ``sg13g2_buf_4``, the driver of
``place7774/A``), buffered ``u_channel2/tbl_rdata[22]`` and ``[7]`` at their
pins, and put the chain: 5 cells and 9 nets, 1 other net rerouted.

**Round four** (``ECO_IN=6_5_eco``): one hold cell at each of 15
distribution registers behind ``u_channel2`` and at ``s_axi_bresp[0]``,
and 10 antenna diodes from its routing: 26 cells and 33 nets, 87 other nets
rerouted (0.6%). With three diode rounds, as the ECO had them, the round
left ``ch_bist_addr[23]`` at an antenna ratio of 409 on Metal2 into
``hold11404/A`` (a full sign-off of that layout read SIGNOFF FAIL on
antenna alone); the ECO now runs up to six diode rounds, as after detailed
routing, and the fourth cleared it (commit 0419bf6).

Rounds three and four of the recorded layout ran with the scripts of commit
0419bf6 with ``eco_setup_sizing`` at 0; that commit also adds the setup
sizing (below), on for the top. The same two rounds with the sizing on
sized no cell, routed differently and left four pins at 1.028 ns of slew
(``ANTENNA_420/A``, on a diode of round four); that copy was not carried on.

Sign-off
--------

``signoff run signoff/ramus_sfc.toml --record`` on the recorded layout with
its four rounds (8 cores, about 11 minutes; figures in ``runs/signoff.csv``
at commit 1d72329):

.. code-block:: text

   SIGNOFF PASS ramus_sfc: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  slack        setup +0.325 ns (slow, func: g_channel[0].u_distribution.tbl_we to last_fail[0]);
                      hold +0.105 slow, +0.085 typical, +0.050 fast, every mode
   PASS  electrical   28 of 28 items: no slew, capacitance or fanout miss
   PASS  clocks       clock slew 99.5 ps at typical, port skew 0.402 ns (slow, clk), 0.036 ns (aclk)
   PASS  antenna (0), drc (0, 862 rules), lvs, ir (VDD 1.051%, VSS 1.012%), routing, levels, power (392.04 mW)

The same layout before the antenna fix (the fourth round with three diode
rounds) read SIGNOFF FAIL on antenna alone (``ch_bist_addr[23]``, ratio
409.39 on Metal2 into ``hold11404/A``); its other 29 checks passed.

The project's own checks on the same netlists (``make`` with the stages'
databases named old, since the top's ECO digests follow this commit's
scripts; THREADS=4): hand-off set PASS (the top's views and SDCs written
again from this layout); flat timing PASS in func, shift and mbist at the
slow, typical and fast corners (setup +0.062 ns inside a channel; hold
+0.105, +0.061 and +0.014 ns; paths across a partition's boundary setup
+0.821 ns and hold +0.049 ns at worst, at the fast corner); scan shift and
four-state reset PASS; memory BIST on the gate-level netlists PASS (10,273
and 10,265 cycles, each of the 16 lanes failed alone); workload power PASS
(389.38 mW full load, read 14.6%, idle standard cells 2.9%); scan table
(2,323 top flip-flops on 16 chains of 1,088 to 1,090) and stuck-at coverage
(97.36% and 98.28%) as before; IR maps VDD 1.051% and VSS 1.012%. The
floorplan checks were not run again, the placement being the twenty-seventh
run's.

The thirty-second run read again
--------------------------------

Scratch sessions on the thirty-second run's databases (``6_2_route`` with
the ECO's slow extraction, the func SDC):

- **The crossings from aclk.** ``g_channel[0].u_distribution.tbl_we`` (aclk)
  to ``g_channel[3].u_distribution.tbl_req`` (clk), -0.618 ns: launched at
  4.692 ns, 7.4 ns of logic, 1.301 ns of it in ``_2903_``
  (``sg13g2_nand2_1`` driving 0.150 pF at 1.432 ns of slew), captured at
  4.355 ns. The routed extraction read the mean of aclk's 117 registers at
  4.713 ns and of clk's 2,210 at 4.498 ns; on placement estimates after the
  tree they were 4.616 and 4.571 ns, balanced to 0.033 ns. The estimates
  time the chain of ``sg13g2_buf_2`` 0.1 ns fast and clk's tree 0.07 ns
  slow; branch by branch they are further off (``ack_resp[0]``'s clock
  4.827 ns on estimates, 4.400 ns routed), since the platform's clock wire
  value (2.49 ohm/um) is three to six times the fitted values of the layers
  the clock nets use.
- **Both directions of the crossings.** Slow corner: aclk to clk setup
  -0.618 ns and hold +0.961 ns; clk to aclk setup +2.856 ns and hold
  +0.648 ns. Fast corner: aclk to clk hold +0.164 ns, clk to aclk hold
  +0.319 ns. The slack lies on the side of clk to aclk.
- **The event inputs.** ``evt_phase[150]`` passes two of the flow's
  ``sg13g2_dlygate4sd3_1`` (1.234 and 1.696 ns at the slow corner, the
  second driving 0.179 pF), and reads setup -0.698 ns and hold +1.033 ns at
  the fast corner. On the slow corner's global route after the tree its
  hold was -0.170 ns, with setup +3.291 ns: the repair spent 2.9 ns of
  delay on a miss of 0.17 ns plus its margin.
- **Setup by sizing on the routed database.** ``repair_timing -setup
  -sequence sizeup`` (no buffering, cloning or pin swaps) on that database
  with the slow and fast extractions read, after ``global_route
  -start_incremental``, sized 23 cells in one second and took setup from
  -0.689 to -0.111 ns (flow SDC): ``_2903_`` to ``sg13g2_nand2_2``, 12 input
  buffers to ``sg13g2_buf_2``, and seven ``sg13g2_dlygate4sd3_1`` hold cells
  to ``sg13g2_buf_1`` or ``sg13g2_buf_2``. Without the incremental route
  started, the sizing crashed in the global router's callback.

Changes for the next top run (the thirty-third, at 8 threads from the
tree stage; ``flow/lib/balance.tcl``, ``flow/lib/hold.tcl``,
``flow/ramus_sfc/clock.tcl``):

- aclk's registers are balanced to 0.4 ns before clk's mean on placement
  estimates (``balance_lead``), about 0.2 ns before once routed by the
  thirty-second run's offsets, since the slack of the crossings lies on the
  side of clk to aclk;
- the hold repair keeps ``sg13g2_dlygate4sd2_1`` and
  ``sg13g2_dlygate4sd3_1`` out (``hold_dont_use``), so that it adds delay
  in steps of ``sg13g2_dlygate4sd1_1``;
- the routed ECO sizes for setup on its extraction (``eco_setup_sizing``,
  margin 0.1 ns) ahead of the hold cells.

Thirty-third run
----------------

From the tree stage at 8 threads, the flow of commit 5bc0dc4 with
``sg13g2_dlygate4sd2_1`` and ``sg13g2_dlygate4sd3_1`` kept out of the hold
repair. The balance put 25 stages on aclk (0.333 ns ahead of clk's mean on
estimates). The fast corner's hold repair after the tree found 1,400
endpoints (the thirty-second run 1,087) and ran 790 s against 120 s; after
the tree the level held 13,598 cells against 12,641. The first global route
read setup -3.803 ns before its repairs and -0.572 ns after them, and the
last one -3.184 ns (``u_tracker.evt_phase_q[136]``; tns -32.413 ns) with
3.80 m of wire against the thirty-second run's 2.81 m, no overflow. The run
was stopped before detailed routing, and the hold repair keeps its cells.

Thirty-fourth run
-----------------

From the tree stage at 8 threads, the flow of commit 5bc0dc4 (aclk's lead
of 0.4 ns, the hold repair as before) on the thirty-second run's placement;
the stages before routing gave the same logs as the release run below, to
the line. The balance put 25 stages of ``sg13g2_buf_2`` on aclk. The first
global route read setup -2.199 ns before its repairs and -0.043 ns after
them, the last one -0.285 ns (tns -0.803 ns; the thirty-second run
-0.782 ns). Detailed routing took 39 minutes (six antenna rounds, 58 nets
down to 2), and the level holds 13,444 cells.

On the routed extraction (the ECO's hold-list sessions, func SDC): setup
-0.845 ns at the slow corner, hold +0.019 ns slow and -0.046 ns fast. The
worst setup paths:

- ``evt_phase[152]`` through two of the flow's ``sg13g2_dlygate4sd3_1``
  (1.014 and 1.578 ns, the second driving 0.182 pF), -0.845 ns, as on the
  thirty-second run;
- the crossings from ``g_channel[0].u_distribution.tbl_we`` into
  ``u_regs.cfg_word``, -0.61 ns at ``cfg_word[106]``: aclk's register
  now launches at 4.361 ns (4.692 ns on the thirty-second run) and the
  capture is at 4.075 ns, but the hold repair, facing crossings that aclk's
  lead made short, put ``hold11574`` after ``tbl_we``'s output (0.657 ns)
  and ``hold11557`` at ``cfg_word[106]/D`` (0.682 ns), on segments the long
  paths share. The thirty-second run read -0.20 ns at ``cfg_word[1]``.

The lead was taken out again (commit ba97893).

The ECO's first round: 265 pins within its slew and capacitance margins
(50 left after four sizing rounds, the rest buffered or left to the next
round), 63 hold endpoints at the fast corner, 17 cells sized for setup (the
session's worst setup from -0.985 to +0.025 ns on the flow SDC, seven of
them the flow's delay cells taken to buffers). Its first detailed route
ended with no violation; the antenna check then named 35 nets,
``repair_antennas`` put 83 diodes, and the next detailed route stopped:
``[ERROR DRT-0352] Input route guides are congested``. The diodes'
incremental global route had marked its guides congested, where the ECO's
own incremental route leaves the overflow to the detailed router
(``-allow_congestion``). The diode rounds now pass the same flag
(commit 9a4fa43).

The first round was started again on the same routed database with the
scripts of commit 9a4fa43. Its diode round went through, but the detailed
route after the diodes was still at 87 violations after four guide-tile
iterations, and wrote nothing for 16 minutes in the fifth; it was stopped.

Thirty-fifth run
----------------

From the floorplan at 8 threads, the flow of commit 77554c5: aclk balanced
to clk's mean again, and the top's layer values fitted again by
``scripts/fit_layer_rc.py`` to the thirty-fourth run's routed DEF and
nominal extraction (9,843 nets; 498.83 pF fitted against 504.87 pF):

.. list-table::
   :header-rows: 1

   * - Layer
     - Fifteenth run's fit (fF/um, ohm/um)
     - Thirty-fourth run's fit
   * - Metal2
     - 0.1504, 1.2773
     - 0.1635, 1.0020
   * - Metal3
     - 0.1713, 0.4827
     - 0.1873, 0.7639
   * - Metal4
     - 0.1819, 1.0735
     - 0.1861, 0.8200
   * - Metal5
     - 0.1952, 0.6902
     - 0.2154, 0.8580
   * - TopMetal1
     - 0.1145, 0.3703
     - 0.1129, 0.4448

The tree target was 4.490 ns (partition pins plus the view's 1.927 ns), the
balance put 28 stages on aclk. The first global route read setup -2.293 ns
before its repairs and -0.683 ns after them; the last one -0.747 ns with tns
-0.763 ns on two endpoints only (the thirty-second run -0.782 and -9.146 ns):
the scan input of ``u_clock_reset.g_channel_gate[0].u_gate.enable`` and
``scan_out[13]``. Detailed routing took 27 minutes and left no antenna
fault; the level holds 13,294 cells.

On the routed extraction (the ECO's hold-list sessions): setup -0.212 ns at
the slow corner in func, hold +0.025 ns slow and -0.013 ns fast, 5, 20 and
60 hold endpoints within 0.05 ns at the slow, typical and fast corners. The
func setup misses: ``scan_in[10]`` into the enable register of channel 0's
gate at its scan input (-0.212 ns), an event input (-0.109 ns) and four
crossings into ``u_regs.cfg_word`` (-0.054 ns at worst). The first is
structural: that enable register is clocked at its gate's clock pin, about
3 ns before the top's registers, and stands first on chain 10, so the
scan input's budget (4.3 ns from the reference register, as every input's)
leaves 0.9 ns for the 1.1 ns of wire from the port strip; the flow's stitch
puts early registers wherever their location falls on a chain.

The ECO's first round (commit 77554c5's scripts): 53 pins within its slew
and capacitance margins (the thirty-fourth run 265), 61 hold cells, 3 cells
sized for setup (the session's worst stayed at -0.201 ns, the scan input
above), 2 repeaters and 2 buffers at partition pins, and 59 antenna diodes
in five diode rounds (11, 13, 5, 2 and 2 nets): 149 cells and 209 nets. Its
final extraction read setup -0.439 ns and hold +0.067 ns on the flow SDC,
and 33 pins still within the margins. The wire check failed it: 714 of
13,344 other nets rerouted (5.35%, over 3%). The run stops there.

**The first round's reroutes, taken apart** (copies of the thirty-fifth
run's routed database, the first round again with changed scripts, 8
threads):

.. list-table::
   :header-rows: 1

   * - First round
     - Cells
     - Nets over the antenna ratio after the first route
     - Diode rounds, diodes
     - Other nets rerouted
   * - as the run had it (commit 77554c5)
     - 149
     - 11
     - five, 59
     - 714 (5.35%), wire check fails
   * - no diode round (a scratch change)
     - 90
     - 11, left over the ratio
     - none
     - 113 (0.85%)
   * - a diode ahead at each gate pin of a changed net over 100 um from
       its driver (commit 9e78c35)
     - 203
     - 9
     - three, 21 (92 put ahead)
     - 377 (2.83%), wire check passes

Whether the nets left over the ratio after the first route were the
round's own or rerouted neighbours was not separated. The third row's round was kept as the
thirty-fifth run's first round, and rounds two to four ran on it with the
scripts of commit 9e78c35 (``Makefile`` round commands by hand).

Rounds two to four (``Makefile`` round commands by hand; round two first
stopped with ``invalid command name "NULL"``, since the diodes put ahead
were named without the round and odb made no instance for a taken name;
commit a67d0ae names them by the round, and round two was run again):

.. list-table::
   :header-rows: 1

   * - Round
     - Sized for setup
     - Diodes ahead, diodes after
     - Cells, nets
     - Other nets rerouted
     - Pins within the margins after
   * - second
     - 22
     - 85, 11
     - 136, 81
     - 75 (0.56%)
     - 29
   * - third
     - not read
     - 32, 44 (six diode rounds, 9 nets down to 0)
     - 83, 29
     - 167 (1.24%)
     - 51
   * - fourth
     - 14
     - 39, 10
     - 80, 59
     - 110 (0.82%)
     - 20

Every round passed the wire check. ``signoff run signoff/ramus_sfc.toml``
on the result (a worktree's build, 12 cores; stopped after the gate-level
simulation, before DRC, LVS and the drop) read:

.. code-block:: text

   FAIL  slack        setup -1.3383 ns (slow, func and mbist), g_channel[0].u_distribution.tbl_we to
                      u_mbist.element[2]; 116 of 5258 endpoints miss, by 103.9 ns in all
   FAIL  electrical   30 slew pins at the slow corner, worst ANTENNA_479/A 1.425 ns (a diode of the
                      router's rounds); 11 at the typical corner, 3 at the fast one
   FAIL  clocks       port skew 2.616 ns (slow, clk): u_clock_reset.g_channel_gate[0].u_gate.enable
                      at 1.51 ns, counted as a port register since scan_in[10] feeds it; clock slew
                      187.44 ps at ch_bc_phase[40]/CLK (typical)
   PASS  antenna, placement, grid, structure, crossings, corners, equiv, sdc and the others run

The routed extraction before the ECO had read setup -0.212 ns; the ECO's
rounds took it to -1.338 ns, and which of their changes did so was not
traced. The first round put 61 hold cells, the later ones 1.

What the three runs leave for the next:

- the layer values of the thirty-fourth run's fit brought the routed
  extraction near the flow's last global route (-0.212 against -0.747 ns
  on the same scan-input path, and 53 pins within the ECO's slew margin
  instead of 265); they stay;
- the routed ECO's first round on a fresh top layout rerouted 3.35%,
  8.4% and 5.35% of the other nets (thirtieth, thirty-second and
  thirty-fifth runs); most of the thirty-fifth run's came from its diode
  rounds, each a detailed route that rips up neighbours, and diodes put
  ahead of the route took it to 2.83%, close under the check's 3%;
- an early register first on a chain after a scan input, or after a late
  register, needs a place in the chain where its scan input has the time
  of an early capture; as the first register of a chain it is also
  counted as a port register, and port skew fails on it;
- the routed ECO's rounds on a fresh layout do not converge: the pins
  within the slew margin went 53, 29, 51, 20 over four rounds, and setup
  fell from -0.212 to -1.338 ns.

