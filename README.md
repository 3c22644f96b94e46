# Houndfish-SPC spur canceller

`spc` is the spur canceller of one band of a frequency-interleaved oscilloscope
acquisition ASIC. It synthesizes a tone for each tracked spur from the band's LO
plan, subtracts the sum from a stream of two 16-bit samples per cycle, measures
the residual at each spur frequency, and updates each spur's complex gain from a
sliding-window least-squares fit over its last 256 bins. It is closed as one flat
ASAP7 hard macro at 1.125 GHz with `SPURS` = 3 tracked spurs, two spur-table,
two context and three bin-history SRAM macros, and an AXI4-Lite register port on
a 562.5 MHz clock.

![routed layout](runs/routed_layout.png)

The picture is the finished layout of release 1.2, from the `make signoff` of
df09552 after its ECO stage (`runs/power_recovery.rst`).

The specification is `doc/plan.rst`, the ports, registers and memory map are in
`doc/interface.rst`, the integration notes for the chip are in
`doc/integration.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`. The RTL is frozen at `SPURS` = 3 with a sample
latency of 4 cycles, a gain latency of 18 cycles and a die of
161.892 x 225.720 um (`doc/plan.rst`, RTL freeze).

## Targets and results

The signed-off release is 1.2, a power recovery on the function of release
1.1. Its figures come from one `make signoff THREADS=8` from a clean clone of
1aae5ca, which ended `SIGNOFF PASS` with every own script passing, and from
`signoff run signoff/spc.toml --release` on that build
(`runs/power_recovery.rst`).

| target | bound | measured | run, commit |
| --- | --- | --- | --- |
| throughput | 2 samples a cycle | 2 | bench `+test=workload`, 1aae5ca |
| input register to output register | at most 4 cycles | 4 | bench `+test=workload`, 1aae5ca |
| bin dump to synthesizer | 18 cycles, bound 23 | 18 | bench `+test=workload`, 1aae5ca |
| bench against the reference model | every run passes | 16 of 16, with the twelfth run `+test=pause` | `signoff`, 1aae5ca |
| coverage of lines and branches | 90% | 99.65% and 99.34% | `signoff`, 1aae5ca |
| mutants, all and control | 85% and 70% | 30 of 30, 19 of 20 (104 proved equivalent by `make formal`) | `signoff`, 1aae5ca |
| equivalence with its synthesized RTL | every register | 9,510 of 9,510 | `signoff` equiv, 1aae5ca |
| setup at SS, routed, extracted | 0 | +26.3 ps (estimate) | `signoff`, 1aae5ca |
| hold at FF, routed, extracted | 0 | +16.2 ps in `func` and in `shift` | `signoff`, 1aae5ca |
| slew, capacitance | Liberty limits | pass, worst slew 313.3 ps against 320 ps at FF, worst load 16.6 fF against 23.0 fF | `signoff`, 1aae5ca |
| clock-pin slew, port register skew | `signoff` clocks | pass, 42.6 ps at TT against 60 ps, 23.0 ps against 44.5 ps at SS | `signoff`, 1aae5ca |
| router markers, signal layers | 0, M1 to M7 | 0, M1 to M7 | `make signoff`, `signoff`, 1aae5ca |
| static IR drop, SRAMs at 3 mW | 2% per rail | 1.15% VDD, 1.18% VSS at TT, 1.39% and 1.43% at SS (estimates) | `signoff`, 1aae5ca; at SS `signoff` with `[power]` `corner = "SS"` on the build of df09552, whose database is the same |
| power, workload at 1.125 GHz | at most 79.0 mW at TT | 77.0 mW at TT, 72.7 mW at SS (estimates, typical-only SRAM view) | `signoff` goals, 1aae5ca; at SS as for the drop |
| DRC and LVS | no class beyond a stock block's | pass, pass | `signoff`, 1aae5ca |
| hand-off views | equal to the run's | LEF equal to `views/spc.lef`, Liberty at SS and FF in `views/release_1_2/` | `signoff` rebuilt, 1aae5ca |
| stage balance | 60% of the period on every datapath stage | pass, lowest 657.5 ps | `make own-checks`, 1aae5ca |
| fanout with clones | 16 loads through buffers | pass, 2,201 clones | `make own-checks`, 1aae5ca |
| SLVT share | at most 32% | 6.4% | `make own-checks`, 1aae5ca |
| scan shift, every chain | all shift through | 8 of 8 | `make own-checks`, 1aae5ca |
| utilization | 54% at the floorplan | 55.1% at the floorplan, 60.5% routed | `make ci` at 9015992, `make own-checks` of 1aae5ca |
| outline | about 1.4:1, long side east | 161.892 x 225.720 um die (1.394), 36,542 um2 | `signoff` goals, 1aae5ca |
| placed cells | about 95,000 synthesized (corrected from 50,000 placed) | 96,763 synthesized, 104,747 logic cells routed without taps, fill and decaps | `signoff`, `make own-checks`, 1aae5ca |

The latencies and throughput come from the bench's measurement at the ports.
Every timing figure that touches an SRAM rests on the macros' typical-only view
with its 10% derate, so it is an estimate. The run took 194 minutes and ended
`SIGNOFF PASS spc: 30 passed; not applicable: frozen, antenna, levels,
record`, and `make formal` passed in it. The `--release` run on the same build
ended `SIGNOFF PASS spc: 31 passed; not applicable: frozen, antenna, levels`.
The run repeated the placement, routing and ECO database of the earlier run of
df09552, whose figures and views are the same.

## What is closed and what is open

Closed: the specification, the integration notes, the reference model
(`make model`), the full RTL at `SPURS` = 3 and its freeze, the self-checking
bench with twelve runs bit-exact against the model, coverage and mutants, the
four-state reset check on the RTL and the final netlist, the constraints of
both modes, and the flow from synthesis through the ECO stage to GDS with its
floorplan, pin order (`flow/sample_pins.txt`), power grid, scan, cloning,
clock tree with the SRAMs on the register tree, routing and hand-off views.
Releases 1.0.1, 1.1 and 1.2 are signed off, each on the build of its own
`make signoff`. The design is flat, so flat timing across a hierarchy has
nothing to judge.

Open:

- CI took 30.6 minutes at the landing of e434cd2, 21.8 minutes at the
  landing of f33b978 and 18.9 minutes in a run of `.ci/run` on a clean clone
  of 9015992, with nothing changed that CI builds. Global placement of the
  release 1.2 netlist takes about five minutes longer than that of release
  1.1 (`runs/ci_timing.rst`).
- The ECO stages still destroy every wire and route the whole block, because
  the tries at routing only their nets failed (`runs/fourth_pass.rst`,
  `runs/sixth_pass.rst`) or, in release 1.1, saved neither time nor memory
  (`runs/pause_eco.rst`). Each route takes 46 to 64 minutes and up to
  34.8 GB.
- The ECO's second round, which runs only when the first leaves a slew or
  capacitance miss, has run only once with a forced miss, and that result was
  not signed off (`runs/sixth_pass.rst`).
- The placed count is about twice the plan's first estimate of 50,000, and no
  value of `SPURS` comes near it (`runs/size_choice.rst`).
- Mutant 104 survives the locked bench and is proved equivalent by
  `make formal`. The bench cannot change during release 1.2, so its better
  test waits for the next functional change.
- The release 1.0 model lets a frame read an AXI write to its context row that
  the RTL holds for two cycles before the row read (DR-17 in
  `doc/design_review.rst`). No 1.0 run writes a row in that window, and the
  release 1.1 model is corrected.

## Releases

| release | commit | build | run record | verdict |
| --- | --- | --- | --- | --- |
| 1.0 | 53ab6cf | `make signoff` at 53ab6cf | `runs/sixth_pass.rst` | `SIGNOFF PASS spc: 29 passed` with `--release`. It does not sign off from every clean clone, because the Liberty timing groups can come out in another order, and 1.0.1 replaces it. |
| 1.0.1 | 0ee372f | `make signoff` at 0ee372f | `runs/release_1_0_1.rst` | `SIGNOFF PASS spc: 29 passed`, and `SIGNOFF PASS spc: 30 passed` with `--release` |
| 1.1 | dddbe23, which signs off the build of ac973f0 | `make signoff` at ac973f0, which builds and signs off 1.0 and then 1.1 | `runs/pause_eco.rst` | `SIGNOFF PASS spc: 29 passed` and `SIGNOFF PASS spc_pause: 31 passed`, and 30 and 32 passed with `--release` |
| 1.2 | 1aae5ca | `make signoff` at 1aae5ca | `runs/power_recovery.rst` | `SIGNOFF PASS spc: 30 passed`, and `SIGNOFF PASS spc: 31 passed` with `--release` |

The full sign-off lines, the figures of release 1.0.1 and what each release
changed are in `runs/releases.rst`.

## Testing

The test command, which CI runs through `.ci/run`:

    make ci

It synthesizes, floorplans and places the design globally on 8 threads
(`make gp`), and stops there, since resizing and detailed placement add nothing
that CI checks. The flow stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply. Global placement
leaves the cells that it adds off the supply nets and off the rows, so
`flow/legalize.tcl` joins a copy of its database to the supplies, stops on a
supply pin left open, and legalizes the copy. Five checks then read that copy
side by side. `scripts/check_floorplan.tcl` holds it to the floorplan and scan
targets, the same check is shown failing on a copy with planted faults, the
flow's own checks are shown stopping on theirs (`tests/cases/flow_check_faults.tcl`),
`scripts/check_grid.tcl` finds every cell on the supply grid, and the early
sign-off runs on it. The early sign-off also passes on the globally placed
database itself, but judges the taps there only for the cells that already lie
on a row. Beside the flow, `signoff` runs on the lock, the design description,
the bench, coverage, the mutants, and five faults planted in the pause logic,
each of which must fail the bench. The time of each run and step is in
`runs/ci_timing.rst`.

Other targets: `make model` runs the reference model's own check, and
`make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route`, `make finish` and `make eco` each start from the saved database
of the stage before. `make signoff` rebuilds every stage, the ECO included,
builds the hand-off views (`make handoff`: GDS, LEF, Liberty at SS and FF,
netlist, SPEF, constraints, pin order and scan chains), runs `signoff` on the
ECO's database and records its figures, and then runs the project's own checks
(`make own-checks`: stage balance, fanout and clones, SLVT share, clock
figures, scan shift and the four-state reset check on the final netlist) and
`make formal`, which proves mutant 104 equivalent and the lead rows' top bits
constant. The LEF and Liberty views are committed in `views/`, and the
sign-off holds them equal to the ones just built. `make own-checks-fails` shows
each own check failing on planted faults, and `make images` draws the pictures
in `runs/`. `make power-breakdown POWER_DB=... [POWER_SPEF=...]` gives the power
at TT of any database of the flow, by group, unit and clocking, with the
bench's workload simulated on that database's netlist.

## Tools

The project needs the machine's `signoff` command (1.6d), which is its
sign-off. Only `SIGNOFF PASS` from `signoff run` on the release's configuration
in `signoff/` counts as signed off (`signoff/spc_pause.toml` for release 1.1 at
ac973f0). A build also uses the installed OpenROAD-flow-scripts with its
ASAP7 platform (`FLOW_HOME`, OpenROAD 26Q2), Yosys 0.69 with the slang front
end, Verilator 5.046, Icarus Verilog 13, SBY 0.68 with Z3 4.13 for
`make formal`, KLayout 0.30.8 and the Python in `PYTHON_EXE` with the klayout
module for the pictures. `.ci/run` installs `make`, `python3` and `xvfb` from
Debian's packages where they are missing, and stops if a tool of the machine
image is missing.
