Sixth pass: one make signoff of 53ab6cf
=======================================

``make signoff THREADS=8`` ran once, without a stop, in a clean clone of
53ab6cf with an empty build folder. The one target built the design from
synthesis to GDS, ran the ECO stage, wrote the hand-off views, ran the
sign-off with ``--record``, the own checks on the ECO's database and its
extracted parasitics, and ``make formal``. It ended with exit status 0 after
189.8 minutes, and the sign-off read ``SIGNOFF PASS`` with an empty
``signoff/pending``.

The fifth pass had reached the same database in two parts, the flow of
bf1d580 up to the finished database and the ECO of 97e6050 on it. This run
gave the same figure at every stage, which shows that the flow repeats at a
fixed thread count. The views that it wrote equal the committed ones byte for
byte, ``--record`` left ``runs/signoff.csv`` unchanged, and the layout picture
drawn from its ECO database equals ``runs/routed_layout.png``. The GDS, SPEF
and databases differ from the fifth pass's only in their time stamps and
were not compared further.

Run
---

The times are those of the run's logs.

==================================  ==========  ============================
step                                minutes     result
==================================  ==========  ============================
synthesis and floorplan             6.2         95,785 cells synthesized
placement                           21.5        -43.9 ps, overflow 0.0987
clock tree                          7.6         +27.7 ps, hold +10.1 ps
global route                        9.4         +30.1 ps, overflow 0
detailed route                      50.0        0 markers
fill, report and GDS                6.6         +5.0 ps, hold +5.1 ps
ECO stage, report and GDS           63.0        +26.7 ps, hold +14.5 ps
hand-off views                      0.8         equal to ``views/``
``signoff``                         18.3        ``SIGNOFF PASS``
own checks and ``make formal``      6.3         every script passed
==================================  ==========  ============================

The ECO's first round resized 37 cells (36 of them by threshold voltage),
added 7 slew buffers and 186 hold buffers, changed 657 nets and routed the
block again in 48 minutes, with a peak of 34.8 GB. It left no slew,
capacitance or fanout violator, so no second round ran::

    657 nets changed by ECO round 1
    [INFO DRT-0267] cpu time = 05:58:37, elapsed time = 00:48:06, memory = 29939.62 (MB), peak = 34834.23 (MB)
    after ECO round 1
    corner slow setup WNS    26.7 TNS       0.0  hold WNS    40.1 TNS       0.0 ps
    corner fast setup WNS   218.9 TNS       0.0  hold WNS    14.5 TNS       0.0 ps

Sign-off
--------

The sign-off's last lines::

    PASS  routing      6 of 6 items passed, 883 s
    PASS  drc          3 of 3 items passed, 971 s
    PASS  rtl          6 of 6 items passed, 1065 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS spc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` was not applicable because no locked copy of the limits lies beside
a clone. Setup at SS is worst from the AXI slave's request address to a
context SRAM's write data (+26.7 ps), which rests on the SRAMs' typical-only
view and is an estimate. Hold at FF is +14.5 ps in ``func`` and +13.3 ps in
``shift``.

``signoff run signoff/spc.toml --release`` then ran on the same build, in its
own output folder::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Own checks
----------

==============================  =============================================
check                           result
==============================  =============================================
stage balance                   pass, lowest ``determinant`` 552.0 ps,
                                ``gain`` 594.8 ps, ``entry`` 598.9 ps
fanout                          pass, at most 16 loads, 1,981 clones
SLVT share                      6.3% of 102,796 logic cells
``clk`` insertion at SS         292.1 to 396.1 ps
``clk`` insertion at FF         182.8 to 242.5 ps
scan shift                      8 of 8 chains
reset to known outputs          pass, 224 edges after both resets
``make formal``                 mutants 102 and 106 proved equivalent, both
                                planted faults rejected
==============================  =============================================

ECO routing of changed nets only
--------------------------------

The ECO stage still destroys every signal wire and routes the block again.
Routing only the changed nets was tried a third time, before this run, on the
finished database of the fifth pass at 4 threads, with the machine otherwise
running only a global placement. For the try, the ECO script destroyed the
wires of the 657 changed nets and kept all others, after the same repair as
above.

The router read guides for all 102,999 nets, assigned tracks for all of them
and started its first pass over the whole die. At 30% of that pass it counted
1,148,880 violations, against 4,560 at the same point when every wire is
destroyed, and its memory had reached 36.7 GB::

    Completing 20% with 0 violations.
    elapsed time = 00:05:04, memory = 28932.71 (MB).
    Completing 30% with 1148880 violations.
    elapsed time = 00:07:08, memory = 36741.56 (MB).

The try was stopped there, since the pass was on course to exceed the
machine's 47 GB. The counts suggest that the router took the kept wires as a
starting point but routed every net along its guide again. The installed
``detailed_route`` has no option that limits it to a list of nets, so the ECO
stage keeps routing the whole block.

Second ECO round
----------------

A second round runs only when the first leaves a slew or capacitance miss,
which no pass has had. The branch was run once after this run, on its
finished database, in a scratch clone whose ECO script counted a miss after
the first round. The first round repeated this run's figures. The second
repaired no slew, swapped the threshold voltage of 4 cells and added 39 hold
buffers, since the first round's hold at FF (+14.5 ps) lay under the flow's
hold margin of 20 ps. It changed 115 nets and routed the block again in 48
minutes, with a peak of 36.1 GB and no router violation::

    115 nets changed by ECO round 2
    [INFO DRT-0199]   Number of violations = 0.
    after ECO round 2
    corner slow setup WNS    19.4 TNS       0.0  hold WNS    39.1 TNS       0.0 ps
    corner fast setup WNS   217.9 TNS       0.0  hold WNS    19.2 TNS       0.0 ps

Setup at SS fell by 7.3 ps against the first round. The try was stopped
after these lines, before the violator report, the GDS and any sign-off, so
this branch has not been signed off.

Before and after
----------------

=================================  ======================  ==============
figure                             fifth pass              sixth pass
=================================  ======================  ==============
run                                bf1d580, then 97e6050   53ab6cf, one
                                   from the ECO            run
placed setup WNS at SS, ps         -43.9                   -43.9
global-route setup, ps             +30.1                   +30.1
routed setup, flow report, ps      +5.0                    +5.0
signed-off setup at SS, ps         +26.7                   +26.7
signed-off hold at FF, ps          +13.3                   +13.3
worst signal slew at SS, ps        252.6                   252.6
IR drop VDD and VSS, %             1.34, 1.26              1.34, 1.26
power, mW (estimate)               83.8                    83.8
views against ``views/``           copied in               equal
sign-off                           pass                    pass
=================================  ======================  ==============

Open
----

- The ECO still routes the whole block, which takes 48 minutes and 34.8 GB.
- The second ECO round has run only in a scratch clone with a forced miss,
  and its result was not signed off.
- Placement reads -43.9 ps, inside the -45 ps goal by 1.1 ps.
- The placed count is about twice the plan's first estimate of 50,000.
