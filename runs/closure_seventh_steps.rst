Closure, seventh steps: the nineteenth run's margins, and the routed ECO as sign-off times
=========================================================================================

What the nineteenth run's database says
---------------------------------------

Three readings of the nineteenth run's stages (``4_place`` to ``6_final``),
by scratch scripts on the databases, changed the picture of runs 20 to 23.

**The hold repair's own count is not the number of cells.** ``RSZ-0032``
printed "Inserted 53 hold buffers" at the slow corner and 8 at the fast
one, while the database gained 746 and 705 cells (11,653, 12,399 and
13,104 standard cells after the setup, slow hold and fast hold stages of
the twenty-seventh run, which repeats the nineteenth's flow; the
nineteenth's own counts were 749 and 649 by the cells named ``hold*``).
The "154 and 181 cells after the tree" of the twentieth to twenty-third
runs are the same message and undercount as much.

**Where the cells stand.** Standard-cell area inside each fence, by cell
centre:

.. code-block:: text

   stage     fence   cells   area (um2)  fence (um2)  utilization
   4_place   band     2,528     54,644      117,936      46.3%
             NC       8,025    173,203      260,147      66.6%
             strip      201      3,270       18,888      17.3%
   6_final   band     3,046     68,842      117,936      58.4%
             NC      10,398    223,235      260,147      85.8%
             strip      229      3,896       18,888      20.6%

NC ends at 85.8%: 1,303 of its cells are hold cells (21,277 um2), the
rest of its growth the tree (about 300 clock buffers and loads) and
repair buffers. The fences' total is held by the requirement of 58% at the
start (``scripts/check_floorplan.tcl`` reads 58.2% on the placement), so
room for the hold cells can only come from fewer of them.

**Why so many.** The top's registers on the nineteenth run's slow
extraction (func constraints, arrivals midway between early and late as
sign-off measures them):

.. code-block:: text

   group                           registers   min     mean    max (ns)
   tracker                            1,152    4.285   4.564   4.873
   distribution and sample              248    4.294   4.748   4.984
   register file                         76    4.285   4.374   4.755
   mean of all (the port budgets' reference)   4.542
   partition clk pins                     4    2.293 to 2.497, plus the view's 2.31

Within the tracker the spread is not a matter of place: every 100 um band
of NC's height holds registers from about 4.29 to 4.85 ns. The builder's
tree spread the registers from 3.956 to 5.179 ns, the tree plan padded the
21 subtrees whose registers were all early, and what is left is skew
inside the builder's subtrees, which hold repair then mends register by
register.

The routed ECO, timed as sign-off times it
------------------------------------------

The routed ECO's hold lists read the flow SDC, which leaves ``test_mode``
and ``scan_en`` free. On the nineteenth run's routed layout it picked
another register for the port budgets than sign-off and read the worst
input at the fast corner -0.087 ns, where sign-off read -0.232 ns. The func
SDC read on the same extraction gave -0.232 ns on the same path, register
for register (reference ``g_channel[3].u_distribution.corr_valid`` at
1.824 ns, capture ``g_channel[3].u_distribution.sample[2]`` at 2.292 ns).
Since commit 471b3bb the ECO stage extracts the routed layout once, writes
it at each corner's RC, and lists the hold endpoints in one session for
each corner (slow, typical, fast) and mode (func, shift, mbist), each
reading that mode's SDC on the extraction. On the nineteenth run's routed
layout the lists' worst figures were sign-off's: -0.166 ns slow, -0.197 ns
typical, -0.232 ns fast.

The ECO on a copy of the nineteenth run's routed database (commit
8f2f25b's scripts): 229 hold cells, 52 drivers sized and 13 partition
outputs buffered, 294 cells in all; hold on the final extraction at the
flow's corners +0.087 ns and no slew within 5% of the limit. The wire check
failed on 345 of 13,723 other nets rerouted (2.5%, over its 1%): 248 of them
within 30 um of a changed cell, none farther than 191 um. The router's
repair of the neighbours grows with the number of changed cells in full
fences; the top's limit is 3% since that commit, the channel's stays 1%.

A first version lifted the placement blockages for the ECO's legalization,
so that the partition outputs' buffers could stand in the free rows at the
pins; the placement check then failed on the 94 cells that stood there once
the blockages were drawn again (``DPL-0004``), and fill would have filled
those rows. The ECO's cells stay inside the fences.

Twenty-fourth to twenty-ninth runs
----------------------------------

All at 8 threads unless named, from the floorplan (the twenty-eighth and
twenty-ninth from the tree stage), the partition's views as signed off.

- **Twenty-fourth** (the nineteenth run's margins with the tree-pad,
  antenna and scan-pin fixes, in a scratch checkout): stopped at STA-2200
  in the scan-pin step on an output port endpoint; the step skips ports
  since commit c1f70e0.
- **Twenty-fifth** (commit ffdbe0d: the nineteenth run's hold margins of
  0.15 ns and slew margin of 20%, the SDC not read again on the route, no
  partition-output buffers at placement; tree pads among their registers,
  delay cells at scan pins, six antenna rounds, no ``sg13g2_buf_1``): the
  fast hold stage after the tree moved cells by 22.2 um on average, and the
  first global route read 2.835 m of wire and setup -2.330 ns. Stopped.
- **Twenty-sixth** (the same with ``sg13g2_buf_1``, 4 threads): 5.5 um of
  average displacement at the fast hold stage, and the last global route
  2.653 m, setup +0.288 ns, hold +0.051 ns. Stopped in detailed routing for
  the next run, which repeated its global routes figure for figure at
  8 threads.
- **Twenty-seventh** (commit a525a42, 8 threads): the tree stage as in the
  nineteenth run (21 subtrees padded towards 5.068 ns), 746 hold cells at
  the slow corner and 705 at the fast one after the tree; the last global
  route read 2.653 m, setup +0.288 ns and hold +0.051 ns (flow), and
  detailed routing took 1,063 s with six antenna rounds (9, 54, 3, then one
  net left).

The routed ECO on the twenty-seventh run's routed database, version by
version (each a copy of the same ``6_2_route``; figures of sign-off where it
ran, else of the ECO's own final extraction at the nominal RC):

.. code-block:: text

   ECO scripts            cells  other nets rerouted  result
   8f2f25b (5%)            265    401 (2.9%)           sign-off: hold met in every mode and corner, clock slew
                                                       passes; 10 slew pins at the slow corner (worst place7710/A
                                                       1.210 ns, a 2.7 mm net from an sg13g2_buf_16, and three on
                                                       the top gate's output net), one antenna net (net9820 into
                                                       wire11951/A, sg13g2_buf_8, ratio 310.46)
   a6a8bf5 (+ antenna      263    316 (2.3%)           wire11951 sized for the antenna, its own input net then at
     sizing, repeaters)                                1.074 ns (nominal)
   eb1a39d (sizing first)  260    322 (2.3%)           sign-off: slack, clock slew and antenna pass; 13 slew pins
                                                       at the slow corner: the top gate's output net (3),
                                                       wire11951's input net with the six diodes the ECO's routing
                                                       added (worst 1.123 ns), and a22oi_1 cells whose repeater of
                                                       sg13g2_buf_16 loaded them as much as the wire had
   92e9600 (10%, logic     306    426 (3.1%)           wire check failed over 3%
     cells buffered
     beside them)
   5f87fd4 (5%, logic      259    298 (2.2%)           the recorded layout, below
     cells buffered
     beside them)

- **Twenty-eighth** (commit 928dbf0: a buffer, ``sg13g2_buf_16``, beside
  each of the five root gates, from the tree stage): the partitions' pins
  came 0.23 ns earlier, the tree target fell from 5.068 to 4.590 ns with 50
  event registers 0.4 ns after it, the slow hold stage started from
  -0.835 ns, the fast one moved cells by 12.4 um on average, and the first
  global route read 2.767 m of wire and setup -0.669 ns after repair.
  Stopped.
- **Twenty-ninth** (commit 7d5082b: the buffer beside the top gate alone):
  the target stayed at the partitions' 4.821 ns, 17 subtrees were padded,
  the hold stages put 819 and 596 cells, the last global route read
  2.689 m, setup +0.188 ns and hold -0.075 ns, and detailed routing took
  1,774 s. With the routed ECO (211 cells, 350 other nets rerouted), a
  sign-off run of slack, electrical, antenna and clocks alone read the top
  gate's slew mended, but port skew 0.613 ns against 0.5 ns (47 of 367 port
  registers), setup -0.060 ns from ``evt_phase[6]`` through the ECO's hold
  cells, two event inputs over the antenna ratio (240 and 211) and two slew
  pins at 1.014 ns. The buffer is gone again (commit 268f525).

The recorded layout
-------------------

The twenty-seventh run's routed database with the ECO of commit 5f87fd4
(the flow of commit 268f525 rebuilds it: its stages up to detailed routing
are those of commit a525a42, with comments changed). The hold lists before
the ECO read -0.096 ns at the slow corner, -0.161 ns typical and -0.228 ns
fast (60, 67 and 118 endpoints in each mode). The ECO sized wire11951 for
the antenna ratio, sized 40 drivers, buffered 18 partition outputs at their
pins and two ``a22oi_1`` outputs beside them, put repeaters halfway along
three nets of 2.5 to 2.7 mm from the spine's east end to the port strip,
and put 184 hold cells at 121 endpoints; its routing added 11 antenna
diodes. Its own final extraction read setup +0.501 ns and hold +0.007 ns
on the flow SDC at both corners.

Sign-off (``signoff run signoff/ramus_sfc.toml --record``, 8 cores, about
nine minutes; figures in ``runs/signoff.csv`` at commit 4e60c6c):

.. code-block:: text

   SIGNOFF OPEN ramus_sfc (not signed off): 29 passed; open: electrical
   PASS  slack        setup +0.311 ns (slow), hold +0.073 slow, +0.105 typical, +0.051 fast, every mode
   PASS  antenna, drc (0), lvs, clocks (clock slew 99.5 ps, port skew 0.376 ns), ir (VDD 1.051%, VSS 1.012%),
         routing, levels, power (392.02 mW) and the rest
   OPEN  electrical   11 slew pins at the slow corner, none at typical and fast, no capacitance miss:
                      wire11951/A 1.123 ns and its six diodes, the top gate's output net (GCLK 1.101 ns,
                      clkbuf_regs_1_clk/A 1.105 ns, delaybuf_11_clk/A 1.101 ns), place9365/A 1.058 ns

A run of slack, electrical, antenna and clocks alone on the same layout
before it read the same figures and named the slack, clocks and antenna
rows of ``signoff/pending`` for removal.

The project's own checks on the same netlists: scan shift, reset, memory
BIST, workload power (389.36 mW, read 14.6%, idle 2.9%), floorplan, scan
table, coverage and hand-off pass. Flat timing fails: hold -0.187 ns slow,
-0.101 ns typical and -0.105 ns fast, on inputs of the top whose port
budgets flat timing counts from the register nearest the mean of every
register, the partitions' inner ones included (3.909 ns at the slow corner
against the top's own mean of 4.604 ns); the paths across a partition's
boundary read +0.032, -0.011 and -0.014 ns (three endpoints of
``u_channel2``).

What is left
------------

- The top gate's output slew (L23): the gate has no larger size, a buffer
  beside it spreads the tree, and the ECO leaves the clock network alone.
- net9820: sizing ``wire11951`` for the antenna ratio in the ECO moved its
  pins, the ECO routed the net again, and the router's antenna round put six
  diodes on it, which the ECO's slew rounds had not seen.
- The skew inside the builder's subtrees (L24), which sets the number of
  hold cells, and with it NC's fill and the ECO's size.
- Flat timing's port-budget reference and the boundary paths into
  ``u_channel2``.
