Spur canceller interface
========================

This is what is seen at the ports of ``spc``. The arithmetic and the timing of
switches and gain updates are given in the specification.

Parameter
---------

==========  =======  ===============================================
name        default  meaning
==========  =======  ===============================================
``SPURS``   3        number of tracked spurs, 2 to 4
==========  =======  ===============================================

Ports
-----

=====================  =====  =====  ======  ========================================
port                   dir    width  clock   function
=====================  =====  =====  ======  ========================================
``clk``                in     1              core clock, 889 ps
``rst_n``              in     1      clk     core reset, active low, synchronous
``smp_i_valid``        in     1      clk     input pair valid
``smp_i_sync``         in     1      clk     sync mark of the input pair
``smp_i_data``         in     32     clk     sample 1 in [31:16], sample 0 in [15:0]
``smp_o_valid``        out    1      clk     output pair valid
``smp_o_sync``         out    1      clk     sync mark of the output pair
``smp_o_data``         out    32     clk     sample 1 in [31:16], sample 0 in [15:0]
``aclk``               in     1              AXI clock, 1,778 ps, edge-aligned to clk
``aresetn``            in     1      aclk    AXI reset, active low, synchronous
``s_axi_awaddr``       in     16     aclk    write address, bytes
``s_axi_awvalid``      in     1      aclk
``s_axi_awready``      out    1      aclk
``s_axi_wdata``        in     32     aclk
``s_axi_wstrb``        in     4      aclk
``s_axi_wvalid``       in     1      aclk
``s_axi_wready``       out    1      aclk
``s_axi_bresp``        out    2      aclk    OKAY (0) or SLVERR (2)
``s_axi_bvalid``       out    1      aclk
``s_axi_bready``       in     1      aclk
``s_axi_araddr``       in     16     aclk    read address, bytes
``s_axi_arvalid``      in     1      aclk
``s_axi_arready``      out    1      aclk
``s_axi_rdata``        out    32     aclk
``s_axi_rresp``        out    2      aclk    OKAY (0) or SLVERR (2)
``s_axi_rvalid``       out    1      aclk
``s_axi_rready``       in     1      aclk
``scan_en``            in     1              scan shift enable
``scan_in``            in     8              chain inputs, chain 7 on aclk
``scan_out``           out    8              chain outputs, low while scan_en is low
=====================  =====  =====  ======  ========================================

The sample ports are on the east edge in the frozen pin order. The AXI, scan,
reset and ``aclk`` ports are on the west edge, and ``clk`` on the north edge.
The scan chains are stitched in the flow. In the RTL the scan outputs are tied
low.

AXI4-Lite behaviour
-------------------

The slave handles one access at a time. A write counts as valid once address
and data are both valid, and it is accepted in one cycle with
``s_axi_awready`` and ``s_axi_wready`` both high. The ready signals are
registered, so they rise one ``aclk`` cycle after the valid signals are seen.
When a write and a read are valid in the same cycle the write goes first, so a
read goes first while only one of the write's address and data is valid. After
a response is taken, the slave sees valid signals again from the next ``aclk``
edge, so the next access is accepted two ``aclk`` cycles after the response at
the earliest. The low two address bits are ignored, and the write strobes are
honoured on every writable word. Writes to reserved bits are ignored, and reads
of them return zero.

An access to an address outside the map, a write to a read-only word and a
refused ``SELECT`` write complete with ``SLVERR``. Such a write changes nothing,
and such a read returns zero. Responses have no fixed latency. A response waits
while the datapath holds the resource, and a ``SELECT`` write's response waits
for its fetch.

Memory map
----------

=================  ==========================  ======  ==========================
byte address       contents                    access  backing
=================  ==========================  ======  ==========================
0x0000 to 0x0017   control and status          R/W     registers
0x4000 to 0x5FFF   spur table, 256 plans       R/W     two ``fakeram_256x128``
0x8000 to 0x8FFF   context table, 64 rows      R/W     two ``fakeram7_64x256``
0xC000 + 0x400 s   bin history of spur s       R       one ``fakeram7_256x32`` each
=================  ==========================  ======  ==========================

Every other address is unmapped, including history beyond ``SPURS``.

Registers
---------

=======  ==============  ======  ===========  ================================================
offset   name            access  reset        fields
=======  ==============  ======  ===========  ================================================
0x00     ``ID``          R       see text     [31:16] 0x5350, [15:8] version, [7:0] SPURS
0x04     ``CONTROL``     R/W     0            see below
0x08     ``SELECT``      R/W     0            [7:0] plan, [13:8] range
0x0C     ``STATUS``      R/W1C   0            see below
0x10     ``FRAME``       R       0            bins of the active plan dumped, saturating
0x14     ``SATURATED``   R/W     0            output pairs in which the subtraction clipped a sample, saturating
=======  ==============  ======  ===========  ================================================

The version in ``ID`` is 1 in release 1.0 and 2 in release 1.1. Release 1.1
adds the ``pause`` field of ``CONTROL``, and the rest of the interface is
unchanged.

``CONTROL`` fields:

=======  ===================  ======  ==================================================
bits     name                 access  meaning
=======  ===================  ======  ==================================================
3:0      ``shift``            R/W     shift k of the gain update
8        ``track``            R/W     gain update on for enabled spurs
12:9     ``pause``            R/W     bit 9 + s pauses the gain update of spur s,
                                      from release 1.1
=======  ===================  ======  ==================================================

Bit 9 + s is reserved for s at or beyond ``SPURS``, and bits 12:9 are all
reserved in release 1.0. The specification gives the effect of ``pause`` under
Gain update.

``STATUS`` fields:

=======  ===================  ======  ==================================================
bits     name                 access  meaning
=======  ===================  ======  ==================================================
0        ``pending``          R       a select was accepted and its switch has not taken effect
1        ``armed``            R       the pending switch is armed and waits for a sync
2        ``select_error``     W1C     a ``SELECT`` write was refused
3        ``active``           R       a switch has taken effect since reset
15:8     ``plan``             R       active plan
21:16    ``range``            R       active range
=======  ===================  ======  ==================================================

A write to ``SATURATED`` with any strobe set clears it. ``FRAME`` counts the bins
formed since the last switch, so bin n makes it n + 1, and bins of the previous
plan that dump after the switch are not counted. The strobes of a ``SELECT``
write merge it into the current value before its range is compared, and
``SELECT`` reads back the last accepted value. ``CONTROL`` changes take effect
at the next frame. A frame takes all fields of ``CONTROL`` at one edge, and a
write answered before the frame reads its context row (D - 8 in the frame
timing of the specification) is always taken by that frame.

Spur table
----------

Plan p occupies 32 bytes at 0x4000 + 32 p, descriptor d at 8 d within it. Each
descriptor is two words:

=====  =======  ====================================================
word   bits     field
=====  =======  ====================================================
0      31:0     phase step per sample, unsigned, 2^-32 turn
1      15:0     start phase, upper 16 bits of the 32-bit phase
1      16       enable
1      18:17    partner spur
1      19       partner valid
1      31:20    coupling rho, signed, 2^-11
=====  =======  ====================================================

Descriptors 0 and 1 of each plan are in the first macro and 2 and 3 in the
second. Descriptors beyond ``SPURS`` are stored and ignored.

Context table
-------------

Range r occupies 64 bytes at 0x8000 + 64 r, four words for each spur s at
16 s. Words 0 to 7 are in the first macro and 8 to 15 in the second. Words of
spurs at or beyond ``SPURS`` are stored and ignored.

======  =======  ===================================================
word    bits     field
======  =======  ===================================================
0       27:0     gain state, in-phase, signed Q12.16
1       27:0     gain state, quadrature, signed Q12.16
2       23:0     window sum, in-phase, signed
3       23:0     window sum, quadrature, signed
======  =======  ===================================================

The tracker writes the upper bits of each word as the sign extension of its
field and reads only the field. Software writes are stored as written.

Bin history
-----------

Entry i of spur s is at 0xC000 + 0x400 s + 4 i. It holds the value ``h`` of
the bin that was last written to slot i, with the in-phase part in [15:0] and
the quadrature part in [31:16].

Where requests meet
-------------------

==========================================  ==============================================
requests                                    outcome
==========================================  ==============================================
AXI write and a frame on one context row    the write waits for the frame's write-back and then overwrites it
AXI read and a frame on one context row     the read returns the row as last written
range fetch and a frame on one row          the fetch waits for the write-back
AXI and a plan fetch on the spur table      cannot meet, the select write holds the port
``SELECT`` write and a sync                 a sync at or after the arming edge takes the switch, an earlier one does not
``SELECT`` write while a switch is pending  the new select replaces the pending one from the second ``clk`` edge after its handshake. A sync captured earlier takes the pending switch, and the new select's range is then compared with the range that the switch made active
AXI read of history and the tracker         the read waits for a free cycle
AXI write to the armed range's row          stored, the pending gains are those fetched
``CONTROL`` write and a frame               the frame takes every field from the value before the write or every field from the value after it, order free
==========================================  ==============================================
