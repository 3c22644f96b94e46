Clock pin offset
================

The constraints create ``clk`` and ``aclk`` at their own pins with no offset,
and the Liberty views carry only each clock's insertion delay. A chip-level
timing run therefore cannot see the paths that cross between the two clocks
inside the macro, and the integration notes gave the top no tolerance on the
offset between the two pins. An offset of d takes d from two of the four kinds
of crossing check, so the tolerance is the worst slack of each kind, read on
the signed-off database.

The build of release 1.2 was not on the machine any more, so the database was
built again by ``make signoff THREADS=8`` from a clean clone of 81f032b, which
differs from the signed-off 1aae5ca in documents only. The run took 194
minutes, ended with exit status 0 and repeated the sign-off's figures of
1aae5ca (setup +26.3 ps at SS, hold +16.2 ps at FF, 77.044 mW at TT, drop
1.18%). Its ``runs/signoff.csv`` came out unchanged::

    SIGNOFF PASS spc: 30 passed; not applicable: frozen, antenna, levels, record
    stage_balance: 0 failures, at least 533.4 ps (60% of 889 ps) at SS, extracted (6_final.spef)
    register_fanout: 0 failures on build/flow/results/asap7/spc/base_eco/6_final.odb
    scan_shift: all 8 chains shift through, netlist build/sim/final.v
    reset_x: PASS, control outputs known in 224 edges after both resets

The crossings were read by OpenSTA in a session that sources
``scripts/read_final.tcl`` with ``CORNERS="slow fast"``, ``FINAL_DB`` set to
the ECO's ``6_final.odb`` and both SPEF variables set to its ``6_final.spef``.
For each corner, each direction and each of setup and hold it ran::

    report_checks -corner $corner -from [get_clocks $from] -to [get_clocks $to] \
      -path_delay $delay -group_path_count 25 -endpoint_path_count 1 -format summary

and the full path of the worst. The same was run with
``constraints/shift.sdc`` in place of ``constraints/func.sdc``. The worst
paths of the two bounds, at FF in ``func``::

    Startpoint: u_control.u_access.response_data[29]$_DFFE_PP_
    Endpoint: u_control.u_axi_slave.s_axi_rdata[29]$_SDFFE_PN0P_
                     0.0    0.0   clock aclk (rise edge)
                     5.5  268.6   library hold time
                           34.4   slack (MET)

    Startpoint: u_control.u_axi_slave.request_address[6]$_DFFE_PP_
    Endpoint: u_control.u_access.g_spur[0].u_sram.u_macro
                    50.0  326.8   library hold time
                           23.7   slack (MET)

Beside the SRAM pins, the worst ``aclk``-to-``clk`` endpoints are flops at
54.3 ps setup at SS (``response_error``) and 38.4 ps hold at FF (the phase
flop ``toggle_seen``). The worst ``clk``-to-``aclk`` setup comes from the
``rst_n`` port, and the worst between registers is 278.6 ps at SS.

===========================  ======================  ======================
check                        SS                      FF
===========================  ======================  ======================
``aclk`` to ``clk``, setup   41.4, context SRAM      350.9, context SRAM
``clk`` to ``aclk``, hold    72.4, response data     34.4, response data
``aclk`` to ``clk``, hold    90.6, access buffer     23.7, spur table SRAM
``clk`` to ``aclk``, setup   137.0, ``rst_n`` port   254.2, ``rst_n`` port
===========================  ======================  ======================

A later ``aclk`` is bound by the hold of the response data at FF (34.4 ps) and
an earlier one by the hold of a spur table address pin at FF (23.7 ps). The
second rests on the SRAM's 50 ps hold time in its typical-only view and is an
estimate. The integration notes state 34 ps and 23 ps. Scan shift gave the same
or larger hold slacks (92.7 ps for ``aclk`` to ``clk`` at SS) and setup slacks
of 2,811.8 ps and more.

What was not checked: the reading is the project's own, not a check of
``signoff``, and no check holds the figures to the database in later runs. TT
was not read. Both corners use the one set of RC rules. The allowance takes
the offset as equal at every edge and applies no derate to it. The
``--release`` bars were not run on this build.
