Closure, sixth steps: the strip above the notch, the buses and the port budgets
==============================================================================

What the sixteenth run's last route did
---------------------------------------

The sixteenth run's worst slews (4.230 ns on the last global route, 4.567 ns
at sign-off) were the inputs of ``u_channel3``, driven from the band 1 mm
away. Their routed wires in ``6_final.def`` were far longer than that:

.. code-block:: text

   net       driver                pin               routed by layer (um)
   net8236   place8237 (2788,1178)  u_channel3/tbl_wdata[16] (3766,1229)
             M2 984, M3 1771, M4 939, M5 783: up M2 through NC to y 2,135,
             east above u_channel3 at y 2,160, down its east margin on M4,
             west on M5 to the pin
   net8441   place8442               u_channel3 pin        M5 1090 (direct)

``u_channel3`` stands on the strip above the notch, 86 um between the die's
edge (y 1,142.28 um) and its south edge (y 1,228.5 um). Its 210 pins stand
on every Metal2 track over 92 um of that edge, and the strip's horizontal
tracks are Metal3's and Metal5's alone, of which the top kept 50% and 15% in
reserve. 232 nets crossed the strip's west end (x 3,070 um).

Fresh global routes of the sixteenth run's repaired placement
(``6_1_4_electrical``), in scratch sessions at 4 threads, by the flow's own
``route_setup`` and ``update_parasitics``:

.. code-block:: text

   reserves (Metal3, Metal5)          extra iterations  time   wire (m)  slew+cap misses  worst slew  setup
   0.5, 0.15 (the sixteenth run)            25          100 s   2.738         71            4.230     +0.157
   0.5, 0.15, Metal2 and Metal3 freed        -            -     2.723         54            4.193     -2.185
     in 30 um before each pin row (2 edges left overflowing)
   0.3, 0.15                                 4           11 s   2.629         23            1.315     +0.029
   0.25, 0.05                                4           11 s   2.616         23            1.154     +0.237

The first line reproduces the sixteenth run's last route figure for figure.
The top now keeps 0.25 on Metal3 and 0.05 on Metal5 (commit ee4e30b).

Nineteenth run
--------------

Flow of commit ee4e30b (8 threads), from the floorplan: the reserves above,
the buses rebalanced (VDD 50.5 um, VSS 29.5 um, together 80 um as before,
so the north row stays; the VDD jumpers under the VSS bus are 5.5 um
shorter), and a hold margin of 0.15 ns on the routes.

.. code-block:: text

   stage                 route                 setup (ns)  hold (ns)  what the stage did
   5_1 tree              -                          -          -      21 subtrees padded (23 cells); aclk 32 stages, 0.043 ns from clk
   5_3/5_4 hold          fresh                      -        +0.150   53 cells slow, 8 fast
   6_1_1 grt             16 iterations, 45 s      +0.196    -0.294   292 slew misses, 151 buffers
   6_1_2 hold, slow      10 s, 2.620 m            +0.052    +0.142   no cell needed
   6_1_3 hold, fast      9 s                      +2.439    -0.222   two scan links left (RSZ-0064)
   6_1_4 electrical      11 s, 2.632 m            +0.069    -0.219   110 and 65 slew misses, 36 buffers
   6_1_5 last route      11 s, 2.639 m            +0.123    -0.208   25 slew misses; 292 diodes in five rounds

Detailed routing took 1,304 s with three rounds of antenna repair after it
(71, 12, 4 nets, 3 left). Sign-off (``signoff run signoff/ramus_sfc.toml
--record``, figures in ``runs/signoff.csv`` at the commit that records this
run):

.. code-block:: text

   PASS  drc          the redrawn strap ends: 0 faults
   PASS  ir           VDD 1.05% (12.6 mV), VSS 1.01% (12.1 mV); its pending row is to be removed
   PASS  lvs, routing, levels, mutants, power (391.92 mW), and the rest: 25 checks
   OPEN  slack        setup met, +0.498 ns at the slow corner (scan_out[14] included);
                      hold -0.166 ns slow (51 endpoints), -0.197 typical (56), -0.232 fast (101)
   OPEN  electrical   62 slew misses at the slow corner, worst wire11890/A 1.145 ns; no capacitance miss
   FAIL  clocks       clock slew 165.5 ps at the typical corner at two registers
                      (g_channel[2].u_distribution.sample[3] and [1]), limit 150 ps
   FAIL  antenna      3 event port nets into hold cells (ratios 208, 329, 415 against 200)

A second sign-off with pending rows for the antenna and clock-slew misses
(``--record`` again, same figures) printed SIGNOFF OPEN: 26 checks pass,
and slack, electrical, clocks and antenna are open.

Setup is met everywhere, the drop and DRC pass, and the slew misses are
within 15% of the limit. The hold misses, by kind (sign-off's endpoint
lists):

.. code-block:: text

   slow: 16 adc_sample[] -> g_channel[].u_distribution.sample[]/D      -0.166
         14 u_tracker.age[] -> u_tracker.snap_age[]/D                   -0.066
         the rest scan links and register paths between -0.09 and -0.01
   fast: 30 adc_sample[] -> g_channel[].u_distribution.sample[]/D      -0.232
          5 evt_polarity[] -> u_tracker.evt_polarity_q[]/D             -0.152
         12 evt_phase[] -> u_tracker.evt_phase_q[]/D                   -0.125
         17 u_tracker.age[] -> u_tracker.snap_age[]/D                   -0.038

**Why the inputs miss.** The port budgets count from a register at the mean
clock arrival (``at_mean_arrival``), which the SDC picks when it is read.
The flow read it before each session's global route, so it picked
``u_tracker.evt_phase_q[113]``, which on the route arrived at 5.059 ns
where the route's mean was 4.720 ns; sign-off, which reads the SDC on its
extraction, counted from ``g_channel[3].u_distribution.ch_bist_invert`` at
the mean (4.543 ns, 4.315 ns early). On the nineteenth run's last route,
reading the SDC again after the route moves the flow's reference to
``ch_tbl_wdata[36]`` (4.486 ns early) and the worst input path from +0.214
to +0.122 ns. What is left is the routes' error on the tree: the mean
arrival is 4.720 ns on the route and 4.551 ns on the extraction, while the
capture register of that path moved the other way (4.894 to 4.936 ns).

**The scan links that the repair leaves.** At the fast corner
``repair_timing`` inserted and removed buffers for 360 iterations while
``u_tracker.evt_phase_q[123]`` and others stayed at -0.222 ns: scan data
pins fed by registers of a gated branch clocked 0.44 ns before them.

**The clock slew.** ``tree_pad_9_0`` (``sg13g2_buf_16``), a pad for two
registers taken off a net beside its later branches, stood at the driver's
place (x 1,495 um) and drove the two registers 700 to 800 um away.

**The slews.** Eleven of the 62 pins are partition outputs
(``u_channel1/bist_fail[2]`` 1.140 ns): the partition's view drives like a
small buffer (1.135 ns into 180 fF at the slow corner), which
``repair_design`` cannot size, and it left them over the limit on its own
route. Most others are repeater inputs and one scan-enable fanout net,
within 15% of the limit.

**The antenna nets.** Three event-port nets into hold cells kept their
faults through three rounds of diodes.

**Weak drivers.** On a fresh global route of the nineteenth run's fast
hold stage, the nets that sign-off later read over the limit from small
drivers stood well under ``repair_design``'s target of 0.8 ns:

.. code-block:: text

   net driver                 load pins                     route (ns)  sign-off (ns)
   fanout10280 (buf_1)        8 scan enables, 213 x 226 um     0.578        1.054
   place8798 (buf_1)          7 mux selects, 79 x 264 um       0.671        1.025
   place7769 (buf_2)          1 input over 1,160 um            0.764        1.120
   wire11946 (buf_8)          spine's east end to the port     1.126        1.050
                              strip, 1,524 x 1,161 um

The last kind (9 of the 62 pins) runs from the spine's east end to the port
strip through the plain channel between SW and SC, which has no rows: the
floorplan cuts row pieces narrower than the strap pitch, and no strap
crosses the channel to feed its rails, so no repeater can stand there.
That is left open.

What the next run changes (commits d2d4675 to 97e1257), each at its cause:

- the SDC is read again once a session's global route is in
  (``reread_constraints`` in ``common.tcl``), and in the routed hold lists
  after the extraction;
- the hold margin on the routes goes from 0.15 to 0.25 ns at the slow
  corner, for the 0.21 ns that two registers moved apart between route and
  extraction, and to 0.12 ns at the fast corner, where the arrivals are 0.42
  times as long (a first start with 0.25 ns at both corners had 3,208
  endpoints within the margin at the fast corner; the repair's cells spread
  the legalized placement by 52.9 um on average, and the next global route
  read 3.856 m of wire for 2.594 m and setup -3.754 ns; it was stopped
  there);
- no ``sg13g2_buf_1`` in repair at the top, and repair on the routes aims at
  65% of the slew limit (``slew_margin`` 35) for the weak drivers' 1.5
  times;
- scan data pins that ``repair_timing`` leaves get delay cells at the pin
  (``hold_pin_cell``); a trial on the nineteenth run's fast hold stage put 10
  cells at two pins and read +0.150 ns;
- a tree pad for registers taken off a net goes among those registers;
- partition outputs within the slew margin get a buffer at the pin (60 on
  a trial of the nineteenth run's electrical stage);
- the router gets six antenna rounds instead of three.

Twentieth run
-------------

Two starts of the flow above, neither routed.

- First start (commits 64ca7eb to 3902e3e, 0.25 ns of hold margin at both
  corners): the fast hold stage after the tree had 3,208 endpoints within
  the margin and ran its repair for 28 minutes (1,662 s); legalizing its
  cells moved the placement by 52.9 um on average (804.7 um at most), and
  the first global route read 3.856 m of wire (2.594 m in the nineteenth
  run), setup -3.754 ns and 921 slew misses. Stopped.
- Second start (commit 97e1257: 0.12 ns at the fast corner, no
  ``sg13g2_buf_1``, slew margin 35%): the tree's hold stages put 1 and 169
  cells (12.8 um of average displacement at the fast one); the first global
  route read setup -1.505 ns before repair (clock-gate enables of the
  tracker, then ``mbist_done``) and -0.005 ns after. The electrical stage
  buffered 92 partition outputs at their pins; legalizing them moved cells
  by 18.1 um on average and up to 1,189 um, the last route read 2.986 m of
  wire and setup -0.781 ns (``last_fail[5]``, behind a moved buffer), and
  its antenna repair stopped when two registers found no legal place
  (DPL-0036). The partition outputs are now buffered before global
  placement (commit a5f852d).

Twenty-first run
----------------

Flow of commit a5f852d (6 threads): the partition outputs buffered before
global placement (220 buffers). The tree's hold stages put 108 cells at the
slow corner (0.25 ns) and 218 at the fast one (0.12 ns; 12.6 um of average
displacement); the first global route read 2.599 m of wire and setup
+0.486 ns before repair. The electrical stage still found 79 partition
outputs within the slew margin and buffered them at their pins (13.3 um of
average displacement), and the last global route was still clearing
overflow after 36 extra iterations when the run was stopped. Timing-driven
global placement replaces the buffers it finds: none of the 220 kept its
name, and their replacements stood between the pins and the loads
(``u_channel1/bist_fail[2]`` drove ``place8054``, about 160 um north of its
pin). Since commit 8a63ecd each partition output's one buffer is moved to
its pin after global placement, or a buffer added there (on the nineteenth
run's placement: 188 moved, 32 added).

Twenty-second run
-----------------

Flow of commit 34a3a17 (8 threads). At placement 189 partition-output
buffers were moved to their pins and 31 added; legalized, they stood 48 to
246 um from the pins, since the band's fence stops short of the partitions'
port edges (about 50 um from the north row's, about 160 um from the south
row's). The tree's hold stages put 154 cells slow and 181 fast (12.4 um of
average displacement at the fast one); the first global route read 2.596 m
and setup +0.443 ns. The electrical stage still found 87 partition outputs
within the slew margin, on routes detoured at the pin rows, and buffered them
at their pins (13.9 um of average displacement); the last global route took
14 min 53 s, read setup -0.164 ns and hold -0.321 ns, and its antenna repair
stopped when two registers of the band found no legal place (DPL-0036), as
in the twentieth run's second start. The second buffer on the route is gone
(commit d8ccebe).

Twenty-third run
----------------

The twenty-second run's tree stage (``5_cts``) with the flow of commit
d8ccebe, without the second buffer on the route: the first three global
route stages repeated the twenty-second run's figure for figure; the
electrical stage's 108 repair buffers still moved cells by 11.0 um on
average, and the last global route ended after all 100 extra iterations
(16 min 43 s) with 569 overflowing edges, 2.984 m of wire, setup -0.720 ns
and hold -0.168 ns on the route and 84 slew and capacitance misses. It was
stopped there.

What is left
------------

The nineteenth run's layout stays the top's recorded one. Its misses and
their causes, as read above:

- hold, at the inputs into the latest registers and some register paths:
  the reference register of the port budgets (now read on the route) and
  the route's error on the tree's arrivals. Repairing for the true
  reference asks for 154 and 181 hold cells after the tree, where the
  nineteenth run put 53 and 8, and the band and NC have no room for them
  and the later repairs at once: every start of the new flow spread its
  placement by 10 to 14 um on average when legalizing, and its last routes
  did not converge in the time the runs had. The next step is room: the
  fences sized for the hold cells the true budgets ask for (the event
  inputs' hold cells belong at the north edge of NC), before any further
  margin;
- the slew of partition outputs: the band's fence stops 50 to 160 um short
  of the partitions' port edges, so no buffer stands at a pin, and the
  routes at the pin rows detour (Metal2 keeps 65% in reserve there, for the
  band's own pin escapes);
- nine nets from the spine's east end to the port strip, through the plain
  channel between SW and SC, which has no rows for a repeater;
- the three event-port antenna nets and the misplaced tree pad, which the
  flow now mends but no completed run has shown.

The channel's stages
--------------------

None of this pass's flow changes acts at the channel (``hold_pin_cell``,
``partition_output_buffer`` and the route-only steps are not set or not
reached there; the router's antenna rounds ended at 0 after two). The
channel's digests were updated for the shared files without running its
stages again, except its ECO stage: with the ECO's diode listing and the
shared ``pin_location`` (commit daf5e59) it was run once more on a copy of
its build, and ``6_final.def``, ``6_final.v``, the ECO report and the wire
check's report are byte for byte those of the signed-off layout (5 cells and
14 nets changed, 0 antenna diodes).

A trial of the nineteenth run's settings with the new steps
-----------------------------------------------------------

A scratch build of the flow of commit 0b05733 with the nineteenth run's
repair settings at the top (hold margin 0.15 ns at both corners, slew margin
20%, ``sg13g2_buf_1`` allowed, no partition-output buffers, the SDC not read
again on the route), keeping the tree pads among their registers, the scan-pin
hold cells and the six antenna rounds, stopped in its fast hold stage after
the tree: an output port (``corr_sample[40]``) was among the endpoints within
the margin, and the scan-pin step asked for its cell pin (STA-2200). The
step skips ports since commit c1f70e0; no run has had it since.
