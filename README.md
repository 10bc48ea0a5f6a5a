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

The design is not signed off. This is the second pass: both levels were
rebuilt from the frozen RTL of commit 3aba4e6 (see the specification's RTL
freeze section, outline W = 4,569.12 um, H = 2,284.56 um, five supply taps a
rail on the north edge) with the flow of commit 4bc7d0b, and signed off with
`signoff run signoff/sfc_channel.toml --record` and `signoff run
signoff/ramus_sfc.toml --record`; `runs/signoff.csv` holds both levels'
recorded figures. The project checks ran on the same netlists. The top's
run read an older pending list, so its verdict line also names gatesim and
LVS, whose rows it found stale; both checks pass. The run record is `runs/second_pass.rst`; the first
pass's records stay in `runs/`.

What changed in the flow, each for a reported fault:

- hold is repaired in a session of its own for each corner, after the tree
  and after global routing (a session with both corners misreads the gated
  clocks);
- antenna diodes go in with the first global route and, at the top, again
  after the last electrical repair, which routes the level anew from no
  guides;
- the channel's band straps reach the rail of the row next to the upper
  banks, and its `clk` pin meets Metal4's least area;
- stitching puts a buffer at every scan port;
- the top balances `aclk` to `clk` with a chain of buffers at `aclk`'s root
  (3.17 ns at the slow corner);
- the top's TopMetal1 straps are 14 um, 28 um over the north partitions and
  up to the buses, with a 300 um window over the south arm for the
  south-edge nets.

Since the second pass, on the flow of this commit (record
`runs/closure_first_steps.rst`):

- an ECO stage for the routed database (`flow/lib/eco_repair.tcl`) sizes
  or buffers only the drivers within 20% of a slew or capacitance limit. On
  the rebuilt channel it made five changes, and sign-off's electrical check
  then passed at every corner and mode. The same sign-off run found its three
  new nets open and 8,550 Min_Area faults on Metal2 (879 on Metal3, 368 on
  Metal4): the router wrote back every net of the channel without its area
  patches. The stage is therefore not applied (`flow/sfc_channel/eco.tcl`),
  and the channel's figures below are the second pass's;
- the top's floorplan and grid were changed for the drop, the north-edge DRC
  and the south-edge nets: 50 um buses, jumpers clear of the rail vias, taps on
  the 5 nm grid, a port strip under the plain channel between SW and SC, and no
  TopMetal1 window. The top has not been rebuilt with them. A trial run reached
  global routing and read setup -4.536 ns after the tree, whose paths have not
  been read yet;
- every flop of both levels is on a scan chain, and the stuck-at coverage of
  the scan capture model is 97.36% for the channel and 98.25% for the top on
  the second-pass netlists (`doc/test.rst`, `make scan-table atpg`).

Closed:

- the channel: every sign-off check passes but electrical (SIGNOFF OPEN,
  27 checks passed): setup +0.058 ns and hold +0.003 ns, drop 0.065%, DRC 0,
  LVS clean, antenna 0, 27 of 30 mutants;
- the top passes lock, size, design, placement, grid, antenna, structure,
  bench, crossings, parasitics, macros, equiv, corners, coverage, rtl,
  constrained, exceptions, sdc, power, routing, gate-level simulation, LVS
  and mutants (27 of 30);
- equivalence and the RTL comparison of the top now hold the channels'
  `scan_in` pins at 0 (sign-off's `[[inserted]]` takes instance pins), so
  the two `tool:` rows are gone;
- the gate-level runs of the top pass with the RTL of the freeze;
- the scan shift simulation passes through all 4 channel chains (943 and
  944 flops) and all 16 top chains (1,088 to 1,090), and no control output
  of either level is unknown after reset;
- the read and idle power ratios are within their limits (see the targets).

Open, each in `signoff/pending` with its figure:

- channel electrical: 7 pins at up to 1.012 ns against 1 ns and one bank
  output at 70.26 fF against 64 fF (second pass); the routed ECO clears them
  but breaks the routing (see above);
- top (SIGNOFF FAIL, 22 checks passed): setup -1.093 ns and hold -3.306 ns
  at the slow corner, 336 slew and
  31 capacitance misses, all but the hold on the south-edge nets, whose
  buffers find no row between the south partitions; the top's hold repair
  is off, since its 2,250 buffers kept the first global route from
  converging; the drop of 1.784% on VDD and 1.676% on VSS against 1.1%, most
  of it the buses' spreading from the five taps; port skew 0.612 ns against
  0.5 ns; one clock pin at 225 ps against 150 ps; the levels check, which
  waits for the channel's PASS;
- top DRC, all at the north edge where `flow/lib/grid_top.tcl` draws the
  buses, jumpers and taps: 60 M4.b and 60 M4.e notches under the VSS
  straps, 1,440 TV1.b and 660 V4.b where the jumpers' via arrays overlap the
  via stacks of the top row's rails, and 32 tap edges off the 5 nm grid
  (first seen now: the first pass's DRC did not finish);
- flat timing of the whole block fails (setup -0.371 ns, hold -3.238 ns at
  the slow corner, with the top's hold unrepaired);
- the top's own placement gate (unconstrained first stages of the reset
  synchronizers in the flow SDC).

Known weaknesses, found by the runs and reviews:

- the top's registers spread from about 4.1 to 5.6 ns down its tree; the
  event registers at the top of the NC column are the late ones, which is
  what the event ports' and the scan links' hold repair would pay for;
- the top's spine band is 37.8 um tall and 3,900 um long;
- the forwarding comparators of the held words at stages 6 to 12 are
  reached by no write at strobe spacings of 8 cycles or more, so they cost
  area without function;
- surviving mutants: at the channel two forwarding compares at held stages
  and a step-shift load at a slot where the configuration cannot change; at
  the top the channel gates' enable registers without reset, an AXI
  write-fail term and a clock-gate enable term;
- the ECO stage shows that no other cell moved, but its wire comparison
  counts every net as changed, and it missed both faults that sign-off found
  (open new nets, lost area patches);
- the top's floorplan and grid of this commit have not been through sign-off
  (see the status above);
- the stuck-at coverage figure counts the chain test as detecting the shift
  path, and its patterns have not been simulated on the gate-level netlists;
- flat timing and workload power use the flow's single extraction at every
  corner, where sign-off extracts at each corner's RC;
- the IR map is drawn over the extent of the supply terminals, not the die.

## Targets and results

Figures from the second pass (flow commit 4bc7d0b, RTL commit 3aba4e6).

| Target | Limit | `sfc_channel` | `ramus_sfc` | Run |
|---|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | setup +0.058 ns, hold +0.003 ns | setup -1.093 ns, hold -3.306 ns | `signoff run` |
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
