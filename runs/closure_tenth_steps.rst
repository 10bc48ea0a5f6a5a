Closure, tenth steps: why the ECO's rounds did not converge, a band with room, and a release run
================================================================================================

Why the thirty-fifth run's ECO rounds lost setup
------------------------------------------------

The thirty-fifth run (``runs/closure_ninth_steps.rst``) read setup
-0.212 ns on its routed extraction and -1.338 ns at sign-off after four
ECO rounds, on ``g_channel[0].u_distribution.tbl_we`` into
``u_mbist.element[2]`` (mbist, slow corner). Scratch sessions timed that
endpoint on each round's database with the next round's slow extraction
(sign-off's for the last), mbist SDC:

.. list-table::
   :header-rows: 1

   * - Database
     - Worst setup
     - Total negative slack
     - ``u_mbist.element[2]``
   * - routed (``6_2_route``)
     - -0.201 ns
     - -0.46 ns
     - +0.188 ns
   * - first round (``6_3_eco``)
     - -1.142 ns
     - -68.23 ns
     - -0.907 ns
   * - second round (``6_4_eco``)
     - -0.196 ns
     - -0.20 ns
     - +0.005 ns
   * - third round (``6_5_eco``)
     - -0.198 ns
     - -2.69 ns
     - -0.162 ns
   * - fourth round (``6_final``)
     - -1.338 ns
     - -103.87 ns
     - -1.338 ns

Each round broke what the one before had mended. The cause is in the
placements (``6_*.def`` compared cell by cell): the rounds sized 20 cells
that legalizing then took 100 to 735 um from their places, for example

.. code-block:: text

   round 1  place7578                      sg13g2_buf_2 -> buf_4     642.5 um
   round 2  place8756                      sg13g2_buf_2 -> buf_16    734.5 um
            g_channel[1].u_distribution.ch_bist_we  sdfrbpq_1 -> _2  720.7 um
   round 3  ch_bc_phase[40]                sdfrbpq_1 -> sdfrbpq_2    653.7 um
   round 4  place7570                      sg13g2_buf_4 -> buf_16    617.5 um

``place7570`` drives the path above: sized for setup in the fourth round,
it went from (1773.6, 1168.0) to (2345.8, 1213.4) um, its input net from
0.072 to 0.239 pF and its output net from 0.126 to 0.581 pF with five
antenna diodes, and the path from -0.162 to -1.338 ns. The same
legalizing in a scratch session (``place7570`` sized on the third round's
database, every other cell locked) took it 616.3 um.

The band's rows were full there. Counted on the routed database
(``6_2_route.def``, cell widths from the kit's LEF, fill left out), the
band's eight rows (y 1152.90 to 1183.14 um) held 94 to 100% of their width
in every 100 um from x = 700 to 2,300 um; the rows at x = 1,700 to 1,850 um
held 146.6 to 150.0 um of each 150 um. The antenna repair's diodes were
legalized as far: ``ANTENNA_479`` on ``place8898``'s input net stood at
y = 41.6 um, 1.1 mm below its gate. The recorded layout's band had some room
in that stretch (61% at x = 1,000 um, 73 to 77% at 2,000 to 2,100 um).

What changed
------------

- commit e36db2f: the band may get rows beyond its share
  (``spine_extra_rows``, ``flow/ramus_sfc/floorplan.tcl``), from the
  40 um that the north partitions' halo leaves free above it; in that
  commit the column kept the area that the share leaves it (four rows:
  the fence y 1152.90 to 1198.26 um, the column 15 um shorter and 1.9 um
  wider). Commits 113259c and b5e89cb take the extra rows and the port
  strip from the column, so that the fences hold 58% together, and set
  two extra rows (below);
- commit e36db2f: the ECO keeps a changed cell within reach
  (``eco_move_limit``, ``flow/lib/eco_repair.tcl``; 30 um, then 60 um
  from commit 376359c): a sized cell that legalizing would take farther
  gets its former cell and place back, a diode put ahead that would stand
  farther is taken out, and the new cells farther than that from every
  cell they connect are counted. Commits 376359c and 3dc0fed mend the
  putting back (below);
- commit e36db2f: an early flop (``scan_lockup_patterns``) no longer
  stands first on a chain (``flow/scan/stitch.tcl``): the first unit of the
  chain that holds no early flop moves to the front.

The thirty-seventh run: eight extra rows, the column kept
---------------------------------------------------------

Commit e36db2f with ``spine_extra_rows`` at 8 (a worktree's change),
stages from synthesis with the signed-off channel's views, 8 threads. The
band became y 1152.90 to 1213.38 um and the column (2151.84, 1213.38) to
(2417.28, 2192.40) um. No early flop stood first on a chain. Against the
thirty-fifth run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Thirty-fifth run (band of 8 rows)
     - Thirty-seventh run (16 rows, column kept)
   * - after the tree (placement estimates)
     - setup -0.403 ns, 2.412 m of wire
     - setup +0.081 ns, 2.132 m
   * - first global route
     - setup -0.683 ns, 2.628 m
     - setup +0.008 ns, 2.244 m
   * - last global route
     - setup -0.747 ns, 2.708 m
     - setup +0.283 ns, hold +0.143 ns, 2.295 m, no overflow
   * - detailed routing
     - 1,614 s
     - 513 s, no violation
   * - routed extraction (ECO session, slow corner)
     - setup -0.212 ns, 53 pins within the slew margin
     - setup +0.493 ns, 32 pins within the margin, 2 hold endpoints

Placed cells by fence (scratch session, cell area by the lower left
corner's place, fill left out):

.. list-table::
   :header-rows: 1

   * - Run, stage
     - Band
     - Column
   * - thirty-fifth, placement
     - 62,864 of 117,936 um2 (53.3%)
     - 157,091 of 260,147 um2 (60.4%)
   * - thirty-fifth, final
     - 77,912 (66.1%)
     - 206,992 (79.6%)
   * - thirty-seventh, placement
     - 92,378 of 235,872 um2 (39.2%)
     - 125,413 of 259,871 um2 (48.3%)
   * - thirty-seventh, final
     - 113,899 (48.3%)
     - 163,184 (62.8%)

The band's rows still held 86 to 101% of their width at x = 1,400 to
1,700 um and 2,200 um on the routed database, and 47 to 80% elsewhere
from 500 to 2,400 um.

The routed ECO's first round stopped twice before it ran through, each
time on the new keep-in-reach step: a sized cell put back found its place
taken by a new cell (FLW-0202, ``wire11179`` 33 um away; commit 376359c
legalizes the other changed cells again around a cell put back), and a
cell put back was set a row off (DPL-0033; the orientation was set after
the place, which keeps the origin; commit 3dc0fed sets it first, and a
scratch session showed both orders on the routed database). With commit
3dc0fed:

.. code-block:: text

   [INFO FLW-0132] Round 1: 32 pins within the margins (5% slew, 5% capacitance).
   [INFO FLW-0197] 0 cells sized for setup.
   [INFO FLW-0198] 31 antenna diodes put beside the changed nets' far gate pins.
   [INFO FLW-0200] g_channel\[0\].u_distribution.tbl_rdata\[7\]$_DFF_P_ (sg13g2_sdfrbpq_2) kept as sg13g2_sdfrbpq_1: legalizing took it 94 um away.
   [INFO FLW-0203] 1 new cells stand over 60 um from every cell they connect (worst 278 um).
   [INFO FLW-0164] 8 antenna diodes added by the ECO's routing.
   [INFO FLW-0138] ECO: 61 cells and 47 nets changed, 0 other cells moved.
   PASS wires: 78 of 13160 nets outside the ECO rerouted (limit 3.00%)

The second round changed 6 cells (34 other nets rerouted); the third and
fourth found nothing to change (``No change on the routed database``). The
rounds converged.

A make signoff from a clean clone of commit 3dc0fed
---------------------------------------------------

``git clone`` into ``/work/rel``, commit 3dc0fed, an empty ``build/``,
``make signoff`` with the ``Makefile``'s 8 threads, started 09:11 UTC,
ended 10:52 UTC with status 2 (101 minutes; the thirty-seventh run's ECO
rounds and sign-off shared the machine for part of it). The
channel was rebuilt byte for byte as before (``6_final.def``, ``6_final.v``,
LEF and the three Liberty views equal the signed-off channel's) and signed
off (``SIGNOFF PASS sfc_channel: 30 passed``). The top's routed DEF and
final DEF equal the thirty-seventh run's byte for byte (its GDS differs in
the header's time stamp only). Its sign-off:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       24 of 24 items passed
   PASS  electrical   28 of 28 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  record       17 of 20 items passed, 0 s
           fail cell_area_um2: 2.8181e+05, recorded as 3.0119e+05 (within 6.02e+03)
           fail setup_slack_ns: 0.52724, recorded as 0.32461 (within 0.174)
           fail wire_length_um: 2.0725e+06, recorded as 2.4681e+06 (within 4.94e+04)
   SIGNOFF FAIL ramus_sfc (not signed off): 30 passed; failed: record

Every check but the record passed: setup +0.527 ns and hold +0.171,
+0.129 and +0.072 ns at the slow, typical and fast corners in func, shift
and mbist; port skew 0.485 ns (``clk``, against 0.5) and 0.021 ns
(``aclk``); clock slew 52.0 ps; drop VDD 1.051% and VSS 1.010%; power
389.76 mW; wire 2.07 m. The record compares with the figures of the
earlier recorded layout, which this layout was not.

The own checks that followed, on that build: scan shift through the 4
channel chains (943 to 944 flops) and the 16 top chains (1,088 to 1,090)
PASS, four-state reset PASS, hand-off set PASS, ``FLAT TIMING PASS`` in
func, shift and mbist at the three corners, workload power PASS (387.18 mW
at full load, 240.57 mW of it in standard cells; read 14.1% of full load,
idle standard cells 2.4%), drop VDD 1.051% and VSS 1.010% on the IR maps,
bench figures (8.00 cycles a sample, 17 cycles of latency), and the
channel's floorplan check PASS; the top's floorplan check failed:

.. code-block:: text

   PASS utilization_setting    fences sized at 58%
   FAIL utilization            42.8% (220170 of 514631 um2), target 58% -1/+4

The eight extra rows with the column kept took the fences to 514,631 um2
for 220,170 um2 of placed cells, against the specification's starting
utilization of 58% for the top logic. Commit 113259c keeps the fences at
58% together: the column gives up what the band's extra rows take.

The starting utilization kept: thirty-eighth to forty-first runs
-----------------------------------------------------------------

Four runs from synthesis with the signed-off channel's views, two at a
time, 8 threads each; the top's floorplan check (``scripts/check_floorplan.tcl``,
run by hand on each placement) and the placed cells by fence:

.. list-table::
   :header-rows: 1

   * - Run (commit, extra rows)
     - Fences
     - Floorplan check, utilization
     - Band at placement
     - Column at placement
     - Outcome
   * - thirty-eighth (113259c, 4; column gives up the band's extra rows)
     - band to y 1198.26 um, column 202 um wide
     - FAIL, 56.3% (223,445 of 396,688 um2)
     - 50.5%
     - 65.7%
     - stopped after the tree
   * - thirty-ninth (113259c, 0)
     - as the thirty-fifth run
     - FAIL, 56.2% (223,055 of 396,971 um2)
     - 53.3%
     - 60.4%
     - stopped after the tree
   * - fortieth (b5e89cb, 2; column gives up the strip too)
     - band to y 1190.70 um, column 211 um wide
     - PASS, 59.4% (224,617 of 377,867 um2)
     - 54.5%
     - 67.1%
     - routed; see below
   * - forty-first (b5e89cb, 0)
     - band of 8 rows, column 239 um wide
     - PASS, 60.3% (227,901 of 378,077 um2)
     - 53.6%
     - 67.0%
     - failed legalizing at the last global route (DPL-0036, 14 cells)

The thirty-ninth run's placement equals the thirty-fifth run's cell for
cell (the stitch comes after global placement), so the thirty-fifth run and
the layout recorded earlier passed the utilization check only while the
placement had more cells than now: the 18,900 um2 of the port strip were
counted on top of the fences' 58%. Commit b5e89cb takes the strip's area
from the column as well.

The forty-first run's first global route read setup -2.066 ns and 2.96 m
of wire (2.22 m on the fortieth), and the legalizing after its last
electrical repair failed on 14 cells.

The fortieth run's last global route read setup +0.077 ns, hold
-0.011 ns, 2.32 m of wire and no overflow; detailed routing took 1,781 s.
Its band held 80 to 101% of its rows' width from x = 1,000 to 3,100 um
on the routed database: with the column narrower, the placer put more of
the top's cells in the band.

The fortieth run's first ECO round (commit b5e89cb, ``Makefile`` stage):

.. code-block:: text

   [INFO FLW-0132] Round 1: 68 pins within the margins (5% slew, 5% capacitance).
   [INFO FLW-0132] Round 4: 41 pins within the margins (5% slew, 5% capacitance).
   worst slack max 0.607
   [INFO FLW-0152] 200 hold endpoints within 0.05 ns at the fast corner in func.
   [INFO FLW-0198] 103 antenna diodes put beside the changed nets' far gate pins.
   [INFO FLW-0201] 9 sized cells kept at their former size and place, 22 diodes put ahead taken out, beyond 60 um.
   [INFO FLW-0203] 81 new cells stand over 60 um from every cell they connect (worst 606 um).
   [INFO FLW-0164] 48 antenna diodes added by the ECO's routing.
   [INFO FLW-0138] ECO: 482 cells and 589 nets changed, 0 other cells moved.
   worst slack max 0.581
   worst slack min 0.045
   FAIL wires: 397 of 13007 nets outside the ECO rerouted, over 3.00%

The hold lists named 200 endpoints at the fast corner (2 on the
thirty-seventh run) and the round put hold cells at 206 of them; 81 of the
round's new cells were legalized over 60 um from every cell they connect,
and nine sized cells were put back. The round failed the wire check by
0.05 points, and the stage stopped there.

What these runs leave
---------------------

- With the band eight rows taller and the column kept (thirty-seventh
  run), the flow at commit 3dc0fed builds a top that passes every
  sign-off check from a clean clone, byte for byte the same twice, and its
  ECO rounds converge; but its fences hold the placed cells at 42.8%,
  against the specification's 58% for the top logic. ``signoff run
  signoff/ramus_sfc.toml --record`` on the clean clone's build (lock
  compared) printed ``SIGNOFF PASS ramus_sfc: 30 passed``; those figures
  were not committed, since the layout misses the starting utilization.
- Held at 58% together, the fences leave the band's busy stretch full
  after the repairs whatever share the band takes: the cells placed at 58%
  grow by about 28% to the final layout (220,170 to 281,805 um2 on the
  thirty-seventh run), so the fences end near 75% on average, and the
  band's stretch between the partitions' pins near 100%. The fortieth run's
  first ECO round then put 482 cells and failed the wire check; the
  forty-first run failed legalizing before routing.
- The routed ECO no longer takes a sized cell far from its place, and its
  rounds on the thirty-seventh run's layout converged in two rounds; on the
  fuller fortieth run it put back nine cells and left 81 new cells far
  from what they connect.
- Not tried: a fence shaped to where the cells go (the band's ends held
  under 20% at x < 100 um and over 3,700 um on the fortieth run), fewer
  cells from the flow's hold repair at the fast corner (the fortieth run's
  routed extraction named 200 hold endpoints within 0.05 ns), and a wire
  check measured against the rerouting that the ECO's own diodes cause.

Pictures
--------

``runs/ramus_sfc_run37_final.png`` is the thirty-seventh run's final
layout (the clean clone's is the same), and ``runs/ramus_sfc_run40_route.png``
the fortieth run's routed layout, both drawn by ``flow/lib/image.tcl``
(``STAGE=6_final`` and ``STAGE=6_2_route``) in the runs' worktrees. The
README's picture stays the recorded layout's.
