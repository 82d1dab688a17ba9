Lane through routing, and the top at global route
=================================================

The lane was taken from placement through the clock tree, routing, fill, GDS
and its abstract (commit ``b32a6b8``, 8 threads). Placement gave 19,688
cells at +1.477 ns.

======================================= ============== ========= ============ ============
stage                                   slow setup WNS slow hold fast setup   fast hold
======================================= ============== ========= ============ ============
clock tree, before repair               +1.355         +0.032    +2.821       -0.064
clock tree, repaired                    +1.698         +0.327    +2.847       +0.104
global route                            +1.604         +0.320    +2.971       +0.096
routed and extracted                    +1.778         +0.319    +3.131       +0.101
======================================= ============== ========= ============ ============

The tree has 692 buffers in 9 levels, with 1.416 to 1.492 ns of latency. A
first try with buffers at most 160 um apart gave 18 levels and 2.7 ns, so
the distance is 400 um. The SRAM clock pins hang on their own branch from
the port and see the clock 0.67 to 0.84 ns at the slow corner, a lead of
about 0.6 to 0.7 ns, short of the plan's 1.0 ns; hold repair added 128
buffers. Global routing left one gcell edge one track over its adjusted
capacity. The first detailed route left 52 antenna violations, and a second
round cleared them.

Sign-off on this layout (``--only slack,electrical,clocks,routing``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/Metal2: 1 ... at 123.360 273.220 um
    figures: setup_slack_ns=1.6499 hold_slack_ns=0.09678

The one Metal2 marker lies between the access wires of ``A_DOUT[23]`` and
``A_BM[23]`` on the pattern table, two pins 0.25 um apart; three router
seeds and a rip-up of the nets did not clear it. The router also counts
25,317 minimum-cut markers on Via4 and 780 on TopVia1 in the grid over the
SRAMs, where single-cut arrays meet wires 1.4 um wide or more; sign-off's
routing check does not count them, but they must become multi-cut vias.

The top was placed on this lane's abstract (clock-pin insertion 1.28 to
1.79 ns at the slow corner) and reached global route with 2,129 gcell edges
over their adjusted capacity and setup at -0.587 ns (TNS -3.81). We judged
that it would not converge and did not start its detailed route, so the top
has no GDS yet.
