Placed timing after the early decodes
=====================================

The placement of ``switch_take.rst`` (7af1fdc) missed setup at SS by 80.7 ps
on one path group, with three more groups between -20 and -41 ps. Two RTL
changes followed, and the design was synthesized and placed again after each,
with the same flow and outline (``make synth floorplan place``, 8 threads).

Cause and fix
-------------

The worst group ran from the AXI request registers through the address decode
and the range compare of a SELECT write (``accept``) into the next armed
state, and from there across the die to the switch take's clones on the east
strip. A request is unchanged from the cycle before it is executed, and no
SELECT is accepted in that cycle, so the decode and the compare are now
registered a cycle ahead in the plan control, against the active range that
the next edge will hold (347f423). The accept is then an AND of registers. In
the same commit the window's capture, retire and accumulate steps, which
selected the operand of every window sum from the frame age (-40.5 ps), are
decoded a cycle ahead too.

The placement of 347f423 moved the worst group into the add-back, where the
lookup item's clones chose between the new and the old partner index in
front of the quarter-wave table::

    -54.8  u_tracker.u_addback.lookup_item[0]$_SDFF_PN0__clone3/QN
           -> u_tracker.u_addback.g_phasor[0].new_value[5]$_DFF_P__clone2/D

The index is now registered in the cycle before each lookup (0cf9566). The
first lookup of a frame takes it from the phase adder, because the phase
register is loaded in that same cycle. The bench found the wrong index at
once when the register was fed from the old phase instead (``pairs``, a
mismatch at edge 8758), and passes with the change.

Before and after
----------------

==============================  ========  ========  ========  =========  ========
run                             commit    WNS, ps   TNS, ps   area, um2  overflow
==============================  ========  ========  ========  =========  ========
take without reset              7af1fdc   -80.7     -2,135    19,964     0.0991
accept and window steps early   347f423   -54.8     -564      20,009     0.0991
lookup index early              0cf9566   -69.5     -2,058    20,055     0.0998
==============================  ========  ========  ========  =========  ========

Hold at FF with ideal clocks was -11.6 ps (347f423) and -12.5 ps (0cf9566),
both into the SRAM inputs.

The worst path of 0cf9566 is the reciprocal's seed stage, which resolves the
determinant from its carry-save rows and looks up the 197-entry seed table in
one cycle. Its figure moved from -27 ps in ``placed_timing.rst`` to -69.5 ps
with placement alone, because the placer now puts the table's index buffers
farther apart::

    468.3  _091784_/Y (XNOR2x2_ASAP7_75t_SL)       determinant bit resolved
    672.9  place9850/Y (BUFx2_ASAP7_75t_L)         index fanned out by three buffers
    886.3  u_tracker.u_solve.u_reciprocal.seed_1[11]$_DFF_P__clone1/D
    -69.5  slack (VIOLATED)

The next group is the output register driving the channelizer's window
(-45.2 ps), whose flop is still the smallest scan flop with a 298 ps output
slew. Both are the kind of path that the timing repair after the clock tree
resizes.

Open
----

The placed goal of -45 ps is missed by 24.5 ps. The seed stage cannot take a
register without adding a cycle to the gain latency, which would move the
add-back's gain change and the segment sums of the specification. It was left
to the repair after the clock tree. The global placer moves paths by some
30 ps from one netlist to the next, so a single placement does not rank the
remaining groups finely.
