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

The design is not signed off as a whole. The channel is: `signoff run
signoff/sfc_channel.toml --record` printed SIGNOFF PASS on the layout built
by the flow of commit f84cd49 from the frozen RTL of commit 3aba4e6, and
commit 16797e2 records it in `runs/signoff.csv`. The top's best layout is
the nineteenth closure run's (flow of commit ee4e30b,
`runs/closure_sixth_steps.rst`): `signoff run signoff/ramus_sfc.toml
--record` on it printed **SIGNOFF OPEN**: 26 checks pass, among them DRC (0
faults), LVS, IR drop, routing, grid, levels, structure, crossings,
equivalence, gate simulation, mutants and power, and four stay open, each
in `signoff/pending` with its figure: slack (hold only), electrical limits,
clock slew (165.5 ps at the typical corner at two registers, against
150 ps) and antenna (three event port nets into hold cells, ratios 208 to
415 against 200). Its first sign-off printed SIGNOFF FAIL, since the last
two had passed on the sixteenth run and had no pending row then; the
second, with the rows, is the one recorded. The figures below come from
that run, recorded in `runs/signoff.csv` at commit 44efa5c, and from the
project's own checks on the same final netlists. The picture above is that
layout; its worst paths are in `runs/ramus_sfc_worst_paths.txt`, the
channel's in `runs/sfc_channel_worst_paths.txt`.

What this pass changed and what it gained, on the top (sixteenth run to
nineteenth, sign-off figures at the slow corner unless named):

- the cause of the detoured inputs of `u_channel3`: the strip above the
  notch, 86 um tall, is the only way to that partition's 210 pins, and the
  top kept half of its Metal3 tracks and 15% of its Metal5 tracks in
  reserve. The last global route sent some nets round the whole partition
  (4.48 mm for a span of 1 mm). With the reserves at 0.25 and 0.05 a fresh
  route of the same placement took 4 extra iterations instead of 25 and
  read 23 slew misses instead of 71 (worst 1.154 ns for 4.230 ns);
- setup met everywhere, +0.498 ns (was -0.199 ns on `scan_out[14]`); hold
  -0.166 ns slow, -0.197 ns typical, -0.232 ns fast (was -0.276, -0.261,
  -0.272 ns); slew misses from 80 (worst 4.567 ns) to 62 (worst 1.145 ns),
  capacitance misses from 8 to 0;
- DRC from 102 TM1.b faults to 0: the wide straps' ends are redrawn;
- the drop from VDD 1.1024% to 1.05% and VSS 1.0068% to 1.01%, both within
  1.1%: the buses keep their 80 um together, 50.5 um for VDD and 29.5 um for
  VSS, which shortens the VDD jumpers under the VSS bus;
- what the nineteenth run showed, and what the flow now changes without a
  completed run (`runs/closure_sixth_steps.rst`): the flow's SDC picked the
  register that the port budgets count from before each session's global
  route, 0.34 ns off the route's mean, which hid the input hold misses; it
  is now read again on the route. The hold margin on routes is 0.25 ns
  slow and 0.12 ns fast, scan links that the repair leaves get delay cells
  at their pins, a tree pad for a few registers stands among them, every
  partition output is buffered at placement, repair uses no `sg13g2_buf_1`
  and aims at 65% of the slew limit, and the router has six antenna rounds.
  The twentieth to twenty-third runs tried these and none reached detailed
  routing: the hold cells that the true reference asks for (154 slow and
  181 fast after the tree, against 53 and 8) and the partition-output
  buffers crowd the band and NC, legalizing the repairs moved cells by 10
  to 14 um on average, and the last global routes ran 15 minutes or more,
  two of them ending when the antenna diodes found no legal place.

The project's own checks on the final netlists of both levels (the
signed-off channel and the nineteenth run's top), this pass: scan shift at
25 MHz through the 4 channel chains (943 to 944 flops) and the 16 top chains
(1,088 to 1,090) PASS; four-state reset PASS; memory BIST on the gate-level
netlists PASS (pin-started march 10,273 cycles, register-started 10,265,
each of the 16 lanes failed alone with only its own flag); workload power
PASS (389.25 mW full load, read 14.6%, idle standard cells 2.9%); stuck-at
coverage 97.36% (channel) and 98.28% (top); hand-off set PASS for both
levels (`make handoff`); flat timing FAIL (setup met, +0.062 ns at the slow
corner; hold -0.509 ns slow, -0.390 ns typical, -0.347 ns fast); the paths
that cross a partition's boundary read hold +0.071 ns (slow) and -0.005 ns
(fast).

Closed:

- the channel: SIGNOFF PASS, 29 checks, setup +0.062 ns (slow) and hold
  +0.003 ns (fast) in func, shift and mbist, drop 0.065%, DRC 0, LVS clean,
  antenna 0, 27 of 30 mutants, 91.16 mW at full load;
- the top's DRC (0), LVS, IR drop (VDD 1.05%, VSS 1.01%), routing, port
  skew, structure and levels checks in sign-off, and its placement gate
  (`make ramus_sfc-report`, passed on the fifteenth closure run's
  placement); setup of the top in every mode and corner;
- every flip-flop of both levels is on a scan chain; off the chains are only
  the clock gates' latches, the banks and the four lockup latches
  (`make scan-table`, `doc/test.rst`).

Open, each in `signoff/pending` with its figure and, for slack, the
attempts that did not close it:

- the top's hold: -0.166 ns slow, -0.197 ns typical, -0.232 ns fast (51, 56
  and 101 endpoints: the `adc_sample` inputs into the distribution sample
  registers, event inputs into the tracker, `u_tracker.age` to `snap_age`,
  and scan links);
- the top's electrical limits: 62 slew misses at the slow corner (worst
  1.145 ns against 1 ns): partition outputs, nets through the plain channel
  between SW and SC, and weak drivers;
- the top's clock slew: 165.5 ps at the typical corner at two registers
  behind a misplaced tree pad;
- the top's antenna check: three event port nets into hold cells;
- flat timing, which fails with the top's hold;
- release 1.0 is not cut: the top is not signed off, and no release run of
  `make signoff` from a clean clone has been made.

Known weaknesses, found by the runs and reviews:

- the global route that detailed routing follows is a fresh route of the
  placement after the electrical repairs; OpenROAD keeps stale pin
  positions on a second fresh route in one session and stops with GRT-0228
  on an incremental route after legalizing with the wide straps, so the
  flow cannot route the repaired placement in the same session. With the
  strip above the notch given its tracks back (nineteenth run) the last
  route took 11 s and read setup within 0.07 ns of the electrical stage's;
- the flow of this landing's commit has not been run to GDS as it stands
  (`runs/closure_sixth_steps.rst`): after commit ee4e30b it reads the SDC
  again on each route, changes the hold margins and adds hold cells at
  scan pins, places tree pads among their registers, buffers partition
  outputs at placement, drops `sg13g2_buf_1` from repair and raises the
  slew margin, and its starts did not reach detailed routing (the band and
  NC too full for the hold cells that the true reference asks for); the
  channel's digests were updated by hand for the shared files, none of
  which acts at the channel;
- the band's fence stops about 50 um short of the north partitions' port
  edges and about 160 um short of the south ones', so no buffer can stand
  at a partition's pins, and the partitions drive like small buffers;
- the plain channel between SW and SC has no rows (row pieces narrower
  than the strap pitch are cut, and no strap would feed their rails), so
  the nets from the spine's east end to the port strip cannot be
  repeated there; nine of the nineteenth run's slew misses are such nets;
- the ECO's report lists the antenna diodes that its routing adds since
  commit d2d4675, which no ECO at the top has run with yet;
- the tree plan pads once, on the tree stage's global route, and the tree's
  arrivals on a global route differ from the routed extraction's: in the
  nineteenth run the mean by 0.17 ns and two registers by 0.21 ns against
  each other, which the hold margins must cover;
- the hold repair at the fast corner sees only that corner's setup;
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
- the ECO check allows the router to reroute up to 1% of the other nets; on
  the channel it rerouted 77, 64 of them farther than 100 um from a change;
- the stuck-at figure counts the chain test as detecting the shift path,
  and its patterns have not been simulated on the gate-level netlists; the
  enable registers' output faults are counted redundant although a stuck
  output stops the shift;
- the hand-off check tests files for presence only, and TopMetal2 access to
  the taps has not been routed by a chip flow;
- every make run extracts the channel's corners again; since commit db86f4b
  the extraction's time stamp is fixed, so the views that digest it are no
  longer written again each time, but the extraction itself still reruns,
  for a cause not found, and two make commands on the same build should not
  run at once;
- the routed ECO names the clock ports it leaves alone (`clk`, `aclk`) in
  `flow/lib/eco_repair.tcl` instead of reading them from the constraints;
- the IR map is drawn over the extent of the supply terminals, not the die.

## Targets and results

Channel figures from the sign-off run recorded at commit 16797e2 (flow
f84cd49, RTL 3aba4e6); top figures from the sign-off run on the nineteenth
closure run's layout (flow ee4e30b, RTL 3aba4e6), recorded in
`runs/signoff.csv` at commit 44efa5c; power rows from
`make power-breakdown` on the same final netlists.

| Target | Limit | `sfc_channel` | `ramus_sfc` | Run |
|---|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | setup +0.062 ns, hold +0.003 ns | setup +0.498 ns, hold -0.166 ns slow and -0.232 ns fast (open) | `signoff run` |
| Sample rate per channel | one every 8 cycles | 8.0 cycles | 8.0 cycles | bench `full_load` |
| Latency, strobe to corrected sample | at most 20 cycles | 17 cycles | 17 cycles | bench `full_load` |
| Size | 16,000 and 10,000 cells | 17,780 cells at synthesis | 5,189 of the top's own at synthesis | `signoff run` (size) |
| Utilization | 53% start, 58% fences | 56.3% after placement, 79.8% with banks routed | 58.7% in global placement | `make *-check-floorplan`, flow log |
| Outline | 2:1 L | die 1,487.04 x 937.44 um | W 4,569.12 um, H 2,284.56 um | `make ramus_sfc-check-floorplan` |
| Static IR drop at full load | 0.5% channel, 1.1% top | 0.065% | VDD 1.05%, VSS 1.01% | `signoff run` (ir) |
| Full-load power | reference | 91.16 mW a channel | 389.25 mW (own script; sign-off 391.92 mW) | `signoff run`, `make power-breakdown` |
| Read-workload power with SRAMs | at most 35% of full load | | 14.6% | `make power-breakdown` |
| Idle standard-cell power | at most 15% of full load | | 2.9% | `make power-breakdown` |
| DRC, LVS, antenna | none | 0, clean, 0 | 0, clean, 3 nets (open) | `signoff run` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | 27 of 30, 17 of 20 | `signoff run` (mutants) |

### Datasheet

| Figure | Value | Run |
|---|---|---|
| Core clock, register clock | `clk` 115 MHz (8.695 ns), `aclk` half of it, aligned on every other `clk` edge | constraints |
| Outline | L in a 4,569.12 x 2,284.56 um box, 8.70 mm2, notch 1,523.04 x 1,142.28 um | `make ramus_sfc-check-floorplan` |
| Cells and memories | 17,780 cells a channel and 5,189 of the top's own at synthesis; 16 two-port SRAMs of 512x32 | `signoff run` (size) |
| Sample rate, latency | one sample every 8 cycles a channel; 17 cycles from strobe to corrected sample | bench `full_load`, `make bench-figures` |
| Power at the typical corner | 389.25 mW full load (146.61 mW in the SRAMs), 56.71 mW read, 7.06 mW idle | `make power-breakdown`, signed-off channel and nineteenth-run top, this pass |
| Static IR drop at full load | channel 0.065%; top VDD 1.05%, VSS 1.01% | sign-off runs of both levels |
| Scan | 4 chains of 943 to 944 a channel; 16 chains of 1,088 to 1,090 at the top, shifted at 25 MHz | `make scan-shift`, this pass |
| Memory BIST | 10,273 cycles started by pin, 10,265 by register; a faulty bank flags its own lane | `make mbist-gate`, this pass |
| Stuck-at coverage of the scan capture model | 97.36% channel, 98.28% top | `make atpg`, this pass |

Workload power by class, in mW, at the typical corner with the typical
extraction (`make power-breakdown` on the signed-off channel and the
nineteenth run's top, this pass):

| Workload | Clock network | Sequential | Combinational | SRAMs | Leakage | Total |
|---|---|---|---|---|---|---|
| full load | 98.87 | 112.88 | 30.86 | 146.61 | 0.04 | 389.26 |
| read | 32.64 | 17.50 | 6.46 | 0.06 | 0.04 | 56.71 |
| idle | 5.17 | 1.85 | 0.00 | 0.00 | 0.04 | 7.06 |

Taking one kind of clock gate out adds, at full load, read and idle: the
channel gates 0, 0 and 13.59 mW; the top logic's gate 0, 0 and 15.18 mW; the
lane gates 0, 100.95 and 0 mW; the register-bank gates 22.83, 23.11 and 0 mW;
every clock gate 22.83, 139.26 and 190.16 mW. The update gates save nothing
and the bank port enables 0.01 mW at most. Of the 242.64 mW in standard
cells at full load, 98.9 mW is the clock network and 112.9 mW the registers
themselves, for 3,775 flip-flops a channel and 2,323 at the top; the top's
own logic takes 27.52 mW.

### Corners

Worst setup and hold slack of each mode at each corner (`make
corners-table`): the channel's sign-off run recorded at commit 16797e2, the
top's sign-off run on the nineteenth closure run's layout, and flat timing of
both final netlists (`make flat-timing`, extraction at each corner's RC, one
corner a session). In ns.

| Level | Mode | Setup slow | Setup typical | Setup fast | Hold slow | Hold typical | Hold fast |
|---|---|---|---|---|---|---|---|
| `sfc_channel` | func | +0.062 | +3.438 | +4.723 | +0.130 | +0.061 | +0.003 |
| `sfc_channel` | shift | +26.542 | +27.800 | +28.528 | +0.130 | +0.061 | +0.003 |
| `sfc_channel` | mbist | +0.062 | +3.438 | +4.723 | +0.130 | +0.061 | +0.003 |
| `ramus_sfc` | func | +0.498 | +2.010 | +2.753 | -0.166 | -0.197 | -0.232 |
| `ramus_sfc` | shift | +14.605 | +16.838 | +18.103 | -0.166 | -0.197 | -0.232 |
| `ramus_sfc` | mbist | +0.498 | +2.010 | +2.753 | -0.166 | -0.197 | -0.232 |
| flat | func | +0.062 | +2.044 | +2.770 | -0.509 | -0.390 | -0.347 |
| flat | shift | +12.965 | +15.799 | +17.405 | -0.509 | -0.390 | -0.347 |
| flat | mbist | +0.062 | +2.044 | +2.770 | -0.509 | -0.390 | -0.347 |

## Using the repository

The tools needed are the sign-off command `signoff`, OpenROAD and OpenSTA
(`sta`), Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout and
Python 3 with NumPy, with the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow's IHP platform in `$FLOW_HOME`. `build/` holds every generated
file.

| Command | Does |
|---|---|
| `make check` | The test command, run by CI (`.ci/run`): sign-off's lock, design, bench, coverage and mutant checks at both levels, the channel through global placement with its gate checks and the floorplan check, and sign-off's early run on both levels. |
| `make signoff` | Every level from RTL to GDS, the hand-off views, `signoff run` on both levels and the project's own checks. It takes hours. |
| `make BLOCK=sfc_channel place` | Synthesis, scan swap, floorplan, power grid and placement of one level (`BLOCK=ramus_sfc` for the top). |
| `make sfc_channel-gds` | The channel through clock tree, routing, fill and GDS (`ramus_sfc-gds` for the top). |
| `make handoff` | GDS, abstract LEF, netlist, Liberty and SPEF at the slow, typical and fast corners, and each mode's SDC as read on the final layout, for both levels in `build/handoff/`, checked by `scripts/check_handoff.py` (`make test-check-handoff` shows the check failing on bad sets). |
| `make scan-table atpg` | The scan chain table and the stuck-at coverage of both levels (`doc/test.rst`); `test-scan-table` and `test-atpg` show them failing on bad inputs. |
| `make corner-spefs` | Parasitics of each final layout at the slow, typical and fast corners' RC, for flat timing and workload power. |
| `make mbist-gate power-breakdown corners-table` | The memory BIST runs on the gate-level netlists, the workload power by level, class and clock gate, and the slack of every mode and corner of both levels and flat timing as one table; each has a `test-` target. |
| `make test-eco-wire-check` | Shows the ECO stage's wire comparison failing on a moved cell, a rewritten net and a change without an ECO report. |
| `make own-checks` | Scan shift, four-state reset, flat timing, workload power, IR map, bench figures and the floorplan checks. Each has a `test-` target that shows it failing on a bad input. |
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
