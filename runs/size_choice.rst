Choice of SPURS
===============

The size parameter was set from the synthesized cell counts of the full RTL
at each accepted value, all with the flow's synthesis settings (empty adder
map, ``-noabc`` with the ABC speed script, LVT and SLVT). The counts are
those of ``placed_timing.rst``:

=======  ==================  ================================
SPURS    synthesized cells   after tree and repair (estimate)
=======  ==================  ================================
2        76,435              about 80,700
3        95,571              about 101,000
4        109,503             about 115,800
=======  ==================  ================================

No value comes near 50,000 placed cells. Each spur costs about 16,500 cells,
most of it in its four tone multipliers, its four quarter-wave lookups and its
eight mixing products, which are cut into carry-save stages for 889 ps. The
shared tracker alone is about 31,000 cells. In the trial syntheses of the units, the
same RTL mapped by plain ``abc -D 889`` was 9% (channelizer) to 29% (sample
path) smaller, but its adders became ripple chains of 0.9 to 1.0 ns. The count
is the price of the clock, and no logic was added to reach it.

``SPURS`` stays at 3, the planned value. Two spurs would come nearer to the
estimate of the plan, but still 60% over it, and would drop the seventh macro
and the overlapping pair with a single spur beside it, which the bench uses for
the review findings DR-3 and DR-13. At 3 the synthesized count lies within the
specification's planned size of 100,000 cells, which the size check holds to
1.5 times.
