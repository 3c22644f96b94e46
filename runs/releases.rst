Releases 1.0 to 1.2
===================

Each release hands off the database of one ``make signoff`` run. The run
records named below hold the tool's own lines, and ``runs/signoff.csv`` holds
the recorded figures of each sign-off configuration.

Release 1.0
-----------

Release 1.0 hands off the ECO database of ``make signoff`` at 53ab6cf
(``sixth_pass.rst``). ``signoff run signoff/spc.toml --release`` on that build
ended ``SIGNOFF PASS spc: 29 passed; not applicable: lock, frozen, antenna,
levels, faults``, and that run's ``make handoff`` wrote the committed views
byte for byte. A later clean run of 005d958 wrote the timing groups of
``rst_n`` in another order, and its ``rebuilt`` check failed
(``release_1_0_1.rst``). Release 1.0 therefore does not sign off from every
clean clone, and release 1.0.1 replaces it.

Until release 1.2 the layout picture of the README, ``routed_layout.png``,
was the finished layout of that run after its ECO stage, which release 1.0.1
hands off unchanged. It shows the two mirrored macro columns on the west side with
their channel, the history column in the centre, and the M9 supply straps.

Release 1.0.1
-------------

Release 1.0.1 hands off the same database as release 1.0, built by
``make signoff`` from a clean clone of 0ee372f (``release_1_0_1.rst``), with
the same recorded figures. Two things changed. The generator of the Liberty
views sorts each pin's timing groups by related pin and timing type, because
the timing model writer's order changed from one checkout to the next. The
committed views hold the groups of ``rst_n`` in that order. The flow's final
report no longer prints the stock static drop, which used OpenSTA's default
activity (425 mW) and read 14% where the sign-off reads 1.34%.

The run's sign-off ended ``SIGNOFF PASS spc: 29 passed; not applicable:
frozen, antenna, levels, faults, record``, and every own script and
``make formal`` passed. ``signoff run signoff/spc.toml --release`` on the same
build then ended ``SIGNOFF PASS spc: 30 passed; not applicable: frozen,
antenna, levels, faults``, with ``lock``, ``rebuilt`` and ``record`` among the
passed checks. The release is signed off.

Unless the row says otherwise, the figures below come from that one run of
``make signoff`` at 8 threads, from a clean clone of 0ee372f with an empty
build folder. It signs off the database of its ECO stage. The run of 53ab6cf
(``sixth_pass.rst``) gave the same figures.

==================================  ===========================  ================================================  =======================================
target                              bound                        measured                                          run, commit
==================================  ===========================  ================================================  =======================================
throughput                          2 samples a cycle            2.000                                             bench ``+test=workload``, 0ee372f
input register to output register   at most 4 cycles             4                                                 bench ``+test=workload``, 0ee372f
bin dump to synthesizer             18 cycles, bound 23          18                                                bench ``+test=workload``, 0ee372f
bench against the reference model   every run passes             15 of 15 bench items on RTL, 22 of 22 gate-level  ``signoff``, 0ee372f
                                                                 runs
coverage of lines and branches      90%                          99.51% and 99.45%                                 ``signoff``, 0ee372f
mutants, all and control            26 of 30, 14 of 20           30 of 30, 18 of 20 (102 and 106 proved            ``signoff``, 0ee372f
                                                                 equivalent by ``make formal``)
core clock at SS, placed            WNS no worse than -45 ps     -43.9 ps                                          ``make signoff``, 0ee372f
setup at SS, routed, extracted      0                            +26.7 ps (estimate, context SRAM)                 ``signoff``, 0ee372f
hold at FF, routed, extracted       0                            +14.5 ps in ``func``, +13.3 ps in ``shift``       ``signoff``, 0ee372f
slew, capacitance                   Liberty limits               pass, worst slew 252.6 ps against 320 ps, worst   ``signoff``, 0ee372f
                                                                 load 16.6 fF against 23.0 fF at SS
clock-pin slew, port register skew  ``signoff`` clocks           pass, 37.3 ps and 22.2 ps                         ``signoff``, 0ee372f
signal layers                       M1 to M7                     pass, no router marker                            ``signoff``, 0ee372f
static IR drop, SRAMs at 3 mW       2% per rail                  1.34% VDD, 1.26% VSS at TT, 1.48% and 1.50% at    ``signoff``, 0ee372f, at SS ``signoff``
                                                                 SS                                                with ``[power]`` ``corner = "SS"`` on
                                                                                                                   the build of 53ab6cf
power, workload at 1.125 GHz        none                         83.8 mW at TT (estimate, typical-only SRAM view)  ``signoff``, 0ee372f
DRC and LVS                         no class beyond a stock      pass, pass                                        ``signoff``, 0ee372f
                                    block's
hand-off views                      equal to the run's           LEF and Liberty at SS and FF in ``views/``,       ``signoff``, 0ee372f
                                                                 ``rebuilt`` passes
stage balance                       60% of the period on every   pass, lowest ``determinant`` 552.0 ps, ``gain``   ``make own-checks``, 0ee372f
                                    datapath stage               594.8 ps and ``entry`` 598.9 ps
fanout with clones                  16 loads through buffers     pass, at most 16, and 1,981 clones keep scan and  ``make own-checks``, 0ee372f
                                                                 reset
SLVT share                          at most 32%                  6.3%                                              ``make own-checks``, 0ee372f
scan shift, every chain             all shift through            8 of 8 on the final netlist                       ``make own-checks``, 0ee372f
utilization                         54% at the floorplan         54.1% at the floorplan (CI), 59.9% routed         ``make ci``, ``make own-checks``
outline                             about 1.4:1, long side east  161.892 x 225.720 um die (1.394), 36,542 um2      ``signoff`` goals, 0ee372f
placed cells                        about 95,000 synthesized     95,785 synthesized, 102,796 logic cells routed    ``signoff``, ``make own-checks``,
                                    (corrected from 50,000       without taps, fill and decaps                     0ee372f
                                    placed)
==================================  ===========================  ================================================  =======================================

The latencies and throughput come from the bench's measurement at the ports.
Every timing figure that touches an SRAM rests on the macros' typical-only
view with its 10% derate, so it is an estimate. The sign-off inside
``make signoff`` ended ``SIGNOFF PASS spc: 29 passed; not applicable: frozen,
antenna, levels, faults, record``, ``signoff/pending`` was empty, and every
own script and ``make formal`` passed. The run took 198.2 minutes and ended
with exit status 0. On the ECO's database of 0ee372f every check of
``signoff`` passes and every own check passes.

Release 1.1
-----------

Release 1.1 adds a pause of each spur's gain update, so that software can hold
one spur's gain while the others track (``CONTROL`` bits 12:9 and ``ID``
version 2, ``doc/interface.rst``, and ``doc/plan.rst`` section Gain update).
It goes in as a functional ECO on the release 1.0 database, so the 1.0
sources stay as they are and keep rebuilding that database. The RTL, model,
bench and stage-list change is ``eco/pause.patch``, which
``make pause-design`` applies to a copy in ``build/pause/``. Its RTL sign-off
(``signoff/spc_pause.toml``) covers the design, the bench with the twelfth
run ``+test=pause``, coverage, mutants, and five faults planted in the pause
logic, and it passes in CI. A review of the change added DR-17 to DR-19 to
``doc/design_review.rst``, and the model and bench were corrected for them.

The layout ECO is ``flow/eco_pause.tcl`` and ``flow/eco_pause_route.tcl``
(``make eco-pause``, with ``make pause-synth`` for the resynthesized netlist
that the equivalence check reads). It adds 45 cells on the release 1.0
database in fill sites near their loads, moves, resizes and removes no 1.0
cell, and stitches the six new flops into scan chain 3. It then routes the
block again as the 1.0 ECO stage does. A route that kept the unchanged wires
still worked over the whole die, so it saved neither time nor memory
(``pause_eco.rst``). Its views are in ``views/release_1_1/``, and its
abstract equals release 1.0's. ``doc/integration.rst`` says what changes for
the top.

At ac973f0 and dddbe23 the Makefile builds release 1.1 as follows.
``make signoff`` builds release 1.0, signs it off, and then runs
``make signoff-pause``, which builds the ECO, its views, its sign-off and the
own checks of release 1.1 on that database. ``make pause-model`` runs the
patched model's own check, ``make pause-synth`` synthesizes the patched RTL,
and ``make eco-pause`` builds the layout ECO on the 1.0 database. At
dddbe23, ``make pause-image`` draws the ECO's region (``pause_region.png``)
from the two final DEF files. In CI, ``make ci`` applies the patch and runs
``signoff/spc_pause.toml`` on the design description, the bench with
``+test=pause``, coverage, mutants and the five faults, each of which must
fail the bench. From 9492096 the patch is applied to the sources themselves,
and the ECO's scripts, patch and configuration are no longer in main.

One ``make signoff THREADS=8`` from a clean clone of ac973f0 built and signed
off both releases in 323.5 minutes and ended with exit status 0
(``pause_eco.rst``). Release 1.0 repeated every recorded figure and ended
``SIGNOFF PASS spc: 29 passed``. The ECO repeated the hand run's figures at
every step. Its sign-off ended ``SIGNOFF PASS spc_pause: 31 passed; not
applicable: antenna, levels, record``, with ``lock``, ``frozen``, ``equiv``,
``rebuilt`` and the goals among the passed checks. Every own script passed on
both databases, and ``make formal`` passed. ``--record`` left
``runs/signoff.csv`` unchanged.

On the same build, ``signoff run signoff/spc.toml --release`` ended
``SIGNOFF PASS spc: 30 passed``. ``signoff run signoff/spc_pause.toml
--release`` ended ``SIGNOFF PASS spc_pause: 32 passed; not applicable:
antenna, levels``, with ``record`` among the passed checks, once it was
started after the views had been written. A first start before them failed
``rebuilt``. Release 1.1 is signed off by dddbe23 on the build of ac973f0.

======================================================  ===================  ====================  ===================================  ========================================
target                                                  bound                release 1.0.1         release 1.1                          run, commit
======================================================  ===================  ====================  ===================================  ========================================
cells added, moved, removed, resized                    at most 52, 0, 0, 0  n/a                   45, 0, 0, 0                          ``signoff`` goals, ac973f0
ports, pins, pin order, outline, placement, clock tree  kept                 n/a                   0 changes each                       ``signoff`` frozen, ac973f0
equivalence with its synthesized RTL                    every register       9,233 of 9,233        9,239 of 9,239, patched RTL          ``signoff`` equiv, ac973f0
bench against the reference model                       every run passes     15 of 15              16 of 16, with the twelfth run       ``signoff``, ac973f0
                                                                                                   ``+test=pause``
setup at SS, routed, extracted                          0                    +26.7 ps (estimate)   +13.4 ps (estimate, context SRAM)    ``signoff``, ac973f0
hold at FF, ``func`` and ``shift``                      0                    +14.5 ps, +13.3 ps    +15.4 ps, +11.7 ps                   ``signoff``, ac973f0
static IR drop, SRAMs at 3 mW                           2% per rail          1.34% VDD, 1.26% VSS  1.34% VDD, 1.26% VSS (estimate)      ``signoff``, ac973f0
power, workload at TT                                   none                 83.8 mW               83.8 mW (estimate)                   ``signoff``, ac973f0
DRC and LVS                                             no class beyond a    pass, pass            pass, pass                           ``signoff``, ac973f0
                                                        stock block's
router markers, signal layers                           0, M1 to M7          0, M1 to M7           0, M1 to M7 (43,150 nets rerouted,   ``make eco-pause``, ``signoff``, ac973f0
                                                                                                   counted on the hand run of 5dfd5d1)
stage balance                                           60% of the period    lowest 552.0 ps       lowest 550.3 ps                      ``make own-checks``, ac973f0
fanout with clones                                      16 loads             pass, 1,981 clones    pass, 1,981 clones                   ``make own-checks``, ac973f0
SLVT share                                              at most 32%          6.3%                  6.3%                                 ``make own-checks``, ac973f0
scan shift, every chain                                 all shift through    8 of 8                8 of 8, chain 3 at 1,311 flops       ``make own-checks``, ac973f0
======================================================  ===================  ====================  ===================================  ========================================

The region of the ECO is drawn in ``pause_region.png`` (``make pause-image``
at dddbe23).

Three tracker registers hold a constant 1 on a tie cell and serve no function
(``slot_rows[2]``, ``lead_sum_i[24]`` and ``lead_sum_q[24]``,
``release_1_0_1.rst``). They stay in the 1.0 database, and release 1.1 keeps
them too, because its ECO changes no 1.0 cell.

Release 1.2
-----------

Release 1.2 keeps the function of release 1.1 and draws 77.0 mW at TT on the
bench's workload, against 83.8 mW. It hands off the ECO database of
``make signoff`` at 1aae5ca (``power_recovery.rst``). That run ended
``SIGNOFF PASS spc: 30 passed; not applicable: frozen, antenna, levels,
record`` with every own script and ``make formal`` passing, and
``signoff run signoff/spc.toml --release`` on its build ended ``SIGNOFF PASS
spc: 31 passed; not applicable: frozen, antenna, levels``. It repeated the
database of the earlier run of df09552, whose own sign-off had ended
``SIGNOFF FAIL spc: 28 passed; failed: clocks, rebuilt`` because the views
and pending list that it compared were still those of the tree of e434cd2.
Its targets table is in the README.
