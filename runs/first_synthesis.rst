First synthesis and the outline
===============================

The full RTL at ``SPURS`` = 3 was synthesized with ``make synth`` (Yosys with
the slang front end, empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``, the
ABC speed script, LVT and SLVT libraries at SS, ``DFFHQx4`` not used). The
quarter-wave, window and reciprocal seed tables are inferred as memories of up
to 8,704 bits, which stopped the stock flow::

    Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

They are read-only and become logic, so ``SYNTH_MEMORY_MAX_BITS`` was raised
to 16,384. Synthesis then took 5 minutes.

======================================  =========  ==========  =========
figure                                  first run  second run  third run
======================================  =========  ==========  =========
cells                                   88,346     91,181      95,571
of which buffers (ABC)                  7,515      7,578       8,214
flops (all ``DFFHQNx1``, LVT)           6,443      6,737       7,008
SLVT cells                                         10,372      13,145
standard cell area, um2                 11,035     11,369      11,804
macro area, um2                         6,975      6,975       6,975
======================================  =========  ==========  =========

The later runs followed register changes in the tracker and the sample path.
All are well above the 50,000 cells of the plan's estimate, which assumed
about 0.11 um2 a cell. The cell area per cell (0.124 um2) is close to that
assumption, so the difference is in the amount of logic and not in the
mapping.

Outline
-------

The core was sized from the first run so that standard cells and macros take
54% of it at the floorplan, after every flop has become a scan flop
(``SDFHx1`` is 0.0729 um2 larger than ``DFFHQNx1``)::

    scan flops      6,443 x 0.0729             =    470 um2
    cells + macros  11,035 + 470 + 6,975        = 18,480 um2
    core            18,480 / 0.54               = 34,220 um2
    width           sqrt(34,220 / 1.4)          =  156.3 um
    height          1.4 x width                 =  218.9 um

Rounded to whole sites (0.054 um) and rows (0.27 um), the core is
156.33 x 218.97 um with 1.08 um to the die edge on each side, so the die is
158.49 x 221.13 um (height over width 1.395, long side east). The macro
columns take 130.8 um at the north end of the west edge, which leaves 88 um
below them for the 134 AXI, scan, reset and ``aclk`` pins. Between the
eastern column and the east edge there are 67.8 um, of which 30% (20.3 um)
are given to the tracker lanes west of the history column.

Measured on the floorplan database after the scan swap, utilization was 54.5%
with the first run, 55.5% with the second and 56.5% with the third, which
``scripts/check_floorplan.tcl`` reported as a miss (it allows 2 points). The
outline was therefore derived again from the third run in the same way::

    cells + macros  11,804 + 7,008 x 0.0729 + 6,975  = 19,289 um2
    core            19,289 / 0.54                    = 35,720 um2
    width, height   159.732 x 223.56 um (2,958 sites, 828 rows)
    die             161.892 x 225.72 um, height over width 1.394

and measured 54.4% at the floorplan. The outline joins the limits only at RTL
freeze, so it follows the RTL until then.
