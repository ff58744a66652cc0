Runs
====

Each run that decided something, newest last. Timing is setup at SS (0.63 V,
100 C) with ideal clocks, 5% derates and the 28 ps uncertainty, on estimated
placement parasitics. No clock tree, routing or extraction has been run yet, so
hold, overflow and DRC have no figures. Area is the design area that the
placer reports, with its utilization of the core.

==========  =========================  =======================  ========  ==========  =======  ========  =======  =================  ==============
Run         RTL                        Stage reached            WNS (ps)  TNS (ps)    Hold     Overflow  DRC      Design area (um2)  Record
==========  =========================  =======================  ========  ==========  =======  ========  =======  =================  ==============
place-1     32fe4fa, static functions  placed, setup repaired   -915.4    -3,290,256  not run  not run   not run  30,328 (60.6%)     place_1.rst
ci-85a8aa2  85a8aa2                    placed, no setup repair  -1,511.6  -3,575,419  not run  not run   not run  29,785 (60.2%)     ci_85a8aa2.rst
==========  =========================  =======================  ========  ==========  =======  ========  =======  =================  ==============

The source checks of sign-off are recorded in ``source_checks.rst``.
