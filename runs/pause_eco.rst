Release 1.1: the pause as an ECO on the 1.0 database
====================================================

Release 1.1 adds a pause of each spur's gain update (``CONTROL`` bits 12:9,
``ID`` version 2). The change reached the layout as a functional ECO on the
release 1.0 database, in a variant of its own (``base_pause``), from a copy of
the ECO database of the sixth pass, which the release 1.0.1 run rebuilt
unchanged. This record covers the netlist change, its placement and global
route. The first detailed route and sign-off of the variant, a try at
routing only the changed nets, and one ``make signoff`` that built and signed
off both releases from a clean clone are described after it.

Netlist change
--------------

The patched RTL was synthesized by the flow (95,188 cells against 95,785 for
1.0, since ABC maps the whole flat netlist afresh). Both netlists were cut at
every register, with registers matched by name, and each register's next
state was compared in a miter with Yosys and ABC (``fraig``, then ``&sat``).
The method reported no difference on a netlist against itself and found a
single planted gate change. Between 1.0 and the patched RTL, 8,353 of 8,364
outputs were proved equal, and exactly these differ:

==========================================  ===============================================
register                                    change
==========================================  ===============================================
``u_control.u_access.control_pause[2:0]``   new, written with byte 1 of ``CONTROL``
``u_tracker.frame_pause[2:0]``              new, taken with ``frame_track``
``u_tracker.u_solve.stage_info[0][5]``      update bit of the slot cleared for a paused spur
``u_control.u_access.response_data[8]``     ``ID`` version bit 8 cleared
``u_control.u_access.response_data[9]``     ``ID`` version bit 9 set, pause of spur 0 read back
``u_control.u_access.response_data[10]``    pause of spur 1 read back
``u_control.u_access.response_data[11]``    pause of spur 2 read back
==========================================  ===============================================

A hand edit of 20 gates and the six flops, on the routed 1.0 netlist, was
proved equal to the patched synthesis in the same way. That count, 26 cells,
is the size of the patch, and the sign-off configuration allows the ECO twice
that.

``flow/eco_pause.tcl`` makes the edit on the database itself. It finds every
input by its register's name and takes it from the register, one of its
clones, or a buffer behind either, whichever lies nearest. It builds its own
decodes of the register access from the state, reset, write and address
registers, since no net of the 1.0 database carries them alone. Inputs that
lie about 100 um away (the frame age, ``frame_active`` and the solve's slot)
pass through a new buffer beside their driver.

==========================  ======================================================
cells added                 count
==========================  ======================================================
scan flops, SDFHx1 LVT      6
logic gates                 31, one of them SLVT after repair
tap buffers                 8
in all                      45
==========================  ======================================================

The new flops take the clock and scan enable of the nearest flop on the
ungated ``clk`` tree (leaves ``clknet_leaf_7_clk_regs`` and
``clknet_leaf_21_clk_regs``), and were stitched into chain 3 ahead of
``control_track`` and ``frame_track``, which made that chain 1,311 flops long.
No tapped or new register of the tracker drives more than 15 loads, so none
was cloned. Each new cell took a run of fill cells in one row as near as
possible to the mean place of the cells it reads and feeds, and only those
fill cells were removed: 54 of them (49 decaps and 5 fillers) between
x = 11 and 77 um and y = 78 and 161 um, each named in the log. The detailed
placer was not run, and no cell of release 1.0 moved, was resized or was
removed.

Timing repair was limited to the new cells and nets by holding every other
cell and net with ``dont_touch``. The 1.0 cells on new nets had to stay free,
or the resizer stopped with RSZ-3006, and pins were not swapped, or it stopped
with ODB-0372. Unchanged nets kept their extracted parasitics, and the 89
changed nets got estimates spliced into the 1.0 SPEF::

    release 1.0, extracted
    corner slow setup WNS    26.7 TNS       0.0  hold WNS    40.1 TNS       0.0 ps
    corner fast setup WNS   218.9 TNS       0.0  hold WNS    14.5 TNS       0.0 ps
    after the global route, 89 changed nets at their global route estimate
    corner slow setup WNS    13.1 TNS       0.0  hold WNS    40.1 TNS       0.0 ps
    corner fast setup WNS   218.9 TNS       0.0  hold WNS    14.5 TNS       0.0 ps

=========================================  =========  =========  ============
figure                                     1.0        edited     global route
=========================================  =========  =========  ============
setup at SS, ps                            +26.7      +11.7      +13.1
hold at FF, ps                             +14.5      +14.5      +14.5
``response_data[10]`` setup at SS, ps      +42.5                 +13.1
cells of release 1.0 moved or resized      0          0          0
=========================================  =========  =========  ============

The worst path now ends at ``response_data[10]``, whose 1.0 logic ahead of the
new OR gate the repair was not allowed to touch. It lies under the flow's
30 ps setup margin, so it is the figure to watch once extracted.

The database written after the global route was checked in a session of its
own: every 1.0 instance stands where it stood, ``check_placement`` passes, and
the netlist written from it equals the patched synthesis at every register
(8,356 of 8,364 outputs proved, 0 undecided). Only ``scan_out[7:0]`` differ,
because the synthesized netlist has no scan. A shift simulation of that
netlist passed all eight chains, chain 3 after 1,311 shifts, and the fanout
script passed.

Route and sign-off
------------------

``flow/eco_pause_route.tcl`` destroys every signal wire and routes the block
again along the updated guides, as the 1.0 ECO stage does. Routing only the
changed nets was tried on this ECO's globally routed database too (see
Routing only the changed nets below), and the router still worked over the
whole block. The route ran at 8 threads beside a run of CI::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:44:55, elapsed time = 00:46:28, memory = 27644.34 (MB), peak = 33014.51 (MB)
    65 fill cells added, 0 placed cells changed
    after the route, extracted
    corner slow setup WNS    13.4 TNS       0.0  hold WNS    40.3 TNS       0.0 ps
    corner fast setup WNS   218.0 TNS       0.0  hold WNS    18.5 TNS       0.0 ps

=========================================  =========  ============  ==========
figure                                     1.0        global route  routed,
                                                                    extracted
=========================================  =========  ============  ==========
setup at SS, ps                            +26.7      +13.1         +13.4
hold at FF, ps                             +14.5      +14.5         +18.5
router markers                             0                        0
cells of release 1.0 moved or resized      0          0             0
=========================================  =========  ============  ==========

The route filled the gaps around the new cells with 65 fill cells of a prefix
of their own, and moved no placed cell.

``make handoff`` on the variant's final database wrote the release 1.1 views
into ``build/handoff_pause/``. The abstract equals ``views/spc.lef`` byte for
byte, and the Liberty views differ from release 1.0's only in figures, such
as the late clock tree path of ``aclk`` (358.07 against 358.31 ps at SS) and
the area. They are committed in ``views/release_1_1/``.

The first whole run of ``signoff run signoff/spc_pause.toml`` on that build
passed every check but one::

    frozen ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes, clock_tree 0 changes
    equiv registers 9239 of 9239 registers' next states proved equal to the synthesised netlist
    goals cells_added 45 (at most 52), cells_moved 0, cells_removed 0, cells_resized 0
    rebuilt views/spc.lef equals build/handoff_pause/spc.lef
    slack setup/func/SS 0.013439 ns (at least 0), u_control.u_axi_slave.request_address[2]$_DFFE_PP_/QN to u_control.u_access.g_context[1].u_sram.u_macro/wd_in[191]
    slack hold/shift/FF 0.011672 ns (at least 0), smp_i_valid to u_sample_path.input_valid$_SDFF_PN0_/D
    ir drop/VDD 1.3366 % (at most 2), 9.36 mV at clkbuf_leaf_185_clk_regs (123.12, 152.55)
    power total 83.82 mW on the run test=workload, mode func, corner TT
    record: runs/signoff.csv has no row for spc_pause: run once with --record, and commit it

=======================================  ====================  ====================
figure (sign-off)                        release 1.0           release 1.1 ECO
=======================================  ====================  ====================
synthesized cells                        95,785                95,188 (patched RTL)
cells added, removed, resized, moved     n/a                   45, 0, 0, 0
nets rerouted                            n/a                   43,150
setup at SS, ps                          +26.7                 +13.4
hold at FF, ``func`` and ``shift``, ps   +14.5, +13.3          +15.4, +11.7
static drop VDD, VSS, %                  1.34, 1.26            1.34, 1.26
power, workload, mW                      83.8                  83.8
lightest stage (``determinant``), ps     552.0                 550.3
SLVT share                               6.3%                  6.3%
=======================================  ====================  ====================

The worst setup path is the same as in release 1.0, from the request address
to a context SRAM's write data, and rests on the SRAMs' typical-only view, so
it is an estimate. Whole routing rerouted 43,150 nets, although 89 changed.

A second whole run on the same build, with ``--record``, wrote the 17
figures of ``spc_pause`` into ``runs/signoff.csv`` and ended::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spc_pause: 30 passed; not applicable: lock, antenna, levels, record

Routing only the changed nets
-----------------------------

The installed ``detailed_route`` takes no list of nets. In the 1.0 ECO, which
resized cells under kept wires, a route with the unchanged wires kept had
over a million markers at 30% of its first pass and reached 36.7 GB
(``runs/sixth_pass.rst``). This ECO resizes nothing, so the try was made
again on its globally routed database, in a scratch session at 4 threads
while the machine ran only a placement. The 89 changed nets had no wire, and
the 102,951 wires of every other net were kept::

    changed 89, wires destroyed 0, wires kept 102951
    [INFO DRT-0184] Done with 475298 vertical wires in 6 frboxes and 319540 horizontal wires in 8 frboxes.
    [INFO DRT-0199]   Number of violations = 984.
    [INFO DRT-0267] cpu time = 01:24:46, elapsed time = 00:21:56, memory = 29473.98 (MB), peak = 30862.67 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 50% with 865 violations.

The router assigned tracks to every net and swept the whole die in each
pass, as when every wire is destroyed. It started from far fewer markers,
984 after the first pass against 24,764, but its first pass took 85 CPU
minutes against 98, and its memory was the same. The try was stopped halfway
through the second pass, before the clean run's route began, since two
routes of this block do not fit in the machine's 47 GB together. Whether the
kept wires would have come out unchanged was therefore not seen. With no
saving in time or memory and no option that limits the router to the changed
nets, the ECO keeps routing the whole block.

=====================================  ===================  =====================
first pass of the route                every wire removed   unchanged wires kept
=====================================  ===================  =====================
threads                                8                    4
markers after the pass                 24,764               984
CPU time                               1 h 38 min           1 h 25 min
peak memory                            30.6 GB              30.9 GB
=====================================  ===================  =====================

One make signoff of both releases
---------------------------------

``make signoff THREADS=8`` ran once in a clean clone of ac973f0, with the
locked limits beside it and an empty build folder. The one target rebuilt
release 1.0 and signed it off as before, then ran ``make signoff-pause``:
the patched RTL's synthesis, the ECO from an empty variant on the database
just built, its route, the release 1.1 views, ``signoff run
signoff/spc_pause.toml --record`` and the own checks with the patched stage
list and the new chain list. The try of the route with kept wires above ran
beside its placement and was stopped before its route. A ``--release`` run
of each configuration ran beside the target, after the sign-off that it
repeats, at 4 and 6 threads.

==================================  ==========  ==================================
step                                minutes     result
==================================  ==========  ==================================
release 1.0 to the finished report  102.1       as in release 1.0.1
release 1.0 ECO stage               69.8        +26.7 ps SS, +13.3 ps FF, 0 markers
views, sign-off of ``spc``          25.7        ``SIGNOFF PASS spc: 29 passed``
own checks, ``make formal``         9.0         all pass
patched RTL synthesized             5.2         95,188 cells
ECO, placement and global route     5.2         45 cells added, 89 nets changed
ECO route, fill, extraction         66.5        0 markers, peak 33.0 GB
final report and GDS                5.8
views, sign-off of ``spc_pause``    28.7        ``SIGNOFF PASS spc_pause: 31 passed``
own checks of release 1.1           5.2         all pass
in all                              323.5       exit status 0
==================================  ==========  ==================================

The ECO repeated the hand run's figures at every step, from its cell count
and changed nets to the extracted slacks, and its views equal the committed
``views/release_1_1/`` byte for byte. Its route took 59 minutes, not 46,
because the ``--release`` run of ``spc`` shared the machine with it.

The two sign-offs inside the target ended::

    SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS spc_pause: 31 passed; not applicable: antenna, levels, record

``lock`` passed in both, and ``--record`` left ``runs/signoff.csv``
unchanged, so every recorded figure of both configurations repeated. In
``spc_pause``, ``frozen`` found 0 changes in ports, pins, pin order, outline,
placement and clock tree, ``equiv`` proved 9,239 of 9,239 registers' next
states equal to the patched RTL's synthesis, and the goals read 45 cells
added and 0 moved, removed or resized. The own checks of release 1.1 gave
the lines of the hand run, now from the run's own files::

    stage_balance: 0 failures, at least 533.4 ps (60% of 889 ps) at SS, extracted (6_final.spef)
    PASS fanout: 0 of 6676 registers over 16 loads through buffers and inverters, most 16
    PASS clones: 1981 clones, 0 faults
    PASS slvt_share: 6.3% of 102841 logic cells (6517 SLVT), at most 32%; 6.2% of all 227453 cells with taps, fillers and decaps
    clock_figures: 0 failures, 9241 sinks of which 7 SRAM clock pins, late arrivals, extracted (6_final.spef, 6_final.spef)
    scan_shift: PASS chain 3: 72 bits out inverted after 1311 shifts
    scan_shift: all 8 chains shift through, netlist build/sim_pause/final.v
    reset_x: PASS, control outputs known in 224 edges after both resets

``signoff run signoff/spc.toml --release`` on the build ended ``SIGNOFF PASS
spc: 30 passed; not applicable: frozen, antenna, levels, faults``. The first
``--release`` run of ``spc_pause`` was started by a watcher that matched the
sign-off's command in the shell of the make recipe, before ``make handoff``
had written the views, so ``rebuilt`` stopped with ``there is no file
build/handoff_pause/spc.lef`` and the run ended ``SIGNOFF FAIL spc_pause``
on that check alone. It was run again once the views were written::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 254 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spc_pause: 32 passed; not applicable: antenna, levels

Release 1.1 is therefore signed off on the build of ac973f0.

The ECO's region, drawn by ``make pause-image`` from the run's two final DEF
files, shows the 45 added cells in red and the 65 fill cells of the route in
orange. Most of them stand in the rows south of the SRAMs, and the rest in
the channels between them, with the SRAMs in grey:

.. image:: pause_region.png

What failed or went unchecked
-----------------------------

The hand run's first sign-off ended ``SIGNOFF FAIL`` on ``record`` alone,
because the configuration had never been run with ``--record``. The first
``--release`` run of ``spc_pause`` on the clean build failed ``rebuilt``
because it started before the views were written, as told above. The ECO
still routes the whole block, and a route with the unchanged wires kept was
stopped before it ended, so whether it would have kept those wires unchanged
was not seen. The three constant registers of release 1.0
(``runs/release_1_0_1.rst``) are still in the database, since an ECO that
removed them would change 1.0 cells.
