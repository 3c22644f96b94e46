First placement: clones lost an output port
===========================================

The first ``make place`` at ``SPURS`` = 3 finished global placement in 14
minutes (overflow 0.0998, design area 19,347 um2 or 57% of the core) and then
stopped in the hook that clones registers and stitches the chains::

    source /work/main/flow/place.tcl
    [CRITICAL ORD-2008] unknown master term type

Cause
-----

The register ``u_sample_path.smp_o_data[0]`` drives the output port as well
as the channelizer, 16 loads in all. Cloning split its loads by place and put
the port, which sits on the east edge, in a group of its own behind an
inverter. Moving a port to a new net with ``dbBTerm connect`` leaves the
timer's view of the port without a terminal type, and the next change to the
netlist stopped OpenROAD.

The same hook replaced the tie that drives each ``scan_out`` by moving the
port to the net of its new gate, which would have failed the same way.

Fix
---

``flow/clone.tcl`` now counts the buffer in front of an output port as the
port's one load and never moves it, and a port that sits directly on the
register's net stays there. ``flow/scan.tcl`` keeps each ``scan_out`` on its
own net and moves the gate's output onto it instead, then removes the tie and
buffer that drove it before. The hook was repeated on the saved
``3_2_place_iop.odb`` of the same run in a separate session (``make run``),
which cloned 462 registers into 1,315 copies and stitched eight chains
without an error, before placement was started again.

=================================  ============  ============
figure                             first run     second run
=================================  ============  ============
stage reached                      3_3 (hook)    3_place
registers cloned / copies          none          485 / 1,464
scan flops in chains               none          8,867
=================================  ============  ============

Pins without access
-------------------

A trial netlist taken further, through global routing, stopped on every pin
that ``flow/pins.tcl`` had placed::

    [ERROR DRT-0074] No access point for PIN/smp_o_data[31].

The pins had been given a size of 0.024 x 0.192 um, which on M4, a
horizontal layer, is a stub across the track. ``place_pin`` now takes the
layer's own pin size (0.084 x 0.024 um on M4 at the east and west edges,
0.024 x 0.084 um on M5 for ``clk``). The placements recorded in ``runs/``
before this change carry the old pin shapes, and routing was not run again
on the new ones.
