Placed timing with the seed and the result selected by a carry
==============================================================

The placement of 0cf9566 (``early_decode.rst``) missed setup at SS by
69.5 ps in the reciprocal's seed stage, where the 197-entry seed table waited
for the full 31-bit carry-propagate add of the determinant::

    468.3  _091784_/Y (XNOR2x2_ASAP7_75t_SL)       determinant bit resolved
    886.3  u_tracker.u_solve.u_reciprocal.seed_1[11]$_DFF_P__clone1/D
    -69.5  slack (VIOLATED)

Cause and fix
-------------

Only the top nine bits of the determinant index the table, and they depend
on the low 22 bits through one carry. The seed is now looked up twice, for
the index bits' sum with and without that carry, while the low 22 bits
resolve, and the low carry selects one of the two seeds (d614f5e).

The next two placements moved the worst group into the reciprocal's result
stage, the 47-bit add of the Newton-Raphson step's carry-save rows, whose
top 17 bits load the reciprocal register and its clones::

    step_carry_4[2]$_DFF_P_/QN -> reciprocal[15]$_SDFF_PN0__clone7/D
    768.7  NOR2x1 output, then three wire buffers to the spread clones
    -56.9  slack (VIOLATED)

The result bits are now added for both carries out of the low 30 bits, and
that carry selects one sum (985ede0). Neither change alters the function or
a latency. After each, the bench passed 14 of 14 runs, and coverage and the
mutants passed with the same two survivors. The channelizer change of
ea8ec21 between them only renames registers.

All three placements also carry the repair margins of 642993b (setup 30 ps,
hold 20 ps, slew 20%), which reach the placement through the slew repair of
the resizer step.

Results
-------

Each placement was made with ``make place`` (the first two inside
``make signoff``) in a clean clone at 8 threads. Slack is the flow's, at SS
with ideal clocks and placement parasitics, as in ``early_decode.rst``, and
the worst groups were read from ``make paths``.

===========================  ========  ========  ========  ========  =========
run                          commit    WNS, ps   TNS, ps   hold, ps  area, um2
===========================  ========  ========  ========  ========  =========
lookup index early           0cf9566   -69.5     -2,058    -12.5     20,055
seed selected, margins       14018bd   -14.7     -212.1    -12.9     20,167
lane registers per product   ea8ec21   -56.9     -1,449    -12.7     20,165
result selected              985ede0   -87.9     -2,500    -12.7     20,136
===========================  ========  ========  ========  ========  =========

=====================================  =======  =======  =======
worst slack of the group, ps           14018bd  ea8ec21  985ede0
=====================================  =======  =======  =======
reciprocal result (``reciprocal``)     -14.7    -56.9    -20.4
window sums (``window_sum``)           n/a      -40.2    -83.0
output register (``smp_o_data``)       n/a      -38.1    -4.8
channelizer window (``windowed_*``)    n/a      -36.6    -37.2
core reset into ``switch_take`` clone  n/a      +68.4    -87.9
=====================================  =======  =======  =======

The 14018bd figure is the worst path of its report only, since ``make paths``
was not run on that placement.

The result select gained 36 ps on its own group. The placed goal of -45 ps
(about 5% of the period) was met by the placement of 14018bd and missed by
the two after it, although the three netlists differ only in names and in
the result select. The groups that decide the worst slack are wide
broadcasts whose wires the global placer lays out differently from one
netlist to the next. The single core reset register reaches the 46 clones
of ``switch_take`` on the east strip, and its slack moved by 156 ps between
the last two placements. The window sums' 25 levels moved by 43 ps. The
repair after the clock tree brought both placements that went on to the
tree to a positive setup slack at SS, +28.6 ps (14018bd) and +25.0 ps
(ea8ec21), against its 30 ps margin (``second_pass.rst``).

Open
----

The goal is not met reliably. The core reset's path and the window sums are
the next RTL candidates, since the reset register cannot be given a second
stage without changing the reset's minimum length in the specification.
