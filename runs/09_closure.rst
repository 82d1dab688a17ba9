Lane and top closed to the product's rules
==========================================

This run took both levels from the netlist to GDS again after three kinds
of change: the routing ECO stage that clears the lane's last Metal2 marker,
the fixes that the new manufacturability check of the routed DEF asked for,
and the top's RTL changes for findings 23 to 28 of the design review
(commit ``3fbd88d``, 14,907 cells synthesized). The layout is commit
``5ed8a7d``, 8 threads. Every figure below is from that layout unless a
line names another run.

Lane marker
-----------

The lane kept one Metal2 spacing marker in every detailed route, between
the access wires of the pattern table's ``A_DOUT[23]`` and ``A_BM[23]``.
Both pins are reached from access points on the first Metal2 track east of
the macro, and the two jogs meet end to end 0.20 um apart (the rule is
0.21)::

    violation type: Metal Spacing
        srcs: net:_00070_ net:net4150
        bbox = (123.2600, 273.1200) - (123.4600, 273.3200) on Layer Metal2

Moving the tie cell of ``A_BM[23]`` two rows away and a blockage over the
marker itself both left the router on the same access points. A blockage
of the marker's size laid just above it, during a reroute of the two nets,
made the router end the ``A_DOUT[23]`` jog 0.02 um lower, and the marker
went. This is now the ECO stage ``flow/eco.tcl`` (5_3_eco), which reads the
route's markers, reroutes their nets under such blockages, removes them and
fails unless no marker, no antenna and no trunk jumper is left.

Manufacturability check
-----------------------

The first run of the new check on the previous layouts found 33 exceptions
in the lane and 23 at the top. With the access stubs into pins allowed
their pin's width and spacing (the reading is in the plan, Manufacturability
rules), three kinds were left, each a fault of the flow:

========================================= ====== ====== ==========================================
exception                                 lane   top    fix
========================================= ====== ====== ==========================================
trunk jumps to Metal3 away from a pin     1      0      the ECO stage reroutes such a trunk under a
                                                        blockage over the jumper
port net tapered to minimum width         2      0      clock pins drawn at double width, roots
                                                        placed beside the port
antenna diodes in padding sites           0      20     padding kept in the antenna round of
                                                        detailed routing
========================================= ====== ====== ==========================================

In the lane the trunk ``clknet_0__00144_`` passed a grid via stack on
Metal3 for 3.36 um. The port net ``clk_sample`` ran 32 um along the south
edge on Metal5 to the two roots, which stood 15 um either side of the port,
and the router wrote all of it as a taper into the pin's routing cell.

Memory lead
-----------

Flat timing of the previous top showed its SRAMs clocked 2.0 ns ahead of
their registers at the slow corner, because the top's register tree is
balanced to the lanes' insertion delay while the memory branch is short.
The worst setup path of the whole design was the address into the top
SRAM (+0.124 ns). The tree stage now puts delay cells ahead of the branch's
root until the lead, at the placement estimate, is within 1.25 ns. The lane
needed none (0.82 ns); the top took one (1.42 ns to 0.68 ns).

Results
-------

============================================ ================= =================
figure                                       lane              top
============================================ ================= =================
cells after placement                        19,688            18,353
hold buffers from repair after the tree      139               83
router markers before and after the ECO      1, 0              0, 0
slow setup / hold in the flow (ns)           +1.772 / +0.320   +0.707 / +0.224
fast setup / hold in the flow (ns)           +3.116 / +0.097   +2.174 / +0.066
manufacturability check of the routed DEF    0 exceptions      0 exceptions
utilization at the floorplan / routed        52.0% / 55.7%     54.0% / 57.5%
channels between partitions                  n/a               39.84 um
============================================ ================= =================

The own checks on this layout (``make checks``, those that do not need a
sign-off run):

- Scan flush: the lane's four chains (892, 893, 893, 893 flops) and the
  top's 21 (16 through the lanes, four of 996 or 997 flops on
  ``clk_sample`` and one of 167 on ``clk_fabric``) shift every bit through,
  and all 18,436 scan flops are on a chain with ``scan_en`` at their enable.
- Reset from x: no control output is unknown after reset at either level.
  ``record_data`` and 11 of the 21 ``scan_out`` bits stay x, which is
  allowed for data.
- Flat timing of the hierarchy, each lane with its own SPEF: worst setup
  +0.706 ns (slow, func, ``record_ready`` to the queue's count) and worst
  hold +0.088 ns (fast); into the lanes +1.129 / +0.135 ns, out of them
  +0.948 / +0.144 ns. Shift mode passes with +7.162 / +0.088 ns.
- Outline: die 3,300.48 x 1,650.24 um (2:1 exactly), lanes 785.76 x
  1,228.50 um in one row at y 396.90, channels 39.84 um.

Each of these checks failed as it should on its broken input (``make
checks-bad``): a cut chain (511 wrong bits), ``record_valid`` without its
reset (x in 32 of 32 cycles), a lane SPEF with 50 times the capacitance
(setup -297.7 ns), a DEF with five planted rule breaks, a lane moved 10 um
(channel 49.84 um), and a latency log with 33 cycles or none.

Not checked here: electromigration and the latency report read the
sign-off run's drop analysis and bench logs, and are in
``runs/10_signoff.rst``.
