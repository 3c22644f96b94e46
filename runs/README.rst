Runs
====

Every run is ``SPURS`` = 3 with the flow in ``flow/`` unless the table says
otherwise. Slack is setup at SS (``slow``) and hold at FF (``fast``) from the
flow's constraints (``constraints/flow.sdc``) with ideal clocks and placement
parasitics, 5% derates and the specification's uncertainty. From the clock
tree on, clocks are propagated, and global-route rows use global-route
parasitics. Overflow is the global placer's final density overflow, or global
routing's in a global-route row. In a row at 6_final, slack is the sign-off's
own (``signoff run signoff/spc.toml``, extracted parasitics, setup at SS and
hold at FF in ``func``) and DRC is the count of the router's markers. A
6_0_eco row gives the sign-off's slack check alone on the ECO's database. From
``third_pass`` on, ``make signoff`` signs off the ECO's database, so the
6_0_eco row holds the whole sign-off's slack and the 6_final row the flow's
own report. The 6_0_pause rows are the release 1.1 ECO on the 1.0 database.
Its global-route row has the 1.0 parasitics with estimates for the changed
nets, and its routed row the slack of ``signoff run signoff/spc_pause.toml``,
with hold the worse of both modes. The power_recovery rows are the baseline of
release 1.2 (the release 1.1 function in the sources) and the variants judged
on it, each row below it a change on that baseline, described in
``power_recovery.rst``. The six rows after release_1_2 (e434cd2) are tree
settings built on that run's placement. Area is that of cells, taps and macros as
``report_design_area`` gives it.

=========================  ==============  ========  ==========  =======  ========  =====  ===========
run                        stage reached   WNS, ps   TNS, ps     hold,    overflow  DRC    area, um2
                                                                 ps
=========================  ==============  ========  ==========  =======  ========  =====  ===========
first_synthesis            synthesis       n/a       n/a         n/a      n/a       n/a    18,009
first_placement            3_3 (failed)    n/a       n/a         n/a      0.0998    n/a    19,347
second placement           3_place         -97.1     -8,288      -2,561   < 0.10    n/a    19,745
placed_timing              3_place         -147.5    -16,710     -13.0    0.0991    n/a    20,275
switch_take (3a0ad4f)      3_place         -176.8    -8,464      n/a      0.0989    n/a    19,981
switch_take (7af1fdc)      3_place         -80.7     -2,135      n/a      0.0991    n/a    19,964
first_clock_tree           4_cts           -105.8    -4,079      -51.0    0.0991    n/a    n/a
clock_tree_and_route       4_cts           +0.1      0.0         +9.9     0.0991    n/a    20,574
clock_tree_and_route       5_1_grt         0.0       0.0         +10.0    0         4 *    20,591
early_decode (347f423)     3_place         -54.8     -564        -11.6    0.0991    n/a    20,009
early_decode (0cf9566)     3_place         -69.5     -2,058      -12.5    0.0998    n/a    20,055
first_signoff              4_cts           -0.1      0.0         +10.0    0.0998    n/a    n/a
first_signoff              5_1_grt         +0.1      0.0         +10.0    0         n/a    n/a
first_signoff              6_final         -26.1     -301.5      -1.5     0         4      20,689
first_signoff              6_0_eco         n/a       n/a         n/a      n/a       n/a    n/a
macro_gap (bd099d4)        3_place         -64.3     -1,901      -13.1    0.0994    n/a    20,025
macro_gap (bd099d4)        5_1_grt         +0.2      0.0         +10.0    0         n/a    n/a
seed_select (14018bd)      3_place         -14.7     -212.1      -12.9    0.0991    n/a    20,167
second_pass (14018bd)      4_cts           +28.6     0.0         +9.0     0.0991    n/a    n/a
second_pass (14018bd)      5_1_grt         +22.0     0.0         +19.9    0         n/a    n/a
seed_select (ea8ec21)      3_place         -56.9     -1,449      -12.7    0.0990    n/a    20,165
second_pass (ea8ec21)      4_cts           +25.0     0.0         -11.1    0.0990    n/a    n/a
second_pass (ea8ec21)      5_1_grt         +17.5     0.0         +19.3    0         n/a    n/a
second_pass (ea8ec21)      6_final         +0.04     0.0         +14.0    0         0      21,189
second_pass (ea8ec21)      6_0_eco         +19.3     0.0         +17.1    n/a       0      21,214
seed_select (985ede0)      3_place         -87.9     -2,500      -12.7    0.0986    n/a    20,136
placed_goal (131acaf)      3_place         -75.5     -2,215      -12.5    0.0999    n/a    20,129
placed_goal (89925b3)      3_place         -57.8     -1,479      -12.9    0.0993    n/a    20,107
placed_goal (fca5a54)      3_place         -49.1     -1,672      -12.7    0.0993    n/a    20,124
placed_goal (c77e4f5)      3_place         -70.7     -978        -12.5    0.0996    n/a    20,291
placed_goal (2329352)      3_place         -32.0     -640        -12.8    0.0988    n/a    20,218
third_pass (89925b3)       4_cts           +26.2     0.0         +10.3    0.0993    n/a    n/a
third_pass (89925b3)       5_1_grt         +7.1      0.0         +20.0    0         n/a    21,071
third_pass (89925b3)       6_final         -10.0     -10.0       +10.2    0         0      21,071
third_pass (89925b3)       6_0_eco         +29.0     0.0         +10.9    0         0      21,095
fourth_pass (bf01f70)      3_place         -43.9     -291.9      -12.5    0.0987    n/a    20,386
fourth_pass (bf01f70)      4_cts           +27.7     0.0         +10.1    0.0987    n/a    20,716
fourth_pass (bf01f70)      5_1_grt         +30.1     0.0         +20.0    0         n/a    21,350
fourth_pass (bf01f70)      6_final         +5.0      0.0         +5.1     0         0      21,350
fourth_pass (bf01f70)      6_0_eco         +24.8     0.0         +13.3    0         0      21,380
fifth_pass (bf1d580)       3_place         -43.9     -291.9      -12.5    0.0987    n/a    20,386
fifth_pass (bf1d580)       4_cts           +27.7     0.0         +10.1    0.0987    n/a    20,716
fifth_pass (bf1d580)       5_1_grt         +30.1     0.0         +20.0    0         n/a    21,350
fifth_pass (bf1d580)       6_final         +5.0      0.0         +5.1     0         0      21,350
fifth_pass (97e6050)       6_0_eco         +26.7     0.0         +13.3    0         0      21,381
sixth_pass (53ab6cf)       3_place         -43.9     -291.9      -12.5    0.0987    n/a    20,386
sixth_pass (53ab6cf)       4_cts           +27.7     0.0         +10.1    0.0987    n/a    20,716
sixth_pass (53ab6cf)       5_1_grt         +30.1     0.0         +20.0    0         n/a    21,350
sixth_pass (53ab6cf)       6_final         +5.0      0.0         +5.1     0         0      21,350
sixth_pass (53ab6cf)       6_0_eco         +26.7     0.0         +13.3    0         0      21,381
release_1_0_1 (0ee372f)    3_place         -43.9     -291.9      -12.5    0.0987    n/a    20,386
release_1_0_1 (0ee372f)    4_cts           +27.7     0.0         +10.1    0.0987    n/a    20,716
release_1_0_1 (0ee372f)    5_1_grt         +30.1     0.0         +20.0    0         n/a    21,350
release_1_0_1 (0ee372f)    6_final         +5.0      0.0         +5.1     0         0      21,350
release_1_0_1 (0ee372f)    6_0_eco         +26.7     0.0         +13.3    0         0      21,381
pause_eco (5dfd5d1)        6_0_pause grt   +13.1     0.0         +14.5    n/a       n/a    n/a
pause_eco (5dfd5d1)        6_0_pause       +13.4     0.0         +11.7    0         0      21,387
release_1_1 (ac973f0)      6_0_eco         +26.7     0.0         +13.3    0         0      21,381
release_1_1 (ac973f0)      6_0_pause grt   +13.1     0.0         +14.5    n/a       n/a    n/a
release_1_1 (ac973f0)      6_0_pause       +13.4     0.0         +11.7    0         0      21,387
power_recovery (9492096)   3_place         -36.1     -515.6      n/a      < 0.10    n/a    20,445
power_recovery (9492096)   4_cts           +27.3     0.0         +6.1     < 0.10    n/a    20,779
leaves of 24, BUFx12       4_cts           +22.7     0.0         +9.8     < 0.10    n/a    20,668
leaves of 24, BUFx4f       4_cts           +17.4     0.0         -6.7     < 0.10    n/a    20,642
tone digits from gains     3_place         -41.5     -41.5       n/a      < 0.10    n/a    20,646
tone digits and gates      3_place         +23.9     0.0         n/a      < 0.10    n/a    20,627
release_1_2 (5127152)      3_place         -102.1    -1,435.4    n/a      < 0.10    n/a    20,620
release_1_2 (5127152)      4_cts           +26.9     0.0         +14.5    < 0.10    n/a    20,852
release_1_2 (5127152)      5_1_grt         +29.5     0.0         +16.1    0         n/a    21,525
release_1_2 (5127152)      6_final         -12.2     -41.8       +6.1     0         0      21,525
release_1_2 (e434cd2)      6_final         -12.2     -41.8       +6.1     0         0      21,525
release_1_2 (e434cd2)      6_0_eco         +23.7     0.0         +16.7    0         0      21,572
leaves of 16 in 40 um      5_1_grt         +29.7     0.0         +16.1    0         n/a    21,563
BUFx6f leaves of 24        5_1_grt         +28.6     0.0         +20.0    0         n/a    21,537
nets split by span         4_cts           +12.9     0.0         +17.4    < 0.10    n/a    20,866
nets split by span         5_1_grt         +20.1     0.0         +17.1    0         n/a    21,581
split, no dummy loads      4_cts           +14.4     0.0         +13.4    < 0.10    n/a    20,802
split, no dummy loads      5_1_grt (fail)  n/a       n/a         n/a      n/a       n/a    n/a
release_1_2 (df09552)      3_place         -102.1    -1,435.4    n/a      < 0.10    n/a    20,620
release_1_2 (df09552)      4_cts           +12.9     0.0         +17.4    < 0.10    n/a    20,866
release_1_2 (df09552)      5_1_grt         +20.1     0.0         +17.1    0         n/a    21,581
release_1_2 (df09552)      6_final         -21.9     -634.5      +8.1     0         0      21,581
release_1_2 (df09552)      6_0_eco         +26.3     0.0         +16.2    0         0      21,618
release_1_2 (1aae5ca)      3_place         -102.1    -1,435.4    n/a      < 0.10    n/a    20,620
release_1_2 (1aae5ca)      4_cts           +12.9     0.0         +17.4    < 0.10    n/a    20,866
release_1_2 (1aae5ca)      5_1_grt         +20.1     0.0         +17.1    0         n/a    21,581
release_1_2 (1aae5ca)      6_final         -21.9     -634.5      +8.1     0         0      21,581
release_1_2 (1aae5ca)      6_0_eco         +26.3     0.0         +16.2    0         0      21,618
release_1_2 (81f032b)      6_0_eco         +26.3     0.0         +16.2    0         0      21,618
=========================  ==============  ========  ==========  =======  ========  =====  ===========

Records:

- ``first_synthesis.rst``: cell counts of three syntheses, and the outline
  derived from them.
- ``first_placement.rst``: the failed first placement (ORD-2008 in the
  cloning hook), and the pin shapes that routing could not reach.
- ``placed_timing.rst``: the worst paths of the current placement, the cell
  counts per ``SPURS`` and the early sign-off.
- ``first_clock_tree.rst``: the stock tree on that placement, with its skew
  and hold buffers.
- ``clock_tree_and_route.rst``: the SRAMs on the register tree, ``aclk``
  delayed to ``clk``, the global-route layer adjustments and the detailed
  route that stopped with 4 markers at the stacked SRAMs.
- ``early_decode.rst``: the SELECT accept, the window steps and the
  add-back's lookup index registered a cycle ahead, placed after each.
- ``first_signoff.rst``: the first pass of 0cf9566 to GDS and the whole
  sign-off, the ECO that failed, and the gap between stacked macros.
- ``second_pass.rst``: ``make signoff`` from a clean clone of ea8ec21, with
  the repair margins, the routed gap between stacked macros, the channelizer
  registers kept per product and the ECO stage tried on its result.
- ``seed_select.rst``: the reciprocal's seed and result selected by a carry,
  and how far placed timing moves between placements of equal logic.
- ``placed_goal.rst``: the take's own reset, the D trees of cloned registers,
  the carry splits, the reciprocal's carry row and the entry stage, placed
  after each, down to -32.0 ps.
- ``third_pass.rst``: ``make signoff`` with the ECO stage from a clean clone
  of 89925b3, and the register clones behind the ``rtl`` check's random
  differences.
- ``fourth_pass.rst``: the entry stage re-cut, ``make signoff`` of bf01f70,
  the name clash of the D trees' nets, the slew miss of the ECO's repeaters,
  the global-route margin of the third pass, the clock tree's spread and the
  tries at routing only the ECO's nets.
- ``fifth_pass.rst``: the ECO's weak repeaters and their cause, the patches
  that one ECO script lost, and ``make signoff`` ending ``SIGNOFF PASS``.
- ``sixth_pass.rst``: one uninterrupted ``make signoff`` of 53ab6cf from a
  clean clone, ending ``SIGNOFF PASS``, and a third try at routing only the
  ECO's nets.
- ``pause_eco.rst``: the release 1.1 pause as an ECO on the 1.0 database,
  its netlist change, placement in fill, route and first whole sign-off, a
  route with the unchanged wires kept, and ``make signoff`` of ac973f0
  signing off both releases, with ``pause_region.png``.
- ``release_1_0_1.rst``: the clean run whose Liberty views did not repeat,
  the sorted views, the flow's static drop against the sign-off's, the three
  registers without a timed path, and ``make signoff`` of 0ee372f ending
  ``SIGNOFF PASS``.
- ``power_recovery.rst``: the power breakdown of release 1.1, the clock gates,
  the tone digits taken from the gains and the smaller clock tree leaves of
  release 1.2, each with its measured gain, what was dropped, the clock-pin
  slew miss and the split of clock nets that fixed it, and the sign-off of
  release 1.2.
- ``clock_pin_offset.rst``: ``make signoff`` of 81f032b on a new machine, and
  the worst slacks between ``clk`` and ``aclk`` that bound the offset of their
  pins.
- ``releases.rst``: what releases 1.0, 1.0.1, 1.1 and 1.2 hand off, the run and
  sign-off lines of each, and the targets table of release 1.0.1.
- ``ci_timing.rst``: the minutes of ``.ci/run`` at each timed commit, and of
  each step before and after CI stopped at global placement.
- ``size_choice.rst``: why ``SPURS`` stays at 3.
- ``switch_take.rst``: the reset register, the switch take and the window
  steps, placed again after each change.

The second placement used the second synthesis and the first outline (56.5%
at the floorplan). Its hold figure came from the flow's scan multicycles,
which were then counted at the launching clock for hold, so a path from
``scan_en`` to an ``aclk`` flop was checked 2,667 ps late. They are now
counted at the capturing clock (``-end``), and the next worst hold of that
run was -12.8 ps. Its worst setup paths were the same as those in
``placed_timing.rst``, at -97.1 ps on the ``switch_pulse`` path and -59.1 ps
on the ``armed`` path.

The global-route row's DRC count (marked with an asterisk) is the detailed
router's last count before that run was stopped.

Pictures of the current placement, made by ``make images``:

- ``placed_layout.png``: macros (white, with their M4 supply rails), standard
  cell rows (M1) and the M9 supply straps.
- ``placed_congestion.png``: estimated routing demand (RUDY) in 2 um bins
  against the M2 to M7 tracks, blue below half, green at 70%, yellow at 85%
  and red at all of them, with the macro outlines in white.

``routed_layout.png`` is the finished layout of the release 1.2 database,
drawn by ``scripts/placement_maps.tcl`` and ``scripts/layout_images.py`` from
the ECO database of the ``make signoff`` of df09552 (``power_recovery.rst``),
and ``pause_region.png``, the region of the release 1.1 ECO, is described in
``pause_eco.rst``.
