Spur canceller integration notes
================================

``spc`` is the spur canceller of one band of the acquisition ASIC, which
carries four copies of it, one per band. Each copy takes a valid-only stream
of two 16-bit samples per cycle on ``clk`` with no backpressure, subtracts the
tones of its tracked spurs and gives the saturated result four cycles later.
Its spur tables and tracker contexts are written over an AXI4-Lite register
port on ``aclk``, at half the rate. The macro is built with ``SPURS`` = 3 and
is one flat ASAP7 hard macro with seven SRAM macros inside. All four copies
are the same macro.

The sample latency from input register to output register is four cycles, and
a spur's new gain reaches the synthesizer 18 cycles after its bin dump. Both
are frozen with the RTL (Spur canceller specification, section RTL freeze),
so the band combiner can count on them. The arithmetic and the timing of
every event are given in the Spur canceller specification, and the ports,
registers and memory map in the Spur canceller interface.

Outline and placement
---------------------

The macro is a rectangle of 161.892 um by 225.720 um (36,542.3 um2), 1.39
times as tall as it is wide, so its long sides face east and west. The core
is inset by 1.08 um on every side. The floorplan assumes the following
placement in the ASIC:

- The sample pins are on the east edge, which abuts the band's sample router.
- The AXI4-Lite, scan and reset pins and ``aclk`` are on the west edge, below
  the two SRAM columns that take the west edge from 92.88 um upward.
- ``clk`` enters on the north edge, above the boundary between the
  channelizer and the sample path.

Every signal pin is on M4, except ``clk`` on M5.

=============================  =====  =====  ==================================================
pins                           count  edge   place
=============================  =====  =====  ==================================================
``smp_i_*``, ``smp_o_*``       68     east   5.1 to 220.6 um above the south edge, 3.216 um
                                             apart, in the frozen order
``clk``                        1      north  about 140.0 um from the west edge
AXI, ``aclk``, resets, scan    134    west   5.47 to 88.49 um above the south edge, 0.624 um
                                             apart
``VDD``, ``VSS``               2      top    eight M9 straps each, across the whole core height
=============================  =====  =====  ==================================================

The sample pin order is frozen in ``flow/sample_pins.txt``, which is handed
over with the views. It lists the pins from north to south. Input and output
bits of equal weight alternate from ``smp_i_data[31]`` and ``smp_o_data[31]``
down to bit 16, then come ``smp_i_valid``, ``smp_i_sync``, ``smp_o_valid``
and ``smp_o_sync``, and then bits 15 down to 0. The router's pins must face
them in that order. A copy that is flipped north to south presents the pins
in the reverse order of the file. The order on the west edge is set by the pin
script (write address, write data, write response, read address, read data,
then ``aclk``, ``aresetn``, ``rst_n``, ``scan_en``, ``scan_in`` and
``scan_out``, from north to south) and is not part of the frozen order.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the routed
database that ``FINAL_DB`` names, which is the result of the ECO stage.
``make signoff`` runs it right after the ECO stage and before the sign-off.
The abstract and the two Liberty views are also committed in ``views/``. The
sign-off holds those copies equal to the ones that its run has just built,
with Liberty figures allowed to differ by 1% or 0.5 ps, so the committed views
are always those of the database that the run signs off. The generator
sorts the timing groups of each pin by related pin and timing type, because
the timing model writer's own order changes from one checkout to the next.
The copies in ``views/`` now are those of ``make signoff`` at 0ee372f
(release 1.0.1).

=====================  =================  ===================================  ===================================
file                   corner             contains                             leaves out
=====================  =================  ===================================  ===================================
``spc.lef``            none               the outline, the 203 signal pins     antenna figures of the pins, and
                                          on M4 (``clk`` on M5) on their       every inner shape, since M1 to M8
                                          edges and in the frozen order,       are blocked over the whole outline
                                          ``VDD`` and ``VSS`` as eight M9
                                          straps each
``6_final.gds``        none               the full layout as merged by the     the SRAMs' layouts, since the kit's
                                          flow, with every standard cell       SRAM macros have none, so their
                                                                               cells are empty
``spc.v``              none               the structural netlist of the        supply connections
                                          final database, tap, fill and
                                          decap cells included
``spc_slow.lib``       SS, 0.63 V, 100 C  setup and hold of every timed input  scan shift, input slew (the
                                          against its clock pin, clock to      constraints are single values),
                                          output against load, the clock       power, and the paths inside the
                                          tree's insertion delay and the pin   macro
                                          capacitances, in functional mode
``spc_fast.lib``       FF, 0.77 V, 0 C    the same at the fast corner          the same
``6_final.spef``       both               extracted parasitics of every net    the SRAMs' insides
``func.sdc``           both               constraints of functional mode
``shift.sdc``          both               constraints of scan shift
``spc_views.sdc``      both               ``func.sdc`` without its
                                          ``set_driving_cell`` lines, from
                                          which the Liberty views are written
``sample_pins.txt``    none               the frozen sample pin order
``scan_chains.txt``    none               the scan chain list of the same run
=====================  =================  ===================================  ===================================

The abstract blocks M1 to M8 over the whole outline, because M8 carries the
macro's own supply mesh under the M9 pins. M9 is left free outside the
``VDD`` and ``VSS`` straps, so the top can join them from above. Signals are
routed on M1 to M7 only.

The Liberty views are timing models of the routed macro with its extracted
parasitics. The scan ports have no arcs, because ``scan_en`` is held low in
functional mode, and neither have the unused address bits
``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` or the constant response bits
``s_axi_bresp[0]`` and ``s_axi_rresp[0]``. No arc goes straight from an input
to an output. No port arc passes through an SRAM, as a path search on the
routed database of 89925b3 found, so the port figures below do not rest on
the SRAMs' typical-only view. Arcs through the SRAMs would rest on that view
with its 10% derate and would be estimates.

The kit has one set of extraction rules, so one SPEF serves both corners. The
corner conditions are those of the kit's libraries that the views are built
on.

Each Liberty view is written in an OpenROAD session of its own, with only its
corner loaded. With both corners loaded, the fast view takes the slow corner's
clock-to-output, and a slow output arc in a fast view hides hold misses at the
top. The views are written from ``spc_views.sdc``, which keeps the clocks,
derates, loads and port budgets of functional mode but no driving cell. The
timing model would otherwise count the clock port's driving cell into every
arc, which again hides hold at the top, where the real driver is the top's
own. For the same reason the clock source latency is set to zero before the
model is written. Clocks are propagated, so the arcs include the macro's own
clock insertion delay.

The mode constraints source the sign-off command's procedure
``at_mean_arrival`` to set the port budgets, so they are read where that
command is installed. Only functional mode has Liberty views. Scan shift has
no view, and its constraints come as ``shift.sdc``.

Clocks
------

=========  ========  =========  ===================================================
clock      period    frequency  sinks
=========  ========  =========  ===================================================
``clk``    889 ps    1.125 GHz  core, seven SRAM clock pins, scan chains 0 to 6
``aclk``   1,778 ps  562.5 MHz  AXI slave and access state, scan chain 7
=========  ========  =========  ===================================================

Both clocks come from the same PLL, and their rising edges are aligned, so
every other ``clk`` edge is also an ``aclk`` edge. The pair is timed as
synchronous, and every crossing between them relies on that alignment. The
top must deliver the two clocks to the ``clk`` and ``aclk`` pins with their
edges aligned, within the offsets given below. The macro needs no phase
signal, because its ``clk`` logic finds the ``aclk`` phase from a flop that
toggles on ``aclk``. Inside the
macro, buffers at the ``aclk`` port delay the small ``aclk`` tree until its
flops are clocked within 10 ps of the mean arrival of ``clk`` at its flops.
Setup uncertainty is 27 ps and hold uncertainty 8 ps, with 5% on-chip
variation on cells and nets.

The insertion delays of the macro's trees are the late arrivals of the rising
edge at every flop and SRAM clock pin, read with the functional constraints,
which drive each clock pin from a ``BUFx4_ASAP7_75t_L``. They were measured
with ``make own-checks`` on the ECO's database of ``make signoff`` at 53ab6cf
with its extracted parasitics (run record Sixth pass: one make signoff of
53ab6cf):

=========  ===============  ===============
clock      SS               FF
=========  ===============  ===============
``clk``    292.1 to 396.1   182.8 to 242.5
``aclk``   371.8 to 382.2   226.0 to 237.3
=========  ===============  ===============

All figures are in ps. Arrivals at the seven SRAM clock pins rest on the
SRAMs' typical-only view, so where one of them sets an end of a ``clk`` range,
that end is an estimate. At the same run the sign-off read the registers on
port paths within 22.0 ps of their clock's mean arrival and a clock-pin slew
of at most 37.2 ps, and passed both. The Liberty views carry this insertion in their
arcs. The top's registers on paths to and from the macro's ports are balanced
against the mean arrival at the macro's registers, because the port budgets
below are counted from there.

The constraints create both clocks at their own pins with no offset between
them, and the Liberty views carry only each clock's insertion delay, so a
chip-level timing run does not see the paths between the two clocks inside the
macro. These are the SRAM address and write data from the ``aclk`` request
registers, the ``aclk`` phase flop that ``clk`` samples, the response registers
that ``aclk`` samples, and ``rst_n`` into the ``aclk`` ready registers. Any
offset between the two clock pins comes straight out of their slack. When
``aclk`` arrives at its pin later than ``clk`` by d, d comes off the setup slack
of the ``aclk``-to-``clk`` paths and off the hold slack of the ``clk``-to-``aclk``
paths. When it arrives earlier, d comes off the other two. The worst slacks
were read in ``func`` on the ECO database of ``make signoff`` at 81f032b with
its extracted parasitics (run record Clock pin offset):

==============================  ================  ================
check or offset                 SS                FF
==============================  ================  ================
``aclk`` to ``clk``, setup      41.4 (estimate)   350.9 (estimate)
``clk`` to ``aclk``, hold       72.4              34.4
``aclk`` to ``clk``, hold       90.6              23.7 (estimate)
``clk`` to ``aclk``, setup      137.0             254.2
``aclk`` later, allowed         41.4 (estimate)   34.4
``aclk`` earlier, allowed       90.6              23.7 (estimate)
==============================  ================  ================

All figures are in ps. A figure marked as an estimate is set at an SRAM pin and
rests on the SRAMs' typical-only view. The top must therefore deliver ``aclk``
to its pin no more than 34 ps later and no more than 23 ps earlier than ``clk``
to its pin, with every source of difference between the two pins counted,
on-chip variation of the top's trees included. The earlier bound is set by the
hold of a spur table address pin at FF. Without the SRAM pins it would be
38.4 ps, set by the phase flop. In scan shift the hold slacks are no smaller
and the setup slacks exceed 2,800 ps.

Resets
------

Both resets are active low and synchronous, and the macro does not
synchronize them. Each is a timed input, so the top drives it from a register
on its own clock within the budget given below.

=============  ========  ================  ==================================================
reset          clock     minimum length    clears
=============  ========  ================  ==================================================
``rst_n``      ``clk``   2 ``clk`` cycles  sample path, synthesizer, channelizer, tracker,
                                           plan control, control and status registers,
                                           arbiter and the datapath's SRAM accesses
``aresetn``    ``aclk``  1 ``aclk`` cycle  AXI slave, and the request, response and
                                           read-modify-write state of the access unit
=============  ========  ================  ==================================================

``rst_n`` must last two ``clk`` cycles so that an ``aclk`` edge always sees
it. The core enters and leaves reset one edge after the port, through one
register. The input register takes ``rst_n`` straight from the port, so no
pair is accepted while it is low. While it is asserted the sample outputs are
invalid. The slave samples ``rst_n`` at ``aclk`` edges and holds its ready
signals low in every ``aclk`` cycle that begins with ``rst_n`` low, so an
access whose ready rose at the ``aclk`` edge before ``rst_n`` falls is still
accepted at the next ``aclk`` edge, and it is carried out after the release.
An AXI access whose response has not been raised when ``rst_n`` is first seen
low is carried out after the release. An access already answered keeps its
response, and the reset then clears its register effect. The output register
still loads the pair of the edge at which ``rst_n`` is first seen low.
``rst_n`` alone does not reset the AXI slave.

``aresetn`` alone abandons the access in flight, whose SRAM or register write
may still land in the ``clk`` cycle after the ``aclk`` edge that sees the
reset. A plan and range fetch that a ``SELECT`` write had started completes
and arms its switch. The datapath, the control registers and the arbiter carry
on, so the sample stream is not disturbed.

Neither reset clears the SRAM contents, so software writes the spur table and
the context rows after power-up. After both resets the sample port takes a
pair in the first cycle after ``rst_n`` is released, and an AXI access
presented in the first ``aclk`` cycle after a release is accepted at the end of
the second. The full rules are in the Spur canceller specification, section
Clocks and resets.

Port budgets
------------

The budgets are the share of the clock period that belongs to the top, given
as input and output delays. They are counted from the mean arrival of the
clock at the macro's registers, not from the clock pin. The minimum delays are
zero, so the macro's hold margin at its port registers assumes that no input
changes before that arrival. The budgets stand in ``signoff/spc.limits.toml``
and the sign-off holds the constraints to them.

=================================  ========  ============  =====================  ========
ports, functional mode             clock     budget, ps    driver assumed         load, fF
=================================  ========  ============  =====================  ========
``smp_i_*``                        ``clk``   356 input     ``BUFx2_ASAP7_75t_L``
``smp_o_*``                        ``clk``   356 output                           4
``rst_n``                          ``clk``   445 input     ``BUFx4_ASAP7_75t_L``
``aresetn``, AXI inputs            ``aclk``  890 input     ``BUFx4_ASAP7_75t_L``
AXI outputs                        ``aclk``  890 output                           10
``scan_en``, ``scan_in[6:0]``      ``clk``   890 input     ``BUFx4_ASAP7_75t_L``
``scan_in[7]``                     ``aclk``  890 input     ``BUFx4_ASAP7_75t_L``
``scan_out[6:0]``                  ``clk``   890 output                           10
``scan_out[7]``                    ``aclk``  890 output                           10
``clk``, ``aclk``                                          ``BUFx4_ASAP7_75t_L``
=================================  ========  ============  =====================  ========

The sample budget is short because the router abuts the east edge. The
``rst_n`` budget is half the core period. In functional mode ``scan_en`` is
held low, so the scan outputs are constant and the scan inputs reach no flop. In
scan shift every port has 890 ps of input or output delay against its own
clock at 4,000 ps, with ``BUFx4_ASAP7_75t_L`` at every input and 10 fF at
every output. There the sample ports, ``rst_n``, ``scan_en`` and chains 0 to
6 are on ``clk``, and the AXI ports, ``aresetn`` and chain 7 on ``aclk``.

Port timing of the views
------------------------

The table gives the port figures of the two Liberty views of 53ab6cf (run
record Sixth pass: one make signoff of 53ab6cf). It is
generated by ``scripts/port_timing_table.py views/spc_slow.lib views/spc_fast.lib``, and is
generated again whenever the views are replaced. Setup and hold are counted
at the macro's clock pin and include its clock insertion delay. Each is the
largest of the group over its ports and both edges. A negative setup means
that the data may arrive after the edge at the pin. The clock-to-output figures run
from the smallest to the largest of the group, with the load of the port
budget interpolated in the view's table. All figures are in ps.

=======================  =====  ======================  ==============  ==============
ports                    clock  figure                  SS              FF
=======================  =====  ======================  ==============  ==============
``smp_i_*``              clk    setup                   92.9            28.7
``smp_i_*``              clk    hold                    226.3           147.1
``smp_o_*``              clk    clock to output, 4 fF   410.3 to 519.2  245.4 to 304.0
``rst_n``                clk    setup                   -3.1            -22.9
``rst_n``                clk    hold                    167.1           117.8
``rst_n``                aclk   setup                   -53.8           -54.2
``rst_n``                aclk   hold                    97.2            85.1
``aresetn``, AXI inputs  aclk   setup                   153.6           43.9
``aresetn``, AXI inputs  aclk   hold                    251.4           163.8
AXI outputs              aclk   clock to output, 10 fF  484.0 to 556.1  288.3 to 323.5
=======================  =====  ======================  ==============  ==============

No arc of this table passes through an SRAM, so none of its figures rests on
the SRAMs' typical-only view. ``rst_n`` has arcs against both clocks, because
the AXI ready signals take it straight from the port.

Register port
-------------

The register port is an AXI4-Lite slave with 16-bit byte addresses and 32-bit
data. It handles one access at a time, and its responses have no fixed
latency. Each copy therefore takes a 64 KiB window in the chip's address map.
The ``ID`` register reads the same value in every copy (0x53500103 in release
1.0 and 0x53500203 in release 1.1, at ``SPURS`` = 3), so the four copies are
told apart by their windows alone.

=================  ============================  ======
byte address       contents                      access
=================  ============================  ======
0x0000 to 0x0017   control and status            R/W
0x4000 to 0x5FFF   spur table, 256 plans         R/W
0x8000 to 0x8FFF   context table, 64 rows        R/W
0xC000 to 0xCBFF   bin history of spurs 0 to 2   R
=================  ============================  ======

Every other address completes with ``SLVERR``. The registers and the table
layouts are in the Spur canceller interface, section Memory map and the
sections after it.

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on M9, 1.6 um wide, that run
across the whole core height. Each net has eight, 21.6 um apart, and a
``VDD`` strap stands 1.6 um beside each ``VSS`` strap. The grid under them
has M1 and M2 rails, M5 and M6 straps, narrow M7 straps under the M9 straps
and an M8 and M9 mesh. The SRAMs' M4 supply pins are joined from M5.

Signals are routed on M1 to M7. M8 and M9 carry power only, and over the
macro they are reserved for its supply, so the top routes no signal across
it. The abstract blocks M1 to M8 over the outline and leaves M9 to the supply
pins.

The static drop is limited to 2% of the supply on each rail, with each SRAM
taken as 3 mW. The macro's own drop, from its M9 pins to its cells, is part of
that limit. In the chip the drop of the top's grid down to the macro's pins
adds to the macro's own, so the limit is shared out between the levels. The
sign-off of 0ee372f read 1.34% on ``VDD`` and 1.26% on ``VSS`` inside the
macro at TT, with the workload's activity. The same sign-off at SS read 1.48%
and 1.50% (run record Release 1.0.1). The power behind those figures includes
the SRAMs at their typical-only view, so they are estimates. If the chip is
held to 2% per rail, the top's grid may therefore drop at most about 0.5% at
the macro's pins. The flow's own final report prints no drop, since its
default activity gave about five times the workload's power.

Test
----

Every flip-flop is a scan flip-flop. There are eight chains. Chains 0 to 6
are on ``clk`` and chain 7 on ``aclk``, so no chain mixes clocks. The chains
are stitched by location after global placement, so their order changes with
every run, and the chain list must come from the same run as the netlist.
``scan_chains.txt`` has one line for each flop, with the chain number and the
instance name, in shift order from ``scan_in`` to ``scan_out``. At 53ab6cf the
``clk`` chains held 1,305 to 1,306 flops each and chain 7 held 92.

``scan_en`` high selects scan shift, which is timed at 250 MHz with both
clocks at 4,000 ps and their edges aligned. ``scan_en`` also drives the test
enable of every clock gate, which holds the gates open while shifting. In
functional mode the top must hold ``scan_en`` low. Each ``scan_in`` and each
``scan_out`` passes a port buffer and an AND gate on ``scan_en``, so
``scan_out`` is low whenever ``scan_en`` is low. The kit's scan flop has only an inverted output, so every flop of a chain
inverts the bit that it passes on. Only the functional and scan shift modes
are constrained. A shift simulation on the final netlist of 53ab6cf passed all
eight chains.

Measured figures
----------------

Unless a row says otherwise, the figures come from ``make signoff`` of
53ab6cf, which signs off the database of its ECO stage (run record Sixth
pass: one make signoff of 53ab6cf). Every timing figure
that touches an SRAM rests on the SRAMs' typical-only view with a 10% derate, so it is an
estimate.

=======================================  ==========================================  ======================
figure                                   value                                       made by
=======================================  ==========================================  ======================
setup at SS, routed and extracted        +26.7 ps (estimate, context SRAM)           ``signoff``
hold at FF, both modes                   +13.3 ps                                    ``signoff``
port registers from the mean arrival     22.2 ps                                     ``signoff``
clock-pin slew                           37.3 ps                                     ``signoff``
signal slew at SS                        pass, worst 252.6 ps against 320 ps         ``signoff``
static drop                              1.34% VDD, 1.26% VSS (estimate)             ``signoff``
power, workload at TT                    83.8 mW (estimate)                          ``signoff``
DRC and LVS                              pass                                        ``signoff``
signal layers                            M1 to M7, no router marker                  ``signoff``
routed logic cells, without taps, fill   102,796                                     ``make own-checks``
and decaps
utilization of the core, routed          59.9%                                       ``make own-checks``
SLVT share                               6.3%                                        ``make own-checks``
scan shift, every chain                  8 of 8                                      ``make own-checks``
throughput and latencies                 2 samples a cycle, 4 and 18 cycles          bench workload run
=======================================  ==========================================  ======================

Sign-off status
---------------

One run of ``make signoff`` from a clean clone of 0ee372f (release 1.0.1),
from synthesis through the ECO stage, the views, the sign-off, the own checks
and ``make formal``, ended ``SIGNOFF PASS`` with no open item, and every own
check and ``make formal`` passed. ``signoff run --release`` on that build
passed too. It gave every figure of the earlier run of 53ab6cf, so the
figures above stand for both. These items stand open:

- The placed cell count is about twice the plan's first estimate of 50,000.
- No top-level timing, power-grid or DRC run with these views has been made
  in this repository.

Release 1.1
-----------

Release 1.1 adds a pause of each spur's gain update, in ``CONTROL`` bits 12:9,
and reads 0x53500203 in ``ID``. The pause bits reset to 0, so software written
for release 1.0 sees no change. Both latencies stay at 4 and 18 cycles, and the
throughput at two samples a cycle. The change is an ECO on the release 1.0
database, which added cells only in fill sites and moved, resized or removed
no cell of release 1.0.

=====================  ===========================================================
item                   change for integration
=====================  ===========================================================
outline, pins, order   none, and ``views/release_1_1/spc.lef`` equals
                       ``views/spc.lef`` byte for byte
Liberty views          rebuilt in ``views/release_1_1/``, with port figures that
                       moved by up to 6.4 ps
netlist and GDS        new, from the release 1.1 run
scan chains            chain 3 holds 1,311 flops, six more than before, so the
                       chain list of the release 1.1 run must be used
supply and power       same pins and grid, and the same power and drop to the
                       figures' precision
register port          ``CONTROL`` bits 12:9 and the ``ID`` version
=====================  ===========================================================

The ECO routed every signal net again, not only the changed ones, so every
port figure was extracted anew. The table below gives the port figures of the
release 1.1 views in the same form as the table of release 1.0. It is
generated by ``scripts/port_timing_table.py views/release_1_1/spc_slow.lib
views/release_1_1/spc_fast.lib``. The largest change is the setup of the
sample inputs at SS, 86.5 ps against 92.9 ps.

=======================  =====  ======================  ==============  ==============
ports                    clock  figure                  SS              FF
=======================  =====  ======================  ==============  ==============
``smp_i_*``              clk    setup                   86.5            24.9
``smp_i_*``              clk    hold                    228.1           148.9
``smp_o_*``              clk    clock to output, 4 fF   411.4 to 519.1  246.2 to 304.0
``rst_n``                clk    setup                   -3.6            -23.7
``rst_n``                clk    hold                    169.1           119.5
``rst_n``                aclk   setup                   -53.2           -53.5
``rst_n``                aclk   hold                    96.5            84.4
``aresetn``, AXI inputs  aclk   setup                   152.6           43.2
``aresetn``, AXI inputs  aclk   hold                    251.0           162.3
AXI outputs              aclk   clock to output, 10 fF  483.2 to 555.3  287.5 to 322.9
=======================  =====  ======================  ==============  ==============

The sign-off of release 1.1 has its own configuration. It holds the ports,
pins, pin order, outline, placement and clock tree of release 1.0 unchanged,
proves the database equal to the patched RTL synthesized again, and counts the
cells that the ECO added. The run record Release 1.1: the pause as an ECO on
the 1.0 database gives the figures.

Release 1.2
-----------

Release 1.2 keeps the function and register interface of release 1.1,
including ``ID`` version 2, and draws less power. Both latencies stay at 4 and
18 cycles, and the throughput at two samples a cycle. The block was built
again from synthesis, with clock gates on registers that load seldom, the
tone products multiplying by the gains' Booth digits and a clock tree with
smaller leaf buffers (run record Release 1.2: power recovery).

=====================  ===========================================================
item                   change for integration
=====================  ===========================================================
outline, pins, order   none, and the release 1.2 abstract must equal
                       ``views/spc.lef`` byte for byte
Liberty views          rebuilt in ``views/release_1_2/``
netlist and GDS        new, from the release 1.2 run
scan chains            new lengths, so the chain list of the release 1.2 run
                       must be used
supply and power       same pins and grid, lower power
register port          none
=====================  ===========================================================

The figures below come from the ``make signoff`` of df09552, whose views are
committed in ``views/release_1_2/``. The signed-off build of release 1.2, the
``make signoff`` of 1aae5ca, repeated its database and views (run record
Release 1.2: power recovery).

The sign-off reads 77.0 mW at TT on the bench's workload, against 83.8 mW for
release 1.1, and 72.7 mW at SS. The static drop at TT is 1.15% on VDD and
1.18% on VSS. These figures rest on the SRAMs' typical-only view, so they are
estimates.

The new tree has smaller leaf buffers, so the clock arrives later at the
registers. The insertion delays below were measured with ``make own-checks``
on the ECO's database of that run, as for release 1.0:

=========  ===============  ===============
clock      SS               FF
=========  ===============  ===============
``clk``    333.4 to 478.9   207.0 to 292.9
``aclk``   414.9 to 421.9   251.5 to 257.7
=========  ===============  ===============

All figures are in ps. The sign-off's mean arrival of ``clk`` at the port
registers moved from 314 ps to 371 ps at SS, and every port figure that counts
from the macro's clock pin moved with it. Setup times fell and hold times and
clock-to-output delays rose, the clock-to-output of the sample outputs by
41 to 46 ps and the setup of the sample inputs by 83 ps, so the top's
registers on port paths must be balanced against the new mean arrival. The
table below is generated by ``scripts/port_timing_table.py
views/release_1_2/spc_slow.lib views/release_1_2/spc_fast.lib``:

=======================  =====  ======================  ==============  ==============
ports                    clock  figure                  SS              FF
=======================  =====  ======================  ==============  ==============
``smp_i_*``              clk    setup                   3.2             -22.2
``smp_i_*``              clk    hold                    244.2           165.8
``smp_o_*``              clk    clock to output, 4 fF   457.3 to 559.6  271.8 to 334.7
``rst_n``                clk    setup                   -84.4           -63.6
``rst_n``                clk    hold                    206.2           127.9
``rst_n``                aclk   setup                   -145.3          -98.7
``rst_n``                aclk   hold                    207.1           136.2
``aresetn``, AXI inputs  aclk   setup                   72.1            7.8
``aresetn``, AXI inputs  aclk   hold                    282.9           180.6
AXI outputs              aclk   clock to output, 10 fF  519.8 to 600.5  306.2 to 342.7
=======================  =====  ======================  ==============  ==============

The sign-off held the registers on port paths within 23.0 ps of their clock's
mean arrival at SS, so the port budgets of release 1.0 still hold inside the
macro.
