First pass to GDS and sign-off
==============================

The placement of 0cf9566 (``early_decode.rst``) was taken through the clock
tree, global and detailed routing and the final report with ``make cts``,
``make grt``, ``make route`` and ``make finish`` at 8 threads, using the flow
of ``clock_tree_and_route.rst``. ``make eco`` was then tried on the finished
database, and ``signoff run signoff/spc.toml`` ran on the finished database,
followed by ``make own-checks`` on the same database with the flow's
extracted SPEF.

Flow
----

The clock tree and its repair, with the constraints read again after the
tree, met setup and hold at both corners with placement parasitics, and
global routing kept them with no overflow::

    corner slow setup WNS    -0.1 TNS       -0.1  hold WNS    21.1 TNS       0.0 ps
    corner fast setup WNS   200.5 TNS        0.0  hold WNS    10.0 TNS       0.0 ps

Detailed routing took 86 minutes (with a second run on the machine) and
ended after 64 passes with 4 markers, the M4 spacing markers at the stacked
SRAMs that ``clock_tree_and_route.rst`` found on the previous placement. With
extracted parasitics the final report read -26.1 ps of setup at SS on 27
endpoints and -1.5 ps of hold at FF on 3.

The ECO stage repaired hold at FF (149 delay cells) and 8 slew misses, and
found 847 nets changed, mostly by the legalizer's moves of up to 3.1 um. Its
detailed route then counted 1,759,022 markers at 60% of the first pass and
held 37 GB, so it was stopped. The cause was not found in this pass.
Sign-off therefore reads the finished database (``base/6_final.odb``), and
the ECO is open.

Sign-off
--------

The first run failed ``gatesim``, ``rtl``, ``structure``, ``routing``,
``slack``, ``electrical`` and ``record``, and passed 22 checks, among them
``lvs``, ``drc``, ``equiv``, ``ir``, ``power``, ``clocks``, ``sdc`` and
``mutants``. Two of the failures were the project's own:

- ``gatesim``: every run failed at its first compare from a random start. The
  output register still loads the pair of the edge at which ``rst_n`` is
  first seen low, so that output is unknown, and the bench judged it. The
  bench now judges outputs from the next edge (be87a72), and gatesim passed
  20 of 20.
- ``structure``: the low bit of each AXI response is constant, and the byte
  offset of the addresses is not read. Both are as the interface specifies,
  and are listed under ``[[allow]]`` with their reasons.

The second run, with ``--record`` on be87a72, ended::

    PASS  gatesim      20 of 20 items passed, 783 s
    PASS  ir           2 of 2 items passed, 838 s
    FAIL  routing      5 of 6 items passed, 1006 s
    FAIL  rtl          3 of 6 items passed, 1345 s
    SIGNOFF FAIL spc (not signed off): 24 passed; failed: rtl, routing, slack, electrical

Its figures are in ``runs/signoff.csv``. Static drop was 1.57% on VDD and
1.49% on VSS, both at clock buffers east of the centre, against 2%. Power on the
workload at TT was 83.2 mW, of which 43.2 mW in the SRAMs at their stated
3 mW each and typical view, so it is an estimate. Clock-pin slew was at most
49.6 ps at TT against 60 ps, and the port registers sat within 27.7 ps of
``clk``'s mean and 1.9 ps of ``aclk``'s, against 44.5 and 88.9 ps.

The rest stand in ``signoff/pending``:

- ``slack``: setup at SS -26.1 ps (27 endpoints, 301.5 ps in all), the worst
  from the AXI request address to a context macro's write data. Hold -1.5 ps
  at FF in ``func`` (3 endpoints) and -1.9 to -5.2 ps in ``shift`` on
  ``scan_in[5]``. These are the ECO's to mend.
- ``electrical``: 107 pins over the 320 ps slew limit at SS, up to 383 ps.
  The worst are 88 loads of one placement repair buffer (``place12293``, a
  BUFx10) behind a NAND2 decode, a wide net that the repair at placement left
  to one buffer. The eight ``scan_out`` ports are driven by their gates with
  no port buffer, since the ports are made after the flow buffers its ports.
  The scan hook now adds a BUFx4 at each (534515a), not yet routed.
- ``routing``: the 4 M4 spacing markers.
- ``rtl``: 10 outputs, 4,127 register next states and 532 macro inputs were
  not matched to the RTL. The check found 1,671 registers of the final
  netlist and 154 of the RTL without a partner (clones, and registers that
  synthesis merged), and the access state machine among those that differ,
  whose encoding synthesis may change. ``equiv`` proved the final netlist
  equal to the synthesized one, and gatesim passed on both netlists from
  four starts, so no functional difference is known. The cause was not
  settled in this pass.

The project's own checks all passed on the finished database, with the
flow's extracted SPEF:

=================================  ==========================================
check                              result
=================================  ==========================================
stage balance (60%, 533 ps)        32 stages pass, lowest ``update`` 572.3 ps
                                   and ``entry`` 582.7 ps
fanout through buffers             0 of 6,405 registers over 16, most 16
clones keep scan and reset         1,936 clones, 0 faults
SLVT share                         5.4% of 96,987 logic cells
scan shift, final netlist          8 chains, 1,266 to 1,267 flops on ``clk``
                                   and 92 on ``aclk``
four-state reset, final netlist    control outputs known after both resets
utilization                        57.9% of the core
clk insertion, SS and FF           341.3 to 435.6 ps, 214.1 to 268.3 ps
aclk insertion, SS and FF          384.0 to 387.1 ps, 232.3 to 235.4 ps
=================================  ==========================================

Clock-pin slew has no project check, because no constraint limits slew on
clock paths. Sign-off's own ``clocks`` check passed.

Gap between stacked macros
--------------------------

The lowest read-data pin of each upper macro in a stack lies 48 nm above the
abutting lower macro's obstruction, so no route to it clears the M4 spacing.
The stacked macros now stand 0.96 um apart (bd099d4), inside the macro halo,
so no row is left in the gap. Placed and globally routed in a clone of
da5accb, the floorplan check passed (54.0% at the floorplan), the early
sign-off passed, placed WNS was -64.3 ps and global routing met setup
(+0.2 ps) and hold (+10.0 ps at FF) with no overflow. Its detailed route was
started twice. The out-of-memory killer stopped the first while the ECO ran,
and the second was stopped to leave the machine to the sign-off, so the
markers' removal is not shown yet.

Open
----

The ECO, the slew and port-buffer misses, the ``rtl`` match and a detailed
route of the floorplan with the gap. ``make signoff`` has not run from a
clean checkout: the stages ran one at a time in one checkout as above.
