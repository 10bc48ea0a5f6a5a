# ramus-sfc

ramus-sfc cancels write feedthrough in the four servo channels of a 32-track
tape drive. For each of the 32 writers, every channel keeps a learned
response as a table of levels and slopes by age, in two-port SRAMs. From
the writers' recent transitions it builds a replica of the coupled signal,
subtracts the replica from the servo sample, and adapts the tables by least
mean squares. The block is built in IHP SG13G2 at 115 MHz as a top level
(`ramus_sfc`) with four copies of one hardened partition (`sfc_channel`),
each holding four 512x32 banks.

![ramus_sfc after routing](runs/ramus_sfc_final.png)

## Status

The flow at this commit puts an antenna diode beside each gate behind a
partition's edge, at each of the channel's port pins, and at the top beside
each gate behind the top's own input ports, with an apron of free rows for
them beside the NC column (below). Its routed ECO sizes for setup again
around the cells that it must keep at their size, puts edge diodes again
where legalizing took the changed cells, and in the channel buffers an
input port's net at its pin where the port's driving cell nears the slew
limit. **No layout of this flow is signed off at both levels.** The runs
(`runs/closure_fifteenth_steps.rst`, built in the working checkout with
`build/` empty at the start and the `Makefile`'s 8 threads):

- The channel of commit 8cb7139: `signoff run` passed every check but the
  record (29 checks; **SIGNOFF FAIL**). Its wire, 1.252 m, is 2.0% over
  the recorded 1.227 m, just beyond the record's allowance; the port
  diodes' connections add it. Setup +0.013 ns, hold +0.010 ns, 91.19 mW,
  486,840 um2 of cells, DRC 0, LVS clean. The strict antenna reading of
  its GDS reports no gate shape. The record is not yet renewed.
- The channel of commit 3858ed2, without the port buffers, failed
  sign-off on slew: 8 pins at 1.100 to 1.164 ns on the port nets
  `bc_age[17]` and `rst_n`, whose port buffers stand up to 552 um from
  their pins.
- The top, on the channel of commit 3858ed2, stopped in its routed ECO's
  first round: the ECO wire check read 738 of 13,699 other nets rerouted
  (5.4%, limit 3%). It has no final GDS, so the strict antenna reading of
  the top and its sign-off have not run on this flow, and the two faults
  of the top laid out at commit 61ba618 (below, under Open) are not yet
  shown mended.

The picture at the top is the top that the flow of commit 61ba618 builds,
which is not signed off.

The last layouts signed off at both levels are those that the flow of
commit b8f1ece builds. The rest of this chapter describes them, unless a
figure names another run. The top was laid out then for the mend of the AXI
reset during a table access (below). The channel's netlist did not change,
and its sign-off figures were the recorded ones.

**The run of commit b8f1ece.** `make signoff` ran from a clean clone of commit b8f1ece, with
`build/` empty and the `Makefile`'s 8 threads, from 12:24 to 14:57 UTC
on 2026-12-27 (`runs/closure_twelfth_steps.rst`). The recipe ended with
status 1, for two causes: the top's record was compared against the earlier
layout's figures, and the strict antenna reading failed on the top. Every
other sign-off check, own check and analysis passed.
- It built the channel and the top. Both are the same byte for byte (final
  DEF and netlist) as the layouts that `make signoff` built in the working
  checkout at the same commit. The figures below come from that
  checkout's run.
- `signoff run` printed SIGNOFF PASS at the channel with the record
  compared (30 checks).
- At the top every check passed but the record. The new layout moved three
  recorded figures by more than 2%: cell area 293,281 against
  286,249 um2, wire 2.255 m against 2.078 m, and setup slack +0.078 ns
  against +0.360 ns.
- `signoff run signoff/ramus_sfc.toml --record` on that layout printed
  SIGNOFF PASS (30 checks). It renewed the top's rows of `runs/signoff.csv`
  at commit 53bbb07. A later `signoff run` on the same layout compared the
  record and printed SIGNOFF PASS (31 checks).

Top figures on the new layout:
- setup +0.078 ns at the slow corner;
- hold +0.066, +0.063 and +0.052 ns at the slow, typical and fast corners,
  in func, shift and mbist;
- DRC 0, LVS clean, no slew or capacitance miss;
- antenna 0, with the channel's inputs not checked (above);
- clock slew 58.4 ps, port skew 0.432 ns;
- IR drop VDD 1.054%, power 391.68 mW;
- 293,281 um2 of cells and 2.25 m of wire;
- placement at 59.7% of the fences (the floorplan check's target 58%,
  -1/+4).

The picture of that layout is no longer committed. Its worst paths are in
`runs/ramus_sfc_worst_paths.txt`, the channel's in
`runs/sfc_channel_worst_paths.txt`.

The channel's RTL changed only in an assertion. Its synthesis gives the
same netlist byte for byte, and its sign-off figures are the recorded ones:
setup +0.062 ns, hold +0.003 ns, 91.16 mW, drop 0.065%. It was recorded in
`runs/signoff.csv` at commit 16797e2 (flow f84cd49, RTL 3aba4e6).

Release 1.0 is commit 402261d (`runs/release_1_0.rst`). Its top layout is
the one before this mend.

Changes since release 1.0:

- **AXI reset during a table access** (commits d44ebd0 and b78b87c). The
  top gate's enable counted a register access as `req != ack`, so an AXI
  reset that withdrew `req` stopped the top's clock with a table access
  half done. The next request was then answered with the cut access's
  data, or never.
  - The gate now also opens while a table access is open (`table_wait`
    ORed into its enable by an `sg13g2_or2_1` beside the gate), so a cut
    access ends in its channel.
  - The bench's `resets` run cuts a table read and a table write with
    `aresetn` in each `clk` cycle from acceptance to answer, in each
    channel (208 cases). Each case is followed by a `CFG` write, a `CFG`
    read and reads of two table words. It fails on the RTL of release 1.0.
  - The interface chapter (Where requests meet) and the specification
    (Clocks and resets, Clock gating) state the outcome.
- **The channel's update check** (commit d44ebd0). Two table writes to one
  word fired the check that two updates of a word are 8 cycles apart. It
  now checks update writes only.
  - The bench's `table` run writes one word of each lane twice, back to
    back, and fails on the RTL of release 1.0.
- **The reset crossing reasons** in `signoff/ramus_sfc.toml` say what the
  RTL does. Both resets are sampled as data by synchronizers whose own
  reset is tied off. In test mode the resets are steady through each
  shift.
- **Documents** (commit 527088f). The interface chapter, the specification
  and the integration notes state ten outcomes where a reader looks, and
  the channel gate's sentence is no longer false.
  - The register-started march is timed from the `clk` edge that accepts
    the `MBIST` write: 10,271 cycles in the RTL bench.
- **Edge diodes** (commits 0bc5cb4 and 2952081,
  `runs/closure_thirteenth_steps.rst`). The flow puts an
  `sg13g2_antennanp` beside each gate behind a partition's edge before the
  route that detailed routing follows (`flow/lib/diodes.tcl`): in the
  channel beside each gate that an input port drives and each bank input
  that no tie cell drives, at the top beside each gate that a channel
  output drives. The routed ECO puts one beside each new gate on the nets
  it changes, and the channel's ECO also sizes cells for setup.
- **Diodes behind the top's input ports** (commits 4ef7f85 and 61ba618,
  `runs/closure_fourteenth_steps.rst`). The top also puts an edge diode
  beside each gate behind its input ports, on through the hold repair's
  delay cells (`diode_through_cells`) up to the port buffer. An apron of
  60 um on each side of the NC column's top 420 um, blocked at placement,
  is opened at the electrical repair for those diodes (`diode_apron`),
  and a diode within 170 um guards a gate at the top.
- **Diodes at the channel's port pins, and the routed ECO's diodes and
  sizing** (commits 3858ed2 and 8cb7139,
  `runs/closure_fifteenth_steps.rst`). The channel puts a diode at each of
  its signal port pins (`diode_port_pins`), so that each part of a port's
  net that holds the top's wire holds a diode too. The routed ECO sizes for
  setup again, up to three passes, with the cells that legalizing would
  take beyond its move limit held at their size; it puts edge diodes again
  on the changed nets once legalizing has placed the changed cells; and in
  the channel it buffers an input port's net at the pin where the port's
  driving cell reaches a load within its slew margin
  (`eco_buffer_at_input_port`).
- **Port nets after the routed ECO** (commit bd307e5). The ECO routes
  again, whole, each routed net whose wire its route left without a port,
  and stops if a second route leaves one.
- **The `lanes3` run** (commits 19ac79e to a35c38c). `make lanes3` builds a
  copy of the RTL with three lanes and plays the bench's `lanes3` run,
  which sign-off's four-lane bench cannot. `make test-lanes3` requires it
  to fail on a channel that loads its sample fields outside slot 0, which
  passed every other test. Both are part of `make check`.
- **Two antenna fixes were tried and taken out again** (commits 686bf35
  and b8f1ece, `runs/closure_twelfth_steps.rst`).
  - A diode at every partition pin made the last global route's diodes
    fail to legalize in the full NC column.
  - The gate areas in the channel's abstract let the router see the pins.
    Its diodes, legalized into the band, did not mend `u_channel2`'s
    inputs at Metal2, and the routed ECO's diode rounds rerouted 5.7% of
    the other nets.

The project's own checks in the working checkout's run of commit b8f1ece,
on the final netlists:

- hand-off sets PASS;
- flat timing PASS in func, shift and mbist at the slow, typical and fast
  corners:
  - setup +0.062 ns inside a channel;
  - hold +0.066, +0.061 and +0.014 ns;
  - paths across a partition's boundary: setup +0.452 ns and hold
    +0.020 ns at worst;
- scan shift at 25 MHz through the 4 channel chains (943 to 944 flops) and
  the 16 top chains (1,088 to 1,090) PASS;
- four-state reset PASS;
- workload power PASS: 389.00 mW full load, 242.39 mW of it in standard
  cells; read 14.5% of full load; idle standard cells 2.8%;
- IR maps VDD 1.054% and VSS 1.010% at the top, 0.065% and 0.061% in a
  channel;
- IR budget PASS: 1.398% (VDD) and 1.339% (VSS) at 1.25 times full-load
  power, against 2%;
- bench figures: 8.00 cycles a sample and 17 cycles of latency;
- both floorplan checks PASS (top utilization 59.7%, 225,592 of
  377,867 um2);
- strict antenna reading: the channel passes (2 gate shapes over 200, none
  over 220); the top fails, with 80 gate shapes over 200 and 57 over
  220, up to 553.8;
- analyses:
  - memory BIST on the gate-level netlists PASS: 10,273 cycles by pin,
    10,271 by register, each of the 16 lanes failed alone;
  - scan table PASS;
  - stuck-at coverage 97.36% (channel) and 98.26% (top);
  - power breakdown PASS and corners table PASS.

Closed:

- the channel: SIGNOFF PASS with the record compared (30 checks):
  - setup +0.062 ns (slow) and hold +0.003 ns (fast) in func, shift and
    mbist;
  - drop 0.065%, DRC 0, LVS clean, antenna 0;
  - 27 of 30 mutants, 91.16 mW at full load;
- the top: SIGNOFF PASS (30 checks, record renewed) on the layout from this
  commit's RTL, with its placement at the specification's starting
  utilization, rebuilt byte for byte from a clean clone;
- the AXI reset during a table access, the channel's update check and the
  reset crossing reasons (above);
- flat timing of both final netlists (`make flat-timing`, extraction at
  each corner's RC): setup and hold met in func, shift and mbist at the
  slow, typical and fast corners;
- the static drop from the taps to a channel's worst cell: 1.398% (VDD)
  and 1.339% (VSS) at 1.25 times full-load power, within the
  specification's 2% (`make ir-budget`, `doc/integration.rst`);
- every flip-flop of both levels is on a scan chain; off the chains are
  only the clock gates' latches, the banks and the four lockup latches
  (`make scan-table`, `doc/test.rst`).

Open:

- a top laid out by this flow on the channel of commit 8cb7139, with a
  routed ECO that stays within its wire check (its first round here
  rerouted 5.4% of the other nets), then `make signoff` at both levels on
  the same layouts, flat timing, the own checks and the analyses; the
  channel's record is to be renewed (`--record`) on its new layout;
- the top's setup at the slow corner, on the top that the flow of commit
  61ba618 builds: 0.074 ns short at 2 endpoints behind the event input
  `evt_valid[4]`, whose port buffer the routed ECO could not size up in the
  full NC column (sign-off and flat timing; `signoff/pending`, so that
  sign-off reads SIGNOFF OPEN there, not PASS). The routed ECO's second
  sizing is the mend; it has not yet run on a finished top;
- the strict antenna reading of the top's final GDS (design review L38,
  `signoff/pending`): on the top of commit 61ba618, 5 gate shapes over 220,
  up to 324.3, at a buffer that the routed ECO added on
  `u_channel2/bist_fail[3]` with no diode, and at a port delay cell inside
  `u_channel2` on `tbl_addr[3]`. The port pins' diodes and the ECO's
  diodes after legalizing are the mend; the channel's GDS with them reads
  no gate shape, and the top's has not been built;
- the event inputs' hold at the top rests on the routed ECO (design review
  L35).

Known weaknesses, found by the runs and reviews:

- the routed ECO's test that a rerouted net still reaches its pins looks
  at ports only; a net between two cells that loses a piece is found only
  by sign-off's routing and LVS checks;
- legalizing takes some edge diodes well away from their gates where the
  rows are full: up to 41 um in the channel's port corridor
  (`runs/closure_thirteenth_steps.rst`). At the top the diodes behind the
  input ports stand in the apron beside the NC column: on the clean clone's
  last global route of commit 61ba618, 1,061 edge diodes at a median of
  26 um from their nearest gate, all but four within 136 um and those four
  223 to 348 um away, for a cause not read
  (`runs/closure_fourteenth_steps.rst`). A diode counts as present within
  25 um of its gate in the channel and 170 um at the top, and the strict
  antenna reading is the check that a far one still serves;
- the routed ECO's diode rounds repeat a whole detailed route while the
  router's check still names one net: on the trial's second round, six
  routes of about 2.5 minutes each for one delay cell on
  `ch_tbl_addr[22]`, 39 minutes for 23 changed cells;
- the channel's port buffers stand up to 552 um from their pins, by the
  logic they feed, so its input ports' driving cells drive long wires; the
  routed ECO buffers such a net at the pin only once its slew is within the
  ECO's margin of the limit;
- the edge diodes that the routed ECO puts after legalizing stay where
  legalizing takes them, however far; the strict antenna reading of the
  final GDS is the check that they serve;
- the routed ECO's second setup sizing may find no other cell to size: on
  the top's first ECO round of this flow it held three cells and sized
  none;
- the apron beside the NC column is opened after placement, so the
  floorplan check, which reads the placement, does not count it into the
  fences; the repairs' cells may be legalized into it too;
- the channel's detailed routing took 2,061 to 2,353 s with the edge
  diodes, where the whole channel took 1,238 s in the release run;
- the `lanes3` run is outside sign-off, so it gets no coverage or mutant
  count and no gate-level run at three lanes, and the memory BIST runs have
  never run at three lanes. `make test-lanes3` expects one exact error
  line, which a change of the vectors or the AXI timing moves.
  `scripts/lanes3_bench.py` repeats seven lines of `scripts/mbist_gate.py`'s
  simulation call;
- the top's layout depends on the exact mapping of its netlist. The mend
  written as an added term of `top_enable` mapped to a netlist whose
  placement gave a tree spreading to 7.8 ns and a routed ECO that failed
  its wire check. The OR kit cell form was chosen at placement for its tree
  (`runs/closure_twelfth_steps.rst`);
- the top's layout rests on the routed ECO. Its five rounds changed 249,
  26, 7, 5 and 5 cells, and rerouted 212 (1.6%), 79, 19, 6 and 1 other
  nets. The ECO check allows 3% at the top (raised from 1% after the
  nineteenth run's copy read 2.5%; the channel keeps 1%);
- the top's fences are sized for 58% of the placed cells, which grow by
  about 28% through the flow's repairs; the band's stretch between the
  partitions' pins then ends near full, and the routed ECO's new cells are
  legalized far from what they connect (52 over 60 um in the first round,
  worst 990 um; two sized cells put back);
- the flow's stages read the SDC before their fresh global route
  (`sdc_on_route` off), so the flow's repairs count the port budgets from
  a register about 0.2 ns after the mean at the fast corner, and the
  routed ECO mends what sign-off's budgets then read behind input ports
  (hold cells at 183 endpoints in the first round);
- the tracker's event registers are clocked about 0.67 ns after the
  registers' mean at the slow corner, at the end of the column's clock
  wires, and each corner's hold repair sees setup at its own corner only;
- the fast corner's hold repair after the tree depends on the tree's
  balance between the top gate's branch and the free branch in the
  tracker: with other fences (forty-third run) it put about 1,000 cells on
  scan links there, where the fortieth run's put 11;
- the routed ECO's report after each round (`FLW-0140`) names the pins
  within its margins at each corner's RC (19, 11, 14, 15 and 16 on this
  layout) but does not stop the stage; the fifth round was added for the
  fortieth run's layout, whose fourth round left 5 pins at 1.01 ns of slew
  at the slow corner, and after the last round sign-off is the check;
- the ECO changes the clock network only at a clock gate that a level
  names with its chain (`eco_gate_chains`); the chain's delay cell was
  picked by trials on the twenty-seventh run's layout;
- flat timing reads the hand-off SDCs for the port budgets, so it times the
  interface as handed off and no longer as the mode SDCs read flat would;
- the worst setup path at sign-off is the top gate's enable, from the
  tracker's event registers through the OR beside the gate, +0.078 ns at
  the slow corner;
- the top's tree leaves about 0.6 ns of skew inside the builder's subtrees
  at the slow corner, which 1,148 hold cells from the flow and 186 from the
  routed ECO pay for on this layout;
- the global route that detailed routing follows is a fresh route of the
  placement after the electrical repairs, since OpenROAD keeps stale pin
  positions on a second fresh route in one session;
- the band's fence stops about 50 um short of the north partitions' port
  edges and about 160 um short of the south ones', so the ECO's buffers at
  partition outputs are legalized into the band, up to 160 um from the pin;
- the plain channel between SW and SC has no rows (row pieces narrower than
  the strap pitch are cut), so the nets from the spine's east end to the
  port strip get their repeaters in the band only;
- the channel's stage digests in a build kept from earlier passes were
  updated by hand where only a shared file changed with no effect at the
  channel; `make signoff` from clean clones of commits 5bc0dc4 and
  3dc0fed rebuilt the channel with the same routed and final DEF, netlist,
  LEF and Liberty views, byte for byte, and its digests were copied from
  the first of them;
- the update gates save no power in any of the three workloads, and the
  bank port enables 0.01 mW at most;
- three memory BIST fault marches (stuck bits on port A and on port B, and
  channel 2 lane 1) are judged by the bench's own error lines, not by the
  script's per-lane flags;
- the forwarding comparators of the held words at stages 6 to 12 are
  reached by no write at strobe spacings of 8 cycles or more, so they cost
  area without function;
- surviving mutants: at the channel two forwarding compares at held stages
  and a step-shift load at a slot where the configuration cannot change; at
  the top the channel gates' enable registers without reset, an AXI
  write-fail term and a clock-gate enable term among all mutants, and a BIST
  element bit, a tail counter bit and a strobe term of the top gate's
  enable among the control mutants;
- the stuck-at figure counts the chain test as detecting the shift path,
  and its patterns have not been simulated on the gate-level netlists; the
  enable registers' output faults are counted redundant although a stuck
  output stops the shift;
- the hand-off check tests files for presence only, and TopMetal2 access to
  the taps has not been routed by a chip flow;
- every make run extracts the channel's corners again, for a cause not
  found, and two make commands on the same build should not run at once;
  a GDS streamed again carries a new time stamp, so sign-off's levels check
  wants the channel's sign-off run again before the top's;
- the routed ECO names the clock ports it leaves alone (`clk`, `aclk`) in
  `flow/lib/eco_repair.tcl` instead of reading them from the constraints.

## Targets and results

Channel figures from the sign-off run recorded at commit 16797e2 (flow
f84cd49, RTL 3aba4e6), which the run of commit b8f1ece reproduced. Top figures
from the sign-off run on the layout that `make signoff` built at commit
b8f1ece, recorded in `runs/signoff.csv` at commit 53bbb07. The same
run gives the flat timing, power, IR budget, utilization and strict
antenna figures.

| Target | Limit | `sfc_channel` | `ramus_sfc` | Run |
|---|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | setup +0.062 ns, hold +0.003 ns; at commit 61ba618 setup +0.083 ns, hold +0.007 ns | setup +0.078 ns, hold +0.052 ns (flat: +0.062 ns, +0.014 ns); at commit 61ba618 setup -0.074 ns, hold +0.053 ns (flat: -0.073 ns), open (`signoff/pending`) | `signoff run`, `make flat-timing` |
| Sample rate per channel | one every 8 cycles | 8.0 cycles | 8.0 cycles | bench `full_load` |
| Latency, strobe to corrected sample | at most 20 cycles | 17 cycles | 17 cycles | bench `full_load` |
| Size | 16,000 and 10,000 cells | 17,780 cells at synthesis | 5,179 of the top's own at synthesis | `signoff run` (size) |
| Utilization | 53% start, 58% fences | 56.3% after placement, 79.8% with banks routed | 59.7% of the fences after placement | `make *-check-floorplan` |
| Outline | 2:1 L | die 1,487.04 x 937.44 um | W 4,569.12 um, H 2,284.56 um | `make ramus_sfc-check-floorplan` |
| Static IR drop at full load | 0.5% channel, 1.1% top | VDD 0.065%, VSS 0.061% | VDD 1.054%, VSS 1.010% | `signoff run` (ir), `make ir-map` |
| Static IR drop, taps to a channel's worst cell, at 1.25 times full load | 2% per rail | | VDD 1.398%, VSS 1.339% | `make ir-budget` |
| Full-load power | reference | 91.16 mW a channel | 389.00 mW (own script; sign-off 391.68 mW) | `signoff run`, `make power` |
| Read-workload power with SRAMs | at most 35% of full load | | 14.5% | `make power` |
| Idle standard-cell power | at most 15% of full load | | 2.8% | `make power` |
| DRC, LVS, antenna | none | 0, clean, 0 | 0, clean, 0 | `signoff run` |
| Antenna, diodes counted per layer | ratio 200 (220 allowed) | 0 over 220 (2 gate shapes over 200); with edge diodes (commits bd307e5, 61ba618) no gate shape | 57 gate shapes over 220, up to 553.8; with the diodes of commit 61ba618: a trial's routed layout before its ECO 4 over 200, 0 over 220, up to 203.4; the clean clone's final GDS 7 over 200, 5 over 220, up to 324.3 (open) | `make antenna-strict` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | 27 of 30, 17 of 20 | `signoff run` (mutants) |

### Datasheet

| Figure | Value | Run |
|---|---|---|
| Core clock, register clock | `clk` 115 MHz (8.695 ns), `aclk` half of it, aligned on every other `clk` edge | constraints |
| Outline | L in a 4,569.12 x 2,284.56 um box, 8.70 mm2, notch 1,523.04 x 1,142.28 um | `make ramus_sfc-check-floorplan` |
| Cells and memories | 17,780 cells a channel and 5,179 of the top's own at synthesis; 16 two-port SRAMs of 512x32 | `signoff run` (size) |
| Sample rate, latency | one sample every 8 cycles a channel; 17 cycles from strobe to corrected sample | bench `full_load`, `make bench-figures` |
| Power at the typical corner | 389.00 mW full load (146.61 mW in the SRAMs), 56.44 mW read, 6.70 mW idle | `make power`, run of commit b8f1ece |
| Static IR drop at full load | channel 0.065%; top VDD 1.054%, VSS 1.010%; taps to a channel's worst cell 1.119% and 1.072% | sign-off runs of both levels, `make ir-budget` |
| Scan | 4 chains of 943 to 944 a channel; 16 chains of 1,088 to 1,090 at the top, shifted at 25 MHz | `make scan-shift`, run of commit b8f1ece |
| Memory BIST | started by `mbist_mode`, 10,273 cycles from the cycle in which `rst_n` rises; started by register, 10,271 cycles from the `clk` edge that accepts the `MBIST` write to the edge after which `mbist_done` is high; a faulty bank flags its own lane | `make mbist-gate`, run of commit b8f1ece |
| Stuck-at coverage of the scan capture model | 97.36% channel, 98.26% top | `make atpg`, run of commit b8f1ece |

Workload power by class, in mW, at the typical corner with the typical
extraction (`make power-breakdown` in the run of commit b8f1ece; the full
tables are in `runs/power_breakdown.rst`):

| Workload | Clock network | Sequential | Combinational | SRAMs | Leakage | Total |
|---|---|---|---|---|---|---|
| full load | 99.12 | 112.84 | 30.39 | 146.61 | 0.04 | 389.00 |
| read | 32.89 | 17.45 | 5.99 | 0.06 | 0.04 | 56.44 |
| idle | 4.81 | 1.85 | 0.00 | 0.00 | 0.04 | 6.70 |

Taking one kind of clock gate out adds, at full load, read and idle: the
channel gates 0, 0 and 13.57 mW; the top logic's gate 0, 0 and 15.86 mW; the
lane gates 0, 100.95 and 0 mW; the register-bank gates 22.69, 22.98 and 0 mW;
every clock gate 22.69, 139.12 and 190.64 mW. The update gates save nothing
and the bank port enables 0.01 mW at most.

The review of the plan put full load near 215 mW, 144 mW of it in the
banks (design review L37). The banks take 146.61 mW, close to that
estimate. The standard cells take 242.39 mW, where the estimate left about
71 mW. Of those, 99.12 mW is the clock network and 112.84 mW the registers
themselves, for 3,775 flip-flops a channel and 2,323 at the top. The lanes
take 204.28 mW of the standard cells' power, and 134.69 mW of that goes to
the held words, addresses and phases that each lane keeps from a read to
its update (the fix of review item R1). The top's own logic takes 27.27 mW.

### Corners

Worst setup and hold slack of each mode at each corner, in ns, from the
run of commit b8f1ece's `make corners-table` (`runs/corners.rst`): both levels as
sign-off timed them, and flat timing of both final netlists
(`make flat-timing`, extraction at each corner's RC, one corner a session,
port budgets from the hand-off SDCs).

| Level | Mode | Setup slow | Setup typical | Setup fast | Hold slow | Hold typical | Hold fast |
|---|---|---|---|---|---|---|---|
| `sfc_channel` | func | +0.062 | +3.438 | +4.723 | +0.130 | +0.061 | +0.003 |
| `sfc_channel` | shift | +26.542 | +27.800 | +28.528 | +0.130 | +0.061 | +0.003 |
| `sfc_channel` | mbist | +0.062 | +3.438 | +4.723 | +0.130 | +0.061 | +0.003 |
| `ramus_sfc` | func | +0.078 | +1.813 | +2.616 | +0.066 | +0.063 | +0.052 |
| `ramus_sfc` | shift | +14.027 | +16.477 | +17.824 | +0.052 | +0.063 | +0.052 |
| `ramus_sfc` | mbist | +0.078 | +1.813 | +2.616 | +0.066 | +0.063 | +0.052 |
| flat | func | +0.062 | +1.837 | +2.632 | +0.066 | +0.061 | +0.014 |
| flat | shift | +14.027 | +16.477 | +17.824 | +0.055 | +0.061 | +0.014 |
| flat | mbist | +0.062 | +1.837 | +2.632 | +0.066 | +0.061 | +0.014 |

## Using the repository

The tools needed are the sign-off command `signoff`, OpenROAD and OpenSTA
(`sta`), Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout and
Python 3 with NumPy, and `patch`, with the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow's IHP platform in `$FLOW_HOME`. `build/` holds every generated
file.

| Command | Does |
|---|---|
| `make check` | The test command, run by CI (`.ci/run`): the bench's `lanes3` run on a copy of the RTL built with three lanes, and the same run required to fail on a patched channel (`make lanes3 test-lanes3`), sign-off's lock, design, bench, coverage and mutant checks at both levels, the channel through global placement with its gate checks and the floorplan check, and sign-off's early run on both levels. |
| `make signoff` | Every level from RTL to GDS, the hand-off views, `signoff run` on both levels, the project's own checks and `make analyses` (memory BIST on the final netlists, scan table, stuck-at coverage, power by class, corners table). It takes hours. |
| `make BLOCK=sfc_channel place` | Synthesis, scan swap, floorplan, power grid and placement of one level (`BLOCK=ramus_sfc` for the top). |
| `make sfc_channel-gds` | The channel through clock tree, routing, fill and GDS (`ramus_sfc-gds` for the top). |
| `make handoff` | GDS, abstract LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, and each mode's SDC as read on the final layout, for both levels in `build/handoff/`, checked by `scripts/check_handoff.py` (`make test-check-handoff` shows the check failing on bad sets). |
| `make scan-table atpg` | The scan chain table and the stuck-at coverage of both levels (`doc/test.rst`); `test-scan-table` and `test-atpg` show them failing on bad inputs. |
| `make corner-spefs` | Parasitics of each final layout at the slow, typical and fast corners' RC, for flat timing and workload power. |
| `make mbist-gate power-breakdown corners-table` | The memory BIST runs on the gate-level netlists, the workload power by level, class and clock gate, and the slack of every mode and corner of both levels and flat timing as one table; each has a `test-` target. |
| `make test-eco-wire-check` | Shows the ECO stage's wire comparison failing on a moved cell, a rewritten net and a change without an ECO report. |
| `make antenna-strict` | The kit's antenna rules on both levels' final GDS with each diode counted only in the part of a net built up to each layer, which sign-off's antenna check does not do. |
| `make ir-budget` | Adds the top's static drop at each partition's supply pins to the channel's own drop, rail by rail, and compares the sum at 1.25 times full-load power with the chip's limit of 2%. |
| `make own-checks` | Scan shift, four-state reset, flat timing, workload power, IR maps over each die, the chip's IR budget, bench figures, the floorplan checks and the strict antenna reading. Each has a `test-` target that shows it failing on a bad input. |
| `python3 model/gen_cases.py` | Regenerates the vector files in `tests/cases/`. |

| Folder | Contains |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking testbench, the bank model with its fault hook, and the gate-level benches in `tb/gate/` |
| `model/` | The reference model and the vector generator |
| `scripts/` | The project's own checks |
| `tests/cases/` | Generated vectors and the bad inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | The Tcl flow: `lib/` stages, per-level setup, floorplan, clock and ECO settings, `synth/`, `scan/` |
| `signoff/` | Sign-off configuration, limits and pending items |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, design review, verification, integration |
| `runs/` | Run table, run records, recorded sign-off figures and layout pictures |
