Placed timing after the reset and switch-take changes
=====================================================

The placement of ``placed_timing.rst`` failed setup at SS on four RTL path
groups. Three changes to the RTL followed, and the design was placed again from
a clean clone after each of the last two, with the same flow and outline
(``make place``, 8 threads).

Cause and fix
-------------

The core reset had gone first: ``rst_n``, with its 445 ps budget, fanned out
to some 9,000 flops and missed by 185 ps in the first placement. The core now
takes it through one register (``d11129d``), and only the input register and
the AXI ready signals take the port.

The worst group of ``placed_timing.rst`` was ``armed`` in the plan control,
at the west channel, selecting the start phase in S1 of every lane on the east
strip (-147.5 ps). The sample path now registers the take with its input pair
from the plan control's next armed state (``3a0ad4f``), so the crossing has a
whole cycle. The second group was the switch pulse, merged by synthesis with a
flop on the east strip, selecting the window sum's operand ahead of its carry
chain (-78.4 ps). The window now steps on the frame age alone (``ea04ff1``),
since a cancelled frame never uses its sums.

The placement of ``3a0ad4f`` showed the take's 53 clones on the port reset::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_sample_path.switch_take$_SDFF_PN0__clone53
    -176.76   slack (VIOLATED)

A take at the first edge of a reset lands only in registers that the core
reset clears at the next edge, so the take lost its reset (``7af1fdc``).

Before and after
----------------

=========================  ========  ===========  ========  ===========  ==========
run                        commit    WNS, ps      TNS, ps   area, um2    overflow
=========================  ========  ===========  ========  ===========  ==========
``placed_timing.rst``      bed57a7   -147.5       -16,710   20,275       0.0991
take registered            3a0ad4f   -176.8       -8,464    19,981       0.0989
take without reset         7af1fdc   -80.7        -2,135    19,964       0.0991
=========================  ========  ===========  ========  ===========  ==========

The worst path of ``7af1fdc`` is the next armed state itself, which now
carries the AXI request decode (``accept``) across the die to the take's
clones::

    79.5 ^ u_control.u_axi_slave.request_address[3]$_DFFE_PP_/QN
   ...
    -80.68   slack (VIOLATED)   u_sample_path.switch_take$_DFF_P__clone8/D

Open
----

The placed goal of -45 ps is still missed by 36 ps. The ``accept`` term can be
registered a cycle earlier in the plan control, since a select write is decoded
a cycle before it is accepted. The add-back's phasor index (-70 ps) and the
reciprocal's last step (-27 ps) were not reworked, and their figures in this
placement were not read. Hold at FF, clock tree and routing were not run on
these placements.
