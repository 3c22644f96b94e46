Placed timing at SPURS = 3
==========================

``make place`` ran on the third synthesis (95,571 cells) with the outline
derived from it (161.892 x 225.72 um, 54.5% at the floorplan). Global
placement took 15 minutes and the whole placement 21. ``make
check-floorplan`` passes every target on the result, and ``make
check-floorplan-fails`` sees it miss on the planted faults.

Placed design
-------------

===================================  ==========
cells, without taps and macros       95,235
of which flops (``SDFH``)            8,874
of which clones                      1,866
of which inverters                   7,592
of which buffers                     4,552
SLVT cells                           5,538 (5.8%)
taps and end caps                    5,174
registers cloned                     583
chains                               7 x 1,254 or 1,255 on clk, 92 on aclk
area with taps and macros            20,275 um2 (56.8% of the core)
===================================  ==========

The ABC buffers of synthesis (8,214) were removed by the timing-driven
placer, and repair put 4,552 back, so the placed count is close to the
synthesized one. The estimated routing demand peaks at 71% of the M2 to M7
tracks, in the channel between the two context macros where their 512 data
pins meet (``placed_congestion.png``).

Worst paths
-----------

``make paths`` lists the 4,000 worst endpoints at SS with placement
parasitics and ideal clocks. WNS is -147.5 ps, TNS -16,710 ps, and 303
endpoints fail. Grouped by start and end register (clones counted with their
originals):

======  =========  ======  =============================================  =======================================================
slack   endpoints  levels  start                                          end
======  =========  ======  =============================================  =======================================================
-147.5  121        22      ``u_control.u_plan_control.armed``             ``u_sample_path.g_spur[*].u_lane.cosine0/sine0``
-108.0  124        22      ``u_control.u_plan_control.armed``             ``u_sample_path.g_spur[*].u_lane.cosine1/sine1``
-78.4   177        23      ``u_sample_path.stage_first[1]``               ``u_tracker.u_window.window_sum``
-70.3   61         20      ``u_tracker.u_addback.lookup_item[0]``         ``u_tracker.u_addback.g_phasor[*].new_value/old_value``
-27.5   144        20      ``u_tracker.u_solve.u_reciprocal.step_sum_4``  ``u_tracker.u_solve.u_reciprocal.reciprocal``
-25.2   44         21      ``u_sample_path.smp_o_data``                   ``u_channelizer.u_window.windowed_even/odd``
-4.3    30         22      ``u_sample_path.u_tone_sum1.quotient_carry``   ``u_sample_path.smp_o_data``
======  =========  ======  =============================================  =======================================================

The first two rows are one path. ``armed`` is placed with the plan control at
(27, 92) um, and ``switch_take`` (input valid, sync and ``armed``) selects the
start phase ahead of the quarter-wave lookup in S1 of every lane on the east
strip. The path spends 330 ps on the wire and its buffers before the select
logic starts::

    72.4   72.4 ^ u_control.u_plan_control.armed$_SDFFE_PP0P_/QN
   125.9  233.7 v _091239_/Y (NOR3x1_ASAP7_75t_SL)
   103.3  337.0 v place14397/Y (BUFx3_ASAP7_75t_L)
    58.6  395.5 v place14396/Y (BUFx2_ASAP7_75t_L)
          ...
   971.7          data arrival at g_spur[0].u_lane.cosine0[5]

The third row is ``switch_pulse``. Synthesis merged the control unit's
register with ``u_sample_path.stage_first[1]``, which holds the same value
(``switch_take`` registered), so the tracker's window lanes take the pulse
from a flop on the east strip. The pulse selects the window sum's operand,
and a carry chain of seven ``MAJ`` levels follows in the same stage.

The fourth row is the add-back's table index: ``lookup_item[0]`` is
broadcast through five buffer levels to the phasor lookups before their add.

Rows five to seven are within a stage and under 30 ps.

For the RTL, each of the first three crossings wants its own cycle or a copy
of its register next to its loads: ``armed`` (or ``switch_take``) registered
in the sample path, ``switch_pulse`` kept apart from ``stage_first`` and
registered beside the window lanes, and the window sum's clear or select
applied to a register stage ahead of the carry chain. ``lookup_item`` is a
broadcast inside the add-back and wants either a cloned source per lane in
the RTL or one less level behind it. The flow already clones registers over
16 loads by place, but a clone of a register that sits across the die still
starts there.

Hold is -13.0 ps at FF with ideal clocks, on paths into the SRAM macros,
which the tree and the hold repair after it handle. The placed target of
-45 ps is missed by 102 ps, all of it on the first four rows.

Cell counts per SPURS
---------------------

Each size was synthesized with ``make synth SPURS=N``. ``SPURS`` = 2 and 4
followed the placed run after edits to the tracker's window lanes, so their
RTL is a little newer than that of ``SPURS`` = 3. Only ``SPURS`` = 3 was placed and taken through the tree
(``first_clock_tree.rst``). It came out at 0.996 of its synthesized count
after placement and at 1.112 of its placed count after the tree, hold and
setup repair (105,858 cells), and the other sizes are scaled by the same
factors.

=======  ==============  ======  =======================  ===================
SPURS    synthesized     flops   placed                   after tree and
         cells                                            repair (estimate)
=======  ==============  ======  =======================  ===================
2        76,435          5,718   about 76,100             about 84,600
3        95,571          7,008   95,235 (measured)        105,858 (measured)
4        109,503         8,500   about 109,100            about 121,300
=======  ==============  ======  =======================  ===================

The tree's figure includes 6,333 hold buffers that a better balanced tree
should not need, so it is an upper bound. None of the sizes is near 50,000
placed cells. ``SPURS`` = 2 is the nearest, about 52% over it after
placement.

Early sign-off
--------------

``make early`` (``signoff run signoff/spc.toml --early`` on the placed
database) ends ``SIGNOFF PARTIAL``, with lock, placement (taps of all 95,235
cells), sdc, constrained and exceptions passed in both modes::

    PASS  exceptions   3 of 3 items passed, 84 s
    PASS  constrained  19 of 19 items passed, 84 s
    PASS  sdc          21 of 21 items passed, 84 s
    figures: timed_endpoints=37586 exceptions=2 excepted_endpoints=0

Not run here: the clock tree, routing, and every check that needs them.
