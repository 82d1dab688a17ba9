Boucle-SDT integration notes
============================

``sdt_top`` goes into the acquisition ASIC as one hard block of 3,300.48 x
1,650.24 um in IHP SG13G2. It holds the four lane partitions ``u_lane0`` to
``u_lane3`` in a row along its north edge and its own logic, with the two
alignment SRAMs of the record queue, in a strip along its south edge. It runs
on two asynchronous clocks, ``clk_sample`` at 116 MHz and ``clk_fabric`` at
100 MHz, and takes its supply on TopMetal2 at its west and east edges. These
notes are for the chip's floorplan, power, clock and test teams. Ports,
registers and the outcome of requests are specified in the Boucle-SDT
interface, and the budgets are derived in the Boucle-SDT design plan.

Unless a line names another run, every figure here is taken from the closing
run at commit ``a990fba`` (Runs, closing run): the routed DEF and database
of both levels, their SPEF at each corner, the flow's logs, the whole
sign-off of both levels and the own checks. Port slacks come from a partial
sign-off run of timing on the same layout. The release run of release 1.0,
at commit ``9ba61af`` (Runs, release 1.0), built the same layout again. Its
routed DEF, SPEF and timing views of both levels are identical to the
closing run's, its GDS differs only in the cells' dates, and its sign-off
gave the same slack, drop and power, so the figures hold for the release.
Releases 1.1 (functional ECO 1 in the lane) and 1.2 (spare cells at both
levels) keep the outline, pins, pin order, floorplan and clock trees of
release 1.0 and move no released cell. In release 1.2's release run
(commit ``a18a519``) setup slack is +1.801 ns in the lane and +1.559 ns at
the top (release 1.0: +1.835 and +1.572), hold slack is release 1.0's
(+0.087 and +0.073 ns), and drop is 0.107% and 0.311% (0.106% and 0.313%)
(Runs, functional ECO 1 and release 1.2). The section Spare cells gives
release 1.2's spares from the same run.

Outline
-------

Each level's settings hold the outline frozen with the RTL, and the outline
check finds the routed DEF of the closing run equal to them. The partitions
stand R0 on an 18.9 um grid in y with channels of 39.84 um between them. One
row of cells runs above the partitions and holds only the port buffers of the
``laneN_*`` ports.

================================== ======================== ====================
instance or region                 lower-left corner (um)   size (um)
================================== ======================== ====================
die                                0, 0                     3,300.48 x 1,650.24
core                               18.72, 22.68             3,262.56 x 1,602.72
strip under the partitions         18.72, 22.68             3,262.56 x 374.22
``u_lane0``                        18.72, 396.90            785.76 x 1,228.50
``u_lane1``                        844.32, 396.90           785.76 x 1,228.50
``u_lane2``                        1,669.92, 396.90         785.76 x 1,228.50
``u_lane3``                        2,495.52, 396.90         785.76 x 1,228.50
row above the partitions           18.72, 1,632.96          3,262.56 x 3.78
``u_buffer_even``, MX              18.72, 22.68             784.48 x 191.34
``u_buffer_odd``, MX               2,496.795, 22.68         784.48 x 191.34
================================== ======================== ====================

The two SRAMs are ``u_record_queue.u_buffer_even.u_macro`` and
``u_record_queue.u_buffer_odd.u_macro``, flush with the south edge of the
core. From the die edge to the nearest row or partition there are 18.72 um
at the west, 19.20 um at the east, 22.68 um at the south and 13.50 um at the
north, above the row.

Pins
~~~~

Signal pins are on Metal4 on the north and south edges and on Metal3 on the
west and east edges. Each is 0.20 um wide and 0.72 um deep, and neighbours
stand at least 0.96 um apart on Metal4 and 0.84 um apart on Metal3. The two
clock pins are 0.40 um wide, the width of the clock rule, so that a clock
trunk of the chip meets them at full width. Positions are pin centres along
the edge, from the DEF of the closing run.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - position along the edge (um)
   * - north
     - ``laneN_data[15:0]``, ``laneN_valid``, ``laneN_ready``, each group
       over its own partition
     - 4 x 18
     - Metal4
     - x 517.44 to 640.32 (lane 0), 1,343.04 to 1,465.92 (lane 1),
       2,168.64 to 2,291.52 (lane 2), 2,994.24 to 3,117.12 (lane 3)
   * - east
     - ``timebase_trigger``, ``timebase_position[3:0]``, ``timebase_arm``,
       ``timebase_holdoff``
     - 7
     - Metal3
     - y 239.40 to 252.84
   * - south
     - ``ahb_*``
     - 97
     - Metal4
     - x 844.80 to 1,600.32, under lane 1
   * - south
     - ``clk_fabric``, ``rst_fabric_n``, ``rst_sample_n``, ``clk_sample``
     - 4
     - Metal4
     - x 1,610.88, 1,611.84, 1,624.32 and 1,669.44
   * - south
     - ``record_data[63:0]``, ``record_valid``, ``record_ready``
     - 66
     - Metal4
     - x 1,670.40 to 1,738.56, at the west end of lane 2
   * - west
     - ``scan_in[20:0]``, ``scan_out[20:0]``, ``scan_en``, ``test_mode``
     - 44
     - Metal3
     - y 224.28 to 396.48
   * - west and east
     - ``VDD``, ``VSS``
     - 44 a net
     - TopMetal2
     - one pin at each end of every supply strap (see Power)

Inside the top, each ``sdt_lane`` has ``in_data[15:0]``, ``in_valid`` and
``in_ready`` on its north edge (x 499.20 to 622.08 um in the lane's own
frame) and its other 150 pins on its south edge (x 133.44 to 781.44 um),
both on Metal4 and east of its SRAM column. The south edge faces the strip,
and the lane's ``clk_sample`` pin is at x 458.88 um on it.

Around the block
~~~~~~~~~~~~~~~~

The abstract LEF that the flow writes for the top obstructs every layer
from Metal1 to TopMetal2 over the whole outline. The hand-off holds it as
``lef/sdt_top.lef`` with Metal5 opened along the reserved tracks, as
described under Reserved Metal5 tracks, and is otherwise the file that the
flow's abstract script wrote from the closing run's database for these
notes. Release 1.0 held the flow's file unchanged. The chip therefore places
nothing over the block but the buses on those tracks, and reaches every pin
from outside. The flow sets no halo outside the outline. What the chip
places along each edge follows from the pins:

* the drivers of the four probe lanes along the north edge, each group over
  its partition
* the timebase registers at the east edge, opposite its seven pins (see
  Timebase port)
* the AHB-Lite interconnect, the record consumer and the drivers of both
  clocks and resets along the south edge, between x 845 and 1,739 um
* the scan and test access at the west edge, between y 224 and 397 um
* the chip's TopMetal2 supply at every strap end of the west and east edges

The orientation that keeps the reserved Metal5 tracks in step with the
chip's is given under Reserved Metal5 tracks.

Power
-----

The top's grid repeats the partition's in the strip (Metal1 rails, Metal5
straps between the reserved tracks and TopMetal1 straps every 75.6 um) and
adds horizontal TopMetal2 straps across the whole die. The TopMetal2 straps
join each partition's TopMetal1 pins, which are 11 VDD and 11 VSS straps of
4 um over nearly the lane's full height. The top's supply pins are exactly the two
ends of each TopMetal2 strap, and there are no TopMetal1 pins at the top. A
TopMetal1 pair in each side margin joins every TopMetal2 strap of its net, so
each net is one network inside the die.

========= ====== ========== ================================================ =================
net       straps width (um) centre line y (um)                               pins at each end
========= ====== ========== ================================================ =================
``VDD``   21     10         58.68 + 75.6 k, k = 0 to 20 (58.68 to 1,570.68)  2 x 10 um
``VDD``   1      4          1,643.49, above the row over the partitions       2 x 4 um
``VSS``   21     10         42.68 + 75.6 k, k = 0 to 20 (42.68 to 1,554.68)  2 x 10 um
``VSS``   1      4          1,629.18, between the partitions and that row     2 x 4 um
========= ====== ========== ================================================ =================

Each net has 44 pins, 22 on the west edge (x 0 to 2 um) and 22 on the east
edge (x 3,298.48 to 3,300.48 um). The chip must connect every one of them.
Sign-off's drop analysis feeds each net at all of these pins, and a strap
fed from one end drops four times as much at its far end as a strap fed from
both ends does at its middle (I R / 2 against I R / 8).

Drop budget
~~~~~~~~~~~

The specification allows a static drop of 3% on each rail. We share it as
1.5% in the partition and 1.5% in the top, 18 mV each at 1.20 V, counted from
the top's supply pins (Boucle-SDT design plan, Power plan and IR drop). By
this budget the block takes the whole 3%, which leaves the chip's grid none
of it in front of the strap ends. The chip must hold the strap ends at the
nominal supply, or the split must be drawn again with us.

The closing run measured these drops, the top's fed at its strap ends as
the chip feeds it:

============ ====== ========================
level        share  drop, worst of both nets
============ ====== ========================
``sdt_lane`` 1.5%   0.106% (1.27 mV)
``sdt_top``  1.5%   0.313% (3.76 mV)
both         3.0%   0.419% (5.03 mV)
============ ====== ========================

The top's figure includes the straps' own drop. It still leaves out how a
partition's current spreads, because each partition is one load whose
current enters the top's grid at one point. With 0.42% used, a split
redrawn from these figures could leave the chip about 2.5% (30 mV); that is
an estimate, since it rests on the typical corner and on those single-point
loads.

Sign-off put the block at 113.4 mW at the typical corner on the workload's
activity, each lane counted with the power of its own run. That is about
94 mA at 1.20 V, again at the typical corner alone. The straps are
sized for the plan's 170 mA.

Clocks
------

Both clocks enter on the south edge, and neither is divided inside the
block. ``clk_sample`` drives the top's registers, each partition's clock pin
and, through a short branch of its own, the two SRAMs. ``clk_fabric`` drives
only the AHB-Lite slave and its half of the register handshake. The two are
asynchronous, and the block needs no relation between them.

The figures below come from the clock figures check of the closing run
(commit ``a990fba``), in func mode, from each level's own SPEF at the
corner. An arrival is the clock's arrival at a pin from the level's clock
port, midway between early and late with the 5% OCV derates. The insertion
delay is the mean arrival over the level's registers, skew is the spread over
them, and the port register figure is the largest distance of a register on
a port path from that mean, against sign-off's limit of 0.5 ns. The SRAM
lead is the mean arrival less the arrival at the SRAM's clock pin. At the
top the partitions are their timing views, as in sign-off.

.. list-table::
   :header-rows: 1

   * - level and clock
     - corner
     - registers
     - insertion (ns)
     - earliest, latest (ns)
     - skew (ns)
     - port registers (ns)
     - SRAM lead (ns)
   * - ``sdt_top``, ``clk_sample``
     - slow
     - 3,985
     - 2.442
     - 2.311, 2.535
     - 0.224
     - 0.124
     - 1.220, 1.221
   * - ``sdt_top``, ``clk_sample``
     - fast
     - 3,985
     - 0.973
     - 0.928, 1.009
     - 0.082
     - 0.043
     - 0.459, 0.460
   * - ``sdt_top``, ``clk_fabric``
     - slow
     - 168
     - 0.669
     - 0.666, 0.672
     - 0.006
     - 0.003
     -
   * - ``sdt_top``, ``clk_fabric``
     - fast
     - 168
     - 0.284
     - 0.283, 0.285
     - 0.002
     - 0.001
     -
   * - ``sdt_lane``, ``clk_sample``
     - slow
     - 3,635
     - 1.445
     - 1.392, 1.502
     - 0.110
     - 0.039
     - 0.979, 0.988
   * - ``sdt_lane``, ``clk_sample``
     - fast
     - 3,635
     - 0.587
     - 0.560, 0.619
     - 0.059
     - 0.030
     - 0.389, 0.398

Slow is 1.08 V and 125 C. Fast is 1.32 V and -40 C for the cells, while the
SRAMs' fast view is at -55 C, so the fast leads mix two temperatures. The
top's tree reaches the four partitions' clock pins at 1.057 to 1.088 ns
(slow) and 0.429 to 0.439 ns (fast). Adding the lane's own insertion puts
the lanes' registers at about 2.50 to 2.53 ns (slow) from the top's
``clk_sample`` port, an estimate from two figures that were not measured
together. The SRAM lead is meant to be 1.0 ns at the slow corner, and the
tree stage accepts up to 1.25 ns.

Sign-off's timing of the same layout, from its own extraction, puts the
insertion at 2.415 ns (slow) and 1.015 ns (fast) for ``clk_sample`` and at
0.674 ns and 0.302 ns for ``clk_fabric``, with a port register figure of
0.125 ns and a clock slew of 57.6 ps at the registers.

What the chip's tree must give
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the top's registers,
not from the clock port. The constraints have sign-off pick, for each clock,
the register whose arrival lies nearest the mean, and every port delay is set
against that register's clock pin. Sign-off times each corner on its own, so
the register can differ between corners. In sign-off's timing of the closing
run's layout at the slow corner they are ``u_merge.boundary_data[108]`` for
``clk_sample`` and ``u_ahb_slave.wdata_registered[0]`` for ``clk_fabric``.
The hand-off constraints name the register for each mode and corner
(Boucle-SDT, Hand-off).

The chip's registers that exchange data with the block must therefore see
the edge when the block's registers do, that is the arrival at the block's
clock pin plus the insertion above: 2.44 ns (slow) and 0.97 ns (fast) on
``clk_sample``, 0.67 ns and 0.28 ns on ``clk_fabric``. A tree builder that
takes a macro clock pin with an insertion delay behind it can be given these
figures for the two clock pins of ``sdt_top``. Where a chip register sees the
edge later by d, inputs to the block lose d of their external budget and
outputs gain it, and hold moves the other way. Every port's minimum external
delay is 0, so data from the chip must not change before the mean arrival.
The balance has to hold at both corners, since the block's insertion falls
from 2.44 to 0.97 ns between them.

The block was timed with a setup uncertainty of 0.259 ns on ``clk_sample``
and 0.300 ns on ``clk_fabric`` and a hold uncertainty of 0.05 ns, and with
every input, the clock ports included, driven by ``sg13g2_buf_2`` and every
output loaded with 20 fF. A weaker driver or a larger load needs the budgets
checked again.

Port budgets
~~~~~~~~~~~~

The external share is the chip's part of the period, counted from the mean
arrival. The slacks are what the block has left inside, from sign-off's
timing of the closing run's layout in func mode. Paths into and out of a
partition end at its timing view.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external share (ns)
     - setup slack, slow (ns)
     - hold slack, fast (ns)
   * - ``laneN_data``, ``laneN_valid``
     - sample
     - 45%, 3.88
     - +3.251
     - +0.153
   * - ``laneN_ready``
     - sample
     - 50%, 4.31
     - +3.164
     - +0.209
   * - ``timebase_arm``, ``timebase_holdoff``
     - sample
     - 65%, 5.60
     - +1.572
     - +0.125
   * - ``timebase_trigger``, ``timebase_position``
     - sample
     - 65%, 5.60
     - +2.208
     - +0.134
   * - ``record_ready``
     - sample
     - 50%, 4.31
     - +1.731
     - +0.101
   * - ``record_data``, ``record_valid``
     - sample
     - 50%, 4.31
     - +3.291
     - +0.164
   * - AHB inputs
     - fabric
     - 45%, 4.50
     - +3.375
     - +0.102
   * - AHB outputs
     - fabric
     - 50%, 5.00
     - +3.972
     - +0.159
   * - ``rst_fabric_n``, recovery and removal
     - fabric
     - 30%, 3.00
     - +4.386
     - +0.231
   * - ``scan_in``, ``scan_out``
     - both
     - 30%, 2.59 or 3.00
     - +2.033
     - +0.073
   * - every port in shift mode
     - both
     - 30% of 20, 6.00
     - +9.658
     - +0.073

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a two-stage synchronizer in its own domain, except where noted below.

.. list-table::
   :header-rows: 1

   * - port
     - release
     - timing at the port
     - inside the block
   * - ``rst_sample_n``
     - asynchronous
     - no port delay, and the path from the pin is bounded by 8.62 ns
       (slack +8.189 ns at the slow corner)
     - the top's synchronizer, then one more stage in each lane, which
       samples it at every ``clk_sample`` edge, so all four lanes enter
       reset one edge after the top and leave it in the same cycle;
       ``clk_sample`` must run while the reset is low
   * - ``rst_fabric_n``
     - synchronous to ``clk_fabric``
     - recovery and removal against 30% of the period (3.00 ns external,
       0 minimum)
     - clears the AHB port's address-phase registers and ``ahb_hreadyout``
       directly, and the rest of the fabric side through its synchronizer

``rst_fabric_n`` is the ``HRESETn`` of the AHB-Lite bus that the port sits
on, so the chip drives the block, the master and the interconnect from the
same reset. A transfer under way when it is asserted is then abandoned by the
master and never completes. As AHB-Lite requires, its release must be
synchronous to ``clk_fabric``.

The two resets are independent, and each can be applied alone. The table
sums up what the chip sees. The Boucle-SDT interface, Resets, gives the
whole outcome.

.. list-table::
   :header-rows: 1

   * - reset alone
     - sample domain
     - fabric domain and AHB port
   * - ``rst_sample_n`` low
     - Every register returns to its reset value, configuration included,
       while the tables keep their contents. The record queue empties,
       ``laneN_ready``, ``record_valid`` and ``timebase_trigger`` are low,
       and the time counter is cleared.
     - The bus keeps working. ``FABRIC_STATUS`` is served and its
       ``sample_reset_seen`` is set, and any other access ends with ERROR.
   * - ``rst_fabric_n`` low
     - It keeps its configuration and goes on decoding, triggering and
       recording.
     - The transfer under way is abandoned, ``ahb_hreadyout`` is high with
       ``ahb_hresp`` OKAY, and ``sample_reset_seen`` is cleared.

After a sample reset, software should wait until
``FABRIC_STATUS.sample_in_reset`` reads 0 and then write the configuration
again, because every access but ``FABRIC_STATUS`` ends with ERROR until then.

AHB-Lite port
-------------

The port is an AHB-Lite slave on ``clk_fabric`` with 32-bit data and a
16-bit address, on the south edge under lane 1. It serves single 32-bit
transfers and ignores ``ahb_hburst`` and ``ahb_hprot``. Every input is
registered at its pin except ``ahb_hsel``, ``ahb_htrans`` and
``ahb_hready``, which set the next ``ahb_hreadyout`` and ``ahb_hresp``
through logic. Every output leaves from a register.

While ``rst_fabric_n`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp``
OKAY. A transfer whose address phase completes at the first ``clk_fabric``
edge after the release is taken, and its data phase is held with wait states
until the rest of the slave has left its synchronized reset. Accesses to
registers in the sample domain cross by a handshake and add wait states,
typically 8 to 12 fabric cycles (Boucle-SDT interface, AHB-Lite slave).

The slave answers ERROR, in the two cycles that AHB-Lite requires, to:

* a transfer with ``ahb_hsize`` other than a word
* an address that is not a register
* any access but to ``FABRIC_STATUS`` while the sample domain is in reset,
  including one that was already waiting

Timebase port
-------------

The timebase port carries the trigger pulse and the frame's last-bit position
out, and the arm and holdoff state in, all on ``clk_sample``. Both
directions have 65% of the period outside the block (5.60 ns) and 2.76 ns
inside it. The block meets its part because the trigger output stage sits at
the east edge, with each input captured and each output launched by a
register next to its pin. In the closing run these registers see the clock
at 2.318 to 2.356 ns (slow), up to 0.12 ns before the mean arrival, and
sign-off leaves +1.572 ns on the inputs and +2.208 ns on the outputs at the
slow corner.

On the chip side, the registers that drive ``timebase_arm`` and
``timebase_holdoff`` and those that capture ``timebase_trigger`` and
``timebase_position`` must sit at the block's east edge, opposite y 239 to
253 um, and be clocked as described under Clocks. Their clock-to-output,
wire and setup must fit in the 5.60 ns, less any lateness of their clock
against the block's mean arrival.

Record port
-----------

The record port sends one 64-bit record per ``clk_sample`` cycle at most,
with a valid and ready handshake. A record is taken in a cycle with
``record_valid`` and ``record_ready`` both high, and the next record, if any,
is presented in the following cycle. ``record_valid`` and ``record_data``
leave from a register. ``record_ready`` acts on that register directly, with
no pin register, so the chip's ready path has its 50% share (4.31 ns) and the
block uses the rest, with +1.731 ns left at the slow corner in sign-off's
timing. ``record_valid`` is low while the sample domain is in reset. The
consumer must run on ``clk_sample``, and the record layout is in the
Boucle-SDT interface, Trigger records.

Scan
----

The block has 21 scan chains, each inside one clock domain, so no lockup
latches are needed. The RTL carries the scan ports, but the chains are
stitched in the layout. The RTL therefore drives the top's own
``scan_out[20:16]`` low and passes the lanes' chains through, and a scan
test must run on the routed netlist. The lengths below come from the
stitching step of the closing run.

================== ============== ================== ================================
chains             clock          where              flops a chain
================== ============== ================== ================================
0 to 15            ``clk_sample`` lane N has 4N to   908, 909, 909 and 909 in every
                                  4N+3               lane
16 to 19           ``clk_sample`` top                996, 996, 996 and 997
20                 ``clk_fabric`` top                168
================== ============== ================== ================================

That is 18,693 scan flops, and the longest chain, 997 flops, takes
19.94 us to load at the 20 ns shift clock. In shift mode the tester drives
both clock ports at 20 ns with ``scan_en`` and ``test_mode`` at 1, which
opens every clock gate and holds both asynchronous resets inactive. The
lanes' chains pass straight through the top from ``scan_in[4N]`` to
``scan_in[4N+3]`` and back out on the same indices of ``scan_out``. A chain
never ends on the first stage of a synchronizer.

All scan and test pins are on the west edge, on Metal3, above the west
SRAM. From south to north they are ``scan_out[20:16]`` and
``scan_in[20:16]`` at y 224.28 to 231.84 um, ``test_mode`` at 282.24 um,
the lanes' ``scan_out`` and ``scan_in`` at 369.60 to 395.64 um, and
``scan_en`` at 396.48 um. Their budgets are in the table under Port budgets.

Reserved Metal5 tracks
----------------------

Every fifth Metal5 track across the whole die is kept for the chip's
acquisition buses. The tracks run east to west, 2.1 um apart (five times the
LEF's 0.42 um pitch), with their centre lines at y = 2.1 k um from the die's
origin, k = 0 to 785. That makes 786 tracks over the full width of the die,
the lanes included, since the partitions stand at y 396.90 um, which is
189 x 2.1 um. Each track is a Metal5 blockage 0.20 um high, the minimum wire
width, across the whole die, and the one at k = 0 is cut to 0.10 um by the
die edge.

No Metal5 shape of the block comes within 0.31 um of a centre line, or
0.34 um for a shape 0.39 um wide or more, so a minimum-width bus wire on the
track keeps its spacing to every shape of the block. The manufacturability
check of the closing run's DEF finds no shape on a reserved track and none
too close to one at either level. The block's Metal5 straps lie in the 1.42 um
windows between the tracks.

The chip finds the tracks in the DEF, as the 786 Metal5 rectangles of its
``BLOCKAGES`` section (the nine others there are placement blockages), and
open in the hand-off abstract. For the block's tracks to continue the
chip's, the block placed R0 or MY must have its lower edge on a multiple of
2.1 um in y from the chip's own track origin. Placed MX or R180 it must sit
0.36 um above such a multiple, because the die height is 785 x 2.1 +
1.74 um.

Tracks in the abstract
~~~~~~~~~~~~~~~~~~~~~~

The flow's abstract obstructs all of Metal5 over the outline, the reserved
tracks included. The abstract in the hand-off is the same file with the
Metal5 obstruction cut along every reserved track, so that a minimum-width
bus wire on the track keeps the technology LEF's spacing to what is left.
Metal5 has a parallel-run spacing table there: 0.21 um to a shape narrower
than 0.39 um, 0.24 um to a wider one over a run of 1 um or more, and
0.60 um to one of 10 um or more over 10 um. The obstruction left between
two tracks is a strip 1.42 um high across the whole outline, so a router
that reads it as drawn needs 0.24 um from the bus wire to it. The block's
signal wires on the next Metal5 track come to 0.32 um from the centre line
and some of their via landings to 0.31 um, which is legal for narrow shapes
but inside a cut of 0.34 um (2,114 shapes in the lane alone). We therefore
cut in two steps, measured from the centre line of each track:

================= ================================= ============================
y (um)            Metal5 in the hand-off abstract   stands for
================= ================================= ============================
0 to 0.31         open                              the bus wire (0.10 half
                                                    width) and 0.21 spacing
0.31 to 0.34      obstruction with                  the block's narrow wires
                  ``DESIGNRULEWIDTH 0.2``           and via landings
0.34 and beyond   obstruction                       the straps and all else
================= ================================= ============================

A router takes a shape with a design rule width as that wide when it
applies the spacing table, so 0.21 um to the thin rectangles is enough, and
the wide rule holds from 0.34 um on. At the die edge on y = 0, and at the
lane's top edge, which also lies on the grid, the opening runs to the edge.
Nothing else in the LEF changes.

The hand-off rule writes this copy from the level's abstract and routed DEF
and stops, writing nothing, if any Metal5 shape of the layout (supply
straps and vias, signal wires and vias, pins, and at the top the lanes'
shapes) lies on a reserved track or nearer to it than its own width needs,
or would not stay under the obstruction. The own check
``abstract-tracks-check`` compares each copy with its routed DEF again,
taking the lanes' shapes at the top from the lane's routed DEF, and then
reads both copies in OpenROAD.

============ =============== ====== ===============================
level        reserved tracks open   Metal5 shapes under obstruction
============ =============== ====== ===============================
``sdt_lane`` 586             586    10,020
``sdt_top``  786             786    67,343 (27,263 of its own and
                                    40,080 of the four lanes)
============ =============== ====== ===============================

Keep-outs and halos
-------------------

All of these lie inside the outline. The flow sets none outside it.

.. list-table::
   :header-rows: 1

   * - level
     - what
     - size (um)
     - kind
   * - top
     - around each alignment SRAM
     - 4.0 west and east, 10.0 north (pin side), none south (flush with the
       core)
     - hard placement blockage
   * - top
     - under each partition's south edge
     - 4.0
     - hard placement blockage
   * - top
     - channels between the partitions, to the north die edge
     - 39.84 wide
     - soft blockage, routing and repeaters only
   * - top
     - between the partitions and the row above them
     - 7.56
     - no rows
   * - lane
     - around the SRAM column
     - 4.32 west (to the edge), 4.0 north, south and between the SRAMs,
       10.0 east (pin side)
     - hard placement blockage
   * - both
     - beside every flip-flop and every cell with five or more LEF pins
     - one site (0.48) each side
     - placement padding
   * - both
     - reserved Metal5 tracks
     - 0.20 high, every 2.1
     - routing and fill blockage

Spare cells
-----------

Release 1.2 carries groups of unused gates and flip-flops at both levels, so
that a logic fix after the base layers are ordered can be made in the metal
layers alone (Boucle-SDT design plan, Spare cells). Each group holds two
``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one each
of ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_xor2_1``,
``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1`` and
``sg13g2_buf_2``, and two ``sg13g2_sdfrbpq_1``, with the ``sg13g2_tielo``
cells that hold their inputs. Every register of a level lies within 150 um
(Manhattan) of every cell of one complete group.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - of them ties
   * - ``sdt_lane`` (in each of the four partitions)
     - 47
     - 995
     - 290
   * - ``sdt_top``, its own strip
     - 73
     - 1,541
     - 446

A spare is named ``spare_<group>_<kind>_<n>``, a tie
``spare_<group>_tie_<n>`` and its net ``spare_<group>_tie_<n>_net``. Every
input is tied low, a flip-flop's clock, reset, scan enable, scan input and
data too, so it is no clock sink, holds 0 from power-up and is on no scan
chain; every output is open. A fix disconnects the inputs it uses from
their tie. The hand-off gives each level's list in
``reports/spares.txt`` (instance, cell, place in um, orientation and the
tie cell of each input) with the spare check's report in
``reports/spares.rpt``. A fix inside a lane is made once in
the partition and reaches all four copies; the top's spares serve the
top's own logic.

Release 1.3 changes the lane's metal layers alone (ECO 2): five tied data
inputs of the CAN start-of-frame threshold take the outputs of three lane
spares (``spare_9_inv_1``, ``spare_9_or2_0`` and ``spare_15_nor2_1``),
whose inputs stay on their ties. The lane's outline, pins, pin order,
placement and base layers are release 1.2's, and its views time as
release 1.2's did. The chip makes the masks of Metal1 to Metal4 and Via1
to Via3 again, as ``reports/masks.txt`` of each level's hand-off lists;
Metal5, TopMetal1, TopMetal2 and their vias are unchanged, and so are the
top's own layers. The spare list marks the used spares with the nets they
drive. Two of the lane's 47 groups are no longer complete.

Not measured
------------

These notes rest on no measurement of the following:

* power at the slow and fast corners
* the lanes' register arrival from the top's clock port as one figure
* a capture cycle with ``test_mode`` at 1 and ``scan_en`` at 0, which is not
  a mode of the constraints, and the fault coverage of the chains
* metal fill and density, which the flow has not tried (Metal5 needs 35% in
  every 200 um window, and fill must stay off the reserved tracks)
* a bus routed by the chip's router on the opened tracks, and which bus
  takes which track
