Top through routing
===================

The top's first global route (``runs/05_lane_route.rst``) left 2,129 gcell
edges over their adjusted capacity and setup at -0.587 ns. Every one of
those edges was within its raw capacity, so the overflow came from the
layer adjustments: the top had taken the lane's reserve on Metal1 to Metal3
(0.8, 0.65, 0.5) and overflowed there, mostly along x 1,500 to 1,700 um and
in the south margin, while Metal4 and Metal5 stayed 23 to 32% used. Each
trial below ran from placement to global route, about a minute each.

=============================================== ============== ============
change                                          edges over cap slow setup
=============================================== ============== ============
committed settings                              2,129          -0.587
placement density 0.50, routability driven      6,315          +0.251
placement density 0.56                          1,054          -0.692
Metal2 0.5, Metal3 0.35                         41             +0.509
Metal2 0.45, Metal3 0.3                         45             +0.324
Metal1 0.7, Metal2 0.5, Metal3 0.35 (kept)      38             +0.603
kept adjustments, density 0.70 and 0.66         33 and 113     +0.611, +0.370
=============================================== ============== ============

Spreading the cells made congestion worse, so the density stays at 0.62.
On the first full route sign-off found one endpoint at -0.075 ns (the record
queue's ``record_valid`` register to the east buffer's ``A_REN``, a 266 fF
net) where the flow read +0.352 ns, so the repair after the clock tree now
keeps a 0.5 ns setup margin at the top (the lane keeps none).

The same run made the grid's Via4 and TopVia1 arrays single multi-cut vias,
which removed all 25,317 Via4 and 780 TopVia1 minimum-cut markers that the
router counted over the lane's SRAMs; on a scratch run of the lane only the
known Metal2 marker was left.

Final top run (commit ``2b92598``; the lane inside it is the routed lane of
``runs/05_lane_route.rst``, whose grid still has the single-cut arrays):

============================================ ==================== =============
figure                                       before               after
============================================ ==================== =============
edges over adjusted capacity, global route   2,129                48
slow setup / hold at global route (ns)       -0.587 / +0.158      +0.496 / +0.171
fast setup / hold at global route (ns)       +1.499 / +0.040      +2.240 / +0.046
router markers / antennas, detailed route    not routed           0 / 0
routed slow setup / hold in the flow (ns)                         +0.679 / +0.206
============================================ ==================== =============

Sign-off on this layout (``--only slack,electrical,clocks,routing``)::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    setup_slack_ns=0.067 hold_slack_ns=0.064

Left open: the north ports' buffers sit in the strip, about 1.3 mm from
their ports, because no rows exist nearer; they pass, but a band of rows
above the partitions needs its own supply connection first.
