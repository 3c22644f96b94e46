Second pass: make signoff from a clean checkout
===============================================

``make signoff`` ran once from a fresh clone of ea8ec21 at 8 threads, with an
empty build folder: synthesis, floorplan, placement, clock tree, global and
detailed routing, the final report and GDS, ``signoff run signoff/spc.toml``
in both modes, the project's own checks and the hand-off views. It took
125 minutes. Against the first pass (``first_signoff.rst``) it carries the
seed select (d614f5e), the repair margins (642993b), the channelizer
registers kept per product (ea8ec21), the 0.96 um gap between stacked macros
(bd099d4) and the port buffers on ``scan_out`` (534515a).

A clean clone of 14018bd, one commit before the channelizer change, had run
the same target as far as global routing before it was stopped to leave the
machine to this one. Its figures stand in the table below.

Repair margins
--------------

The first pass met timing at global route and lost 26 ps of setup, 12 ps of
hold and up to 20% of slew once extracted. The repair now aims past zero by
30 ps of setup, 20 ps of hold and 20% of slew (``flow/config.mk``). The
repair after the clock tree resized 907 cells, and the repair at global
route added 32 slew buffers and 427 hold buffers::

    corner slow setup WNS    17.5 TNS       0.0  hold WNS    40.9 TNS       0.0 ps
    corner fast setup WNS   235.8 TNS       0.0  hold WNS    19.3 TNS       0.0 ps

Detailed routing took 50 minutes with a 32 GB peak and ended with no marker.
The four M4 markers of the first pass, at the lowest read-data pin of each
upper macro in a stack, are gone with the gap.

Sign-off
--------

Setup and hold were met in both modes at every corner, and no pin was over
the slew limit. The failures of the first pass in ``slack``, ``routing`` and
``electrical`` slew all cleared, so their pending rows were removed::

    FAIL  electrical   12 of 19 items passed
            fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[4], scan_in[5]
    FAIL  rtl          6 of 10 items passed
            fail random: 3 differences from the RTL in 64 random runs of 20000 cycles:
            u_control.u_access.g_history[2].u_sram.u_macro/wd_in[27] in cycle 0, ...
    figures: ... setup_slack_ns=4.4e-05 hold_slack_ns=0.013982 ...

The ``scan_in`` ports are wired by the scan hook after the flow buffers its
ports. Six of them were reached through a hold delay cell that the repair
added, and two were not. The hook now places a port buffer at every
``scan_in`` (83bf768), which this pass does not contain.

The ``rtl`` check's proof matched every output, register and macro input of
the final netlist, including the 1,984 clones. Its random runs found three
differences, all in cycle 0, before any clock edge, at the write data of two
history SRAMs, and none in the 20,000 cycles that followed in each of the 64
runs. ``equiv`` proved the final netlist equal to the synthesized one, and
the gate-level bench passed 20 of 20. A start state that no edge can produce
is the likely cause, such as the 50 registers of the RTL that synthesis
removed as constant and that the random runs start at random values. The row
is pending with a reason that starts with ``tool:``.

Before the channelizer change, the same check on the synthesized netlist
reported 732 lane registers as differing. Synthesis had mapped each unpacked
register array as a memory, dropped its constant low bits and named every
remaining register of ``row_carry`` one bit below the bit that it holds, so
the check compared each with its neighbour. An own proof with SBY on one lane
(smtbmc z3 for the accumulators, abc bmc3 for the rows) showed the registers
equal once paired by position. With the registers kept per product, the
check passed on the synthesized netlist, and on the final netlist every
clone found its partner.

Own checks
----------

``make signoff`` stopped after the first own check that failed, so the mutant
proofs did not run, and the own checks read placement estimates. Both were
run again on the same database with the final SPEF, and the target now does
both (83bf768). ``make formal`` passed.

=================================  ==========================================
check                              result
=================================  ==========================================
stage balance (60%, 533.4 ps)      fail, ``entry`` 524.9 ps, every other stage
                                   passes, the next lowest ``update`` 587.7 ps
fanout through buffers             fail, ``numerator_coupling_3[23]`` 17
clones keep scan and reset         1,984 clones, 0 faults
SLVT share                         5.4% of 101,773 logic cells
scan shift, final netlist          8 chains, 1,273 to 1,274 flops on ``clk``
                                   and 92 on ``aclk``
four-state reset, final netlist    control outputs known after both resets
utilization                        59.3% of the core
clk insertion, SS and FF           293.0 to 394.0 ps, 178.5 to 250.9 ps
aclk insertion, SS and FF          366.7 to 372.2 ps, 222.7 to 227.5 ps
=================================  ==========================================

The ``entry`` stage fell under the floor because the repair sized its path up
from 582.7 ps. The cause of the seventeenth load on the fanout miss was not
traced. Both stand in ``signoff/pending`` under the project's own keys.

Before and after
----------------

=============================  ===========  =======  =======
figure                         first pass   14018bd  ea8ec21
=============================  ===========  =======  =======
placed setup WNS at SS, ps     -69.5        -14.7    -56.9
setup after the tree, ps       -0.1         +28.6    +25.0
hold at FF after the tree, ps  +10.0        +9.0     -11.1
global route setup, ps         +0.1         +22.0    +17.5
global route hold at FF, ps    +10.0        +19.9    +19.3
sign-off setup at SS, ps       -26.1        n/a      +0.04
sign-off hold, worst mode, ps  -5.2         n/a      +14.0
routing markers                4            n/a      0
slew misses                    107          n/a      0
cell and macro area, um2       20,689       n/a      21,189
=============================  ===========  =======  =======

ECO stage
---------

The ECO of the first pass moved untouched cells in legalization and then met
their old wires. Cells that the repair leaves alone are now locked while the
new and resized cells are legalized: on the first pass's database 183 cells
moved instead of 97,144. The detailed router still re-routes every net of a
database read from disk, and with the old wires kept it held 38 GB at a fifth
of its first pass, so ``flow/eco.tcl`` now destroys every signal wire after
the repair and routes again along the guides.

It ran with ``make eco`` on this pass's finished database, outside
``make signoff``. With the repair margins it added 16 slew buffers and 231
hold buffers, changed 553 nets, and its detailed route took 52 minutes with
a 35 GB peak and ended with no marker. The flow's own report afterwards
showed one miss::

    after the ECO
    corner slow setup WNS   -43.2 TNS     -43.2  hold WNS    35.7 TNS       0.0 ps
    corner fast setup WNS   207.6 TNS       0.0  hold WNS    17.1 TNS       0.0 ps

That endpoint is ``scan_out[7]``, reached from ``scan_en``, a path that only
the flow's constraints time, since they leave the enable free. Sign-off holds
``scan_en`` constant in both modes. Its slack check alone on the ECO's
database (``signoff run --only slack``) passed all 36 items. Setup rose from
+0.04 to +19.3 ps and hold from +14.0 to +17.1 ps::

    PASS  slack        36 of 36 items passed, 304 s
    figures: period_ns=0.889 setup_slack_ns=0.019325 hold_slack_ns=0.017146

The other checks were not run on the ECO's database, so the stage stays out
of ``make signoff`` for this pass. Taking it in adds about an hour to
``make signoff``.

Unchecked
---------

The reciprocal's result select (985ede0) and the port buffers on ``scan_in``
(83bf768) came after this pass. The first was placed (``seed_select.rst``),
the second passed the floorplan check in CI at f633a34, and neither has been
routed.
