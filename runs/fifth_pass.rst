Fifth pass: the ECO's repeaters and make signoff of 97e6050
============================================================

This pass found why the ECO of the fourth pass chose delay cells as slew
repeaters, mended it, named the D trees' nets apart from their buffers and
ran ``make signoff`` at 8 threads in a clean clone of bf1d580. That run's
sign-off failed on a fault of the new ECO script, which wrote its database
after extraction. The script was mended in 97e6050, and the ECO and every step
after it ran again on the same finished database in the same clone, brought
forward to 97e6050. The stages before the ECO read no file that changed.

Slew repair in the ECO
----------------------

Each stage of the flow calls ``set_dont_use`` on ``DONT_USE_CELLS`` itself,
and loading a database applies no such list. In the ECO's session every cell
of the library was therefore free, the platform's weak ``xp`` cells included,
and its slew repair chose ``HB1xp67`` delay cells as repeaters. Barring the HB
cells in that session (5fc7fd5, fourth pass) barred nothing that was barred
before, which is why it changed nothing.

The ECO now sets ``DONT_USE_CELLS`` after it loads the database and frees the
HB cells for hold repair only (4e86e57). On the fourth pass's finished
database the repair part of the new script chose ``BUFx2`` for the four wire
repeaters that had been ``HB1xp67``, ``wire20128`` in front of the D tree of
``gain_now[19]`` among them, and made the same 186 hold buffers.

New nets have no parasitics until they are routed and extracted, so the slew
repair sees their wires as empty (EST-0027). A round of the ECO whose
extracted result still breaks the slew or capacitance limit is now followed by
one more, which reads the new nets' wires. In this run the first round left
no slew, capacitance or fanout violator, so no second round ran.

The D trees of cloned registers now name each net with a ``_net`` suffix
(4e86e57), the name that the ECO's rename had given them, and the rename found
no net with a cell's name. Every stage up to the finished database gave the
figures of the fourth pass, since names are all that changed.

Patches lost in the first sign-off
----------------------------------

The round loop of 4e86e57 wrote the database after its last extraction, and
extraction drops the router's patches. The sign-off of the first ECO database
(8 threads, bf1d580) failed four checks::

    fail rules/Min_Area/M2: 19924 in build/signoff/spc/routing/violations.txt
    fail rule/V1.M2.EN.2: 28986 of 'enclosure of V1 by M2 on one side : 5nm'
    fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS
    SIGNOFF FAIL spc (not signed off): 24 passed; failed: routing, drc, lvs, rebuilt

The sign-off's own note named the cause (``no wire has a patch``). The nets of
that database's DEF held no ``RECT`` patch, against 182,225 in the fourth
pass. The five wire ends missing from the GDS were M2
ends that run 3 nm on with an extension of 0 past the point before them, as in
``( 46740 * ) ( 46737 * 0 )``. OpenROAD reads two segments there and keeps the
first one's default extension beyond the end, while the GDS stream ends the
path at the last point. The fourth pass's DEF held no such end. 97e6050 writes
the database before extraction in each round. The ``rebuilt`` check failed
because the committed views were still those of bf01f70.

Sign-off
--------

The ECO's first round repaired 7 nets for slew with ``BUFx2`` to ``BUFx24``
buffers, swapped the threshold voltage of 36 cells and upsized one, added 186
hold buffers and routed the block again (657 nets changed). Its report after
the route showed no slew, capacitance or fanout violator::

    after ECO round 1
    corner slow setup WNS    26.7 TNS       0.0  hold WNS    40.1 TNS       0.0 ps
    corner fast setup WNS   218.9 TNS       0.0  hold WNS    14.5 TNS       0.0 ps

The sign-off of the ECO's database passed every check::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 272 s
    PASS  electrical   13 of 13 items passed, 289 s
    PASS  slack        36 of 36 items passed, 290 s
    PASS  drc          3 of 3 items passed, 898 s
    PASS  routing      6 of 6 items passed, 932 s
    SIGNOFF PASS spc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The worst signal slew at SS is now 252.6 ps against 320 ps, at the scan
enable of a copy of ``stage_info[2][0]``. Setup at SS is worst from the AXI
slave's request address to a context SRAM's write data (+26.7 ps), which rests
on the SRAMs' typical-only view and is an estimate. Hold at FF is worst at the
``smp_i_valid`` input in shift mode (+13.3 ps) and from the access unit's
response data to ``s_axi_rdata`` in ``func`` (+14.5 ps). ``lock`` was not
applicable in the clone, since no locked copy of the limits lies beside it.

``make handoff`` built the views before the sign-off. The LEF equalled that of
bf01f70, and both Liberty views changed by a few tenths of a ps. The run's
views were copied into ``views/`` ahead of the sign-off, which then held them
equal to the build, and the commit takes those copies.

Release run
-----------

``signoff run signoff/spc.toml --release`` then ran on the same build, with
the run's views and ``runs/signoff.csv`` in place, and its own output
folder::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Before and after
----------------

=================================  ==============  ==============
figure                             bf01f70         97e6050
=================================  ==============  ==============
placed setup WNS at SS, ps         -43.9           -43.9
setup after the tree, ps           +27.7           +27.7
global-route setup, ps             +30.1           +30.1
routed setup, flow report, ps      +5.0            +5.0
ECO repeaters                      4 ``HB1xp67``   4 ``BUFx2``
signed-off setup at SS, ps         +24.8           +26.7
signed-off hold at FF, ps          +13.3           +13.3
worst signal slew at SS, ps        331.3 (fail)    252.6
port register skew, ps             22.0            22.2
IR drop VDD and VSS, %             1.34, 1.26      1.34, 1.26
power, mW (estimate)               83.8            83.8
SLVT share                         6.3%            6.3%
clk insertion at SS, ps            291.8 to 395.1  292.1 to 396.1
stage ``determinant``, ps          551.6           552.0
sign-off                           fail, slew      pass
=================================  ==============  ==============

Own checks
----------

On the ECO's database with extracted parasitics every own script passed.
Stage balance found no stage under 533.4 ps; the lightest are
``determinant`` at 552.0 ps, ``gain`` at 594.8 ps and ``entry`` at 598.9 ps.
No register drives more than 16 loads, and the 1,981 clones keep scan and
reset. The SLVT share is 6.3% of 102,796 logic cells, the utilization 59.9%
of the core, and ``clk`` arrives at SS from 292.1 to 396.1 ps and at FF from
182.8 to 242.5 ps. All eight chains shift through on the final netlist
(1,305 or 1,306 flops on each ``clk`` chain and 92 on ``aclk``), and the
four-state reset check passed. ``make formal`` proved mutants 102 and 106
equivalent and rejected both planted faults.

Open
----

- The run is ``make signoff`` of bf1d580 up to the finished database, and the
  ECO and every step after it of 97e6050 on that database. The two commits
  differ only in the ECO script, so no stage before the ECO would change, but
  no single run of 97e6050 from synthesis has been made.
- The ECO still routes the whole block (fourth pass).
- A second ECO round has not run in any pass, so that branch of
  ``flow/eco.tcl`` is untried.
- Placement reads -43.9 ps, inside the -45 ps goal by 1.1 ps.
- The placed count is about twice the plan's first estimate of 50,000.
