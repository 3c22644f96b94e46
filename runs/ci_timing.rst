CI time
=======

CI aims at 20 minutes. A run of ``.ci/run`` from a clean clone with an empty
HOME took 20.0 minutes at the change that landed as 8c3d966, against
28.8 minutes at 7f58f7d, when CI still ran ``make place``. Four later runs
took 21.3 to 24.9 minutes, three of them beside a detailed route or a
placement on the same machine. Release 1.2 takes about 31 minutes.

=======  ====================================================  =======
commit   run                                                   minutes
=======  ====================================================  =======
7f58f7d  CI still ran ``make place``                           28.8
8c3d966  ``make gp``, at the change that landed as 8c3d966     20.0
919bd01  beside a detailed route                               22.5
bf1d580  beside a placement                                    21.9
6427ad5  nothing recorded beside it                            21.3
a698708  with the release 1.1 checks, beside a detailed route  24.9
5127152  release 1.2, beside a ``make signoff``                31.7
e434cd2  release 1.2, the landing's own run                    30.6
f33b978  release 1.2, the landing's own run                    21.8
9015992  release 1.2, ``.ci/run`` outside CI, clean clone      18.9
=======  ====================================================  =======

With the release 1.2 netlist global placement takes longer. Its step took
1,241 s in the CI run of 5127152 and 1,205 s in the ``make signoff`` of
e434cd2, against 894 s in the ``make signoff`` of ac973f0 (release 1.1), and
the placer's routability mode ran seven rounds before it reverted to the best
one. The landing of f33b978, with the same netlist and placement settings,
then took 21.8 minutes (1,309 s), and a run of ``.ci/run`` on a clean clone
of 9015992 took 18.9 minutes, so the runs of release 1.2 differ by up to
twelve minutes with nothing changed that CI builds. The steps of the
f33b978 run were not read, and no change of the placement has been tried.

The minutes of each step of the first two runs, from the flow's logs, are
below. The sign-off of the RTL ends during synthesis in both, so it adds
nothing to the total. Global placement is the largest share. Across eight
earlier runs of ``.ci/run`` it took 14.3 to 18.8 minutes, so a run may still
go past the 20 minutes aimed at.

================================================  =======================  ====================
step                                              7f58f7d, ``make place``  8c3d966, ``make gp``
================================================  =======================  ====================
synthesis                                         4.4                      4.3
floorplan, scan flops, macros, taps, supply grid  1.8                      1.6
global placement without pins, pin placement      0.3                      0.3
global placement, cloning, scan stitching         14.4                     12.7
resizing                                          2.3                      not run
detailed placement and its checks                 3.5                      not run
supplies and legalized copy                       not run                  0.1
checks of the placed design, early sign-off       2.0, one after another   1.1, side by side
sign-off of the RTL, beside the flow              4.0                      3.8
``.ci/run`` in all                                28.8                     20.0
================================================  =======================  ====================
