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
commit 16797e2 records it in `runs/signoff.csv`. The top was routed for the
first time since the second pass: the fifteenth closure run (flow of commit
47e5942, `runs/closure_fourth_steps.rst`) reached GDS, and `signoff run
signoff/ramus_sfc.toml --record` on it printed **SIGNOFF OPEN**: 26 checks
pass (DRC 0, LVS clean, antenna, routing, grid, levels with the signed-off
channel, structure, crossings, equivalence, gate simulation, mutants,
power), and slack, electrical, IR drop and port skew stay open, each in
`signoff/pending` with its figure. The figures below come from that run,
recorded in `runs/signoff.csv` at commit 61cc71d, and from the project's own
checks run on the same final netlists and extractions. The flow's later
edits change no stage's result (the top applies no ECO, and the channel's
ECO stage rerun with the final scripts gives its layout byte for byte). The picture above is that layout; its worst paths are in
`runs/ramus_sfc_worst_paths.txt`, the channel's in
`runs/sfc_channel_worst_paths.txt`.

What this pass changed and what it gained, on the top:

- one global route after the repairs on placement estimates, and no
  incremental global route before detailed routing: every incremental route
  of the third steps had stalled in maze routing;
- the cause of those stalls and of the 34-minute global routes: the south
  pins' register-interface and test nets had too few vertical tracks in the
  36 um plain channel and over the south partitions, where the stock flow
  holds back 15% of Metal4 and TopMetal1, and ran round SW's west edge, 4.3
  to 4.7 mm for 1.14 mm of height (404 slew misses at global route). With
  no reserve on Metal4 and TopMetal1 at the top, global routing converges
  with 0 overflow in about a minute, eight of nine sampled south nets run
  1.2 to 1.7 mm, and the antenna repair at global route takes 13 minutes for five
  rounds instead of stalling;
- the routed layout passes sign-off's DRC (0 faults; the second pass had
  2,252 in the north-edge grid), no clock pin breaks the slew limit, and the
  drop fell from 1.784% and 1.676% to 1.488% (VDD) and 1.195% (VSS) with the
  35 um buses;
- the four lockup latches are listed under `[[allow]]` with their reason;
- a hold ECO for the routed layout (endpoints listed one corner a session
  from the routed extraction, delay cells within the slow corner's setup
  room) joined the slew and capacitance ECO. On the top it is not applied:
  with 1,478 hold cells and the sizing of the band's drivers, its incremental
  global route ran past six to ten minutes in maze routing, twice.

The project's own checks on the final netlists of both levels (the
signed-off channel and the fifteenth run's top), this pass: scan shift at
25 MHz through the 4 channel chains (943 to 944 flops) and the 16 top chains
(1,088 to 1,090) PASS; four-state reset PASS; memory BIST on the gate-level
netlists PASS (pin-started march 10,273 cycles, register-started 10,265,
each of the 16 lanes failed alone with only its own flag); workload power
PASS (389.76 mW full load, read 14.6%, idle standard cells 3.0%); stuck-at
coverage 97.36% (channel) and 98.26% (top); hand-off set PASS for both
levels (`make handoff`); flat timing FAIL, with the top's own slack (setup
-2.218 ns, hold -1.005 ns at the slow corner and -0.301 ns at the fast
one); the paths that cross a partition's boundary read setup -0.094 ns
(slow) and hold +0.016 ns (fast).

Closed:

- the channel: SIGNOFF PASS, 29 checks, setup +0.062 ns (slow) and hold
  +0.003 ns (fast) in func, shift and mbist, drop 0.065%, DRC 0, LVS clean,
  antenna 0, 27 of 30 mutants, 91.16 mW at full load;
- the top's DRC, LVS, antenna, clock slew, structure and levels checks in
  sign-off, and its placement gate (`make ramus_sfc-report`, passed on the
  fifteenth closure run's placement);
- every flip-flop of both levels is on a scan chain; off the chains are only
  the clock gates' latches, the banks and the four lockup latches
  (`make scan-table`, `doc/test.rst`).

Open, each in `signoff/pending` with its figure and, for slack, the three
attempts that did not close it:

- the top's slack: setup -2.218 ns at the slow corner (118 endpoints; the
  band's long wires driven by single-strength repeaters that the placement
  estimates sized), hold -1.005 ns slow, -0.564 ns typical, -0.301 ns fast
  (466 to 476 endpoints, most of them at the tracker's registers: 185 data
  and 161 scan inputs of the 491 on the flow's fast-corner list);
- the top's electrical limits: 527 slew misses at the slow corner (worst
  2.613 ns) and one capacitance miss (680.6 fF);
- the top's drop: VDD 1.488% and VSS 1.195% against 1.1%;
- port skew 0.605 ns against 0.5 ns (2 of 366 port registers);
- flat timing, which fails with the top's slack;
- release 1.0 is not cut: the top is not signed off, and no release run of
  `make signoff` from a clean clone has been made.

Known weaknesses, found by the runs and reviews:

- every incremental global route on the top stalls in maze routing, with
  the routed ECO's changes counted against the detailed routes' usage; the
  top's repairs therefore see only placement estimates, and what the route
  shows (long wires, the tree's spread) is not mended;
- the electrical repair on estimates put a repeater (`wire10438`) on the
  event registers' clock net, and their branch arrives 0.48 ns before the
  gated registers they feed by scan at the fast corner;
- at the fast corner the top's registers spread over 0.8 ns after the tree
  (the delay cells that bring early subtrees to the target shrink more from
  the slow corner to the fast one than the long, wire-dominated branches);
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
  write-fail term and a clock-gate enable term;
- the ECO check allows the router to reroute up to 1% of the other nets; on
  the channel it rerouted 77, 64 of them farther than 100 um from a change;
- the stuck-at figure counts the chain test as detecting the shift path,
  and its patterns have not been simulated on the gate-level netlists; the
  enable registers' output faults are counted redundant although a stuck
  output stops the shift;
- the hand-off check tests files for presence only, and TopMetal2 access to
  the taps has not been routed by a chip flow;
- the channel's corner extractions and views were written again by several
  make runs of this pass (with the same content); the cause is not found,
  so two make commands on the same build should not run at once;
- the IR map is drawn over the extent of the supply terminals, not the die.

## Targets and results

Channel figures from the sign-off run recorded at commit 16797e2 (flow
f84cd49, RTL 3aba4e6); top figures from the sign-off run on the fifteenth
closure run's layout (flow 47e5942, RTL 3aba4e6), recorded in
`runs/signoff.csv` at commit 61cc71d; power rows from
`make power-breakdown` on the same final netlists.

| Target | Limit | `sfc_channel` | `ramus_sfc` | Run |
|---|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | setup +0.062 ns, hold +0.003 ns | setup -2.218 ns, hold -1.005 ns (open) | `signoff run` |
| Sample rate per channel | one every 8 cycles | 8.0 cycles | 8.0 cycles | bench `full_load` |
| Latency, strobe to corrected sample | at most 20 cycles | 17 cycles | 17 cycles | bench `full_load` |
| Size | 16,000 and 10,000 cells | 17,780 cells at synthesis | 5,189 of the top's own at synthesis | `signoff run` (size) |
| Utilization | 53% start, 58% fences | 56.3% after placement, 79.8% with banks routed | 58.7% in global placement | `make *-check-floorplan`, flow log |
| Outline | 2:1 L | die 1,487.04 x 937.44 um | W 4,569.12 um, H 2,284.56 um | `make ramus_sfc-check-floorplan` |
| Static IR drop at full load | 0.5% channel, 1.1% top | 0.065% | VDD 1.488%, VSS 1.195% (open) | `signoff run` (ir) |
| Full-load power | reference | 91.16 mW a channel | 389.76 mW (own script; sign-off 392.37 mW) | `signoff run`, `make power-breakdown` |
| Read-workload power with SRAMs | at most 35% of full load | | 14.6% | `make power-breakdown` |
| Idle standard-cell power | at most 15% of full load | | 3.0% | `make power-breakdown` |
| DRC, LVS, antenna | none | 0, clean, 0 | 0, clean, 0 | `signoff run` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | 27 of 30, 17 of 20 | `signoff run` (mutants) |

### Datasheet

| Figure | Value | Run |
|---|---|---|
| Core clock, register clock | `clk` 115 MHz (8.695 ns), `aclk` half of it, aligned on every other `clk` edge | constraints |
| Outline | L in a 4,569.12 x 2,284.56 um box, 8.70 mm2, notch 1,523.04 x 1,142.28 um | `make ramus_sfc-check-floorplan` |
| Cells and memories | 17,780 cells a channel and 5,189 of the top's own at synthesis; 16 two-port SRAMs of 512x32 | `signoff run` (size) |
| Sample rate, latency | one sample every 8 cycles a channel; 17 cycles from strobe to corrected sample | bench `full_load`, `make bench-figures` |
| Power at the typical corner | 389.76 mW full load (146.61 mW in the SRAMs), 57.03 mW read, 7.20 mW idle | `make power-breakdown`, signed-off channel and fifteenth-run top, this pass |
| Static IR drop at full load | channel 0.065%; top VDD 1.488%, VSS 1.195% (open) | sign-off runs of both levels |
| Scan | 4 chains of 943 to 944 a channel; 16 chains of 1,088 to 1,090 at the top, shifted at 25 MHz | `make scan-shift`, this pass |
| Memory BIST | 10,273 cycles started by pin, 10,265 by register; a faulty bank flags its own lane | `make mbist-gate`, this pass |
| Stuck-at coverage of the scan capture model | 97.36% channel, 98.26% top | `make atpg`, this pass |

Workload power by class, in mW, at the typical corner with the typical
extraction (`make power-breakdown` on the signed-off channel and the
fifteenth run's top, this pass):

| Workload | Clock network | Sequential | Combinational | SRAMs | Leakage | Total |
|---|---|---|---|---|---|---|
| full load | 98.94 | 113.01 | 31.17 | 146.61 | 0.04 | 389.76 |
| read | 32.70 | 17.57 | 6.66 | 0.07 | 0.04 | 57.03 |
| idle | 5.32 | 1.85 | 0.00 | 0.00 | 0.04 | 7.20 |

Taking one kind of clock gate out adds, at full load, read and idle: the
channel gates 0, 0 and 13.62 mW; the top logic's gate 0, 0 and 15.08 mW; the
lane gates 0, 100.95 and 0 mW; the register-bank gates 22.76, 23.05 and 0 mW;
every clock gate 22.76, 139.20 and 190.02 mW. The update gates save nothing
and the bank port enables 0.01 mW at most. Of the 243.15 mW in standard
cells at full load, 98.9 mW is the clock network and 113.0 mW the registers
themselves, for 3,775 flip-flops a channel and 2,323 at the top; the top's
own logic takes 25.4 mW.

### Corners

Worst setup and hold slack of each mode at each corner (`make
corners-table`): the channel's sign-off run recorded at commit 16797e2, the
top's sign-off run on the fifteenth closure run's layout, and flat timing of
both final netlists (`make flat-timing`, extraction at each corner's RC, one
corner a session). In ns.

| Level | Mode | Setup slow | Setup typical | Setup fast | Hold slow | Hold typical | Hold fast |
|---|---|---|---|---|---|---|---|
| `sfc_channel` | func | +0.062 | +3.438 | +4.723 | +0.130 | +0.061 | +0.003 |
| `sfc_channel` | shift | +26.542 | +27.800 | +28.528 | +0.130 | +0.061 | +0.003 |
| `sfc_channel` | mbist | +0.062 | +3.438 | +4.723 | +0.130 | +0.061 | +0.003 |
| `ramus_sfc` | func | -2.218 | +1.268 | +2.299 | -1.005 | -0.564 | -0.301 |
| `ramus_sfc` | shift | +13.221 | +16.041 | +17.639 | -1.005 | -0.564 | -0.301 |
| `ramus_sfc` | mbist | -2.218 | +1.268 | +2.299 | -1.005 | -0.564 | -0.301 |
| flat | func | -2.218 | +1.352 | +2.370 | -1.005 | -0.564 | -0.301 |
| flat | shift | +13.221 | +15.988 | +17.524 | -1.005 | -0.564 | -0.301 |
| flat | mbist | -2.218 | +1.352 | +2.370 | -1.005 | -0.564 | -0.301 |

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
