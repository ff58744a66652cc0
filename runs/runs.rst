Runs
====

Each run that decided something, newest last. Timing is setup at SS (0.63 V,
100 C) with 5% derates and the 28 ps uncertainty, and hold at FF, on estimated
parasitics: from placement, or from global routes where the stage is a global
route, except route-3 and route-4, whose figures are on wires extracted after
detailed routing (route-4: setup before the SLVT swaps, hold after the routed
hold repair, both in the flow's scan-free constraints; route-6: setup and hold
before the routed hold repair, in the same constraints; route-6 (final): after
the setup swaps, in the functional constraints; route-7: after the swaps, in a
fresh session, in the scan-free constraints; route-8, route-10, route-11, route-12, route-13 and route-14: sign-off's figures; eco-11: sign-off's slack check). Route-4b, route-5 and route-9
give their figures at global routing (route-9 with the hold stage of commit 6ba3d8f). Clocks are ideal before the tree and propagated after it. Area is the design area that the placer reports, with its
utilization of the core.

==========  =========================  =======================  ========  ==========  =======  ========  =======  =================  ==============
Run         RTL                        Stage reached            WNS (ps)  TNS (ps)    Hold     Overflow  DRC      Design area (um2)  Record
==========  =========================  =======================  ========  ==========  =======  ========  =======  =================  ==============
place-1     32fe4fa, static functions  placed, setup repaired   -915.4    -3,290,256  not run  not run   not run  30,328 (60.6%)     place_1.rst
ci-85a8aa2  85a8aa2                    placed, no setup repair  -1,511.6  -3,575,419  not run  not run   not run  29,785 (60.2%)     ci_85a8aa2.rst
cts-1       27dcb3b                    tree, hold repaired      -1,018.7  not read    -69.7    not run   not run  32,120 (65%)       cts_1.rst
cts-2       27dcb3b                    tree, hold repaired      -1,018.7  not read    -31.5    not run   not run  31,772 (64%)       cts_1.rst
cts-3       27dcb3b                    tree, chains, hold       -1,013.7  -3,092,379  +7.2     not run   not run  31,484 (64%)       cts_1.rst
route-1     27dcb3b                    global route; detailed   -1,080.5  not read    -3.7     0         40,630   32,120 (65%)       route_1.rst
                                       routing stopped
netlist-1   27dcb3b                    sign-off netlist checks  -         -           -        -         -        -                  route_1.rst
place-2     c5a4050                    placed, setup repaired   +2.6      0           not run  not run   not run  28,393 (59.1%)     place_2.rst
route-2     c5a4050                    tree, chains, hold,      -49.7     -10,074     -2.6     0         not run  30,102 (63%)       route_2.rst
                                       global route
route-3     c5a4050, flow 932dbb0      routed, ECO, GDS,        +0.2      0           -6.8     0         2        30,102 (63%)       route_3.rst
                                       whole sign-off
route-4     c5a4050, flow 378dee6      routed; routing, drc     -76.6     -10,871     +8.0     0         0        29,697 (62%)       route_4.rst
                                       and lvs pass; hold
                                       ECO on routed wires
route-4b    c5a4050, flow 378dee6      global route             -93.4     -15,881     -0.7     0         not run  29,694 (62%)       route_5.rst
route-5     c5a4050, flow 9b3ef18      global route, detailed   -79.7     -15,384     -2.3     0         see      29,808 (62%)       route_5.rst
                                       route                                                             record
route-6     c5a4050, flow b4f3c28      routed; routed hold      -55.7     -12,957     -5.6     0         0        29,826 (62%)       route_6.rst
            and 63aff48                repair stopped three
                                       times (DRT-1231)
route-6     c5a4050, flow 586300e      whole-block reroute,     +5.6      0           +4.5     0         0        not read           route_6.rst
(final)                                SLVT swaps, GDS, views,
                                       whole sign-off: every
                                       check passes
route-7     c5a4050, route-6's         RVT and SLVT swaps on    +6.0      0           +5.1     0         0        not read           route_7.rst
            routed database, flow      route-6's routed
            of this record             database, GDS, views,
                                       whole sign-off
route-8     c5a4050, flow fe596b1,     clean build to GDS and   +6.0      0           +5.2     0         0        not read           route_8.rst
            release build              views, whole sign-off
release     route-8's build, checkout  sign-off with the        +6.0      0           +5.2     0         0        not read           release_1_0.rst
1.0         of 34c14e0                 release bars
ci-e745176  e745176                    CI flow to global        not run   not run     not run  not run   not run  not read           ci_e745176.rst
                                       placement, in 898 s
clock-      c5a4050, route-8's         reading of the tree,     +6.0      0           +5.2     -         -        -                  clock_reading_1_0.rst
reading-    databases                  paths, hold repair and
1.0                                    clock power
tree-1.1    c5a4050, route-8's placed  tree stage, 17 trees     -         -           -        -         -        -                  tree_1_1.rst
            database                   side by side, no repair
route-9     c5a4050, route-8's placed  tree (flow 5b32689),     -57.4     -13,485     +3.1     0         see      29,434 (61%)       route_9.rst
            database                   chains, hold (three                                               record
                                       hold cells), global
                                       route; detailed route
                                       of the first
route-10    c5a4050, flow b51b817,     clean build to GDS and   +11.0     0           +4.5     0         0        not read           route_10.rst
            1.1 candidate              views, whole sign-off;
                                       drop above 1.0's
route-11    c5a4050, flow fcbf2a7,     clean build to GDS and   +7.7      0           +3.3     0         0        not read           route_11.rst
            1.1 candidate              views, whole sign-off;
                                       drop below 1.0's, hold
                                       3.3 ps
eco-11      c5a4050, route-11's        ECO with parasitics for  +7.7      0           +7.1     -         -        not read           route_11.rst
            routed database            each corner, sign-off's
                                       slack check alone
eco-11      c5a4050, flow 445eb42,     the same build: whole    +7.7      0           +7.1     0         0        not read           release_1_1.rst
(release)   release 1.1                sign-off, --record and
                                       --release, views
rebuild-    c5a4050, flow 445eb42,     clean build of cf427ae   +7.7      0           +7.1     0         0        not read           release_1_1.rst
1.1         clean checkout of cf427ae  to GDS and views, equal
                                       to eco-11 byte for byte
route-12    052c1d6, repaired RTL,     routed, ECO, views,      +6.4      0           +7.6     0         0        not read           route_12.rst
            clean checkout             whole sign-off: clocks
                                       fails on one pin's slew
route-13    052c1d6, flow a332c86      routed, ECO, views,      +5.3      0           -3.1     0         0        not read           route_12.rst
                                       whole sign-off: hold
                                       (scan_in[2], shift) and
                                       rtl fail
route-14    052c1d6, flow 82a88e1      hold stage on, ECO,      +8.5      0           +6.0     0         0        not read           route_12.rst
                                       views, whole sign-off:
                                       rtl fails (pending,
                                       tool), the rest passes
==========  =========================  =======================  ========  ==========  =======  ========  =======  =================  ==============

The source checks of sign-off are recorded in ``source_checks.rst``, and the
unwrapper's rate on a full tile whose queue overflows in ``unwrap_rate.rst``.
