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

The picture is the finished layout of `make signoff` at 53ab6cf after its ECO
stage (`runs/sixth_pass.rst`), which release 1.0.1 hands off unchanged. It
shows the two mirrored macro columns on the west side with their channel, the
history column in the centre, and the M9 supply straps.

The specification is `doc/plan.rst`, the ports, registers and memory map are in
`doc/interface.rst`, the integration notes for the chip are in
`doc/integration.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`. The RTL is frozen at `SPURS` = 3 with a sample
latency of 4 cycles, a gain latency of 18 cycles and a die of
161.892 x 225.720 um (`doc/plan.rst`, RTL freeze).

## Targets and results

Unless the row says otherwise, the figures come from one run of
`make signoff` at 8 threads, from a clean clone of 0ee372f with an empty build
folder (`runs/release_1_0_1.rst`). It signs off the database of its ECO stage,
and the sign-off of that database is recorded in `runs/signoff.csv`. The run
of 53ab6cf (`runs/sixth_pass.rst`) gave the same figures.

| target | bound | measured | run, commit |
| --- | --- | --- | --- |
| throughput | 2 samples a cycle | 2.000 | bench `+test=workload`, 0ee372f |
| input register to output register | at most 4 cycles | 4 | bench `+test=workload`, 0ee372f |
| bin dump to synthesizer | 18 cycles, bound 23 | 18 | bench `+test=workload`, 0ee372f |
| bench against the reference model | every run passes | 15 of 15 bench items on RTL, 22 of 22 gate-level runs | `signoff`, 0ee372f |
| coverage of lines and branches | 90% | 99.51% and 99.45% | `signoff`, 0ee372f |
| mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (102 and 106 proved equivalent by `make formal`) | `signoff`, 0ee372f |
| core clock at SS, placed | WNS no worse than -45 ps | -43.9 ps | `make signoff`, 0ee372f |
| setup at SS, routed, extracted | 0 | +26.7 ps (estimate, context SRAM) | `signoff`, 0ee372f |
| hold at FF, routed, extracted | 0 | +14.5 ps in `func`, +13.3 ps in `shift` | `signoff`, 0ee372f |
| slew, capacitance | Liberty limits | pass, worst slew 252.6 ps against 320 ps, worst load 16.6 fF against 23.0 fF at SS | `signoff`, 0ee372f |
| clock-pin slew, port register skew | `signoff` clocks | pass, 37.3 ps and 22.2 ps | `signoff`, 0ee372f |
| signal layers | M1 to M7 | pass, no router marker | `signoff`, 0ee372f |
| static IR drop, SRAMs at 3 mW | 2% per rail | 1.34% VDD, 1.26% VSS at TT, 1.48% and 1.50% at SS | `signoff`, 0ee372f; at SS `signoff` with `[power]` `corner = "SS"` on the build of 53ab6cf |
| power, workload at 1.125 GHz | none | 83.8 mW at TT (estimate, typical-only SRAM view) | `signoff`, 0ee372f |
| DRC and LVS | no class beyond a stock block's | pass, pass | `signoff`, 0ee372f |
| hand-off views | equal to the run's | LEF and Liberty at SS and FF in `views/`; `rebuilt` passes | `signoff`, 0ee372f |
| stage balance | 60% of the period on every datapath stage | pass, lowest `determinant` 552.0 ps, `gain` 594.8 ps and `entry` 598.9 ps | `make own-checks`, 0ee372f |
| fanout with clones | 16 loads through buffers | pass, at most 16; 1,981 clones keep scan and reset | `make own-checks`, 0ee372f |
| SLVT share | at most 32% | 6.3% | `make own-checks`, 0ee372f |
| scan shift, every chain | all shift through | 8 of 8 on the final netlist | `make own-checks`, 0ee372f |
| utilization | 54% at the floorplan | 54.1% at the floorplan (CI), 59.9% routed | `make ci`, `make own-checks` |
| outline | about 1.4:1, long side east | 161.892 x 225.720 um die (1.394), 36,542 um2 | `signoff` goals, 0ee372f |
| placed cells | about 95,000 synthesized (corrected from 50,000 placed) | 95,785 synthesized, 102,796 logic cells routed without taps, fill and decaps | `signoff`, `make own-checks`, 0ee372f |

The latencies and throughput come from the bench's measurement at the ports.
Every timing figure that touches an SRAM rests on the macros' typical-only view
with its 10% derate, so it is an estimate. The sign-off inside
`make signoff` ended `SIGNOFF PASS spc: 29 passed; not applicable: frozen,
antenna, levels, faults, record`, `signoff/pending` is empty, and every own
script and `make formal` passed. The run took 198.2 minutes and ended with
exit status 0.

## What is closed and what is open

Closed: the specification, the integration notes, the reference model
(`make model`), the full RTL at `SPURS` = 3 and its freeze, the self-checking
bench with eleven runs bit-exact against the model, coverage and mutants, the
four-state reset check on the RTL and the final netlist, the constraints of
both modes, and the flow from synthesis through the ECO stage to GDS with its
floorplan, pin order (`flow/sample_pins.txt`), power grid, scan, cloning,
clock tree with the SRAMs on the register tree, routing and hand-off views.
On the ECO's database of 0ee372f every check of `signoff` passes and every
own check passes. The design is flat, so flat timing across a hierarchy has
nothing to judge.

Open:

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
- Three tracker registers hold a constant 1 on a tie cell and serve no
  function (`slot_rows[2]`, `lead_sum_i[24]` and `lead_sum_q[24]`,
  `runs/release_1_0_1.rst`). They stay in the 1.0 database, and release
  1.1 keeps them too, since its ECO changes no 1.0 cell.
- The release 1.0 model lets a frame read an AXI write to its context row that
  the RTL holds for two cycles before the row read (DR-17 in
  `doc/design_review.rst`). No 1.0 run writes a row in that window, and the
  release 1.1 model is corrected.

## Release 1.0

Release 1.0 hands off the ECO database of `make signoff` at 53ab6cf
(`runs/sixth_pass.rst`). `signoff run signoff/spc.toml --release` on that
build ended `SIGNOFF PASS spc: 29 passed; not applicable: lock, frozen,
antenna, levels, faults`, and that run's `make handoff` wrote the committed
views byte for byte. A later clean run of 005d958 wrote the timing groups of
`rst_n` in another order, and its `rebuilt` check failed
(`runs/release_1_0_1.rst`), so release 1.0 does not sign off from every clean
clone. Release 1.0.1 replaces it.

## Release 1.0.1

Release 1.0.1 hands off the same database as release 1.0, built by
`make signoff` from a clean clone of 0ee372f (`runs/release_1_0_1.rst`), with
the same recorded figures. Two things changed. The generator of the Liberty
views sorts each pin's timing groups by related pin and timing type, since
the timing model writer's order changed from one checkout to the next, so the
committed views hold the groups of `rst_n` in that order. The flow's final
report no longer prints the stock static drop, which used OpenSTA's default
activity (425 mW) and read 14% where the sign-off reads 1.34%.

The run's sign-off ended `SIGNOFF PASS spc: 29 passed; not applicable:
frozen, antenna, levels, faults, record`, and every own script and
`make formal` passed. `signoff run signoff/spc.toml --release` on the same
build then ended `SIGNOFF PASS spc: 30 passed; not applicable: frozen,
antenna, levels, faults`, with `lock`, `rebuilt` and `record` among the
passed checks. The release is signed off.

## Release 1.1

Release 1.1 adds a pause of each spur's gain update, so that software can hold
one spur's gain while the others track (`CONTROL` bits 12:9 and `ID` version
2, `doc/interface.rst`, and `doc/plan.rst` section Gain update). It goes in
as a functional ECO on the release 1.0 database, so the 1.0 sources stay as
they are and keep rebuilding that database. The RTL, model, bench and
stage-list change is `eco/pause.patch`, which `make pause-design` applies to
a copy in `build/pause/`. Its RTL sign-off (`signoff/spc_pause.toml`: design,
bench with the twelfth run `+test=pause`, coverage, mutants, and five faults
planted in the pause logic) passes in CI. A review of the change added DR-17
to DR-19 to `doc/design_review.rst`, and the model and bench were corrected
for them.

The layout ECO is `flow/eco_pause.tcl` and `flow/eco_pause_route.tcl`
(`make eco-pause`, with `make pause-synth` for the resynthesized netlist that
the equivalence check reads). It adds 45 cells on the release 1.0 database in
fill sites near their loads, moves, resizes and removes no 1.0 cell,
stitches the six new flops into scan chain 3, and then routes the block
again as the 1.0 ECO stage does. A route that kept the unchanged wires still
worked over the whole die, so it saved neither time nor memory
(`runs/pause_eco.rst`). `make signoff` builds release 1.0, signs it off, and
then builds and signs off release 1.1 on that database (`make
signoff-pause`). Its views are in `views/release_1_1/`, and its abstract
equals release 1.0's. `doc/integration.rst` says what changes for the top.

One `make signoff THREADS=8` from a clean clone of ac973f0 built and signed
off both releases in 323.5 minutes and ended with exit status 0
(`runs/pause_eco.rst`). Release 1.0 repeated every recorded figure and
ended `SIGNOFF PASS spc: 29 passed`. The ECO repeated the hand run's figures
at every step, and its sign-off ended `SIGNOFF PASS spc_pause: 31 passed;
not applicable: antenna, levels, record`, with `lock`, `frozen`, `equiv`,
`rebuilt` and the goals among the passed checks. Every own script passed on
both databases, and `make formal` passed. `--record` left
`runs/signoff.csv` unchanged. On the same build, `signoff run
signoff/spc.toml --release` ended `SIGNOFF PASS spc: 30 passed`, and
`signoff run signoff/spc_pause.toml --release` ended `SIGNOFF PASS
spc_pause: 32 passed; not applicable: antenna, levels`, with `record` among
the passed checks, once it was started after the views had been written (a
first start before them failed `rebuilt`). Release 1.1 is signed off. The region of the ECO is drawn in
`runs/pause_region.png` (`make pause-image`).

| target | bound | release 1.0.1 | release 1.1 | run, commit |
| --- | --- | --- | --- | --- |
| cells added, moved, removed, resized | at most 52, 0, 0, 0 | n/a | 45, 0, 0, 0 | `signoff` goals, ac973f0 |
| ports, pins, pin order, outline, placement, clock tree | kept | n/a | 0 changes each | `signoff` frozen, ac973f0 |
| equivalence with its synthesized RTL | every register | 9,233 of 9,233 | 9,239 of 9,239, patched RTL | `signoff` equiv, ac973f0 |
| bench against the reference model | every run passes | 15 of 15 | 16 of 16, with the twelfth run `+test=pause` | `signoff`, ac973f0 |
| setup at SS, routed, extracted | 0 | +26.7 ps (estimate) | +13.4 ps (estimate, context SRAM) | `signoff`, ac973f0 |
| hold at FF, `func` and `shift` | 0 | +14.5 ps, +13.3 ps | +15.4 ps, +11.7 ps | `signoff`, ac973f0 |
| static IR drop, SRAMs at 3 mW | 2% per rail | 1.34% VDD, 1.26% VSS | 1.34% VDD, 1.26% VSS (estimate) | `signoff`, ac973f0 |
| power, workload at TT | none | 83.8 mW | 83.8 mW (estimate) | `signoff`, ac973f0 |
| DRC and LVS | no class beyond a stock block's | pass, pass | pass, pass | `signoff`, ac973f0 |
| router markers, signal layers | 0, M1 to M7 | 0, M1 to M7 | 0, M1 to M7 (43,150 nets rerouted, counted on the hand run of 5dfd5d1) | `make eco-pause`, `signoff`, ac973f0 |
| stage balance | 60% of the period | lowest 552.0 ps | lowest 550.3 ps | `make own-checks`, ac973f0 |
| fanout with clones | 16 loads | pass, 1,981 clones | pass, 1,981 clones | `make own-checks`, ac973f0 |
| SLVT share | at most 32% | 6.3% | 6.3% | `make own-checks`, ac973f0 |
| scan shift, every chain | all shift through | 8 of 8 | 8 of 8, chain 3 at 1,311 flops | `make own-checks`, ac973f0 |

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
the bench, coverage and the mutants. It then runs on the release 1.1 design
(`make pause-design`, `signoff/spc_pause.toml`): its design description, its
bench with the twelfth run `+test=pause`, coverage, mutants, and five faults
planted in the pause logic, each of which must fail the bench.

A run of `.ci/run` from a clean clone with an empty HOME took 20.0 minutes at
the change that landed as 8c3d966, against 28.8 minutes at 7f58f7d, when CI
still ran `make place`. A second run, at 919bd01 and beside a detailed route
of the same machine, took 22.5 minutes, a third, at bf1d580 beside a
placement, 21.9 minutes, and a fourth, at 6427ad5, 21.3 minutes. With the
release 1.1 checks added, a run at a698708 beside a detailed route took 24.9
minutes. The minutes of each step, from the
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
`runs/`. `make pause-design` applies the release 1.1 patch (`eco/pause.patch`)
to a copy of the sources in `build/pause/`, `make pause-model` runs the
patched model's own check, `make pause-synth` synthesizes the patched RTL, and
`make eco-pause` builds the release 1.1 layout ECO on the 1.0 database.
`make signoff` runs `make signoff-pause` after release 1.0, which builds the
ECO, its views, its sign-off and the own checks of release 1.1, and
`make pause-image` draws the ECO's region.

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
