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

The picture is the finished layout of `make signoff` at ea8ec21
(`runs/second_pass.rst`): the two mirrored macro columns on the west side with
their channel, the history column in the centre, and the M9 supply straps.

The specification is `doc/plan.rst`, the ports, registers and memory map are in
`doc/interface.rst`, and the review findings with the tests that cover them are in
`doc/design_review.rst`. The RTL is frozen at `SPURS` = 3 with a sample latency
of 4 cycles, a gain latency of 18 cycles and a die of 161.892 x 225.720 um
(`doc/plan.rst`, RTL freeze).

## Targets and results

Unless the row says otherwise, the figures come from one `make signoff` in a
clean clone of ea8ec21 (`runs/second_pass.rst`), whose sign-off was recorded
in `runs/signoff.csv`.

| target | bound | measured | run, commit |
| --- | --- | --- | --- |
| throughput | 2 samples a cycle | 2.000 | bench `+test=workload`, ea8ec21 |
| input register to output register | at most 4 cycles | 4 | bench `+test=workload`, ea8ec21 |
| bin dump to synthesizer | at most 23 cycles | 18 | bench `+test=workload`, ea8ec21 |
| bench against the reference model | every run passes | every run passes on RTL (14 of 14 bench items), 20 of 20 gate-level runs | `signoff`, ea8ec21 |
| coverage of lines and branches | 90% | 99.5% and 99.4% | `signoff`, ea8ec21 |
| mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (101 and 105 proved equivalent by `make formal`) | `signoff`, ea8ec21 |
| core clock at SS, placed | WNS no worse than -45 ps | -56.9 ps (ea8ec21), -14.7 ps (14018bd), -87.9 ps (985ede0) | `runs/seed_select.rst` |
| setup at SS, routed, extracted | 0 | +0.04 ps (estimate, SRAM paths) | `signoff`, ea8ec21 |
| hold at FF, routed, extracted | 0 | +14.0 ps in both modes | `signoff`, ea8ec21 |
| slew, capacitance | Liberty limits | no miss | `signoff`, ea8ec21 |
| clock-pin slew, port register skew | `signoff` clocks | pass, 44.1 ps and 31.3 ps | `signoff`, ea8ec21 |
| signal layers | M1 to M7 | pass, no router marker | `signoff`, ea8ec21 |
| static IR drop, SRAMs at 3 mW | 2% per rail | 1.56% | `signoff`, ea8ec21 |
| power, workload at 1.125 GHz | none | 83.6 mW at TT, 43.2 mW of it in the SRAMs (estimate, typical-only SRAM view) | `signoff`, ea8ec21 |
| DRC and LVS | no class beyond a stock block's | pass, pass | `signoff`, ea8ec21 |
| stage balance | 60% of the period on every datapath stage | fail, `entry` 524.9 ps against 533.4 ps | `make own-checks`, final SPEF, ea8ec21 |
| fanout with clones | 16 loads through buffers | fail, one register with 17; 1,984 clones keep scan and reset | `make own-checks`, ea8ec21 |
| SLVT share | at most 32% | 5.4% | `make own-checks`, ea8ec21 |
| scan shift, every chain | all shift through | 8 of 8 on the final netlist | `make own-checks`, ea8ec21 |
| utilization | 54% at the floorplan | 54.1% at the floorplan (f633a34, CI), 59.3% routed (ea8ec21) | `make ci`, `make own-checks` |
| outline | about 1.4:1, long side east | 161.892 x 225.720 um die (1.39) | `flow/config.mk`, 5ddd2df |
| placed cells | about 50,000 | 101,773 routed (`signoff` placement, without taps and fill) | `signoff`, ea8ec21, `runs/size_choice.rst` |

The latencies and throughput come from the bench's measurement at the ports.
Every timing figure that touches an SRAM rests on the macros' typical-only view
with its 10% derate, so it is an estimate. The sign-off ended
`SIGNOFF OPEN spc (not signed off): 26 passed; open: rtl, electrical`.

## What is closed and what is open

Closed: the specification, the reference model (`make model`), the full RTL at
`SPURS` = 3 and its freeze, the self-checking bench with ten runs
bit-exact against the model, coverage and mutants, the four-state reset check
on the RTL and the final netlist, the constraints of both modes, and the flow
from synthesis to GDS with its floorplan, pin order (`flow/sample_pins.txt`),
power grid, scan, cloning, clock tree with the SRAMs on the register tree,
routing and hand-off views. Setup, hold, slew, routing, IR drop, DRC and LVS
pass on the routed design. The design is flat, so flat timing across a
hierarchy has nothing to judge.

Open, each with its row in `signoff/pending`:

- `scan_in[4]` and `scan_in[5]` reach their gates with no port buffer. The
  scan hook places one at every `scan_in` since 83bf768, which has not been
  routed.
- The `rtl` check's random runs differ from the RTL at two history SRAMs'
  write data in cycle 0 only, before any clock edge, while its proof matched
  every output, register and macro input. The row's reason starts with
  `tool:`, and no own check stands in for it yet.
- Stage `entry` uses 524.9 ps of the 533.4 ps floor, and one register of the
  tracker drives 17 loads. Both are the project's own checks.
- Placed WNS at SS moves between -14.7 and -87.9 ps across placements of equal
  logic, so the -45 ps goal is not met reliably (`runs/seed_select.rst`). The
  repair after the tree reaches positive slack on each.
- The ECO stage (`make eco`) is left out of `make signoff`. It now routes
  the whole block again along the kept guides. On this pass's database it
  ended with no marker, and sign-off's slack check alone read +19.3 ps of
  setup and +17.1 ps of hold on its result; the other checks were not run
  there (`runs/second_pass.rst`).
- The placed count is about twice the plan's estimate of 50,000, and no value
  of `SPURS` comes near it (`runs/size_choice.rst`).
- The reciprocal's result select (985ede0) and the scan input buffers
  (83bf768) came after the run and have been placed but not routed.

The design is not signed off.

## Testing

The test command, which CI runs through `.ci/run`:

    make ci

It synthesizes and places the design (about 25 minutes on 8 threads), holds the
placed database to the floorplan and scan targets with `scripts/check_floorplan.tcl`,
shows that check failing on a database with planted faults, runs the early
sign-off on the placed database, and runs `signoff` on the lock, the design
description, the bench, coverage and the mutants. The flow stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply. A run of `.ci/run` from a clean clone with an empty HOME took 31 minutes
at ea8ec21, over the 20 minutes aimed at, because global placement of some
98,000 cells takes 15 of them.

Other targets: `make model` runs the reference model's own check, and
`make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route`, `make finish` and `make eco` each start from the saved database
of the stage before. `make signoff` rebuilds every stage and runs `signoff`,
the project's own checks (`make own-checks`: stage balance, fanout and clones,
SLVT share, clock figures, scan shift and the four-state reset check on the
final netlist), the equivalence proofs of two mutants (`make formal`) and the
hand-off views (`make handoff`: GDS, LEF, Liberty at SS and FF, netlist, SPEF,
constraints, pin order and scan chains). `make own-checks-fails` shows each own
check failing on planted faults, and `make images` draws the pictures in
`runs/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with the slang front end,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. Only `SIGNOFF PASS`
from `signoff run signoff/spc.toml` counts as signed off.
