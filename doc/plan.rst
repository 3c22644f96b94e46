Spur canceller specification
============================

The spur canceller ``spc`` sits in each of the four band paths of the
acquisition ASIC. Mixer spurs at harmonics of the band's LO plan fold back into
the band. For each tracked spur the block synthesizes a tone from the band's LO
plan, subtracts the sum of the tones from the sample stream, measures what is
left at each spur frequency, and updates each spur's complex gain from a
sliding-window least-squares fit over the last 256 measurements.

The block is one flat ASAP7 hard macro. It runs at 1.125 GHz and carries two
samples per cycle. The number of tracked spurs is the parameter ``SPURS`` (2 to
4, default 3). Ports, registers and the memory map are given in the interface
description. This document fixes the arithmetic, the timing of every event
that can be seen at the ports, and the floorplan and clocking.

Notation
--------

All values are two's complement unless called unsigned. ``x >>> m`` is an
arithmetic shift right (floor division by 2^m). ``round(x, m)`` is
``(x + 2^(m-1)) >>> m``, which rounds half up. ``sat(x, n)`` clamps ``x`` to
the range of an n-bit signed number. Phases are unsigned 32-bit numbers in
units of 2^-32 of a turn and wrap modulo 2^32. A complex value ``z`` has the
components ``z.i`` and ``z.q``.

Cycle t is the rising ``clk`` edge at which a pair is captured in the input
register. That pair is called pair t. Every other time in this document is an
edge number on the same scale.

Sample path
-----------

The input is a stream of pairs with no backpressure. Sample 0 of a pair is
``smp_i_data[15:0]`` and is the earlier in time, sample 1 is
``smp_i_data[31:16]``. ``smp_i_sync`` is read only while ``smp_i_valid`` is
high. A pair captured with ``smp_i_valid`` low is invalid, and its data is
taken as zero everywhere in the block.

Pair t leaves the output register at edge t + 4, so the latency from input
register to output register is four cycles. The output carries the valid and
sync bits of pair t. An invalid pair leaves with ``smp_o_valid`` low, ``smp_o_sync``
low and zero data. For a valid pair each output sample is::

    y = sat(x - tone, 16)

where ``x`` is the input sample and ``tone`` the rounded tone sum for that
sample.

Tone synthesizer
----------------

Each spur s has a 32-bit phase accumulator. The phase of sample 0 of pair t is
``phase_s(t)``, and sample 1 has ``phase_s(t) + P_s``, where ``P_s`` is the
spur's phase step per sample. The phase advances by ``2 P_s`` every cycle,
whether the pair is valid or not. When a switch takes effect on pair T0, the
accumulator restarts so that ``phase_s(T0) = start_s << 16``, where ``start_s``
is the 16-bit start phase of the new descriptor. After reset, and until the
first switch, every phase, phase step and gain is zero.

Cosine and sine of a phase come from one quarter-wave table of 256 unsigned
11-bit entries::

    T[i] = round_half_away(2047 sin(2 pi (i + 0.5) / 1024)),  i = 0 .. 255

The table index uses the top ten phase bits ``p = phase[31:22]``, which stand
for the angle ``2 pi (p + 0.5) / 1024``. With the quadrant ``k = p[9:8]`` and
``i = p[7:0]``, the 12-bit values are:

=========  ==============  ==============
quadrant   cos12           sin12
=========  ==============  ==============
0          T[255 - i]      T[i]
1          -T[i]           T[255 - i]
2          -T[255 - i]     -T[i]
3          T[i]            -T[255 - i]
=========  ==============  ==============

Both lie in -2047 to 2047, so negation is exact. The gain of spur s is a complex
number with 12-bit components ``a`` (in-phase) and ``b`` (quadrature). Its tone
for one sample is the 24-bit product difference ``a cos12 - b sin12``. The tone
sum of a sample is the sum of the products of all spurs, as a 27-bit value
``sum``. It is reduced to the tone by dropping eleven bits with round half to
even::

    q = sum >>> 11,  r = sum mod 2^11
    tone = q + 1  if r > 1024, or r = 1024 and q is odd
    tone = q      otherwise

A tone of gain magnitude A therefore has an amplitude of A times 2047/2048
output LSBs. At four spurs the sum fits 26 bits and the tone stays within 16
bits, so only the subtraction saturates. A spur whose descriptor is not enabled has a gain of
zero.

Gains are applied per pair. The gains in force for pair t are the content of
the synthesizer's gain registers after edge t + 1. A gain register loaded at
edge E is therefore first used by pair E - 1.

The chain from phase to output is cut into four stages after the input
register, because two products with their difference, or the tone sum with its
rounding, subtraction and saturation, each take more than one cycle at the slow
corner:

=====  ==============================================================
stage  work
=====  ==============================================================
S0     input register, take of a switch
S1     quarter-wave lookups of both samples of every spur, registered
S2     radix-4 Booth partial products of ``a cos12 - b sin12``, with the
       gains as the Booth multipliers, reduced to two rows a tone, with
       the rounding constant
S3     all rows compressed to two, carry and tie of the eleven
       fraction bits resolved
S4     quotient, half-even correction and subtraction in one add,
       saturation, output register
=====  ==============================================================

The phase register holds the phase of the pair in S0, and the next phase is
computed beside the lookup, so the 32-bit add is not in series with it. For the
switching pair S1 looks up registered start indices instead. They are loaded
when the pending gains are loaded, which ends every descriptor fetch, and the
pending descriptors hold from then until the switch. The phase step is loaded
at the switch, so the active plan keeps its step until then.

Bin channelizer
---------------

The channelizer measures the residual ``y`` (the output samples, zero for an
invalid pair) at each spur frequency. Bins are counted from the last switch.
Bin n covers the 64 pairs T0 + 32n to T0 + 32n + 63, which are 128 samples, so
consecutive bins overlap by half. Two accumulators per spur take the even and
the odd bins. No bin is formed before the first switch after reset, and the bin
that would contain both pairs before and after a switch is never formed.

The 128-tap window is::

    w[k] = round_half_away(256 sin^2(pi (k + 0.5) / 128)),  k = 0 .. 127

Its entries are unsigned and at most 256, and they sum to exactly 16384. Sample
j (0 or 1) of the pair at offset m (0 to 63) in bin n has the tap
``k = 2m + j``. Its windowed value is ``v = (y w[k]) >>> 8``, which lies
within the range of ``y``. Because every spur dumps in the same cycle, the window
is applied to the residual once per accumulator and is shared by all spurs.

Each windowed sample is mixed down with the cosine and sine of that sample's
phase, taken from the same table as the tone::

    acc.i += v cos12
    acc.q -= v sin12

The accumulators are 36 bits and cannot overflow. When the last pair of bin n
has been accumulated, the bin is::

    bin.i = sat(round(acc.i, 16), 16)
    bin.q = sat(round(acc.q, 16), 16)

A residual tone of complex gain X gives a bin of about 0.999 X. The bin of
bin n is registered at edge ``D(n) = T0 + 32n + 71``, which is called the dump
of bin n. Pair t's residual is in the output register at t + 4, and the last
pair of bin n is T0 + 32n + 63, so the channelizer takes four cycles after the
output register:

=====  ==============================================================
stage  work
=====  ==============================================================
C1     window taps of the output register's samples, cos and sin of
       the same pair Booth-encoded
C2     eight mixing products a spur, two rows each
C3     two 36-bit accumulators a spur, split at bit 18 with the carry
       taken a cycle later
C4     rounding and saturation of the closing accumulator into the bin
       register
=====  ==============================================================

Tracker
-------

The tracker fits each spur's full gain ``G`` over a sliding window of its last
256 bins and moves the applied gain toward it. It handles every spur of a frame
at once. A frame is the processing of one bin index n for all spurs.

Pairs of overlapping spurs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spurs s < p form a pair when both descriptors are enabled, p < ``SPURS``, the
descriptor of s names p as its partner with the partner-valid bit set, and the
descriptor of p names s with its partner-valid bit set.
Every other spur is single. The coupling ``rho`` of a pair is the 12-bit value
(units of 2^-11) in the descriptor of s, clamped to -1792 to 1792 (0.875). It
is the window's normalized response at the pair's frequency difference, which
software computes as::

    rho = 2048 sum_k w[k] cos(2 pi dP (k - 63.5) / 2^32) / 16384,   dP = P_p - P_s

The partner phasor of bin n is ``u(n) = (cos12(dphi), sin12(dphi))`` with
``dphi = phase_p - phase_s`` taken at sample 0 of pair T0 + 32n + 32, the middle
of the bin. The phasor that bin n - 256 had is
``u_old(n) = (cos12(dphi_old), sin12(dphi_old))`` with
``dphi_old = dphi - (dP << 14)``, because 256 bins span 16384 samples. Both
are exact, so the covariance sum below slides without error.

Add-back
~~~~~~~~

Each bin is stored with the contribution of the tones applied during it added
back, so that the window sees the spur's full gain. Gains change at a fixed pair
offset of every bin (see the timing below), so a bin sees at most three applied
gains, in force at the pair offsets 0, ``c`` and ``c + 32`` of the bin, where
``c = 21 + SPURS``. Their weights are the window sums over the three segments:

=======  =====  =====================  ========
SPURS    c      segment sums W0 W1 W2  total
=======  =====  =====================  ========
2        23     3872 12224 288         16384
3        24     4300 11880 204         16384
4        25     4746 11500 138         16384
=======  =====  =====================  ========

With ``a0``, ``a1``, ``a2`` the applied 12-bit gains of the spur at those
offsets, the weighted applied gain is::

    g_hat = round(W0 a0 + W1 a1 + W2 a2, 14)

For spur s of a pair with partner p the partner's applied tone leaks into the
bin, rotated by the phase difference. It is added back too::

    rot.i = u.i g_hat_p.i - u.q g_hat_p.q
    rot.q = u.i g_hat_p.q + u.q g_hat_p.i
    v     = round(rot, 11)
    lead  = round(rho v, 11)

For spur p the same is done with the conjugate phasor ``(u.i, -u.q)`` and
``g_hat_s``. A single spur has ``lead = 0``. The stored value is::

    h = sat(bin + g_hat + lead, 16)

per component. ``h`` is written to the spur's history macro at address n mod 256,
which is the slot of bin n - 256.

Window sums and covariance
~~~~~~~~~~~~~~~~~~~~~~~~~~

The window sum of each spur is a 24-bit complex number ``S`` kept in the
active range's context row. Frame n computes, modulo 2^24::

    S = S + h - h_old

where ``h_old`` is the history entry of bin n - 256 for n >= 256 and zero
otherwise. For the first frame after a switch the ``S`` read from the row is
taken as zero. Because ``h`` is saturated to 16 bits, ``S`` holds the exact sum
of the window and cannot overflow.

Each pair has a 20-bit complex covariance sum ``C`` in the tracker's registers::

    C = C + u(n) - u_old(n)      (u_old only for n >= 256)

``C`` is zero before the first frame after a switch.

Solve
~~~~~

Once the window holds 256 bins (n >= 255), the frame solves for the full gains.
For a pair, with ``cf`` the normalized covariance in units of 2^-15::

    cf.i = round(rho C.i, 15)
    cf.q = round(rho C.q, 15)
    det  = 65536 - round(cf.i^2 + cf.q^2, 14)

``det`` is the determinant of the normalized 2x2 system in units of 2^-16 and
lies between 15360 and 65536. Its reciprocal ``R``, in units of 2^-14, comes
from a seed table of 197 entries and one Newton-Raphson step::

    e    = det >> 8                                   (60 to 256)
    y0   = round_half_away(2^30 / (256 e + 128))
    r    = 2^31 - det y0
    R    = round(y0 r, 30)

The seed is within 0.8% of ``2^30 / det``, so ``R`` is within about 0.01% and
``R`` is 16384 at ``det`` = 65536. A gain error of the reciprocal biases the
converged gain by the same fraction, which is why the seed table is this fine.
For a single spur ``R = 16384`` exactly. The numerators in units of 2^-8 of a
gain are::

    num_s = round((S_s << 15) - cf  * S_p, 15)
    num_p = round((S_p << 15) - cf' * S_s, 15)

where ``*`` is the complex product and ``cf'`` the conjugate of ``cf``. A single
spur has ``num = S``. The estimate of the full gain in units of 2^-16 is::

    G = round(num R, 6)

per component. The numerators need 28 bits and ``G`` 36 bits, and neither is
ever truncated.

Gain update
~~~~~~~~~~~

The context row keeps each spur's gain state ``g`` with 12 integer and 16
fraction bits (28 bits a component). A frame with n >= 255 whose spur is
enabled and not paused, while tracking is on (``CONTROL.track``), updates it
with the shift ``k`` of ``CONTROL.shift``::

    g = min(max(g + ((G - g) >>> k), -2048 * 2^16), 2047 * 2^16)

The clamp keeps the applied value within 12 bits. With 16 fraction bits and k
at most 15 the state converges to within half an LSB of ``G`` for every k, and
the loop is stable for every k. A frame that does not update leaves ``g`` as
read.

From release 1.1 (``ID`` version 2) software can hold the gain of one spur
while the others track, for example while that spur's LO is retuned. Bit s of
``CONTROL.pause`` pauses spur s. A frame treats a paused spur as it treats every
spur while tracking is off, and the other spurs follow ``CONTROL.track`` as
before. Only the update of ``g`` is skipped, and nothing else in the frame
depends on the pause. The paused spur's history entry, window sum and
covariance are formed as usual, so the spur resumes from a full window when its
pause is cleared. The solve of a pair is unchanged, and the partner is updated
or not by its own pause bit and ``CONTROL.track``. Release 1.0 has no pause,
and every enabled spur is updated while tracking is on.

The applied gain is ``sat(round(g, 16), 12)``, which is what the synthesizer
receives and what the add-back uses. The row is the master copy of every gain,
so every frame that is not cancelled and has not been overtaken by a switch
loads the applied gains of all spurs, updated or not, and zero for a disabled
spur. A gain that software writes into the active row therefore reaches the
synthesizer at the next frame, which also serves to set gains by hand while
tracking is off, or the gain of a paused spur.

Frame timing
~~~~~~~~~~~~

Frame n is timed from its dump ``D = D(n)``:

==========================  ==================================================
edge                        event
==========================  ==================================================
D - 8                       context row and oldest history entry read
D                           bins registered in the channelizer
D + 1                       bins carried west to the tracker
D + 2 to D + 3              add-back, window sums, covariance, history write
D + 4 to D + 5              determinant, one slot a cycle
D + 6 to D + 9              reciprocal
D + 10 to D + 13            numerators and estimate
D + 13 + j                  gain update of slot j
D + 14 + SPURS              context row written back, both macros at this edge
D + 15 + SPURS              new applied gains in the synthesizer
==========================  ==================================================

The row is read at D - 8, the edge that captures the bin's last pair, so every
frame whose bin completes before a switch has read its row before the switch
takes effect. A slot is a pair or a single spur. At ``SPURS`` = 3 the gains reach the
synthesizer 18 cycles after the dump, within the bound of 23, and they are used
from pair D + 17 on. That offset is why the add-back's gain change falls at pair
offset ``c = 21 + SPURS`` of a bin.

All gains of a frame are loaded together. A frame whose row was read before a
switch takes effect never loads its gains after it. A bin that holds pairs from both
sides of a switch is cancelled. If its frame has already read its row, the row
is not written back and its hold (see below) is released at the switch. A frame
whose bin completes before a switch takes effect but dumps after it still
finishes and writes back its row, but its
gains are not loaded into the synthesizer, because the switch has already loaded
the new range's gains. The tracker's own plan state (pairs, couplings, phase
step differences, window count, covariance sums, history write address and the
flag that clears ``S``) changes over at the first frame of the new switch, so
frames of the old plan that are still in flight finish with the old plan's
state.

Plan and range switch
---------------------

The active plan is a row of the spur table (four 64-bit descriptors, one per
spur) and the active range is a row of the context table. Software selects
both with one write to ``SELECT``, which always fetches both. The write is
refused (``SLVERR`` and ``STATUS.select_error``) when a switch has taken effect
since reset and its range equals the active range, because the active row
changes every frame and could not be prepared. A refused write changes nothing else.

An accepted write starts a fetch of the plan's descriptors and of the range's
gains into pending registers. When both are in, the switch is armed and the
write's response is launched. The arming edge is exactly one ``clk`` cycle before
the ``aclk`` edge at which ``s_axi_bvalid`` rises. A valid pair with
``smp_i_sync`` high that is captured at or after the arming edge makes the switch
take effect, and the switch takes effect on that pair (T0). A sync captured
earlier is passed through without effect. ``STATUS.pending`` is set from the
accepted write to the switch.

When a switch takes effect on pair T0:

- every phase restarts from the new start phases at pair T0;
- the gains of pair T0 on are the applied gains ``sat(round(g, 16), 12)`` of the
  gain states that the fetch read from the range's row, and zero for disabled
  spurs;
- the bin schedule restarts, so bin 0 covers pairs T0 to T0 + 63 and dumps at
  T0 + 71;
- every window restarts, and the first frame treats the row's ``S`` as zero.

A new ``SELECT`` write while a switch is pending replaces it. The fetch reads
the row as it is at the fetch, so software writes a range's row before it
selects the range. A sync that switches nothing restarts nothing, so windows
and bin history survive it.

Register and memory access
--------------------------

The AXI4-Lite slave runs on ``aclk`` and handles one access at a time. The
register and memory access unit runs on ``clk``. It owns the control registers,
the SRAM ports and the arbitration between software and the datapath. SRAM
writes from the AXI port are read-modify-write of the 32-bit word in the macro's
row, with the write strobes honoured. The datapath always wins the arbitration.

The rules where requests meet on one resource:

- A context row is held from D - 10 of a frame, two cycles before the frame
  reads it, until the frame writes it back. An AXI write to it whose handshake
  is at D - 13 or later, and a range fetch of it, wait until the write-back and
  then proceed, so the AXI data overwrites that frame's result and the next
  frame reads it. This holds for any row, active or not. The hold starts ahead
  of the read so that a read-modify-write never spans the frame's read.
- An AXI read of a context row is not held and returns the row as last written.
- The plan fetch and AXI accesses to the spur table cannot meet, because the
  select write occupies the AXI port until it is armed.
- AXI reads of the bin history wait for free cycles of the macro.

Clocks and resets
-----------------

``clk`` runs at 889 ps and ``aclk`` at 1,778 ps from the same PLL with their
rising edges aligned, and the pair is timed as synchronous. ``clk`` logic learns
which of its edges is also an ``aclk`` edge from a flop that toggles on ``aclk``
and is sampled on ``clk``. A request toward ``clk`` is a level held until
acknowledged and is taken in the first ``clk`` cycle of an ``aclk`` cycle. Every
event toward ``aclk`` is launched in the ``clk`` cycle before an ``aclk`` edge
and held for two ``clk`` cycles, so it is seen exactly once.

Both resets are active low and synchronous.

``rst_n`` resets the core through one register, because its 445 ps budget
leaves too little of the cycle to reach every flop. The core therefore enters
and leaves reset one edge after the port. The input register takes ``rst_n``
straight from the port, so no pair is accepted while it is low, and the pair
captured at the release edge is carried through normally. The output register
still loads the pair of the edge at which ``rst_n`` is first seen low. The core
reset covers the sample path, the synthesizer (phases and gains zero, no active
plan), the channelizer, the tracker (window restart and the flag that clears
``S``), the plan control, the control and status registers, the arbiter and the
datapath's SRAM accesses. It must be held for at least two ``clk`` cycles, so
that an ``aclk`` edge always sees it. While it is asserted the sample outputs
are invalid. An AXI access whose response has not been raised when ``rst_n`` is
first seen low is carried out after ``rst_n`` is released. An access already
answered keeps its response, and the reset then clears its register effect.
SRAM contents are not cleared. A frame's write-back lands whole if ``rst_n`` is
first seen low at D + 13 + ``SPURS`` or later, and not at all if earlier.

The take of a switch is registered with the input pair and copied across the
east strip, so it is cleared by a reset register of its own rather than through
the core reset's tree. That register stays low one cycle longer than the core
reset, a cycle in which no switch can be armed, so the take is the same as
under the core reset.

``aresetn`` resets only the AXI side: the slave and the request, response and
read-modify-write state of the access unit. It must be held for at least one
``aclk`` cycle. An access in flight when it is asserted is abandoned. Its SRAM
or register write may still land in the ``clk`` cycle after the ``aclk`` edge
that sees ``aresetn``, so a later read returns the old or the new word, never a
mix. A fetch that a select write had started
completes and arms the switch. The datapath, the control registers and the
arbiter carry on.

Both resets together clear everything above. The sample port takes a pair in
the first cycle after ``rst_n`` is released. The slave samples ``rst_n`` at
``aclk`` edges and holds its ready signals low in every ``aclk`` cycle that
begins with ``rst_n`` low, so an access whose ready rose at the ``aclk`` edge
before ``rst_n`` falls is still accepted at the next ``aclk`` edge, and it is
carried out after the release. An access presented in the first ``aclk`` cycle
after either reset is released is accepted at the end of the second, because the
ready signals are registered. An access held valid through ``rst_n`` is accepted
at the end of the first ``aclk`` cycle that begins with ``rst_n`` high.

Sizes and margins
-----------------

================================  =========================================
item                              value
================================  =========================================
sample latency                    4 cycles (bound 4)
gain latency at SPURS = 3         18 cycles (bound 23, 15 + SPURS)
bin rate                          one per spur every 32 cycles
window                            256 bins, 8,192 cycles after a switch
gain state                        Q12.16, shift k 0 to 15
coupling limit                    0.875, determinant at least 15360/65536
synthesized cells at SPURS = 3    93,503, 7,023 of them flops (0cf9566)
die                               161.892 x 225.720 um, height 1.39 x width
core                              159.732 x 223.560 um, 54.5% at floorplan
macro columns                     131.76 um of the west edge, 22 um channel
================================  =========================================

The first estimate of the block's size was about 50,000 placed cells. Trial
synthesis corrected the planned size to about 95,000 synthesized cells at
``SPURS`` = 3, and ``runs/size_choice.rst`` records how the spur count was
chosen at that size.

RTL freeze
~~~~~~~~~~

The RTL is frozen at ``SPURS`` = 3 with the latencies and outline below. Both
latencies are measured at the ports by the bench's workload run and stay fixed
from here on, because the band combiner and the window recursion are built
around them. A later change to the RTL needs a reason from a report, a review
or a failing test, given in its commit.

=====================================  =====================================
item                                   frozen value
=====================================  =====================================
input register to output register      4 cycles
bin dump to synthesizer gain register  18 cycles
die outline                            161.892 x 225.720 um, 36,542.3 um2
core                                   159.732 x 223.560 um, 35,709.7 um2
utilization at the floorplan           54.5% (cells and macros over core)
=====================================  =====================================

Floorplan
---------

The outline is a rectangle of about 1.4:1 with the long side on the east edge,
sized for 54% utilization of the core by standard cells and macros at the
floorplan. Every macro pin is on the macro's west edge on M4, and a macro blocks
M1 to M4 over its whole area. The west part of the core therefore holds two
macro columns, each a spur table above a context macro. The western column is
mirrored so that its pins face east, the second is not, and both face a shared
channel that holds the SRAM access, arbitration and context logic. The bin
history macros stand in a column in the centre with their pins facing west
toward the tracker. Macros stacked in a column stand 0.96 um apart, because
the lowest read-data pin of a macro lies 48 nm above its bottom edge, where a
wire to it would break the M4 spacing to an abutting macro below. The gap lies
inside the macro halo, so it holds no row.

=============================  ===========================================
region, west to east           contents
=============================  ===========================================
west edge, south               AXI slave, registers, scan and control pins
west, two columns and channel  spur tables above contexts, access logic
centre-west                    tracker window lanes and solve pipeline
centre                         bin history macros
centre-east                    channelizer lanes, one band per spur
east strip                     sample path, phase accumulators, tables and
                               tone multipliers, next to the sample pins
=============================  ===========================================

The sample pins are on the east edge in the order of the frozen pin file. The
AXI, scan, reset and ``aclk`` pins are on the west edge below the macro columns,
and ``clk`` enters on the north edge. Rows between macros are either at least
14 um wide or blocked, so that every row has taps.

Power, clock and scan
---------------------

Signals are routed on M1 to M7, and M8 and M9 carry power only. The grid has
M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh with the supply pins on
M9. Macro grids join the macros' M4 pins from M5. The static drop is at most 2%
on each rail, with each SRAM taken as 3 mW.

``clk`` has one tree, with the SRAM clock pins hung on the register tree, built
with the wire RC of the layer that carries it. ``aclk`` has its own small tree.
Clock gates are the kit's ICG cell behind ``spc_clock_gate``, with the test
enable on ``scan_en``. These groups of registers, which load far less often
than every cycle, are behind a gate whose enable is their load condition,
together with the core reset where they have one: the tracker's stage
registers, the broadcast gains and phase steps of the synthesizer with their
start indices, the pending and state gains of the plan control, the take of a
switch, the tracker's frame and control state and the add-back's lookup index.
A clone shares the clock pin of its original, so it sits behind the same gate.

The leaf buffers of the ``clk`` tree are BUFx4f over clusters of up to 16
flip-flops within 40 um, and the upper levels are BUFx12. Each SRAM has a
BUFx12 of its own. After the tree is built, every clock net that drives more
than 16 register clock pins, or whose pins and driver span more than 40 um of
half-perimeter, is divided into groups of at most 16 pins within 30 um. Each
group is driven by a BUFx4f at its centre from the net that fed the old
driver, so the tree keeps its depth. Most of these nets are the last level of
the small trees behind the clock gates, whose registers and clones are spread
across the block. The rule keeps the slew at every register clock pin under
the 60 ps that sign-off allows at TT.

Every flip-flop is a scan flip-flop. The kit's scan flop has only an inverted
output, so the chains invert. Chains 0 to 6 are on ``clk`` and chain 7 on
``aclk``, and they are stitched by location after global placement. A ``clk``
chain cannot meet the 890 ps port budget against an 889 ps period, so each
``scan_out`` is gated by ``scan_en`` and is constant in functional mode. The
kit's scan flop checks its scan input whatever the enable, so each ``scan_in``
is gated by ``scan_en`` too before the first flop of its chain.
Registers of the synthesizer and tracker that drive more than 16 loads, counted
through buffers and inverters, are cloned by load count and placement before
the chains are stitched, so that every clone keeps its scan connection and
reset.
