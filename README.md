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
commit 16797e2 records it in `runs/signoff.csv`. The top's last sign-off run
is still the second pass's (SIGNOFF FAIL, flow 4bc7d0b, `runs/second_pass.rst`);
its flow has changed since and has not yet been carried through detailed
routing. The records of this pass are `runs/closure_first_steps.rst` and
`runs/closure_second_steps.rst`. The picture above is the second pass's
top; the signed-off channel is in `runs/sfc_channel_final.png`, with its
worst setup and hold paths in `runs/sfc_channel_worst_paths.txt`.

What this pass changed and what it gained:

- the channel's ECO stage on the routed database works: the extraction runs
  in a session of its own (an extraction rewrites every wire of the database
  it runs on, which had dropped the router's area patches), the incremental
  global route starts before the edits (the new buffers' nets had stayed
  open), and a DEF comparison shows that no other cell moved and 77 of
  27,406 other nets were rerouted (`scripts/eco_wire_check.py`). It sized two
  drivers and buffered three, and the channel's electrical check passes;
- the specification has a plan for the top's clock tree (target latency by
  group of sinks), and the flow delays the early subtrees to it
  (`flow/lib/tree_pad.tcl`): on placement parasitics the top's registers
  run from 4.34 to 5.35 ns around 4.62 ns, against 4.58 ns for the
  partitions' inner registers (the second pass: 3.53 to 5.45 ns);
- `aclk`'s balance chain is measured after legalizing and now tracks `clk`
  within 0.05 ns at the slow, typical and fast corners (it was about 1 ns
  late once placed, and 0.9 ns early at the fast corner);
- lockup latches on the four scan links out of the channel gates' enable
  registers, which stay on their early branch;
- the top's hold repair is on again, with delay cells: 501 and 1,244 cells
  at the slow and fast corners on the last run, against 1,392 and 1,712 on
  the builder's tree;
- the top's buses are 35 um with the north row 30 um below them, which keeps
  97.6 um between NE and the notch (50 um buses left 48 um and global routing
  overflowed there); the port strip under the plain channel between SW and SC
  has 12 rows, and the clock nets may use TopMetal1 (rows with their own
  straps in the plain channel were tried and left out: its tracks are fewer
  than the nets that cross it);
- the flow SDC bounds the paths that exist only in test mode (from the test
  pins, and from the resets through the synchronizers' bypass) at half the
  shift period, as the shift mode does, instead of half the core period;
- parasitics of each final layout at each corner's RC (`make corner-spefs`,
  capacitance times 1.12 and 0.88 as sign-off takes it), used by flat timing,
  which now also runs the typical corner, and by workload power;
- the gate-level memory BIST runs, the workload power breakdown and the
  corners table have their scripts and tests (`make mbist-gate
  power-breakdown corners-table`), not yet run on final netlists of this pass.

Closed:

- the channel: SIGNOFF PASS, 29 checks, setup +0.062 ns (slow) and hold
  +0.003 ns (fast) in func, shift and mbist, drop 0.065%, DRC 0, LVS clean,
  antenna 0, 27 of 30 mutants, 91.16 mW at full load;
- every flop of both levels is on a scan chain, and the stuck-at coverage of
  the scan capture model is 97.36% for the channel and 98.25% for the top on
  the second-pass netlists (`doc/test.rst`, `make scan-table atpg`);
- the project checks that ran on the second-pass netlists (scan shift,
  four-state reset, power ratios) are as recorded there.

Open, each in `signoff/pending` with its figure:

- the top: the second pass's figures stand (setup -1.093 ns, hold -3.306 ns,
  336 slew and 31 capacitance misses, drop 1.784% and 1.676%, port skew,
  one clock pin's slew, 2,252 DRC faults at the north edge, levels). The
  changes above are meant for them, but the top has not been routed with
  them: on the last closure runs global routing converged, and then the
  antenna repair's incremental reroutes ran 100 extra iterations a round
  (about 12 s each) and the stage was stopped. The last run reached global
  routing and repair at -1.241 ns: the tree builder drives the port strip's
  `aclk` registers from leaf buffers left in the band, 1.1 mm north, and
  global routing did not take those nets onto TopMetal1 (3.73 ns of clock
  slew at `g_channel[0].u_distribution.tbl_we`, -3.957 ns before repair);
- flat timing of the whole block fails on the second-pass layouts;
- the top's placement gate (the reset ports without input delay).

Known weaknesses, found by the runs and reviews:

- the event input registers at the top of the NC column are about 0.75 ns
  after the tree's target, since the builder reaches them through the root
  gates in the spine;
- hold at the fast corner still takes 800 to 1,250 delay cells at the top;
- the top's spine band is 37.8 um tall and 3,900 um long, and the
  south-edge nets have no buffer site between the port strip and the band;
  they cross SW and SC on TopMetal1;
- the forwarding comparators of the held words at stages 6 to 12 are
  reached by no write at strobe spacings of 8 cycles or more, so they cost
  area without function;
- surviving mutants: at the channel two forwarding compares at held stages
  and a step-shift load at a slot where the configuration cannot change; at
  the top the channel gates' enable registers without reset, an AXI
  write-fail term and a clock-gate enable term;
- the ECO check allows the router to reroute up to 1% of the other nets; on
  the channel it rerouted 77, 64 of them farther than 100 um from a change;
- the stuck-at coverage figure counts the chain test as detecting the shift
  path, and its patterns have not been simulated on the gate-level netlists;
  the lockup latches are not yet in its model;
- the channel's timing views come from the flow's nominal extraction, not
  from each corner's RC;
- the IR map is drawn over the extent of the supply terminals, not the die.

## Targets and results

Channel figures from the sign-off run recorded at commit 16797e2 (flow
f84cd49, RTL 3aba4e6); top figures and the power rows from the second pass
(flow 4bc7d0b, RTL 3aba4e6).

| Target | Limit | `sfc_channel` | `ramus_sfc` | Run |
|---|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | setup +0.062 ns, hold +0.003 ns | setup -1.093 ns, hold -3.306 ns | `signoff run` |
| Sample rate per channel | one every 8 cycles | 8.0 cycles | 8.0 cycles | bench `full_load` |
| Latency, strobe to corrected sample | at most 20 cycles | 17 cycles | 17 cycles | bench `full_load` |
| Size | 16,000 and 10,000 cells | 17,780 cells at synthesis | 5,189 of the top's own at synthesis | `signoff run` (size) |
| Utilization | 53% start, 58% fences | 56.3% after placement, 79.8% with banks routed | 59.6% fences after placement | `make *-check-floorplan`, `signoff run` |
| Outline | 2:1 L | die 1,487.04 x 937.44 um | W 4,569.12 um, H 2,284.56 um | `make ramus_sfc-check-floorplan` |
| Static IR drop at full load | 0.5% channel, 1.1% top | 0.065% | VDD 1.784%, VSS 1.676% | `signoff run` (ir) |
| Full-load power | reference | 91.16 mW a channel | 387.13 mW (own script; sign-off 389.9 mW) | `signoff run`, `make power` |
| Read-workload power with SRAMs | at most 35% of full load | | 14.2% | `make power` |
| Idle standard-cell power | at most 15% of full load | | 2.6% | `make power` |
| DRC, LVS, antenna | none | 0, clean, 0 | 2,252 (north-edge grid), LVS clean, antenna 0 | `signoff run` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | 27 of 30, 17 of 20 | `signoff run` (mutants) |

### Corners

Worst setup and hold slack of each mode at each corner, from the channel's
sign-off run recorded at commit 16797e2 (extraction at each corner's RC, one
corner a session). The top and flat timing have no figures from this pass's
layouts; the second pass's are in `runs/second_pass.rst`.

| Level | Mode | Corner | Setup (ns) | Hold (ns) |
|---|---|---|---|---|
| `sfc_channel` | func | slow | +0.062 | +0.130 |
| `sfc_channel` | func | typical | +3.438 | +0.061 |
| `sfc_channel` | func | fast | +4.723 | +0.003 |
| `sfc_channel` | shift | slow | +26.542 | +0.130 |
| `sfc_channel` | shift | typical | +27.800 | +0.061 |
| `sfc_channel` | shift | fast | +28.528 | +0.003 |
| `sfc_channel` | mbist | slow | +0.062 | +0.130 |
| `sfc_channel` | mbist | typical | +3.438 | +0.061 |
| `sfc_channel` | mbist | fast | +4.723 | +0.003 |
| `ramus_sfc` | every mode | every corner | not run on this pass's layout (see the status) | |
| flat | every mode | every corner | not run on this pass's layouts | |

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
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both levels in `build/handoff/`. |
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
