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

The picture is the finished layout of `make signoff` at 89925b3 after its ECO
stage (`runs/third_pass.rst`): the two mirrored macro columns on the west side
with their channel, the history column in the centre, and the M9 supply straps.

The specification is `doc/plan.rst`, the ports, registers and memory map are in
`doc/interface.rst`, the integration notes for the chip are in
`doc/integration.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`. The RTL is frozen at `SPURS` = 3 with a sample
latency of 4 cycles, a gain latency of 18 cycles and a die of
161.892 x 225.720 um (`doc/plan.rst`, RTL freeze).

## Targets and results

Unless the row says otherwise, the figures come from one `make signoff` in a
clean clone of 89925b3 (`runs/third_pass.rst`), which signs off the database of
its ECO stage, and from the sign-off of that database recorded in
`runs/signoff.csv`.

| target | bound | measured | run, commit |
| --- | --- | --- | --- |
| throughput | 2 samples a cycle | 2.000 | bench `+test=workload`, 89925b3 |
| input register to output register | at most 4 cycles | 4 | bench `+test=workload`, 89925b3 |
| bin dump to synthesizer | at most 23 cycles | 18 | bench `+test=workload`, 89925b3 |
| bench against the reference model | every run passes | 14 of 14 bench items on RTL, 20 of 20 gate-level runs (89925b3); 15 of 15 with `+test=reciprocal` (2329352) | `signoff` |
| coverage of lines and branches | 90% | 99.51% and 99.45% | `signoff`, 89925b3 |
| mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (102 and 106 proved equivalent by `make formal`), the same at 2329352 | `signoff`, 89925b3 |
| core clock at SS, placed | WNS no worse than -45 ps | -32.0 ps | `make place`, 2329352, `runs/placed_goal.rst` |
| setup at SS, routed, extracted | 0 | +29.0 ps (estimate, SRAM write data) | `signoff`, 89925b3 |
| hold at FF, routed, extracted | 0 | +10.9 ps in both modes | `signoff`, 89925b3 |
| slew, capacitance | Liberty limits | no miss | `signoff`, 89925b3 |
| clock-pin slew, port register skew | `signoff` clocks | pass, 54.9 ps and 16.2 ps | `signoff`, 89925b3 |
| signal layers | M1 to M7 | pass, no router marker | `signoff`, 89925b3 |
| static IR drop, SRAMs at 3 mW | 2% per rail | 1.54% VDD, 1.23% VSS | `signoff`, 89925b3 |
| power, workload at 1.125 GHz | none | 83.7 mW at TT (estimate, typical-only SRAM view) | `signoff`, 89925b3 |
| DRC and LVS | no class beyond a stock block's | pass, pass | `signoff`, 89925b3 |
| stage balance | 60% of the period on every datapath stage | fail, `entry` 508.8 ps against 533.4 ps | `make own-checks`, final SPEF, 89925b3 |
| fanout with clones | 16 loads through buffers | pass, at most 16; 1,931 clones keep scan and reset | `make own-checks`, 89925b3 |
| SLVT share | at most 32% | 5.7% | `make own-checks`, 89925b3 |
| scan shift, every chain | all shift through | 8 of 8 on the final netlist | `make own-checks`, 89925b3 |
| utilization | 54% at the floorplan | 54.1% at the floorplan (CI), 59.1% routed (89925b3) | `make ci`, `make own-checks` |
| outline | about 1.4:1, long side east | 161.892 x 225.720 um die (1.39) | `flow/config.mk`, 5ddd2df |
| placed cells | about 50,000 | 100,739 logic cells routed, without taps, fill and decaps | `make own-checks`, 89925b3, `runs/size_choice.rst` |

The latencies and throughput come from the bench's measurement at the ports.
Every timing figure that touches an SRAM rests on the macros' typical-only view
with its 10% derate, so it is an estimate. The sign-off run inside
`make signoff` ended `SIGNOFF FAIL spc (not signed off): 26 passed; failed:
electrical, record`, because the pending rows of the port buffers and the
`rtl` check's random runs no longer had a fault under them and the recorded
setup slack was the previous pass's. With those rows taken out, the recording
run on the same database ended `SIGNOFF PASS spc: 27 passed`. The
stage-balance script still fails, so the design is not signed off.

## What is closed and what is open

Closed: the specification, the integration notes, the reference model
(`make model`), the full RTL at `SPURS` = 3 and its freeze, the self-checking
bench with eleven runs bit-exact against the model, coverage and mutants, the
four-state reset check on the RTL and the final netlist, the constraints of
both modes, and the flow from synthesis through the ECO stage to GDS with its
floorplan, pin order (`flow/sample_pins.txt`), power grid, scan, cloning,
clock tree with the SRAMs on the register tree, routing and hand-off views.
Every check of `signoff` passes on the ECO's database of 89925b3, and so do
all own checks but stage balance. The placed goal of -45 ps is met at
2329352. The design is flat, so flat timing across a hierarchy has nothing to
judge.

Open, each with its row in `signoff/pending`:

- Stage `entry` uses 508.8 ps of the 533.4 ps floor on the routed design. It
  holds only the select of the slot's coupling, and the determinant's work
  fills about 1.2 of the two stages that the frozen gain latency gives it.
  Moving the select into the determinant stage made that stage miss setup at
  placement (`runs/placed_goal.rst`).

Also open:

- The commits after 89925b3 (the D trees of cloned registers, the
  reciprocal's carry row and the `+test=reciprocal` run) have been placed,
  benched and drawn for mutants, but not routed or signed off.
- The placed goal is met by one placement of the final netlist. Earlier
  netlists moved their worst slack by up to 40 ps between placements.
- The placed count is about twice the plan's estimate of 50,000, and no value
  of `SPURS` comes near it (`runs/size_choice.rst`).

The design is not signed off.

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
4a0080f, against 28.8 minutes at 7f58f7d, when CI still ran `make place`. The
minutes of each step, from the flow's logs of those two runs, are below. The
sign-off of the RTL ends during synthesis in both, so it adds nothing to the
total. Global placement is the largest share. Across eight earlier runs of
`.ci/run` it took 14.3 to 18.8 minutes, so a run may still go past the 20
minutes aimed at.

| Step | 7f58f7d, `make place` | 4a0080f, `make gp` |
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

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with the slang front end,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. Only `SIGNOFF PASS`
from `signoff run signoff/spc.toml` counts as signed off.
