Third pass: make signoff with the ECO stage
===========================================

``make signoff`` ran in a clean clone of 89925b3 at 8 threads and took 220
minutes. It was the first pass with the ECO stage inside the target, so
sign-off, the own checks and the hand-off views all read the ECO's database
(``base_eco``). Against the second pass (``second_pass.rst``) the RTL had the
take's own reset, the booth digits in the entry stage and the split window
sums and windowed residual, and the flow had repair without gate cloning and a
port buffer at every ``scan_in``.

Route and ECO
-------------

The finished database read, in the flow's report::

    corner slow setup WNS   -10.0 TNS     -10.0  hold WNS    31.1 TNS       0.0 ps
    corner fast setup WNS   218.8 TNS       0.0  hold WNS    10.2 TNS       0.0 ps

The ECO resized 34 cells and added 225 hold buffers, destroyed the wires of
all signal nets and routed them again along the kept guides (537 nets changed).
The router ended with no violation, and its report read setup +29.0 ps at SS
and hold +10.9 ps at FF.

Sign-off
--------

The run inside ``make signoff`` ended::

    FAIL  electrical   13 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row spc:electrical:port_buffers: remove the row
    FAIL  record       17 of 18 items passed
            fail setup_slack_ns: 0.028976, recorded as 4.4e-05 (within 0.0178)
    SIGNOFF FAIL spc (not signed off): 26 passed; failed: electrical, record

Every check of the design passed. The port buffer of 83bf768 cleared the
electrical row. The ``rtl`` check proved every output, register and macro
input of the final netlist equal to the RTL, so it left no compare point to
random runs, where its differences had come from before. The record failed
only because the recorded setup slack was the second pass's. The rows for ``port_buffers``, ``rtl:random`` and the fanout
script were taken out of ``signoff/pending``, and ``signoff run --record`` on
the same clone and database wrote ``runs/signoff.csv`` and ended::

    SIGNOFF PASS spc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone had no locked limits beside it, so the ``lock`` check had nothing to
compare there. The stage-balance script still fails (below), so the design is
not signed off.

The ``rtl`` check's earlier differences were traced on the second pass's
final netlist. The three history SRAM write-data pins that differed in cycle 0
were exactly the three that a register clone drove, ``history_value[60]``,
``[91]`` and ``[92]`` (``_clone1``), and no pin driven by an original
register differed. The random runs start a clone apart from its original, a
state that no clock edge produces. A second run of the check on that netlist
under signoff 1.6d gave the same three.

Own checks
----------

=================================  ==========================================
check, final SPEF                  result
=================================  ==========================================
stage balance (60%, 533.4 ps)      fail, ``entry`` 508.8 ps, every other stage
                                   passes, the lowest ``gain`` at 581.0 ps
fanout through buffers             pass, at most 16 loads
clones keep scan and reset         1,931 clones, 0 faults
SLVT share                         5.7% of 100,739 logic cells
scan shift, final netlist          8 chains, 1,272 to 1,273 flops on ``clk``
                                   and 92 on ``aclk``
four-state reset, final netlist    control outputs known after both resets
utilization                        59.1% of the core
clk insertion, SS and FF           314.9 to 422.8 ps, 196.1 to 259.8 ps
aclk insertion, SS and FF          373.6 to 389.4 ps, 229.4 to 242.8 ps
=================================  ==========================================

The entry stage holds the select of the slot's coupling. The coupling register
holds for the whole frame, so synthesis forms the booth digits that 403587b
moved into the stage in parallel with its one select bit, and the stage is as
deep as the select. The determinant's work fills about 1.2 of the two stages
that the frozen gain latency gives it. Moving the select into the determinant
stage made that stage miss setup at placement (``placed_goal.rst``), so the
miss stays in ``signoff/pending``. Repair without gate cloning (0f27d22)
cleared the fanout miss of the second pass.

Before and after
----------------

=============================  ==========  ==========
figure                         ea8ec21     89925b3
=============================  ==========  ==========
placed setup WNS at SS, ps     -56.9       -57.8
setup after the tree, ps       +25.0       +26.2
global route setup, ps         +17.5       +7.1
routed setup, flow report, ps  n/a         -10.0
signed-off setup at SS, ps     +0.04       +29.0
signed-off hold at FF, ps      +14.0       +10.9
port register skew, ps         31.3        16.2
clock pin slew, ps             44.1        54.9
IR drop VDD and VSS, %         1.56        1.54 and 1.23
power, mW (estimate)           83.6        83.7
synthesized cells              94,278      93,311
stage ``entry``, ps            524.9       508.8
most loads on a register       17          16
=============================  ==========  ==========

The setup figures that touch an SRAM rest on its typical-only view and are
estimates. The worst signed-off setup path ends at a context SRAM's write
data.

Open
----

The commits after 89925b3 (the D trees of cloned registers, the reciprocal's
carry row and the new bench run) were placed, benched and drawn for mutants,
but not routed, so this pass does not sign them off. The global-route setup
margin fell from +17.5 to +7.1 ps, which the ECO then made up. Repair without
gate cloning is a likely cause, and it was not measured apart.
