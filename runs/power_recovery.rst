Release 1.2: power recovery
===========================

Release 1.2 keeps the function of release 1.1 and takes power out of the
logic. The sign-off of release 1.1 gave 83.8 mW at TT on the bench's sustained
workload, of which the seven SRAMs take 43.2 mW (their Liberty power plus the
3 mW that the specification assigns to each). The target of the release is at
most 79.0 mW, so at least 4.8 mW of the 40.6 mW of logic must go. This record
covers the breakdown that ranked the work, each change with its measured gain,
and what was tried and dropped.

Measuring
---------

``make power-breakdown POWER_DB=... [POWER_SPEF=...]`` writes the database's
netlist, runs the bench's ``+test=workload`` on it with Verilator and a SAIF
dump from the end of reset, and reads that activity into OpenSTA at TT with
the SDC's loads and drivers. Without a SPEF the parasitics are estimated from
the placement. The report splits the power by group, by unit, by clocking and
into the parts of the clock network, and ``instances.tsv`` beside it has every
instance. A cell without a hierarchical name is put in the unit of the net that
it drives, or else in that of most of its loads. The flip-flops' clock-pin share
comes from a second pass in which only their clock pins toggle.

On the routed release 1.1 database with its SPEF the target gives 83.709 mW,
against 83.825 mW from ``signoff``. The whole difference lies in the SRAMs'
read data while a macro is not enabled, which the kit's model drives to X and
the simulation takes as 0. The target stops on a missing database or SPEF, on a
failing bench (a database with the D input of ``smp_o_valid`` cut), and below
95% annotated pins.

Breakdown of release 1.1
------------------------

Routed release 1.1 database (``make signoff`` of ac973f0), extracted
parasitics, TT::

    total 83.709 mW: internal 45.230, switching 16.372, leakage 1.108, SRAM allowance 21.000
    Clock network (mW)             cells      power
    buffers and inverters           1906      7.118
    clock gates                       49      0.029
    register clock pins             9234      5.742
    Registers by clocking          flops   internal  switching    leakage      total
    gated                           5115      0.585      0.097      0.018      0.700
    free-running                    4119      7.733      2.307      0.013     10.053

=========================  ==========  =====================================================
unit                       power, mW   note
=========================  ==========  =====================================================
SRAMs                      43.097      Liberty power plus 3 mW each
channelizer lanes, 3       15.693      four mixing products and accumulators each, full rate
synthesizer lanes, 3       10.128      lookups and tone products, full rate
clock tree                 7.118       1,077 BUFx12, 910 of them leaves over about ten flops
clones                     2.126       1,981 copies, 645 of them on the free-running clock
channelizer window         1.776
sample path                1.305
tracker, all units         1.762       its stage registers are already gated
control                    0.392
=========================  ==========  =====================================================

Three things stood out. The clock tree's leaf buffers were BUFx12, the only
buffer that the tree builder was given, each driving about ten flops, and they
drew 5.2 mW alone. Of the 4,119 flops on the free-running clock, 1,141 showed
almost no data activity but drew 1.4 uW each at their clock pins, against
0.2 uW for a flop behind a closed gate: the broadcast gains, phase steps and
start indices with their clones, the plan control's gains, the take and the
tracker's frame and control state. Synthesis had mapped their load conditions
to feedback muxes. In the tone products the Booth digits came from cos and
sin, which change every cycle, and each digit fans out to a whole row, while
the gains that they multiply hold for thousands of cycles.

Changes
-------

Each change was judged on a placed database (or, for the clock tree, on the
clock tree stage) with the same workload, against the same stage of the
baseline, which is the release 1.1 function in the sources (9492096).

*Tone digits from the gains.* ``spc_tone`` now Booth-encodes the gains and
multiplies cos and sin, so the digits of a tone hold between gain updates. The
product is the same integer, and the rows carry the same offsets, so the
output is unchanged. The products stage kept 727.6 ps at placement.

*Clock gates on quiet registers.* Every register of the list above loads
through a clock gate whose enable is its load condition, with the core reset
added where the register has one. Clones share their original's clock pin, so
they follow it behind the gate. The synthesizer gains keep their load select
in the D logic, although the gate implies it, because without it the gain
stage fell to 471.6 ps at placement, under the 533.4 ps floor. The frame and
saturation counters of the register port were left on the free clock, since
their gates would have added a mutant that the locked bench cannot kill, for
0.09 mW. After the change 3,328 flops are free-running and 6,185 gated.

*Smaller clock tree leaves.* The tree builder now clusters up to 24 flops
within 60 um under a BUFx4f leaf buffer, with BUFx12 above
(``CTS_ARGS`` in ``flow/config.mk``). Clustering alone, still with BUFx12
leaves, gave 81.389 mW. The post-tree repair closed both variants.

=========================================  ==========  ==========  ==========
change                                     stage       before, mW  after, mW
=========================================  ==========  ==========  ==========
tone digits from the gains                 placed      76.421      74.099
clock gates on quiet registers             placed      74.099      72.694
clock tree, clusters of 24, BUFx12 leaves  clock tree  83.914      81.389
clock tree, clusters of 24, BUFx4f leaves  clock tree  83.914      80.789
=========================================  ==========  ==========  ==========

The placed figures have ideal clocks and no tree, so they leave the clock
network out. The clock tree rows are on the baseline placement.

The determinant stage of the tracker fell to 523.4 ps at placement on the
baseline, under the 533.4 ps floor, because ``slot_rows[2]`` became the
constant that it always was. All of the determinant's counters now sit in the
determinant stage, and the carry out of the low 22 bits that selects the
reciprocal seed is resolved there as well. This also removes the constant
register ``slot_rows[2]``. With the counters moved the stage read 540.8 ps at
placement.

Tried and dropped
-----------------

``repair_timing -recover_power 100`` on the routed release 1.1 database, with
its extracted parasitics, resized 5,529 cells and cut the area by 0.8%. The
worst setup slack fell from 13.4 to 6.7 ps, and the power by 0.2 mW, with the
sign-off's own activity. The cells that repair had sized up sit on paths that
still need them, so the step was not added to the flow.

Routed release 1.2
------------------

``make signoff THREADS=8`` from a clean clone of e434cd2 (with the lock beside
it) routed the block with no router marker and ran the ECO stage, the views,
the sign-off and the own checks. It repeated the database of the earlier run of
5127152 at every stage from synthesis to the routed database, by the flow's
checksums, since the two commits differ only in documents. The ECO stage added
436 hold buffers and took the flow's timing from -12.2 ps of setup at SS and
+6.1 ps of hold at FF to +23.7 ps and +17.6 ps. On the ECO's database with its
extracted SPEF ``make power-breakdown`` gives::

    total 76.664 mW: internal 40.307, switching 14.238, leakage 1.120, SRAM allowance 21.000
    Clock network (mW)             cells      power
    buffers and inverters           1344      3.522
    clock gates                       61      0.036
    register clock pins             9505      4.813
    Registers by clocking          flops   internal  switching    leakage      total
    gated                           6173      0.631      0.098      0.026      0.755
    free-running                    3332      6.646      2.324      0.011      8.981

The sign-off's own figure on the same database is ``power_mw=76.788``, which
meets the goal of at most 79.0 mW with 2.2 mW to spare and is 7.0 mW under
release 1.1. The routed databases below are all extracted and read at TT
with ``make power-breakdown``: release 1.1 from ``make signoff`` of ac973f0,
and release 1.2 from the ECO's databases of e434cd2 and of the signed-off run
of df09552 (section Release 1.2 signed off). The change is from release 1.1 to
df09552.

==========================  ===========  ===========  ===========  ========
unit                        1.1, mW      e434cd2      df09552      change
==========================  ===========  ===========  ===========  ========
channelizer lanes, 3        15.693       15.687       15.679       -0.014
channelizer window          1.776        1.835        1.831        +0.055
synthesizer lanes, 3        10.128       7.497        7.477        -2.651
sample path                 1.305        1.110        1.118        -0.187
tracker, all units          1.762        1.694        1.702        -0.060
control and access          0.707        0.489        0.483        -0.224
clones                      2.126        1.732        1.713        -0.413
clock tree                  7.118        3.522        3.819        -3.299
SRAMs                       43.097       43.097       43.097       0.000
total                       83.709       76.664       76.921       -6.788
==========================  ===========  ===========  ===========  ========

==========================  ===========  ===========  ===========  ========
group                       1.1, mW      e434cd2      df09552      change
==========================  ===========  ===========  ===========  ========
clock                       7.147        3.558        3.855        -3.292
register                    10.753       9.736        9.633        -1.120
combinational               22.712       20.273       20.336       -2.376
macro, with the allowance   43.097       43.097       43.097       0.000
leakage, in the above       1.108        1.120        1.120        +0.012
==========================  ===========  ===========  ===========  ========

Power at SS
-----------

The sign-off's power and drop were run once at SS on the build of the
signed-off release (df09552), with a scratch configuration that includes
``signoff/spc.toml`` and sets ``[power]`` ``corner = "SS"``
(``signoff run ... --only power,ir``)::

    PASS  ir           2 of 2 items passed, 411 s
    figures: power_mw=72.653

At SS the block draws 72.653 mW, of which 2.703 mW is leakage against
1.122 mW at TT. The static drop at SS is 1.39% on VDD and 1.43% on VSS. The
same run on the build of e434cd2 gave 72.464 mW and 1.41% and 1.43%. These
figures rest on the SRAMs' typical-only view with 3 mW added to each, so they
are estimates.

Clock-pin slew at TT
--------------------

The sign-off of that run failed ``clocks`` in both modes::

    fail slew/func/TT: 142 ps (at most 60), u_tracker.frame_first$_SDFFE_PN1P__clone7/CLK; 138 of 9505 pins over
    fail slew/shift/TT: 142 ps (at most 60), u_tracker.frame_first$_SDFFE_PN1P__clone7/CLK; 138 of 9505 pins over

Release 1.1 had 37.3 ps at the worst clock pin. The slews were read again
with OpenSTA at TT on the sign-off's parasitics, by the net that drives each
pin, and the 138 pins fall into two groups:

==================================================  ========  ==============  ==========
driver                                              cell      pins over       worst, ps
==================================================  ========  ==============  ==========
five leaf buffers of ``clk_regs`` and two of the    BUFx4f    102 of 155      72.4
reciprocal's result clock
two branches of the take clones' gated clock        BUFx12    18 of 31        72.5
one branch of the frame clones' gated clock         BUFx12    7 of 15         85.3
a repair buffer on another branch of that clock     BUFx16f   11 of 11        142.0
(``wire14170``)
==================================================  ========  ==============  ==========

The first group is the change to the tree's leaves: a BUFx4f that drives up to
24 flops within 60 um reaches 60 to 72 ps at TT once the net is routed. The
second group comes from the clock gates on the broadcast registers. The clones
of the switch take and the frame flags share their source's gated clock, and
they are spread across the block, so the tree builder gave that small net a
few BUFx12 branches that each cross tens of microns. One of them was then
lengthened by a long-wire repair buffer whose 12 flops span 72 by 73 um.

The clock tree variants were judged at the clock tree stage by power and by
setup and hold, and the clock-pin slew was not read there. It cannot be read
there with the flow's estimate either, which gives at most 33.4 ps on the
clock tree database of this run. Global-route parasitics show the miss, with
237 pins over and a worst of 146.8 ps, so a fix can be judged at global route.
Two tree settings were then built on this run's placement and read the same
way at global route:

=========================================  ===========  ==========  ==========  ==========
tree                                       pins over    worst, ps   power, mW   setup, ps
=========================================  ===========  ==========  ==========  ==========
BUFx4f leaves over 24 flops in 60 um       237          146.8       76.769      +29.5
BUFx4f leaves over 16 flops in 40 um       46           143.8       76.956      +29.7
BUFx6f leaves over 24 flops in 60 um       47           144.0       not read    +28.6
=========================================  ===========  ==========  ==========  ==========

Power is from ``make power-breakdown`` on the global-route database with
placement parasitics, and setup is the flow's at SS. Either setting clears
the leaf buffers, and neither clears the gated branches of the take and frame
clones. The long-wire buffer ``wire14170`` is added by the tree builder's
``-repair_clock_nets`` in both, because the Liberty slew limit of 320 ps that it
repairs to is far above the sign-off's 60 ps at TT. On this run's pins the
slew at SS is 1.02 to 1.46 times that at TT, the low end on pins where the wire
dominates, so a clock-path slew limit of 60 ps at SS in the flow's constraints
would keep every pin under the sign-off's limit. These branches need their own
buffering before a new run.

The two ``clocks`` items stand in ``signoff/pending`` with their figures.
Every other check of the sign-off passed, apart from ``rebuilt``, which failed
only because ``views/release_1_2/`` did not exist at e434cd2. The views that
this run wrote were then committed (2234234), and
``signoff run signoff/spc.toml --only lock,rebuilt`` at that commit on the same
build passed both checks, with ``views/spc.lef`` equal to the run's abstract.
A whole ``signoff run signoff/spc.toml`` at ff656be, with the two pending rows,
then ended ``SIGNOFF OPEN spc (not signed off): 30 passed; open: clocks; not
applicable: frozen, antenna, levels`` on that build, with ``record`` passing
against the figures that the run had written.
The run took 296 minutes, ``--record`` wrote its figures to
``runs/signoff.csv``, and every own script and ``make formal`` passed: stage
balance (lowest ``gain`` 629.3 ps), fanout (at most 16, 2,201 clones), SLVT
share (6.4%), scan shift through all eight chains and the four-state reset
check.

Clock nets split by span
------------------------

The slews of the global-route database of the tree with clusters of 16 were
read again by net, with the position of each driver. Every net over 60 ps
either drove more than 16 register clock pins or had its driver far from its
pins. The bottom buffers of the small gated trees sit at the branch points of
the builder's H-tree, so a net with its driver spans up to 100 um of
half-perimeter. The long-wire buffer ``wire14170`` drove 11 flops over 143 um.
Nets of at most 16 pins within 40 um, driver included, stayed under 45 ps.

The post-tree step of ``flow/cts.tcl`` therefore splits every clock net that
breaks that rule. Its register clock pins are divided by halving along the
longer side until each group has at most 16 pins within 30 um, and each group
gets a BUFx4f at its centre, driven from the net that fed the old buffer. The
old buffer goes unless it also drives the next buffer of a delay chain, and
the builder's dummy loads on the split net go with it. The tree keeps its
depth, so the split pins move only by the difference between the buffers. On
the placement of e434cd2 the step split 62 nets into 151 groups:

=========================================  ===========  ==========  ==========  ==========  ==========
tree, at global route                      pins over    worst, ps   power, mW   setup, ps   hold, ps
=========================================  ===========  ==========  ==========  ==========  ==========
BUFx4f leaves over 24 flops in 60 um       237          146.8       76.769      +29.5       +16.1
BUFx4f leaves over 16 flops in 40 um       46           143.8       76.956      +29.7       +16.1
the same, with the nets split by span      0            53.9        77.039      +20.1       +17.1
=========================================  ===========  ==========  ==========  ==========  ==========

Slew is read at TT on global-route parasitics, which gave 85.7 ps where the
sign-off later read 72.5 ps on the same pin. Setup is the flow's at SS and
hold the flow's at FF. The setup loss lies on one endpoint, the S4 output
register ``u_sample_path.saturated`` at +20.1 ps, and the next endpoint is at
+29.7 ps as before. The same tree built without the dummy loads
(``-dont_use_dummy_load``) passed its first global route without overflow and
then stopped with ``GRT-0116`` in the incremental route after
``repair_design``, and it was not read further.

Release 1.2 signed off
----------------------

``make signoff THREADS=8`` from a clean clone of df09552, which holds the
split, took 196 minutes. It repeated the placement of e434cd2 (the same
``3_place.odb``) and the tree and global route read above. Detailed routing
ended with no marker, and the routed database read -21.9 ps of setup at SS
before the ECO stage, which resized 84 cells, added 342 hold buffers and
routed again with no marker::

    before the ECO
    corner slow setup WNS   -21.9 TNS    -634.5  hold WNS    -4.5 TNS      -4.5 ps
    after ECO round 1
    corner slow setup WNS    26.3 TNS       0.0  hold WNS    24.0 TNS       0.0 ps
    corner fast setup WNS   226.4 TNS       0.0  hold WNS    16.2 TNS       0.0 ps

Its sign-off failed on two kinds of item only. ``rebuilt`` compared the new
Liberty views with those of e434cd2, and ``clocks`` reported both pending
rows, under which nothing failed any more::

    FAIL  rebuilt      1 of 3 items passed
    FAIL  clocks       16 of 18 items passed
            fail pending/slew/func/TT: nothing fails under the pending row spc:clocks:slew/func/TT: remove the row
    figures: ... power_mw=77.044 ... setup_slack_ns=0.026346 hold_slack_ns=0.016161 ...
    SIGNOFF FAIL spc (not signed off): 28 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels, record

The views of that run were committed and the rows taken out of
``signoff/pending`` (73dd558). On the same build at that commit the whole
sign-off and the release bars both passed, with ``record`` holding the
figures to those that the run had written::

    $ signoff run signoff/spc.toml -j 6 --out build/signoff_final
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spc: 31 passed; not applicable: frozen, antenna, levels
    $ signoff run signoff/spc.toml --release -j 6 --out build/signoff_release
    SIGNOFF PASS spc: 31 passed; not applicable: frozen, antenna, levels

Every own script and ``make formal`` passed in the run.

``make signoff THREADS=8`` from a clean clone of 1aae5ca, which holds those
views and the empty pending list, took 194 minutes and ended with status 0.
Its ``3_place.odb``, ``4_cts.odb``, ``6_final.odb`` and ECO database are
byte for byte those of the run of df09552, and its ``runs/signoff.csv`` came
out unchanged. The ``record`` check writes the figures in a ``--record`` run
and compares nothing, so it counts as not applicable there. The ``--release``
run on the same build compared them::

    $ make signoff THREADS=8
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 647 s
    figures: ... power_mw=77.044 ... setup_slack_ns=0.026346 hold_slack_ns=0.016161 ...
    SIGNOFF PASS spc: 30 passed; not applicable: frozen, antenna, levels, record
    PASS fanout: 0 of 6947 registers over 16 loads through buffers and inverters, most 16 (u_sample_path.switch_take$_DFF_P__clone17)
    PASS slvt_share: 6.4% of 104747 logic cells (6685 SLVT), at most 32%; 6.1% of all 228773 cells with taps, fillers and decaps
    scan_shift: PASS chain 7: 72 bits out after 92 shifts
    reset_x: PASS, control outputs known in 224 edges after both resets
    $ signoff run signoff/spc.toml --release -j 8 --out build/signoff_release
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spc: 31 passed; not applicable: frozen, antenna, levels

Every stage-balance row passed, with the lowest at 657.5 ps (``gain``), the
own ``clock_figures`` script read 0 failures at 9,512 sinks, and
``make formal`` passed, with both of its planted faults rejected. The release
run took 20 minutes.

==================================  ========================  ========================
figure                              e434cd2                   df09552
==================================  ========================  ========================
power at TT, workload               76.788 mW                 77.044 mW
setup at SS                         +23.7 ps                  +26.3 ps
hold at FF, ``func`` and ``shift``  +17.6 ps, +16.7 ps        +16.2 ps, +16.2 ps
clock-pin slew at TT                142 ps, 138 pins over 60  42.6 ps, 0 pins over
port register skew at SS            16.9 ps (at most 44.5)    23.0 ps (at most 44.5)
static drop at TT, VDD and VSS      1.31%, 1.23%              1.15%, 1.18%
stage balance, lowest stage         629.3 ps                  657.5 ps (``gain``)
clones, SLVT share                  2,201, 6.4%               2,201, 6.4%
cell area                           14,445.9 um2              14,492.4 um2
==================================  ========================  ========================

The split costs 0.26 mW at TT against the tree of e434cd2, so the release
keeps 6.8 mW of the 7.0 mW that the power changes took out of release 1.1.
On the ECO's database with its SPEF, ``make power-breakdown`` gives 76.921 mW,
and the clock tree's buffers and inverters take 3.819 mW in 1,572 cells
against 3.522 mW in 1,344 cells for e434cd2::

    total 76.921 mW: internal 40.470, switching 14.331, leakage 1.120, SRAM allowance 21.000
    Clock network (mW)             cells      power
    buffers and inverters           1572      3.819
    clock gates                       61      0.035
    register clock pins             9505      4.735

What failed or went unchecked
-----------------------------

The clean run of df09552 did not end ``SIGNOFF PASS`` by itself, because the
views and pending rows that it compared belonged to the tree of e434cd2. The
clean run of 1aae5ca, with its views committed, passed. The power and drop at
SS were read on the build of df09552 and not again on that of 1aae5ca, whose
database is the same. The split was judged on one placement, at
global route, for slew, power, setup and hold. The tree without dummy loads
was not read past its failed global route. The project's own clock-slew
check measures nothing, because the constraints set no clock-path transition
limit, so the clock-pin slew rests on the sign-off's ``clocks`` check at TT.
The placed timing of the design is -102.1 ps with ideal clocks, against the
-45 ps that the placed goal of release 1.0 asked, although the tree and the
ECO stage closed it. The figures here rest on the typical-only SRAM view, and
the placed figures also on estimated parasitics and ideal clocks, so all of
them are estimates. ``make power-breakdown`` reads 0.12 mW under ``signoff``
on both releases.
