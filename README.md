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
stage (`runs/sixth_pass.rst`), the release 1.0 database on which release 1.1
places its ECO.

The specification is `doc/plan.rst`, the ports, registers and memory map are in
`doc/interface.rst`, the integration notes for the chip are in
`doc/integration.rst`, and the review findings with the tests that cover them
are in `doc/design_review.rst`. The RTL is frozen at `SPURS` = 3 with a sample
latency of 4 cycles, a gain latency of 18 cycles and a die of
161.892 x 225.720 um (`doc/plan.rst`, RTL freeze).

## Targets and results

The signed-off release is 1.1. Its figures come from one
`make signoff THREADS=8` from a clean clone of ac973f0 (`runs/pause_eco.rst`),
which built and signed off release 1.0 and then the release 1.1 ECO on that
database. Rows that name 0ee372f keep the figure of release 1.0.1
(`runs/release_1_0_1.rst`), on the database that the ECO starts from.

| target | bound | measured | run, commit |
| --- | --- | --- | --- |
| throughput | 2 samples a cycle | 2.000 | bench `+test=workload`, 0ee372f |
| input register to output register | at most 4 cycles | 4 | bench `+test=workload`, 0ee372f |
| bin dump to synthesizer | 18 cycles, bound 23 | 18 | bench `+test=workload`, 0ee372f |
| bench against the reference model | every run passes | 16 of 16, with the twelfth run `+test=pause` | `signoff`, ac973f0 |
| coverage of lines and branches | 90% | 99.51% and 99.45% | `signoff`, 0ee372f |
| mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (102 and 106 proved equivalent by `make formal`) | `signoff`, 0ee372f |
| equivalence with its synthesized RTL | every register | 9,239 of 9,239, patched RTL | `signoff` equiv, ac973f0 |
| cells added, moved, removed, resized | at most 52, 0, 0, 0 | 45, 0, 0, 0 | `signoff` goals, ac973f0 |
| ports, pins, pin order, outline, placement, clock tree | kept | 0 changes each | `signoff` frozen, ac973f0 |
| core clock at SS, placed | WNS no worse than -45 ps | -43.9 ps | `make signoff`, 0ee372f |
| setup at SS, routed, extracted | 0 | +13.4 ps (estimate, context SRAM) | `signoff`, ac973f0 |
| hold at FF, routed, extracted | 0 | +15.4 ps in `func`, +11.7 ps in `shift` | `signoff`, ac973f0 |
| slew, capacitance | Liberty limits | pass, worst slew 252.6 ps against 320 ps, worst load 16.6 fF against 23.0 fF at SS | `signoff`, 0ee372f |
| clock-pin slew, port register skew | `signoff` clocks | pass, 37.3 ps and 22.2 ps | `signoff`, 0ee372f |
| router markers, signal layers | 0, M1 to M7 | 0, M1 to M7 (43,150 nets rerouted, counted on the hand run of 5dfd5d1) | `make eco-pause`, `signoff`, ac973f0 |
| static IR drop, SRAMs at 3 mW | 2% per rail | 1.34% VDD, 1.26% VSS at TT (estimate), 1.48% and 1.50% at SS | `signoff`, ac973f0; at SS `signoff` with `[power]` `corner = "SS"` on the build of 53ab6cf |
| power, workload at 1.125 GHz | none | 83.8 mW at TT (estimate, typical-only SRAM view) | `signoff`, ac973f0 |
| DRC and LVS | no class beyond a stock block's | pass, pass | `signoff`, ac973f0 |
| hand-off views | equal to the run's | LEF and Liberty at SS and FF in `views/release_1_1/`, `rebuilt` passes | `signoff`, ac973f0 |
| stage balance | 60% of the period on every datapath stage | pass, lowest 550.3 ps | `make own-checks`, ac973f0 |
| fanout with clones | 16 loads through buffers | pass, 1,981 clones | `make own-checks`, ac973f0 |
| SLVT share | at most 32% | 6.3% | `make own-checks`, ac973f0 |
| scan shift, every chain | all shift through | 8 of 8, chain 3 at 1,311 flops | `make own-checks`, ac973f0 |
| utilization | 54% at the floorplan | 54.1% at the floorplan (CI), 59.9% routed | `make ci`, `make own-checks` |
| outline | about 1.4:1, long side east | 161.892 x 225.720 um die (1.394), 36,542 um2 | `signoff` goals, 0ee372f |
| placed cells | about 95,000 synthesized (corrected from 50,000 placed) | 95,785 synthesized, 102,796 logic cells routed without taps, fill and decaps | `signoff`, `make own-checks`, 0ee372f |

The latencies and throughput come from the bench's measurement at the ports.
Every timing figure that touches an SRAM rests on the macros' typical-only view
with its 10% derate, so it is an estimate. The run's sign-offs ended
`SIGNOFF PASS spc: 29 passed` for release 1.0 and `SIGNOFF PASS spc_pause: 31
passed` for release 1.1, `signoff/pending` was empty, every own script passed
on both databases, and `make formal` passed. The run took 323.5 minutes and
ended with exit status 0.

## What is closed and what is open

Closed: the specification, the integration notes, the reference model
(`make model`), the full RTL at `SPURS` = 3 and its freeze, the self-checking
bench with twelve runs bit-exact against the model, coverage and mutants, the
four-state reset check on the RTL and the final netlist, the constraints of
both modes, and the flow from synthesis through the ECO stage to GDS with its
floorplan, pin order (`flow/sample_pins.txt`), power grid, scan, cloning,
clock tree with the SRAMs on the register tree, routing and hand-off views.
On the build of ac973f0 every check of `signoff` and every own check passes
for releases 1.0 and 1.1. The design is flat, so flat timing across a
hierarchy has nothing to judge.

Open:

- Release 1.2, a power recovery on the release 1.1 function, is not signed
  off. From 9492096 the sources hold the release 1.1 function (`ID` version
  2), and `signoff/spc.toml` is the sign-off configuration of release 1.2.
  One `make signoff THREADS=8` from a clean clone of e434cd2 routed it with no
  router marker, and its sign-off read `power_mw=76.788` at TT (estimate),
  under the goal of at most 79.0 mW and 7.0 mW under release 1.1, with setup
  +23.7 ps at SS and hold +16.7 ps. It ended `SIGNOFF FAIL spc: 28 passed;
  failed: clocks, rebuilt`. The clock-pin slew at TT reached 142 ps against
  60 ps at 138 of 9,505 pins, under the smaller leaf buffers of the new tree
  and on the gated branches of the take and frame clones. Both `clocks` items
  stand in `signoff/pending`. `rebuilt` failed because the release 1.2 views
  were not yet committed, and the views of that run are now in
  `views/release_1_2/`. With them and the pending rows, `signoff` at ff656be
  on the same build ended `SIGNOFF OPEN spc: 30 passed; open: clocks`. A new
  tree needs a run from the clock tree stage (`runs/power_recovery.rst`).
- CI took 30.6 minutes at the landing of e434cd2, against the 25 minutes
  aimed at, because global placement of the release 1.2 netlist takes about
  five minutes longer than that of release 1.1 (`runs/ci_timing.rst`).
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
  function (`slot_rows[2]`, `lead_sum_i[24]` and `lead_sum_q[24]`). They are
  in the databases of releases 1.0 and 1.1. The sources of release 1.2 write
  the two lead-row bits as constants, which `make formal` proves for any
  state, and form the determinant's counters after its register, so that
  `slot_rows[2]` no longer exists. No signed-off release has that change yet.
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
| 1.2 | main, in progress | `make signoff` at main | `runs/power_recovery.rst` | not signed off: `make signoff` of e434cd2 ended `SIGNOFF FAIL spc: 28 passed; failed: clocks, rebuilt`, and `SIGNOFF OPEN spc: 30 passed; open: clocks` at ff656be with the views |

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
