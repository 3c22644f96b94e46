Placed timing: broadcast registers and carry chains
===================================================

The placement of 985ede0 (``seed_select.rst``) missed setup at SS by 87.9 ps.
Its worst groups were the core reset into the ``switch_take`` clones, the
window sums and the channelizer's windowed residual. Each of the runs below
was made with ``make place`` and ``make paths`` at 8 threads in a clean clone,
and slack is the flow's, with ideal clocks and placement parasitics.

Core reset into the take
------------------------

The take's armed term ended in the core reset, and the reset register reached
the take's logic only through its own buffer tree::

    92.9  core_reset_n$_DFF_P_/QN (SDFHx4, 15 loads)
   208.3  _114060_/Y (INVx4, 12 loads)
   913.9  u_sample_path.switch_take$_DFF_P__clone46/D
   -87.9  slack (VIOLATED)

The take is now cleared by a reset register of its own, which is low one
cycle longer than the core reset, and its armed term is formed from select and
respond terms without the reset (131acaf). In that cycle nothing can be armed,
so the take is unchanged. The same commit was also placed with an ABC delay
target of 710 ps (ed937a2), which gave the same netlist, because the flow's
ABC script has no placeholder for the target. That change was taken back.

Copies that share one D net
---------------------------

The next placement moved the worst path to the take's sample port::

   356.0  input external delay
   522.2  _174821_/Y (AND4x1, 10.6 fF)
   593.0  _174824_/Y (AND3x1)
   898.6  ten repair buffers in a row, then switch_take$_DFF_P__clone37/D
   -75.5  slack (VIOLATED)

All 47 copies of the take shared the D net of the original, and the resizer
buffered it as one chain past every copy. The reciprocal's cloned result
registers had the same shape. The cloning hook now drives the D pins of a
register with more than six copies through a tree of buffers, each at the
centre of the six pins that it drives (fca5a54). On the netlist of 89925b3 the
take's worst copy went from a miss to +112.4 ps.

Carry chains
------------

The window sums (77886f3) and the channelizer's windowed residual (89925b3)
had 24- and 25-bit carry chains. Each add is now split at bit 12, and the low
carry selects one of two precomputed upper halves. A Yosys SAT proof showed
each split equal to the add that it replaced, for every operand.

The reciprocal's result stage resisted the same treatment. Its high 17 bits
were already selected by the carry out of the low 30 (985ede0), and that
carry was then found from two 15-bit halves (b9ba63e), but the placement of
2b88fb9 still missed by 68.8 ps::

    71.8  u_reciprocal.step_carry_4[17]$_DFF_P_/QN
   735.0  XNOR2 after the select, inside the high half's carry path
   826.2  NAND2x1 into the D tree of reciprocal[14] (16.5 fF)
   -68.8  slack (VIOLATED)

Synthesis had merged the two high halves and their select back into one add
with the low carry as its carry in. R now leaves the stage as its high bits and
that carry, each registered, and the estimate multiplies the numerator by the
high bits and adds the numerator once more, as one carry-save row, when the
carry is set (c77e4f5). R stays under 2^17, so the high bits never wrap. The
bench's new ``+test=reciprocal`` run reaches the one determinant, 18517, at
which the carry's select matters, and the mutants check drew the same two
survivors as before.

The determinant stage
---------------------

On the placement of fca5a54 the stage-balance script read the entry stage at
499.8 ps, under the 533.4 ps floor, although 403587b had moved the
determinant's booth encoding into it. The coupling register holds for the
whole frame, so synthesis formed every digit from it in parallel with the
stage's one select bit, and the stage's depth is that of the select alone.
2b88fb9 then formed the determinant from each pair's coupling register and
selected the slot's pair at the end of the determinant stage, which left the
slot's first cycle with the slot registers only. The placement of c77e4f5 moved
the worst path there::

   106.3  u_addback.coupling[12]$_DFF_P__clone1/QN (14 loads)
   734.9  AOI21 of the slot's select after eleven XOR levels
   886.4  u_solve.determinant_sum_0[22]$_SDFF_PN0_/D, behind its D tree
   -70.7  slack (VIOLATED)

The determinant's work fills about 1.2 of the two stages that the frozen gain
latency gives it, so the select can only be a light stage of its own or make
the determinant stage too long. 2b88fb9 was taken back (2329352), and the entry
stage's miss stays listed.

Results
-------

=====================================  ========  ========  ========  ========  ========
placement                              commit    WNS, ps   TNS, ps   hold, ps  area, um2
=====================================  ========  ========  ========  ========  ========
result selected (``seed_select.rst``)  985ede0   -87.9     -2,500    -12.7     20,136
take reset                             131acaf   -75.5     -2,215    -12.5     20,129
carry splits, no gate cloning          89925b3   -57.8     -1,479    -12.9     20,107
D trees on the netlist of 89925b3      fca5a54   -49.1     -1,672    -12.7     20,124
R as high bits and carry, no entry     c77e4f5   -70.7     -978      -12.5     20,291
entry stage back                       2329352   -32.0     -640      -12.8     20,218
=====================================  ========  ========  ========  ========  ========

At 2329352 the worst groups are the channelizer's restart into its
accumulators (-32.0 ps) and the delayed input samples into the output
register (-27.4 ps). The stage-balance script on that placement passes every
stage but ``entry`` (483.0 ps), with the window sums at 831.5 ps, the
reciprocal at 827.8 ps and the estimate rows at 758.5 ps. The goal of -45 ps is
met at 2329352 by 13 ps. Only that one placement of the final netlist was made,
and earlier netlists moved the worst slack by up to 40 ps between placements,
so the margin is not a proof that every later placement meets it.

The RTL of 131acaf differs from 985ede0 only in the take's reset, and its
flow in the ``scan_in`` port buffers of 83bf768. Repair without gate cloning
(0f27d22) acts only after the tree.

Of these netlists only 89925b3 went on past placement, in the ``make signoff``
of ``third_pass.rst``. The D trees, the reciprocal's carry row and the entry
stage as it stands at 2329352 have been placed and checked by the bench and
the mutants, but not routed.
