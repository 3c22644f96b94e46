First clock tree at SPURS = 3
=============================

``make cts`` ran on the placement of ``placed_timing.rst`` in 11 minutes. The
stock tree builder (BUFx24 at root and sinks) was run with M5's wire RC
(``flow/clock_wires.tcl``), and ``flow/cts.tcl`` then read the constraints
again against the built tree, repaired setup and hold at both corners and
legalised.

Setup repair started from the tree's propagated latencies and brought the
worst slack from -187.1 to -41.2 ps (385 cells resized, 23 buffers, 5 clones).
Hold repair then found 3,584 endpoints, the worst at -223.8 ps on an SRAM
address pin, and inserted 6,333 hold buffers. Read again on the saved database
(``4_cts.odb``, placement parasitics):

==============================  ===============
figure                          after the tree
==============================  ===============
WNS, SS                         -105.8 ps
TNS, SS                         -4,079 ps
worst hold, FF                  -51.0 ps
clk skew, setup                 270.0 ps
clk latency                     270 to 522 ps
aclk skew, setup                40.3 ps
cells, without taps and macros  105,858
of which buffers                14,703
SLVT cells                      6,055 (5.7%)
==============================  ===============

The worst setup endpoints are now the context macros' ``wd_in`` pins, where
the hold buffers sit on paths that had little setup margin, and the AXI
``awready`` and ``arready`` flops (-74.8 ps against ``aclk``).

Diagnosis
---------

The builder put the 56 SRAM clock pins on a tree of their own and balanced the
gated branches of the tracker (16 clock gates with 61 to 506 sinks) coarsely
against the free ones, so latencies spread from 270 to 522 ps. Both are the
traps that the sign-off guide describes for ASAP7 at this size. Of the 9,129
cells in the database that hold repair named, 1,139 drive an SRAM pin and the
rest lie in front of flops, which matches hold misses spread by the skew
between gated and free branches rather than by the macros alone. The buffers
in front of the context macros' ``wd_in`` took their setup slack.

Next step, not run yet: take the SRAM clock pins off the net before the tree
and hang them on the register tree after it, balance the gated branches, and
repair hold only after that. Routing was not run.
