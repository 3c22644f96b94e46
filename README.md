# Houndfish-SPC spur canceller

`spc` is the spur canceller of one band of a frequency-interleaved oscilloscope
acquisition ASIC. It synthesizes a tone for each tracked spur from the band's LO
plan, subtracts the sum from a stream of two 16-bit samples per cycle, measures
the residual at each spur frequency, and updates each spur's complex gain from a
sliding-window least-squares fit over its last 256 bins. It is closed as one flat
ASAP7 hard macro at 1.125 GHz with `SPURS` = 3 tracked spurs, two spur-table,
two context and three bin-history SRAM macros, and an AXI4-Lite register port on
a 562.5 MHz clock.

![placed floorplan](runs/placed_layout.png)

The picture is the placed floorplan of the run in `runs/placed_timing.rst`: the
two mirrored macro columns on the west side with their channel, the history
column in the centre, and the M9 supply straps.

The specification is `doc/plan.rst`, the ports, registers and memory map are in
`doc/interface.rst`, and the review findings with the tests that cover them are in
`doc/design_review.rst`.

## Targets and results

| target | bound | measured | run, commit |
| --- | --- | --- | --- |
| throughput | 2 samples a cycle | 2.000 | bench `+test=workload`, 7af1fdc |
| input register to output register | at most 4 cycles | 4 | bench `+test=workload`, 7af1fdc |
| bin dump to synthesizer | at most 23 cycles | 18 | bench `+test=workload`, 7af1fdc |
| bench against the reference model | every run passes | 10 of 10 runs pass | `signoff --only bench`, 7af1fdc |
| mutants, all and control | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | `make ci` from a clean clone, 3a0ad4f |
| core clock at SS, placed | 889 ps, WNS no worse than -45 ps | WNS -80.7 ps, TNS -2,135 ps | `runs/switch_take.rst`, 7af1fdc |
| hold at FF, placed, ideal clocks | 0 | -13.0 ps (SRAM inputs, left to the tree's hold repair) | `runs/placed_timing.rst`, bed57a7 |
| utilization at the floorplan | 54% | 54.5% | `runs/placed_timing.rst`, bed57a7 |
| outline | about 1.4:1, long side east | 161.892 x 225.720 um die (1.39) | `flow/config.mk`, 5ddd2df |
| placed cells | about 50,000 | 95,235 | `runs/placed_timing.rst`, `runs/size_choice.rst` |
| early sign-off on the placed database | PARTIAL with no failure | PARTIAL, lock, placement, sdc, constrained and exceptions pass | `runs/placed_timing.rst`, bed57a7 |
| routed timing, stage balance, fanout, SLVT, IR drop, DRC, LVS | see `signoff/spc.limits.toml` | not run | no routed database yet |

The latencies and throughput come from the bench's measurement at the ports. The
placed timing is from global placement with placement parasitics and ideal clocks,
so the SRAM paths rest on the macros' typical-only view with its 10% derate and
are estimates.

## What is closed and what is open

Closed: the specification, the reference model (`make model`), the full RTL at
`SPURS` = 3, the self-checking bench with ten runs bit-exact against the model,
the four-state reset check (`tests/sim/reset_x.sh`), the constraints of both
modes, and the flow through placement with its floorplan, pin order
(`flow/sample_pins.txt`), power grid, scan swap, cloning and chain stitching.

Open:

- Placed setup timing at SS misses the -45 ps goal by 36 ps
  (`runs/switch_take.rst`). The worst path now carries the AXI request decode
  into the next armed state across the die. The add-back's phasor index and the
  reciprocal's last step, which `runs/placed_timing.rst` put at -70 and -27 ps,
  have not been reworked.
- The placed count is 95,235 cells against the plan's estimate of 50,000. No
  value of `SPURS` comes near it (`runs/size_choice.rst`).
- Three mutants survive the bench: `memory_request` stuck at 1 in the access unit
  (seen only as a later response, which the interface leaves free), and two that
  the bench's reasoning finds equivalent (`gain_capture` inverted in the plan
  control, `first_pending` stuck at 1 in the tracker). Neither argument is a proof.
- Clock tree, routing, the ECO stage, the routed sign-off, and the project's own
  scripts for stage balance, fanout, SLVT share, skew and scan shift have not run.
  The design is flat, so flat timing across a hierarchy has nothing to judge.

The design is not signed off.

## Testing

The test command, which CI runs through `.ci/run`:

    make ci

It synthesizes and places the design (about 25 minutes on 8 threads), holds the
placed database to the floorplan and scan targets with `scripts/check_floorplan.tcl`,
shows that check failing on a database with planted faults, runs the early
sign-off on the placed database, and runs `signoff` on the lock, the design
description, the bench and the mutants. The flow stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply.

Other targets: `make model` runs the reference model's own check,
`make synth`, `make floorplan`, `make place` and the later stages each start
from the saved database of the stage before, and `make images` draws the
pictures in `runs/`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with the slang front end,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3. Only `SIGNOFF PASS`
from `signoff run signoff/spc.toml` counts as signed off.
