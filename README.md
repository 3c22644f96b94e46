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

The picture is the finished layout of the run in `runs/first_signoff.rst`:
the two mirrored macro columns on the west side with their channel, the
history column in the centre, and the M9 supply straps.

The specification is `doc/plan.rst`, the ports, registers and memory map are in
`doc/interface.rst`, and the review findings with the tests that cover them are in
`doc/design_review.rst`. The RTL is frozen at `SPURS` = 3 with a sample latency
of 4 cycles, a gain latency of 18 cycles and a die of 161.892 x 225.720 um
(`doc/plan.rst`, RTL freeze).

## Targets and results

| target | bound | measured | run, commit |
| --- | --- | --- | --- |
| throughput | 2 samples a cycle | 2.000 | bench `+test=workload`, be87a72 |
| input register to output register | at most 4 cycles | 4 | bench `+test=workload`, be87a72 |
| bin dump to synthesizer | at most 23 cycles | 18 | bench `+test=workload`, be87a72 |
| bench against the reference model | every run passes | 10 of 10 on RTL, 20 of 20 gate-level runs | `signoff`, be87a72 |
| coverage of lines and branches | 90% | 98.4% and 97.7% | `signoff --only coverage`, be87a72 |
| mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (101 and 105 proved equivalent by `make formal`) | `signoff`, be87a72 |
| core clock at SS, placed | WNS no worse than -45 ps | -69.5 ps, TNS -2,058 ps | `runs/early_decode.rst`, 0cf9566 |
| setup at SS, routed, extracted | 0 | -26.1 ps on 27 endpoints (estimate, SRAM paths) | `runs/first_signoff.rst`, be87a72 |
| hold at FF, routed, extracted | 0 | -1.5 ps on 3 endpoints (func), -5.2 ps (shift) | `runs/first_signoff.rst`, be87a72 |
| clock-pin slew, port register skew | `signoff` clocks | pass | `runs/first_signoff.rst`, be87a72 |
| signal layers | M1 to M7 | pass, 4 M4 spacing markers at stacked SRAMs | `runs/first_signoff.rst`, be87a72 |
| static IR drop, SRAMs at 3 mW | 2% per rail | 1.57% on VDD, 1.49% on VSS | `runs/first_signoff.rst`, be87a72 |
| power, workload at 1.125 GHz | none | 83.2 mW at TT, 43.2 mW of it in the SRAMs (estimate, typical-only SRAM view) | `runs/first_signoff.rst`, be87a72 |
| DRC and LVS | no class beyond a stock block's | pass, pass | `runs/first_signoff.rst`, be87a72 |
| stage balance | 60% of the period on every datapath stage | pass, lowest 572.3 ps | `make own-checks`, be87a72 |
| fanout with clones | 16 loads through buffers | pass, most 16, 1,936 clones keep scan and reset | `make own-checks`, be87a72 |
| SLVT share | at most 32% | 5.4% | `make own-checks`, be87a72 |
| scan shift, every chain | all shift through | 8 of 8 on the final netlist | `make own-checks`, be87a72 |
| utilization | 54% at the floorplan | 54.5% at the floorplan, 57.9% routed | `runs/first_signoff.rst`, be87a72 |
| outline | about 1.4:1, long side east | 161.892 x 225.720 um die (1.39) | `flow/config.mk`, 5ddd2df |
| placed cells | about 50,000 | 96,987 routed (`signoff` placement, without taps and fill) | `runs/first_signoff.rst`, `runs/size_choice.rst` |

The latencies and throughput come from the bench's measurement at the ports.
Every timing figure that touches an SRAM rests on the macros' typical-only view
with its 10% derate, so it is an estimate. The routed figures are from the
finished database of 0cf9566's placement, before the stacked macros were moved
apart.

## What is closed and what is open

Closed: the specification, the reference model (`make model`), the full RTL at
`SPURS` = 3 and its freeze, the self-checking bench with ten runs bit-exact
against the model, coverage and mutants, the four-state reset check on the RTL
and the final netlist, the constraints of both modes, and the flow from
synthesis to GDS with its floorplan, pin order (`flow/sample_pins.txt`), power
grid, scan, cloning, clock tree with the SRAMs on the register tree, and
routing. The design is flat, so flat timing across a hierarchy has nothing to
judge.

Open, each with its row in `signoff/pending`:

- Routed setup at SS misses by 26.1 ps and hold by up to 5.2 ps, and 107 pins
  are over the slew limit. The scripted ECO stage (`make eco`, `flow/eco.tcl`)
  repairs them but its incremental detailed route did not complete, so
  sign-off reads the finished database.
- Four M4 spacing markers at the stacked SRAMs. The macros now stand 0.96 um
  apart, which placed and routed globally without overflow, but that floorplan
  has not been routed in detail.
- The `scan_out` ports of the routed database have no port buffer. The scan
  hook adds one since 534515a, which has not been routed.
- The `rtl` check did not match 10 outputs and many register next states to
  the RTL, with clones and merged registers unpartnered. `equiv` and the
  gate-level runs pass, and the cause is not settled.
- Placed WNS at SS is -69.5 ps against the goal of -45 ps, on the
  reciprocal's seed stage (`runs/early_decode.rst`). Timing repair after the
  tree brought setup to -0.1 ps.
- The placed count is about twice the plan's estimate of 50,000, and no value
  of `SPURS` comes near it (`runs/size_choice.rst`).
- `make signoff` has not yet run from a clean checkout. Its stages ran one at
  a time in one checkout.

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
supply. A run of `.ci/run` from a clean clone with an empty HOME took 33 minutes
at 534515a, over the 20 minutes aimed at, because global placement of some
97,000 cells takes 16 of them.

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
