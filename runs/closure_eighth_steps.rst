Closure, eighth steps: the partition's views, the root gates' nets and the ECO in rounds
=====================================================================================

What the recorded layout's databases say
----------------------------------------

Readings by scratch scripts on the twenty-seventh run's databases (the
recorded layout with the routed ECO, ``runs/closure_seventh_steps.rst``).

**The ECO's own routing adds coupling on long nets it did not change.**
``net12043``, 2.53 mm from the port strip to the spine's east end, has the
same wire in ``6_2_route.def`` and ``6_final.def`` (Metal3 1,271.52 um,
Metal4 1,129.38 um, Metal5 128.16 um), yet its capacitance at the rules'
nominal went from 0.485 pF to 0.596 pF: 0.137 pF of coupling to
``net11957``, which the ECO had changed (its driver sized) and routed
again beside it. At sign-off's slow corner its load ``place9365/A`` went
from 0.874 ns of slew, which the ECO read as within its 5% margin, to
1.058 ns. The nets between the port strip and the spine's east end run
side by side through the plain channel between SW and SC, so the ECO's
changes on some of them move the others.

**The partition's views held the clock port's driving cell.** The views are
written from the func SDC, which sets ``sg13g2_buf_2`` as the driving cell
of every input; the ``set_drive 0`` after it left the cell in place, since
the timer takes a driving cell before a drive resistance (a fast view
written with and without the derates, and the one in the build, were the
same file byte for byte). In the channel alone at the fast corner the clock
port then read 0.103 ns of driver delay, and the view's clock-to-output of
``tbl_rdata[18]`` was 1.34 ns at its load, where flat timing read 1.21 ns
from the same pin. The top timed by that view read hold +0.115 ns at
``g_channel[2].u_distribution.tbl_rdata[18]`` at the fast corner, flat
timing -0.014 ns. Written without the driving cell (commit de62ce0), the
slow view's insertion delay is 1.927 ns instead of 2.308 ns, and the same
arc at the fast corner 1.155 ns at the smallest load instead of 1.280 ns.

**Flat timing counted the port budgets from another register.** The mode
SDC read flat picks the register nearest the mean clock arrival of every
register, the partitions' inner ones included (3.909 ns at the slow corner,
against the top's own mean of 4.604 ns). Read with the hand-off SDCs (each
mode's SDC as read on the top's final layout, whose port delays count from a
named register of the top), flat timing on the recorded layout reads
setup +0.062 ns and hold +0.032 ns at the slow corner in func and shift, and
hold -0.014 ns at the fast corner, on the three boundary paths into the
distribution registers named above; its setup figures are within 6 ps of
the top's sign-off (2.765 against 2.759 ns at the fast corner, func).

Changes
-------

- Views without the SDC's driving cells (``flow/lib/abstract.tcl``,
  commit de62ce0).
- Flat timing against the hand-off SDCs (``scripts/flat_timing.tcl``,
  commit 599a8a1).
- Each root gate's net kept within 50 um after the tree is built
  (``flow/lib/cts.tcl``, ``root_gate_reach``): a tree buffer beyond reach
  is brought beside the gate, any other load beyond it hangs on a new
  buffer beside the gate (commits 91a0430 for the top gate, 0a97a1c for
  all five).
- The routed ECO in rounds (``eco_round`` in the ``Makefile``,
  ``flow/lib/eco_round.tcl``, commit fbf729a): the top saves its first
  round as ``6_3_eco`` and a second round under ``6_4`` times the first
  round's routing from its own extraction; the channel keeps one round.
  The channel's ECO stage run again with these scripts gave the same DEF,
  netlist and ECO report byte for byte.

An ECO trial on the recorded layout
-----------------------------------

A wider slew margin on long nets (20% on nets over 2 mm, their buffers
split by a repeater halfway instead of sized; commit 91a0430) on a copy of
the twenty-seventh run's routed database: it put 30 repeaters at the bend
of the nets through the plain channel, 294 cells changed in all, and the
router rerouted 479 other nets (3.5%), over the wire check's 3%. Six of the
repeaters' input nets read 1.01 to 1.54 ns of slew on the ECO's final
extraction. The rule was taken out again (commit 599a8a1).

Thirtieth to thirty-second runs
-------------------------------

All at 8 threads.

- **Thirtieth** (commit 91a0430 from the tree stage, the views as signed
  off): the top gate's first register buffer moved from 710 um to 50 um of
  the gate; the tree target stayed at the partitions' 4.823 ns (not
  raised), and the tree pad put a delay cell beside the gate, so the gate's
  output net read 0.056 ns of slew at the slow corner on the routed
  extraction. The hold lists before the ECO named 198 endpoints at the fast
  corner (the distribution registers' ``sample`` inputs from the ADC ports
  down to -0.284 ns, the tracker's event registers), and the ECO (the
  scripts of commit 599a8a1) changed 391 cells, 317 of them hold cells;
  the router rerouted 461 other nets (3.35%) and the wire check failed it.
- **Thirty-first** (commit de62ce0 from the floorplan, the new views; the
  ECO scripts of commit 599a8a1): the tree target fell to 4.731 ns; the
  tree pad put no cell beside the channel gates, and ``u_channel2/clk``,
  driven by its gate directly, read 1.012 ns of slew on the routed
  extraction. The routed database read setup -0.498 ns at the slow corner
  in func on paths from ``aclk`` registers of the distribution into the
  register file (``g_channel[0].u_distribution.tbl_we`` to
  ``u_regs.cfg_word[1]``, 7.6 ns of logic, launched at 4.84 ns and captured
  about 0.3 ns earlier). The ECO sized 27 drivers, put 4 buffers and 67
  hold cells; the third antenna round's detailed routing made no progress
  for over twenty minutes and the run was stopped.
- **Thirty-second** (commit 0a97a1c from the tree stage, the new views, the
  ECO in two rounds of commit fbf729a): the five root gates' far loads
  were brought beside them (the top gate's buffer from 720 um, the channel
  gates' repeaters from 236, 371 and 255 um, and ``u_channel2/clk`` hung on
  a new buffer beside its gate); the partitions' pins came earlier and the
  tree target fell to 4.456 ns. The hold stages after the tree started from
  -0.552 ns (slow) and -0.183 ns (fast), the fast one moved cells by 12.9 um
  on average, and the last global route read setup -0.782 ns (flow). On the
  routed extraction the hold lists were short (3, 14 and 56 endpoints at
  the slow, typical and fast corners, worst -0.009 ns), but setup read
  -0.698 ns at the slow corner in func: an event input through two of the
  flow's hold cells (``sg13g2_dlygate4sd3_1``, one driving 0.179 pF at
  1.135 ns of slew), and the crossings from ``aclk`` registers into the
  register file and the distribution's request registers (-0.3 to
  -0.6 ns). The ECO's first round changed 179 cells, its routing added 83
  antenna diodes in three rounds, and the router rerouted 1,123 other nets
  (8.4%); the wire check failed it. The run was not carried further.

The top's clock now sits where the partitions' views, written right, put
it: the registers' target is about 0.6 ns earlier than on the
twenty-seventh run (5.068 ns, raised then to the 90% quantile of the
registers), and the register interface's crossings from ``aclk``, whose
chain of ``sg13g2_buf_2`` is balanced to the mean of ``clk``'s registers,
lose what the later target gave them. That is the next step's subject, not
a figure of this pass.

The recorded layout
-------------------

The twenty-seventh run's layout with the first ECO round of commit 5f87fd4
(the layout recorded at commit 4e60c6c), timed by the corrected views,
read hold -0.009 ns at the fast corner in every mode (``signoff run
--only slack``: three distribution registers behind ``u_channel2``,
``tbl_rdata[4]`` the worst), as flat timing had read. A second ECO round
was run on it with the scripts of commit fbf729a: the layout was copied to
``6_3_eco`` and the ``Makefile``'s round-two commands run by hand (the
extraction under ``6_4``, nine hold list sessions, ``finish.tcl`` with
``ECO_IN=6_3_eco ECO_TAG=6_4 ECO_OUT=6_final``, the wire check). The lists
named 0, 7 and 22 endpoints within 0.05 ns at the slow, typical and fast
corners. The round sized ``wire9821`` and ``wire12044`` (``sg13g2_buf_8``
to ``sg13g2_buf_16``) and ``input331``, put a repeater halfway along
``wire9821``'s 2,589 um, buffered ``u_channel1/tbl_rdata[3]`` at its pin,
and put one hold cell at each of 17 distribution registers behind
``u_channel2``: 37 cells in all, and the router rerouted 73 other nets
(0.5%); the wire check passed.

Sign-off (``signoff run signoff/ramus_sfc.toml --record``, 8 cores, about
13 minutes; figures in ``runs/signoff.csv`` at commit d697f5b):

.. code-block:: text

   SIGNOFF OPEN ramus_sfc (not signed off): 29 passed; open: electrical
   PASS  slack        setup +0.311 ns (slow), hold +0.076 slow, +0.106 typical, +0.051 fast, every mode
   PASS  clocks       clock slew 99.5 ps at typical, port skew 0.377 ns (slow, clk), 0.035 ns (aclk)
   PASS  antenna, drc (0), lvs, ir (1.051%), routing, levels, power (392.02 mW) and the rest
   OPEN  electrical   4 slew pins at the slow corner: clkbuf_regs_1_clk/A 1.105 ns, delaybuf_11_clk/A
                      1.101 ns, u_clock_reset.u_top_gate.u_icg/GCLK 1.101 ns, place7774/A 1.005 ns

``place7774/A`` read 0.937 ns before the round: a neighbour's reroute moved
it, as the first round had moved ``net12043``.

The project's own checks on the same netlists (``make handoff``, then each
check with the stages' databases named old to make, since the digests of
the top's ECO stage follow this commit's scripts): hand-off set PASS (the
top's views and SDCs written again from this layout); flat timing PASS in
func, shift and mbist at the slow, typical and fast corners (setup
+0.062 ns inside a channel; hold +0.076, +0.061 and +0.014 ns; paths across
a partition's boundary +0.050 ns at worst, on ``u_channel2`` at the fast
corner); scan shift and four-state reset PASS; memory BIST on the
gate-level netlists PASS (10,273 and 10,265 cycles, each of the 16 lanes
failed alone); workload power PASS (389.35 mW full load, read 14.6%, idle
standard cells 2.9%); IR maps, bench figures, scan table (2,323 top
flip-flops on 16 chains) and stuck-at coverage (97.36% and 98.28%) as
before. The floorplan checks were not run again, the placement being the
twenty-seventh run's.

What is left
------------

- The top gate's output slew on the recorded layout (L23): mended in the
  flow (thirtieth run) at the cost of an earlier register target. On the
  recorded layout, a session with placement estimates (``Metal5`` for the
  clock wires) read the gate's output at 0.561 ns of slew and
  ``tree_pad_13_0/X`` at 1.542 ns; with ``clkbuf_regs_1_clk`` moved half
  way to the gate, 0.392 ns and 1.381 ns; moved to 50 um, 0.246 ns and
  1.243 ns. Every register below the top gate would come about 0.3 ns
  earlier on those estimates (more on the routes, where the slew is
  1.10 ns), and ``delaybuf_11_clk``'s branch 0.2 ns earlier, so a move on
  the routed layout needs a delay after the buffer that keeps the arrivals;
  not tried.
- The register interface's crossings from ``aclk`` into ``clk`` registers
  and the event inputs through the flow's hold cells, which read -0.5 to
  -0.7 ns on the routed extraction once the target is where the corrected
  views put it (thirty-first and thirty-second runs): the ``aclk`` chain is
  balanced to the mean of ``clk``'s registers, and those paths carry about
  7.6 ns of logic.
- The ECO's routing on a new layout: 3.35% and 8.4% of other nets rerouted
  on the thirtieth and thirty-second runs (83 antenna diodes in the
  latter's first round).
- Each ECO round's routing can move a long net just under the slew limit
  over it (``place7774/A``).
