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

The design is not signed off. Both levels have been taken once from RTL to
GDS, and every sign-off check and every project check has run on the
result. The RTL is frozen at commit 3aba4e6 (see the specification's RTL
freeze section), with the outline W = 4,569.12 um and H = 2,284.56 um and
five supply taps a rail on the north edge.

Sign-off figures come from the runs `signoff run signoff/sfc_channel.toml
--record` and `signoff run signoff/ramus_sfc.toml --record` on the layouts
built by the flow at commit 5e77e03 for the channel and at commit 0ecdcaa
for the top, with the RTL of commit daac4b7. The project checks ran on the
same netlists. `runs/signoff.csv` holds the channel's recorded figures. The
top's run had finished every check but DRC when this landed; its DRC had
been running for over two hours in the kit's extra rules, so the top's DRC
count and its recorded figures are still to come. Commit 3aba4e6
then changed the RTL for a failing gate-level run (the channel gates now
stay open while the core reset is held, and two assertions wait for the
first reset). Bench, coverage and mutants pass on it at both levels, but the
layouts have not been rebuilt from it, so the next `make signoff` rebuilds
both levels.

Closed:

- every testbench run, including the new faulty-bank run `mbist_fault`,
  passes on the RTL at both levels, and line and branch coverage pass;
- mutants: the channel now catches 27 of 30 (bar 26), the top 27 of 30;
- the channel passes sign-off's lock, design, size, structure, bench,
  coverage, mutants, gatesim, equiv, rtl, crossings, placement, macros,
  grid, routing, antenna, power, parasitics, corners, clocks, sdc,
  constrained, exceptions and LVS;
- the top passes lock, design, size, bench, coverage, mutants, placement,
  macros, grid, routing, antenna, power, parasitics, corners, sdc,
  constrained and exceptions; structure and crossings failed on the
  configuration in the recorded run and pass with the configuration as it
  now stands (`signoff run signoff/ramus_sfc.toml --only
  structure,crossings`);
- the scan shift simulation passes through all 4 channel chains and all 16
  top chains, and no control output of either level is unknown after reset
  in the four-state simulation;
- the read and idle power ratios are within their limits.

Open, each in `signoff/pending` with its figure:

- channel: hold at the fast corner (-0.050 ns, bank inputs), 48 slew and
  12 capacitance misses, VDD drop 1.10% against 0.5%, one Metal4 minimum
  area fault on a port pin;
- top: setup -1.254 ns and hold -2.251 ns (no hold repair yet), slews up to
  3.6 ns on the port and scan nets, VDD drop 2.25% and VSS drop 2.13%
  against 1.1%, one port register 0.045 ns over the port skew limit, the
  gate-level runs (a channel streams samples after reset from some starting
  states), LVS of the partitions (the channel is not yet clean), and the
  levels check;
- equivalence and RTL comparison of the top list the 16 channel `scan_in`
  pins, which scan stitching joins behind the top's own segments; sign-off
  takes inserted ports of the level only, so this row is marked `tool:` and
  the scan shift simulation stands in;
- flat timing of the whole block fails (setup -0.939 ns, hold -2.181 ns at
  the slow corner);
- the top's own placement gate (unconstrained first stages of the reset
  synchronizers in the flow SDC).

The run records in `runs/` give the causes and the next fixes: hold repair
in a session with the fast corner alone, `repair_design` after the antenna
diodes, a denser Metal4 pitch in the channel's logic band and a heavier top
grid toward the south arm.

Known weaknesses, found by the runs and reviews of this pass:

- the forwarding comparators of the held words at stages 6 to 12 are
  reached by no write at strobe spacings of 8 cycles or more, so they cost
  area without function;
- surviving mutants: at the channel two forwarding compares at held stages
  and a step-shift load at a slot where the configuration cannot change; at
  the top the channel gates' enable registers without reset, an AXI
  write-fail term and a clock-gate enable term;
- two RTL assertions (table access in the lane, write spacing in the
  channel) are not held off until a reset has acted;
- the flow's repair round on the routed database is off, because its
  detailed route broke the routed channel;
- flat timing and workload power use the flow's single extraction at every
  corner, where sign-off extracts at each corner's RC;
- the IR map is drawn over the extent of the supply terminals, not the die.

## Targets and results

| Target | Limit | `sfc_channel` | `ramus_sfc` | Run |
|---|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | setup +0.093 ns, hold -0.050 ns | setup -1.254 ns, hold -2.251 ns | `signoff run` |
| Sample rate per channel | one every 8 cycles | 8.0 cycles | 8.0 cycles | bench `full_load` |
| Latency, strobe to corrected sample | at most 20 cycles | 17 cycles | 17 cycles | bench `full_load` |
| Size | 16,000 and 10,000 cells | 17,781 cells at synthesis | 5,188 of the top's own at synthesis | `signoff run` (size) |
| Utilization | 53% start, 58% fences | 79.6% with banks, 63% of the free core | 58% fences at floorplan | `signoff run`, `make ramus_sfc-check-floorplan` |
| Outline | 2:1 L | die 1,487.04 x 937.44 um | W 4,569.12 um, H 2,284.56 um | `make ramus_sfc-floorplan` |
| Static IR drop at full load | 0.5% channel, 1.1% top | VDD 1.10% | VDD 2.25%, VSS 2.13% | `signoff run` (ir) |
| Full-load power | reference | 92.07 mW a channel | 389.95 mW (own script) | `signoff run`, `make power` |
| Read-workload power with SRAMs | at most 35% of full load | | 14.0% | `make power` |
| Idle standard-cell power | at most 15% of full load | | 2.4% | `make power` |
| DRC, LVS, antenna | none | 1, clean, 0 | DRC not finished, LVS waits for a clean channel, 0 antenna | `signoff run` |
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
