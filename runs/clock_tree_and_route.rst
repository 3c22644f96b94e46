Clock tree and global route of 7af1fdc
======================================

The placement of ``switch_take.rst`` (``7af1fdc``) was taken through the clock
tree and global routing with ``make cts``, ``make grt`` and ``make route`` at 8
threads. Slack is from the flow's constraints with both corners loaded,
placement parasitics after the tree and global-route parasitics after global
routing. Clock arrivals are read at the flop and SRAM clock pins by
``flow/timing_report.tcl``, late at SS and early at FF.

Cause and fix
-------------

The first tree (``first_clock_tree.rst``) put the SRAM clock pins on a macro
tree of their own. Their pins are now taken off ``clk`` before the tree, and
each SRAM gets a BUFx12 beside its clock pin, driven by the net above the
nearest ungated leaf buffer. The SRAMs were then clocked at 405 to 448 ps at
SS, against 324 to 462 ps at the flops.

With ``clk`` rebuilt as a BUFx12 tree on M5's wire resistance, its flops sat
at 404 ps on average at SS while the 92 ``aclk`` flops sat at 114 ps. Between
the two clocks, which are timed as synchronous, that gave a hold slack of
-227.8 ps at SS before repair. The post-tree step now adds buffers at the
``aclk`` port until the two means agree within 10 ps. It added 13, and the
means came to 403.8 and 406.9 ps at SS and 217.9 and 219.3 ps at FF.

Hold repair used the kit's HB4xp67 delay cells, which the platform's size
pattern bars, so they are freed for that step only. Repair inserted 2,695 of
them, mainly in front of scan inputs and SRAM data inputs. The resizer's own
count (``RSZ-0032 Inserted 327 hold buffers``) wraps and is wrong.

At global routing with the stock adjustment of 0.25, M2 and M3 were filled to
32% and 43% and M4 to M7 to 17% or less. M2 was then given 0.45, M3 0.35 and
M4 to M7 0.15. Demand on M2 fell by 16% and on M3 by 11%, with 0.3% more wire
and no overflow.

Detailed routing fell from 24,365 violations after the first pass to 4 after
the fourth, and stayed at 4. Each is an M4 spacing marker at the lowest read
pin of an upper SRAM where two SRAMs are stacked without a gap::

    violation type: Metal Spacing
      srcs: inst:u_control.u_access.g_history\[0\].u_sram.u_macro
            net:u_control.u_access.g_history\[1\].u_sram.read_data\[0\]
      bbox = (110.9280, 91.8240) - (110.9520, 91.8720) on Layer M4

The pin lies 48 nm above the lower macro's obstruction, so routing cannot
clear it. The stacked macros need a gap in the floorplan. The run was then
stopped by the kernel's out-of-memory killer 67 minutes in (31 GB, with a
second detailed route running on the machine), before the database was
written.

Before and after
----------------

==========================  ==========  ==========  ==========  ==========  =========
figure                      first tree  tree        tree        global      global
                                        (before     (after      route       route
                                        repair)     repair)     (stock)     (adjusted)
==========================  ==========  ==========  ==========  ==========  =========
setup WNS, SS, ps           -105.8      -137.0      +0.1        -1.1        0.0
setup TNS, SS, ps           -4,079      -8,870      0.0         -1.3        0.0
hold WNS, SS, ps            n/a         -84.2       +22.4       n/a         +19.9
hold WNS, FF, ps            -51.0       -64.6       +9.9        n/a         +10.0
hold TNS, FF, ps            n/a         -41,591     0.0         n/a         0.0
clk flops, SS, ps           270 to 522  324 to 462  324 to 462  n/a         332 to 476
hold cells                  6,333       n/a         2,695       n/a         2,690
overflow                    n/a         n/a         n/a         0           0
wire, um                    n/a         n/a         n/a         718,678     720,556
==========================  ==========  ==========  ==========  ==========  =========

The tree step took 7.5 minutes and each global route about 10. Neither
detailed routing nor the final report has completed, so no DRC count,
extracted timing or sign-off figure exists for this placement. The spread of
clk at the flops (138 ps at SS) comes from the gated branches, which the tree
builder balances coarsely (plan gate 324 to 407 ps, row state gates about
460 ps), and it was left as it is.
