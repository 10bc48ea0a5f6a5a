Runs
====

Placement figures are at the slow corner with ideal clocks, 5% derates and
the setup uncertainty of 0.26 ns, from the func constraints. Figures of the
clock-tree and global-route stages are the flow's own, on estimated
parasitics with both corners in one session. Sign-off figures are the worst
of every mode at each corner, on extracted parasitics, one corner a
session. Overflow is from global routing. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - trial-placement
     - ``sfc_channel``
     - detailed placement
     - -0.112
     - -0.153
     - not timed
     - 0
     - not run
     - 405,266 um2 of cells, 56.6%, die 1,487.04 x 910.98 um
   * - trial-placement
     - ``ramus_sfc``
     - detailed placement
     - +1.175
     - 0
     - not timed
     - not read
     - not run
     - 189,305 um2 of cells, fences 68.7%, die 4,569.12 x 2,284.56 um
   * - fences-resized
     - ``ramus_sfc``
     - detailed placement
     - +1.022
     - 0
     - not timed
     - 0
     - not run
     - 226,952 um2 of cells, fences 60.0%, die 4,569.12 x 2,284.56 um

   * - first-pass clock tree
     - ``sfc_channel``
     - clock tree
     - +0.038
     - 0
     - +0.050
     - not run
     - not run
     - 476,191 um2 of cells, die 1,487.04 x 937.44 um
   * - first-pass global route
     - ``sfc_channel``
     - global route
     - -0.007
     - -0.011
     - +0.003
     - 0
     - not run
     - 478,457 um2 of cells
   * - first-pass repair round (four tries)
     - ``sfc_channel``
     - routed ECO, failed
     - +0.667
     - 0
     - -0.551 (both corners in one session)
     - 0
     - 151,447 router markers, 2,382 nets broken
     - not written
   * - first-pass sign-off
     - ``sfc_channel``
     - GDS, sign-off
     - +0.093 (slow)
     - 0
     - -0.050 (fast), -0.026 (typ)
     - 0
     - 1 (M4.d), LVS clean, 0 antenna
     - 478,495 um2 of cells, 79.6% with banks
   * - top-tree-early-views
     - ``ramus_sfc``
     - clock tree, stopped
     - -9.270 before repair
     - not read
     - not read
     - not run
     - not run
     - not read
   * - first-pass tree with hold repair
     - ``ramus_sfc``
     - clock tree, legalization failed
     - not read
     - not read
     - -1.428 (both corners in one session)
     - not run
     - not run
     - 679 cells not legalized
   * - first-pass tree with padding
     - ``ramus_sfc``
     - clock tree, legalization failed
     - not read
     - not read
     - not read
     - not run
     - not run
     - padding check on the 4 fixed root gates
   * - first-pass global route
     - ``ramus_sfc``
     - global route
     - -0.901
     - -29.819
     - -2.858 (both corners, not repaired)
     - 0
     - not run
     - not read
   * - first-pass sign-off
     - ``ramus_sfc``
     - GDS, sign-off
     - -1.254 (slow)
     - see record
     - -2.251 (slow, shift), -1.064 (fast)
     - 0
     - DRC not finished when this landed (over 2 h in the extra rules), LVS needs a clean channel, 0 antenna
     - fences 60.6% at placement, die 4,569.12 x 2,284.56 um

   * - second-pass global route
     - ``sfc_channel``
     - global route
     - -0.031
     - -0.048
     - +0.100 (fast, on estimates)
     - 0
     - not run
     - not read
   * - second-pass sign-off
     - ``sfc_channel``
     - GDS, sign-off
     - +0.058 (slow)
     - 0
     - +0.003 (fast)
     - 0
     - 0, LVS clean, 0 antenna, 0 router markers
     - 481,030 um2 of cells, 79.8% with banks
   * - second-pass repair on the routed database
     - ``sfc_channel``
     - routed ECO, not applied
     - not read
     - not read
     - not read
     - 0
     - not read
     - 4 bank BIST address pins at up to 1.516 ns
   * - second-pass trial with rows between the south partitions
     - ``ramus_sfc``
     - global route, stopped
     - not read
     - not read
     - not read
     - 7,577
     - not run
     - not read
   * - second-pass trial with hold repair
     - ``ramus_sfc``
     - global route, stopped
     - not read
     - not read
     - -3.286 (slow) before 2,254 buffers
     - 6,871 after 5 rounds
     - not run
     - not read
   * - second-pass sign-off
     - ``ramus_sfc``
     - GDS, sign-off
     - -1.093 (slow)
     - see record
     - -3.306 (slow, not repaired)
     - 0
     - 2,252 (north-edge grid), LVS clean, 0 antenna, 0 router markers
     - fences 59.6% at placement, die 4,569.12 x 2,284.56 um

   * - closure, seventh run (port strip for port buffers)
     - ``ramus_sfc``
     - global route, legalizing failed
     - -4.690 before repair
     - -162.8
     - 603 and 1,391 cells (slow, fast)
     - 0 after 60 extra iterations
     - not run
     - NC 87% after hold repair
   * - closure, eighth run (tree target at the 90% quantile)
     - ``ramus_sfc``
     - tree, stopped (no ``aclk`` balance chain)
     - not read
     - not read
     - -3.152 (slow) before repair
     - not reached
     - not run
     - not read
   * - closure, tenth run (chain mended, band at 80%)
     - ``ramus_sfc``
     - global route, repair stalled
     - -0.421 at global route
     - -0.435
     - 336 and 1,157 cells; -0.690 at global route
     - 0 after 57 extra iterations
     - grid of the north strip: 2 Slt.c.TM1
     - fences 58.5% at placement
   * - closure, eleventh run (no non-default rules on the tree, one-bar taps)
     - ``ramus_sfc``
     - global route, antenna repair
     - -0.814 at global route
     - -2.721
     - 336 and 1,157 cells; -0.553 at global route
     - 0
     - grid of the north strip: none
     - fences 58.5% at placement
   * - closure, twelfth run (one global route, diodes from detailed routing)
     - ``ramus_sfc``
     - detailed route, third antenna round
     - -1.244 at global route
     - -23.078
     - 336 and 1,157 cells; -0.671 at global route
     - 27 after 91 extra iterations (34 min)
     - not run
     - the eleventh run's placement
   * - closure, thirteenth run (Metal2 0.4, Metal4 and TopMetal1 0)
     - ``ramus_sfc``
     - detailed route, ninth pass
     - -0.987 at global route
     - -3.735
     - 336 and 1,157 cells; -0.884 at global route
     - 0 after 16 extra iterations (50 s)
     - 209 router faults when stopped
     - 58.7% in global placement
   * - closure, fourteenth run (Metal4 and TopMetal1 0)
     - ``ramus_sfc``
     - detailed route, first antenna round
     - -0.617 at global route
     - -1.963
     - 336 and 1,157 cells; -0.336 at global route
     - 0 after 17 extra iterations (71 s)
     - 21 router faults when stopped
     - 58.7% in global placement
   * - closure, fifteenth run (diodes at global route; routed ECO not applied)
     - ``ramus_sfc``
     - sign-off, SIGNOFF OPEN
     - -2.218 (slow, sign-off)
     - -80.49
     - -1.005 slow, -0.301 fast (sign-off)
     - 0 after 17 extra iterations (70 s)
     - 0 (sign-off)
     - 58.7% in global placement
   * - closure, sixteenth run (repairs on global routes, fitted layer values, wider grid; no ECO)
     - ``ramus_sfc``
     - sign-off, SIGNOFF FAIL (DRC: 102 TM1.b in the new grid)
     - -0.199 (slow, sign-off; only scan_out[14] misses)
     - -0.199
     - -0.276 slow, -0.272 fast (sign-off)
     - 0 after 25 extra iterations (95 s)
     - 102 (sign-off)
     - 58.7% in global placement
   * - closure, seventeenth run (strap ends redrawn, 50 um VDD bus, routed ECO)
     - ``ramus_sfc``
     - last global route; stopped in its antenna repair
     - +0.030 (flow, global route)
     - not read
     - +0.029 (flow, both corners in one session)
     - 10 after 78 extra iterations (8 min 26 s)
     - not run
     - not read
   * - closure, eighteenth run (strap ends redrawn, 45 um VDD bus, routed ECO)
     - ``ramus_sfc``
     - ECO stage, failed the project's ECO check; copies judged by sign-off's slack, electrical and clock checks
     - -0.905 (sign-off on the ECO copy; -2.352 without the ECO)
     - not read
     - met slow, -0.136 fast (ECO copy)
     - 0 after the last route (96 s)
     - not run
     - not read

   * - closure, nineteenth run (Metal3 and Metal5 reserves lowered, buses 50.5 and 29.5 um)
     - ``ramus_sfc``
     - sign-off, SIGNOFF OPEN (a first run FAILED on antenna and clock slew, which then got pending rows)
     - +0.498 (slow, sign-off)
     - 0
     - -0.166 slow, -0.232 fast (sign-off)
     - 0 after 16 extra iterations (45 s)
     - 0 (sign-off)
     - 295,970 um2 of cells (sign-off)
   * - closure, twentieth run, two starts (port budgets on the route, hold margins 0.25 ns)
     - ``ramus_sfc``
     - first global route (first start), last global route (second start); stopped
     - -3.754, then -0.781 (flow, global route)
     - not read
     - not read
     - not read; the second start's last route ended in its antenna repair (DPL-0036)
     - not run
     - 52.9 and 18.1 um of average displacement in legalizing
   * - closure, twenty-first run (partition outputs buffered before placement)
     - ``ramus_sfc``
     - last global route; stopped after 36 extra iterations
     - +0.486 (flow, first global route)
     - not read
     - not read
     - not converged when stopped
     - not run
     - not read
   * - closure, twenty-second run (partition-output buffers moved to their pins)
     - ``ramus_sfc``
     - last global route (14 min 53 s); antenna repair stopped (DPL-0036)
     - -0.164 (flow, last global route)
     - not read
     - -0.321 (flow, last global route)
     - converged after 14 min 53 s
     - not run
     - not read
   * - closure, twenty-third run (the twenty-second's tree, no second partition-output buffer)
     - ``ramus_sfc``
     - last global route; stopped
     - -0.720 (flow, last global route)
     - not read
     - -0.168 (flow, last global route)
     - 569 edges after 100 extra iterations (16 min 43 s)
     - not run
     - 11.0 um of average displacement in the electrical stage
   * - closure, twenty-fourth run (the nineteenth run's margins with the tree-pad, antenna and scan-pin fixes)
     - ``ramus_sfc``
     - tree stage; STA-2200 in the scan-pin step at an output port
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - closure, twenty-fifth run (the same in the flow, no ``sg13g2_buf_1``)
     - ``ramus_sfc``
     - first global route; stopped
     - -2.330 (flow, first global route)
     - not read
     - not read
     - 2.835 m of wire
     - not run
     - 22.2 um of average displacement at the fast hold stage
   * - closure, twenty-sixth run (the same with ``sg13g2_buf_1``, 4 threads)
     - ``ramus_sfc``
     - detailed routing; stopped for the twenty-seventh
     - +0.288 (flow, last global route)
     - not read
     - +0.051 (flow, last global route)
     - 0
     - not run
     - not read
   * - closure, twenty-seventh run (commit a525a42) with the routed ECO of commit 5f87fd4
     - ``ramus_sfc``
     - sign-off, SIGNOFF OPEN (electrical only)
     - +0.311 (sign-off)
     - 0
     - +0.051 (sign-off)
     - 0 after 4 extra iterations
     - 0 (sign-off)
     - 300,330 um2 of cells (sign-off)
   * - closure, twenty-eighth run (a buffer beside each root gate)
     - ``ramus_sfc``
     - first global route; stopped
     - -0.669 (flow, first global route)
     - not read
     - -0.145 (flow, first global route)
     - 2.767 m of wire
     - not run
     - 12.4 um of average displacement at the fast hold stage
   * - closure, twenty-ninth run (a buffer beside the top gate alone) with the routed ECO
     - ``ramus_sfc``
     - routed ECO; sign-off of slack, electrical, antenna and clocks alone
     - -0.060 (sign-off, slow, one event input)
     - not read
     - +0.043 (sign-off)
     - 0
     - not run
     - port skew 0.613 ns against 0.5 ns
   * - ECO trial on the twenty-seventh run's routed layout (repeaters on nets over 2 mm, commit 91a0430)
     - ``ramus_sfc``
     - routed ECO; failed the wire check (3.5% of other nets rerouted)
     - not read
     - not read
     - not read
     - 0
     - not run
     - 30 repeaters, their inputs at up to 1.54 ns of slew (ECO's extraction)
   * - closure, thirtieth run (the top gate's tree buffer brought beside it, commit 91a0430)
     - ``ramus_sfc``
     - routed ECO; failed the wire check (3.35% of other nets rerouted)
     - -0.117 (ECO's final extraction, flow SDC)
     - not read
     - +0.042 (ECO's final extraction, flow SDC)
     - 0
     - not run
     - the gate's output net at 0.056 ns of slew; 391 ECO cells
   * - closure, thirty-first run (the partition's views without a driving cell, commit de62ce0)
     - ``ramus_sfc``
     - routed ECO; stopped in its third antenna round
     - -0.498 (routed extraction, func SDC, slow)
     - not read
     - not read
     - 0
     - not run
     - ``u_channel2/clk`` at 1.012 ns of slew from its gate
   * - closure, thirty-second run (all five root gates' nets within 50 um, ECO in rounds, commit fbf729a)
     - ``ramus_sfc``
     - routed ECO's first round; failed the wire check (8.4% of other nets rerouted)
     - -0.698 (routed extraction, func SDC, slow)
     - not read
     - -0.009 (routed extraction, fast)
     - 0
     - not run
     - 83 antenna diodes added by the ECO's routing
   * - closure, twenty-seventh run with the routed ECO in two rounds (second round of commit fbf729a)
     - ``ramus_sfc``
     - sign-off, SIGNOFF OPEN (electrical only, 4 slew pins)
     - +0.311 (sign-off)
     - 0
     - +0.051 (sign-off, on the corrected views)
     - 0
     - 0 (sign-off)
     - 300,809 um2 of cells (sign-off); 37 cells in the second round
   * - closure, thirty-third run (flow of commit 5bc0dc4 with sg13g2_dlygate4sd2_1 and sd3_1 kept out of the hold repair, from the tree stage)
     - ``ramus_sfc``
     - last global route; stopped
     - -3.184 (flow SDC, global route)
     - -32.413
     - -0.128 (flow, global route)
     - 0
     - not run
     - about 950 more cells than the thirty-second run after the tree, 3.80 m of wire against 2.81 m
   * - closure, twenty-seventh run with the routed ECO in four rounds (third and fourth of commit 0419bf6, eco_setup_sizing 0)
     - ``ramus_sfc``
     - sign-off, SIGNOFF PASS (30 checks)
     - +0.325 (sign-off)
     - 0
     - +0.050 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 301,192 um2 of cells (sign-off); 5 cells in the third round, 26 in the fourth
   * - closure, thirty-fourth run (commit 5bc0dc4, aclk lead 0.4 ns, from the tree stage)
     - ``ramus_sfc``
     - routed ECO's first round; stopped in detailed routing after 83 diodes (DRT-0352)
     - -0.845 (routed extraction, func SDC, slow)
     - -18.382
     - -0.046 (routed extraction, fast)
     - 0
     - not run
     - 287,343 um2 of cells after routing; 265 pins within the ECO's slew margin
   * - release candidate, make signoff from a clean clone of commit 5bc0dc4
     - both
     - channel byte for byte as signed off; top stopped at its first ECO round (DRT-0352)
     - as the thirty-fourth run
     - not read
     - not read
     - not read
     - not run
     - 82 minutes to the stop
   * - closure, thirty-fifth run (commit 77554c5: layer values fitted to the thirty-fourth run, from the floorplan)
     - ``ramus_sfc``
     - routed ECO's first round failed the wire check (714 other nets, 5.35%); with diodes put ahead (commit 9e78c35) four rounds passed it; sign-off FAIL (slack, electrical, clocks)
     - -0.212 (routed extraction, func SDC, slow); -1.338 (sign-off after four rounds)
     - not read
     - -0.013 (routed extraction, fast)
     - 0
     - not run (sign-off stopped before DRC)
     - 286,866 um2 of cells after routing; 53 pins within the ECO's slew margin; 30 slew pins at sign-off

   * - closure, thirty-seventh run (commit e36db2f with eight extra band rows, column kept; ECO by commit 3dc0fed)
     - ``ramus_sfc``
     - four ECO rounds (61, 6, 0 and 0 cells; 78 and 34 other nets rerouted); the same layout, byte for byte, as the release candidate run below
     - +0.283 (last global route); +0.493 (routed extraction); +0.527 (sign-off)
     - 0.000 (last global route)
     - +0.072 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 281,805 um2 (sign-off); fences at 42.8% at placement, against 58%
   * - release candidate, make signoff from a clean clone of commit 3dc0fed
     - both
     - channel SIGNOFF PASS, rebuilt byte for byte; top SIGNOFF FAIL on the record of figures alone (30 checks passed), own checks pass but the top's floorplan check (utilization 42.8%)
     - +0.527 (top, sign-off)
     - 0
     - +0.072 (top, fast)
     - 0
     - 0
     - 281,805 um2 (top)
   * - closure, thirty-eighth run (commit 113259c, four extra rows, column narrowed)
     - ``ramus_sfc``
     - stopped after the tree: floorplan check 56.3%
     - not read
     - not read
     - not read
     - not run
     - not run
     - 223,445 um2 placed
   * - closure, thirty-ninth run (commit 113259c, no extra row)
     - ``ramus_sfc``
     - stopped after the tree: floorplan check 56.2%
     - not read
     - not read
     - not read
     - not run
     - not run
     - 223,055 um2 placed
   * - closure, fortieth run (commit b5e89cb: two extra rows, column gives up the band's rows and the strip)
     - ``ramus_sfc``
     - routed; the routed ECO's first round failed the wire check (397 other nets, 3.05%)
     - +0.077 (last global route); +0.607 (routed extraction); +0.581 (after the first round)
     - 0.000 (last global route)
     - -0.011 (last global route); +0.045 (after the first round)
     - 0
     - 0 (router)
     - 224,617 um2 placed, fences at 59.4%
   * - closure, forty-first run (commit b5e89cb with no extra row)
     - ``ramus_sfc``
     - failed legalizing after the last electrical repair (DPL-0036, 14 cells)
     - -2.066 (first global route)
     - not read
     - not read
     - not read
     - not run
     - 227,901 um2 placed, fences at 60.3%
   * - closure, forty-second run (commit 65ec414: band of twelve rows between 600 and 3,300 um and six at its ends, 300 um strip, SDC read again on each route)
     - ``ramus_sfc``
     - failed legalizing the last global route's antenna cells (DPL-0036, nine event registers)
     - +0.079 (first global route, after repair)
     - 0.000
     - -0.075 (first global route, after repair)
     - 0
     - not run
     - 226,192 um2 placed, fences at 59.8%
   * - closure, forty-third run (commit fac5227: three rows at the band's ends, SDC read before the route)
     - ``ramus_sfc``
     - routed; the routed ECO's first round failed the wire check (872 other nets, 6.5%)
     - -0.036 (last global route); -0.519 (routed extraction)
     - -0.052 (last global route)
     - +0.047 (last global route)
     - 0
     - 0 (router)
     - 221,486 um2 placed, fences at 58.6%
   * - closure, forty-fourth run (commit fac5227 with the SDC read again, 4 threads; stopped)
     - ``ramus_sfc``
     - routed; three ECO rounds passed the wire check, setup stayed short on event inputs
     - -0.405 (last global route); -0.790 (routed extraction); -0.537 (after the third round)
     - not read
     - +0.093 (last global route)
     - 0
     - 0 (router)
     - 221,486 um2 placed, fences at 58.6%
   * - closure, forty-fifth run (commit 206abe7: the fortieth run's fences, SDC read again)
     - ``ramus_sfc``
     - failed legalizing an antenna diode after detailed routing (DPL-0036)
     - -0.229 (last global route)
     - -0.343 (last global route)
     - +0.013 (last global route)
     - 0
     - not run
     - 224,617 um2 placed, fences at 59.4%
   * - closure, fortieth run's routed layout with the ECO of commits e1e90db (rounds one to four) and 311d9f9 (fifth round)
     - ``ramus_sfc``
     - SIGNOFF PASS, recorded at commit 2151d23; after four rounds sign-off failed the electrical check alone (5 pins at 1.01 ns)
     - +0.607 (routed extraction); +0.360 (sign-off)
     - 0.000 (sign-off)
     - +0.051 (sign-off, fast)
     - 0
     - 0 (sign-off)
     - 286,249 um2 (sign-off); fences at 59.4% at placement
   * - release candidate, make signoff from a clean clone of commit 2151d23
     - both
     - both levels SIGNOFF PASS with the record compared, layouts rebuilt byte for byte, own checks pass; the recipe's status 2 from a log file (fixed in commit cea7640)
     - +0.360 (top, sign-off)
     - 0
     - +0.051 (top, fast)
     - 0
     - 0
     - 286,249 um2 (top)
   * - release 1.0, make signoff from a clean clone of commit 402261d
     - both
     - both levels SIGNOFF PASS with the record compared, layouts rebuilt byte for byte, own checks and analyses pass, status 0
     - +0.360 (top, sign-off)
     - 0
     - +0.051 (top, fast)
     - 0
     - 0
     - 286,249 um2 (top)
   * - twelfth steps A, the mend as an added enable term (commit d44ebd0)
     - ``ramus_sfc``
     - routed ECO, first round: wire check FAIL (6.6% of other nets rerouted)
     - -0.939 (last global route)
     - -25.090
     - not read
     - not read
     - not run
     - not read
   * - twelfth steps B, a diode at every partition pin (commit f5dc332)
     - ``ramus_sfc``
     - last global route: DPL-0036 legalizing the router's diodes
     - -0.469 (last global route)
     - -11.076
     - not read
     - not read
     - not run
     - not read
   * - twelfth steps, the OR form with gate areas in the abstract (b78b87c with e2d3d4a)
     - ``ramus_sfc``
     - routed ECO, first round: wire check FAIL (5.7% of other nets rerouted)
     - -0.015 (last global route)
     - -0.015
     - +0.132 (last global route)
     - not read
     - not run
     - not read
   * - make signoff from a clean clone of commit b8f1ece
     - both
     - channel SIGNOFF PASS with the record compared; top every check but the record (renewed at 53bbb07, then SIGNOFF PASS); strict antenna reading FAIL at the top
     - +0.078 (top, sign-off)
     - 0
     - +0.052 (top, fast)
     - 0
     - 0
     - 293,281 um2 (top)
   * - thirteenth steps, the channel's first build with edge diodes (the working checkout before commit 0bc5cb4)
     - ``sfc_channel``
     - sign-off FAIL: two opens after the routed ECO, setup -0.0009 ns; strict antenna reading PASS
     - -0.001 (sign-off)
     - -0.001
     - not read
     - 0
     - 0
     - not read
   * - thirteenth steps, the top on that channel (working checkout)
     - ``ramus_sfc``
     - stopped in detailed routing's first antenna round (26 minutes at one iteration)
     - +0.101 (last global route)
     - 0
     - +0.144 (last global route)
     - 0
     - not run
     - not read
   * - thirteenth steps, make signoff in a clean clone of commit 2952081
     - both
     - channel sign-off FAIL on two opens after the routed ECO (``tbl_we``, ``test_mode``); top through detailed routing and the routed ECO's first round
     - -0.085 (top, last global route)
     - -0.129
     - +0.010 (top, last global route)
     - 0
     - 0 (top's router)
     - not read
   * - thirteenth steps, the channel's routed ECO again at commit bd307e5, 6 threads
     - ``sfc_channel``
     - SIGNOFF PASS with the record compared; strict antenna reading PASS
     - +0.083 (sign-off)
     - 0
     - +0.007 (fast)
     - 0
     - 0
     - 484,976 um2

   * - fourteenth steps, the top of commit 4ef7f85 on the channel of commit 2952081 from its tree on, 6 threads
     - ``ramus_sfc``
     - stopped: the last route's legalizing failed (DPL-0036) after 956 and 503 edge diodes
     - +0.119 (electrical repair)
     - not read
     - +0.114 (electrical repair)
     - not read
     - not run
     - not read
   * - fourteenth steps, the top of commit 61ba618 on the channel of commit 2952081 from its last hold stage on, 6 threads
     - ``ramus_sfc``
     - routed; strict antenna reading of the routed DEF before the ECO PASS (4 gate shapes over 200, 0 over 220); stopped in the routed ECO's fourth round
     - +0.034 (last global route)
     - not read
     - +0.106 (last global route)
     - 0
     - 0 (top's router)
     - not read
   * - fourteenth steps, make signoff in a clean clone of commit 61ba618
     - both
     - channel SIGNOFF PASS with the record compared, strict antenna reading PASS; top SIGNOFF FAIL on setup (29 checks passed), strict antenna reading FAIL (5 gate shapes over 220)
     - +0.083 (channel, sign-off); -0.074 (top, sign-off)
     - -0.119 (top, sign-off)
     - +0.007 (channel, fast); +0.053 (top)
     - 0
     - 0 (both)
     - 484,976 um2 (channel); 297,384 um2 (top)
   * - fifteenth steps, the channel of commit 3858ed2 (working checkout, build empty at the start)
     - ``sfc_channel``
     - SIGNOFF FAIL on slew (8 pins on two port nets, up to 1.164 ns) and the record (wire); strict antenna reading PASS
     - +0.008 (sign-off)
     - 0
     - +0.010 (fast)
     - 0
     - 0
     - 486,800 um2
   * - fifteenth steps, the channel's routed ECO again at commit 8cb7139 (clone, 8 threads)
     - ``sfc_channel``
     - SIGNOFF FAIL on the record alone (wire 1.252 m against 1.227 m), 29 checks passed; strict antenna reading PASS
     - +0.013 (sign-off)
     - 0
     - +0.010 (fast)
     - 0
     - 0
     - 486,840 um2
   * - fifteenth steps, the top on the channel of commit 3858ed2
     - ``ramus_sfc``
     - stopped: the routed ECO's first round failed the wire check (738 of 13,699 other nets rerouted, limit 3%)
     - -0.017 (last global route)
     - not read
     - -0.055 (last global route)
     - not read
     - not run
     - not read

Records
-------

.. toctree::

   trial_placement
   sfc_channel_first_pass
   top_tree_early_views
   ramus_sfc_first_pass
   own_checks_first_pass
   second_pass
   signoff_figures
   closure_first_steps
   closure_second_steps
   closure_third_steps
   closure_fourth_steps
   closure_fifth_steps
   closure_sixth_steps
   closure_seventh_steps
   closure_eighth_steps
   closure_ninth_steps
   release_candidate_first
   closure_tenth_steps
   closure_eleventh_steps
   release_candidate_second
   release_1_0
   closure_twelfth_steps
   closure_thirteenth_steps
   closure_fourteenth_steps
   closure_fifteenth_steps
   power_breakdown
   corners
   antenna_strict
