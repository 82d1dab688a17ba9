Placement of both levels at 8.62 ns
===================================

Both levels were synthesized, floorplanned, gridded, swapped to scan flops,
placed with their chains stitched, and timed at the slow corner
(slow_1p08V_125C) with 5% OCV derates, 0.259 ns setup uncertainty, ideal
clocks and placement parasitics (commit ``4e12255``, ``make place-lane
abstract-lane place-top layout-check``, 4 threads, each stage under 10 s).

========================== ========================= ===========================
figure                     ``sdt_lane``              ``sdt_top``
========================== ========================= ===========================
die                        773.76 x 1,228.50 um      3,252.48 x 1,626.24 um (2:1)
core                       the die                   3,214.56 x 1,587.60 um
partitions                                           773.76 x 1,228.50 um at y 378.00
channels                                             39.84 um
utilization, floorplan     52.0%                     54.0% of the 359.10 um strip
utilization, placed        54%                       57.7% of the strip
placed instances           18,996 and 2 SRAMs        17,392, 2 SRAMs, 4 partitions
scan chains                4 on clk_sample           4 on clk_sample, 1 on clk_fabric
worst setup slack          +1.503 ns                 +0.837 ns
total negative slack       0                         0
========================== ========================= ===========================

Worst setup paths of the lane are in the digital PLL
(``u_decode.u_dpll.switch_step[2]`` to ``switch_triple[23]``, +1.503 ns) and
the pattern table's read (``u_pattern_bank.u_sram.u_macro`` to its read-data
flops, +1.591 ns). At the top the record queue's occupancy count
(``u_record_queue.record_valid`` to ``stored_count[10]``, +0.837 ns) and the
merge selection (``u_merge.boundary_data[223]`` to ``released_event[16]``,
+1.209 ns) lead.

An earlier run of the top placed the merge's boundary registers up to 700 um
from their lane's pins and the timebase output register 1.5 mm from the east
edge. The flow now places every register wired straight to a functional
port, a partition pin or SRAM read data next to its pin and holds it there
during global placement, which brought the merge inputs to a mean of 30 um
from their lanes and the timebase register to the east edge.

Hold was reported but is not judged yet, because no clock tree exists. The
SRAM input registers miss hold by up to 0.67 ns in the lane and 0.43 ns at
the top with ideal clocks, which the early SRAM clock of the plan (Memories)
is meant to cover at the clock tree stage. No global routing was run, so
there is no congestion figure yet.
