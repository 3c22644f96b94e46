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

The picture is the finished layout of `make signoff` at bf01f70 after its ECO
stage (`runs/fourth_pass.rst`): the two mirrored macro columns on the west side
with their channel, the history column in the centre, and the M9 supply straps.

The specification is `doc/plan.rst`, the ports, registers and memory map are in
`doc/interface.rst`, the integration notes for the chip are in
`doc/integration.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`. The RTL is frozen at `SPURS` = 3 with a sample
latency of 4 cycles, a gain latency of 18 cycles and a die of
161.892 x 225.720 um (`doc/plan.rst`, RTL freeze).

## Targets and results

Unless the row says otherwise, the figures come from `make signoff` of
bf01f70 (`runs/fourth_pass.rst`), which signs off the database of its ECO
stage, and from the sign-off of that database recorded in `runs/signoff.csv`.
That run went to GDS in a clean clone, and its ECO stage and every step after
it ran again on the same finished database in a second clean clone of
bf01f70, after the ECO had been mended for a name clash.

| target | bound | measured | run, commit |
| --- | --- | --- | --- |
| throughput | 2 samples a cycle | 2.000 | bench `+test=workload`, bf01f70 |
| input register to output register | at most 4 cycles | 4 | bench `+test=workload`, bf01f70 |
| bin dump to synthesizer | 18 cycles, bound 23 | 18 | bench `+test=workload`, bf01f70 |
| bench against the reference model | every run passes | 15 of 15 bench items on RTL, 22 of 22 gate-level runs | `signoff`, bf01f70 |
| coverage of lines and branches | 90% | 99.51% and 99.45% | `signoff`, bf01f70 |
| mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (102 and 106 proved equivalent by `make formal`) | `signoff`, bf01f70 |
| core clock at SS, placed | WNS no worse than -45 ps | -43.9 ps | `make signoff`, bf01f70 |
| setup at SS, routed, extracted | 0 | +24.8 ps (estimate, context SRAM) | `signoff`, bf01f70 |
| hold at FF, routed, extracted | 0 | +14.6 ps in `func`, +13.3 ps in `shift` | `signoff`, bf01f70 |
| slew, capacitance | Liberty limits | **fail**, slew 331.3 ps against 320 ps at four pins at SS; capacitance passes | `signoff`, bf01f70 |
| clock-pin slew, port register skew | `signoff` clocks | pass, 37.2 ps and 22.0 ps | `signoff`, bf01f70 |
| signal layers | M1 to M7 | pass, no router marker | `signoff`, bf01f70 |
| static IR drop, SRAMs at 3 mW | 2% per rail | 1.34% VDD, 1.26% VSS | `signoff`, bf01f70 |
| power, workload at 1.125 GHz | none | 83.8 mW at TT (estimate, typical-only SRAM view) | `signoff`, bf01f70 |
| DRC and LVS | no class beyond a stock block's | pass, pass | `signoff`, bf01f70 |
| hand-off views | equal to the run's | LEF and Liberty at SS and FF in `views/`; `rebuilt` passes | `signoff --release`, 1646e07 on the build of bf01f70 |
| stage balance | 60% of the period on every datapath stage | pass, lowest `determinant` 551.6 ps and `entry` 590.9 ps | `make own-checks`, bf01f70 |
| fanout with clones | 16 loads through buffers | pass, at most 16; 1,981 clones keep scan and reset | `make own-checks`, bf01f70 |
| SLVT share | at most 32% | 6.3% | `make own-checks`, bf01f70 |
| scan shift, every chain | all shift through | 8 of 8 on the final netlist | `make own-checks`, bf01f70 |
| utilization | 54% at the floorplan | 54.1% at the floorplan (CI), 59.9% routed | `make ci`, `make own-checks` |
| outline | about 1.4:1, long side east | 161.892 x 225.720 um die (1.394), 36,542 um2 | `signoff` goals, bf01f70 |
| placed cells | about 95,000 synthesized (corrected from 50,000 placed) | 95,785 synthesized, 102,796 logic cells routed without taps, fill and decaps | `signoff`, `make own-checks`, bf01f70 |

The latencies and throughput come from the bench's measurement at the ports.
Every timing figure that touches an SRAM rests on the macros' typical-only view
with its 10% derate, so it is an estimate. The sign-off run inside
`make signoff` ended `SIGNOFF FAIL spc (not signed off): 26 passed; failed:
electrical`, on the slew row alone, so the design is not signed off.

## What is closed and what is open

Closed: the specification, the integration notes, the reference model
(`make model`), the full RTL at `SPURS` = 3 and its freeze, the self-checking
bench with eleven runs bit-exact against the model, coverage and mutants, the
four-state reset check on the RTL and the final netlist, the constraints of
both modes, and the flow from synthesis through the ECO stage to GDS with its
floorplan, pin order (`flow/sample_pins.txt`), power grid, scan, cloning,
clock tree with the SRAMs on the register tree, routing and hand-off views.
On the ECO's database of bf01f70 every check of `signoff` passes but slew,
and every own check passes, stage balance included since the entry stage was
re-cut (182078f). The design is flat, so flat timing across a hierarchy has
nothing to judge.

Open, each with its row in `signoff/pending`:

- Slew at SS, in both modes. Four D pins of the copies of `gain_now[19]` read
  331.3 ps against 320 ps. The ECO's slew repair took an `HB1xp67` delay cell
  as the repeater in front of their D tree, and its estimate before the route
  did not show the miss. Barring the delay cells and repairing slew again
  after hold repair (5fc7fd5) left the same four pins, and the change was
  undone (`runs/fourth_pass.rst`).

Also open:

- The D trees of cloned registers name each net after its buffer, and the ECO
  renames those nets (bf01f70). The cause in `flow/clone.tcl` stays until a
  full pass can take the change.
- The ECO still destroys every wire and routes the whole block, because both
  ways of routing only its nets failed (`runs/fourth_pass.rst`).
- The placed count is about twice the plan's first estimate of 50,000, and no
  value of `SPURS` comes near it (`runs/size_choice.rst`).

The design is not signed off.

## Release 1.0

Release 1.0 hands off the ECO database of bf01f70 (`runs/fourth_pass.rst`).
Its LEF and Liberty views are committed in `views/` (1646e07), and
`signoff run signoff/spc.toml --release` on that build, with the views of
1646e07, ended `SIGNOFF FAIL spc (not signed off): 28 passed; failed:
electrical`. The `rebuilt` check passed, so the committed views are those of
the build. The release bars allow no open item, and the slew miss fails them.
The flow, constraints and RTL of the current commit are those of bf01f70, so
`make signoff` rebuilds that database. The release goes on from this best
routed database, and it is not signed off.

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
the bench, coverage and the mutants.

A run of `.ci/run` from a clean clone with an empty HOME took 20.0 minutes at
the change that landed as 8c3d966, against 28.8 minutes at 7f58f7d, when CI
still ran `make place`. A second run, at 919bd01 and beside a detailed route
of the same machine, took 22.5 minutes. The minutes of each step, from the
flow's logs of the first two runs, are below. The
sign-off of the RTL ends during synthesis in both, so it adds nothing to the
total. Global placement is the largest share. Across eight earlier runs of
`.ci/run` it took 14.3 to 18.8 minutes, so a run may still go past the 20
minutes aimed at.

| Step | 7f58f7d, `make place` | 8c3d966, `make gp` |
|---|---|---|
| synthesis | 4.4 | 4.3 |
| floorplan, scan flops, macros, taps, supply grid | 1.8 | 1.6 |
| global placement without pins, pin placement | 0.3 | 0.3 |
| global placement, cloning, scan stitching | 14.4 | 12.7 |
| resizing | 2.3 | not run |
| detailed placement and its checks | 3.5 | not run |
| supplies and legalized copy | not run | 0.1 |
| checks of the placed design, early sign-off | 2.0, one after another | 1.1, side by side |
| sign-off of the RTL, beside the flow | 4.0 | 3.8 |
| `.ci/run` in all | 28.8 | 20.0 |

Other targets: `make model` runs the reference model's own check, and
`make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route`, `make finish` and `make eco` each start from the saved database
of the stage before. `make signoff` rebuilds every stage, the ECO included,
builds the hand-off views (`make handoff`: GDS, LEF, Liberty at SS and FF,
netlist, SPEF, constraints, pin order and scan chains), runs `signoff` on the
ECO's database and records its figures, and then runs the project's own checks
(`make own-checks`: stage balance, fanout and clones, SLVT share, clock
figures, scan shift and the four-state reset check on the final netlist) and
the equivalence proofs of two mutants (`make formal`). The LEF and Liberty
views are committed in `views/`, and the sign-off holds them equal to the ones
just built. `make own-checks-fails` shows each own
check failing on planted faults, and `make images` draws the pictures in
`runs/`.

## Tools

The project needs the machine's `signoff` command (1.6d), which is its
sign-off. Only `SIGNOFF PASS` from `signoff run signoff/spc.toml` counts as
signed off. A build also uses the installed OpenROAD-flow-scripts with its
ASAP7 platform (`FLOW_HOME`, OpenROAD 26Q2), Yosys 0.69 with the slang front
end, Verilator 5.046, Icarus Verilog 13, SBY 0.68 with Z3 4.13 for
`make formal`, KLayout 0.30.8 and the Python in `PYTHON_EXE` with the klayout
module for the pictures. `.ci/run` installs `make`, `python3` and `xvfb` from
Debian's packages where they are missing, and stops if a tool of the machine
image is missing.
