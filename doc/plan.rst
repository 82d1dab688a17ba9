Boucle-SDT design plan
======================

Boucle-SDT is the serial-bus decode trigger of the oscilloscope's acquisition
ASIC. It watches the four digital probe lanes, decodes USB 2.0 high-speed and
CAN FD frames on each of them, classifies every frame by its identifier and
data, and fires the scope's trigger a fixed 28 sample-clock cycles after the
word that holds the frame's last bit. A 64-bit record of each qualified frame
goes out to the fabric. The block is built in IHP SG13G2 and runs at 116 MHz.

Ports, formats, registers and the outcome of requests that meet are
specified in the Boucle-SDT interface and are not repeated here.

Hierarchy
---------

The design has two levels. ``sdt_lane`` is a hardened partition that is laid
out once and placed four times (``u_lane0`` to ``u_lane3``). ``sdt_top`` holds
the four partitions and the logic that combines them: the merge, the
sequencer, the trigger and record outputs, the record queue with its two
alignment buffers, and the AHB-Lite register slave.

============ ========= ======= ==========================================
level        instances SRAMs   planned standard cells
============ ========= ======= ==========================================
``sdt_lane`` 4         2 each  16,000 each, with ``COMPARATORS`` = 2
``sdt_top``  1         2       13,000 of its own
============ ========= ======= ==========================================

``COMPARATORS`` is the parameter that moves the lane's size most. Each
comparator is eight 64-bit masked equality trees. The first synthesis found
about 1,500 cells a comparator, not the 1,100 planned, and a lane of 19,600
cells with 4. We therefore set it to 2, which gives 15,900 cells (the trial
counts are in the run record of the first synthesis).

Clocks, resets and modes
------------------------

Two clocks enter the block, and neither is divided inside it. ``clk_sample``
is 1.856 GS/s divided by 16 outside the block, and every partition receives
it at its own clock pin. ``clk_fabric`` runs the AHB-Lite slave and is
asynchronous to it.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
     - logic
   * - ``clk_sample``
     - func
     - 8.62
     - 0.259
     - 0.05
     - lanes, merge, sequencer, trigger, records, configuration
   * - ``clk_fabric``
     - func
     - 10.0
     - 0.300
     - 0.05
     - AHB-Lite slave and its half of the handshake
   * - both
     - shift
     - 20.0
     - 0.600
     - 0.05
     - scan chains

The setup uncertainty is 3% of the period. Setup is signed off at the slow
corner (1.08 V, 125 C) with 5% OCV, and hold at the slow and fast corners.

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, every clock gate is
open and ``test_mode`` holds the asynchronous resets inactive. The tester
drives both clock ports at 20 ns. Each of the 21 chains stays inside one clock
domain (four per lane, four in the top's sample domain, one in the fabric
domain), so no lockup latches are needed. A chain never ends on the first
stage of a synchronizer. Clock gates, synchronizers and SRAMs sit behind
wrappers, and the bank's 1,024 row flops are gated in 16 groups, one per row
register. Synthesis infers further gates.

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. The top sends its synchronized
sample reset to each partition's ``rst_sample_n`` pin on the south edge,
where one more register stage, which samples it at every ``clk_sample``
edge, drives the lane's logic. Every lane therefore enters reset one edge
after the top and leaves it in the same cycle, each recovery path stays
inside one partition, and the table macros' control flops change only just
after a clock edge, inside the macros' timing. A second register, cleared
at once, holds the lane's ``in_ready`` low with the reset. What each domain does while the
other is in reset is listed in the Boucle-SDT interface, Resets. The
important points for the design are that configuration lives only in the
sample domain, that the handshake's holding registers have no reset, and that
a new request is raised only while the synchronized acknowledge is low. A low
acknowledge alone does not show that the sample side is idle: after a fabric
reset the sample side may still be serving the aborted access, for up to one
bank load. The sample side therefore drops an access whose request fell
before it was served, without an acknowledge, and starts the next access
only after it has seen the request low.

``rst_fabric_n`` is the bus's ``HRESETn``, so its release is synchronous to
``clk_fabric``. The AHB port's address-phase registers and ``ahb_hreadyout``
are cleared by it directly, without the synchronizer, and their recovery and
removal are timed at the port like any AHB input. In reset ``ahb_hreadyout``
is high, as AHB-Lite requires. A transfer taken in the two cycles before the
rest of the fabric side leaves its synchronized reset stays pending with
``ahb_hreadyout`` low, and the state machine takes it in its first cycle out
of reset.

The only crossing is the AHB access to the sample domain. Address, write data
and read data are held stable while a four-phase request and acknowledge pass
through two-stage synchronizers, so the data is a qualified crossing and
needs no synchronizer of its own. ``FABRIC_STATUS`` reads a synchronized copy
of the sample reset.

The clock figures of the closing run, from each level's own parasitics in
func mode (``make clock-figures-lane clock-figures-top``), are:

======= ============ ========== =========== ======== ========== =============
level   clock        corner     insertion   skew     port skew  SRAM lead
======= ============ ========== =========== ======== ========== =============
lane    clk_sample   slow       1.445 ns    0.110    0.039      0.979-0.988
lane    clk_sample   fast       0.587 ns    0.059    0.030      0.389-0.398
top     clk_sample   slow       2.442 ns    0.224    0.124      1.220-1.221
top     clk_sample   fast       0.973 ns    0.082    0.043      0.459-0.460
top     clk_fabric   slow       0.669 ns    0.006    0.003      none
top     clk_fabric   fast       0.284 ns    0.002    0.001      none
======= ============ ========== =========== ======== ========== =============

Insertion is the mean arrival at the registers from the port, skew their
spread and port skew the largest distance of a port register from that
mean, all in ns. The top's tree reaches the partitions' clock pins at 1.057
to 1.088 ns (slow), and each lane adds its own insertion behind the pin.

Lane pipeline
-------------

A lane takes one 16-sample word per cycle and never stalls. At 480 Mb/s a bit
lasts 1856 / 480 = 3.87 samples, so a word carries 4.14 bits and the digital
PLL picks at most five bit centres per word. At the CAN FD data rate of
8 Mb/s a bit lasts 14.5 words.

Cycles below are counted from ``T``, the cycle in which the word holding the
frame's last bit is presented, and give the cycle in which a stage's result
is held in its register.

===================== ====== ========= =========================================
stage                 cycles result in job
===================== ====== ========= =========================================
input register        1      T+1       captures ``in_data`` at the north edge
digital PLL           3      T+4       phase detector, PI loop filter and NCO
bit decoder           2      T+6       NRZI, unstuffing, framing of up to five bits, CRC
frame-end delay       6      T+12      holds the frame's end until the bank load has finished
frame alignment       3      T+15      carries the frame's fields and marks the window bytes inside the data field
comparators           1      T+16      ``COMPARATORS`` windows against the eight patterns of the class
event                 2      T+18      hits, offset, lane event at the south-edge register
===================== ====== ========= =========================================

The lane latency is therefore the constant ``L`` = 18 for every protocol,
frame length and outcome, and the top recovers ``T`` as the arrival cycle
less 18. Because the latency never varies, events from the four lanes arrive
at the top in the order of their ``T``.

The framing stage updates its state for up to five bits in one cycle. This
loop is the longest in the lane and is written and synthesized first.

Two table reads run beside the main path. The qualifier lookup starts as
soon as the identifier's last bit is decoded, before its CRC is checked, and
gives the class 3 cycles later. The bank load then reads the class's sixteen
pattern rows from the 256x64 table and ends 18 cycles after it starts. The
two take 21 cycles. A zero-length USB data packet that follows its token
after the shortest gap (8 bit times) and a 12-bit SYNC ends 65 bit times, or
16 words, after the token's identifier. The first design compared at T+9 and
found pattern rows of the previous class in this case (bench cases
short_fields, usb_sync and contention), so the frame's end is now held 6
cycles and the comparators take the bank 10 cycles after the frame's end is
decoded. CAN frames are far longer than a bank load.

Top pipeline and trigger latency
--------------------------------

Each lane's event waits in a four-entry FIFO, and the merge releases one
event per cycle in the order given in the Boucle-SDT interface, Merge and
sequencer. The sequencer has up to four stages with a 24-bit window each, and
the timestamp is a free-running 32-bit count of ``clk_sample`` that only the
sample reset clears.

The trigger output stage sits at the east edge and holds each request until
its due cycle ``T+28``, so the trigger time does not depend on which lane
fired or on merge contention. It decides from ``timebase_arm`` and
``timebase_holdoff`` as registered at their pins in cycle ``T+26``, as the
Boucle-SDT interface, Trigger output, describes.

================================================ ====== =========
stage                                            cycles result in
================================================ ====== =========
lane, word with the last bit to ``event_valid``  18     T+18
top input register                               1      T+19
merge select                                     1      T+20
sequencer                                        2      T+22
request register at the east edge                1      T+23
wait for the due cycle (contention slack)        5      T+28
total                                            28
================================================ ====== =========

The specification's limit is 32 cycles, which leaves 4 cycles of margin. The
5 cycles of slack in the output stage absorb the merge's queue. The shortest
USB packet that gives an event is a malformed one: a SYNC of three 0 bits
and a 1 bit, three 0 bits and the seven 1 bits of the EOP (14 bit times).
After an error the lane waits for 8 bit times with no transition after the
last bit, so such packets give at most one event every 22 bit times, or 5.3
words. Four lanes whose frames end in the same word queue four events, the
last of which waits 3 cycles, and the queue is empty again before the next
four arrive. A request that waits d cycles in the merge, d more than 5,
reaches the output stage after its due cycle, fires d - 5 cycles late and is
counted (``TRIGGER_STATUS.late``). Before the wait after an error counted
from the last bit, a lane could give an event every 3 cycles and four lanes
in phase made the eighth request late (review finding 31).

The testbench measures the latency of every trigger from the cycle the last
bit was presented and prints ``FIGURE trigger_latency_cycles N``, the largest
uncontended value (28 expected). In the sustained workload it prints
``FIGURE lane_words_per_cycle X``, the words accepted per lane per cycle,
which must be 1.0.

Records and time
~~~~~~~~~~~~~~~~

The record layout is fixed in the Boucle-SDT interface, Trigger records. An
event record carries bits 24:0 of ``T``, and this field wraps every
2\ :sup:`25` cycles (0.29 s). The queue writes a time marker, which carries
the full 32-bit time, whenever 2\ :sup:`24` cycles (0.14 s) pass with no
entry written. A marker counts as an entry for this rule, so markers repeat
every 0.14 s on a quiet bus. The count starts at the end of a sample reset
and restarts only when a record or marker enters the queue, so a dropped
record does not restart it. Software takes the full time from the last
marker and counts the wraps of the 25-bit field from there.

Note that a marker holds the cycle in which it was written, while an event
record holds the frame's ``T``, which precedes the record's write by the
pipeline and any contention. The first record after a marker can therefore
show a time a few cycles earlier than the marker, and software takes the
candidate nearest to its last reference time. The 32-bit counter itself
wraps after 2\ :sup:`32` / 116 MHz = 37 s.

A marker that falls due while the fabric holds the queue full is not lost.
It waits and takes the first entry that frees, ahead of any record, and a
record that arrives in that cycle is dropped and counted. The marker then
gives the full time after any stall, however long, and records written
later are placed from it.

Records pass an 8-cycle line between the sequencer and the queue, long
enough for the trigger output to decide every request, so that bit 62 of a
record says whether its frame fired the trigger. A sample reset empties the
line with the queue.

Memories
--------

A wrapper around each macro ties off the BIST port and holds ``A_DLY`` at 1.
The read data goes straight into flops beside the macro's pins, with no
logic in between.

========== ===================================== =============== ===== =====
table      macro                                 size (um)       per   count
========== ===================================== =============== ===== =====
qualifier  ``RM_IHPSG13_1P_256x32_c2_bm_bist``   416.64 x 118.78 lane  4
pattern    ``RM_IHPSG13_1P_256x64_c2_bm_bist``   784.48 x 118.78 lane  4
alignment  ``RM_IHPSG13_1P_512x64_c2_bm_bist``   784.48 x 191.34 top   2
========== ===================================== =============== ===== =====

The figures below are read from the kit's Liberty views at a clock slew of
0.11 ns, data slews of 0.03 to 0.11 ns and a 10 fF load on ``A_DOUT``. The
worst of rise and fall is given. Control means ``A_MEN``, ``A_WEN`` and
``A_REN``.

.. list-table::
   :header-rows: 1

   * - macro
     - read, slow
     - read, fast
     - setup, slow (address, data, control)
     - hold, slow (address, data, control)
     - hold, fast (address, data, control)
     - hold, slow, table maximum (address, data)
   * - 256x32
     - 5.19
     - 1.90
     - -0.60, -0.69, 0.45
     - 0.92, 0.92, 0.48
     - 0.38, 0.36, 0.23
     - 1.38, 1.08
   * - 256x64
     - 5.22
     - 1.91
     - -0.60, -0.77, 0.45
     - 0.92, 1.06, 0.48
     - 0.38, 0.41, 0.23
     - 1.38, 1.22
   * - 512x64
     - 6.48
     - 2.37
     - -0.60, -0.77, 0.45
     - 0.92, 1.06, 0.48
     - 0.38, 0.41, 0.23
     - 1.38, 1.22

All times are in ns. Slow is 1.08 V and 125 C, fast is 1.32 V and -55 C for
the macros (the cells' fast view is at -40 C). The last column is the
largest address and data hold anywhere in the table, which occurs only with
a clock slew of 0.6 ns. With the clock slew at a macro held below 0.2 ns, the
data hold stays under 1.09 ns.

The hold at the data and bit-mask pins is the problem. A flop placed at the
pins launches in about 0.30 ns at the slow corner, which misses a 1.06 ns
hold by 0.81 ns once the 0.05 ns hold uncertainty is added. Counting
address, data, bit-mask and control pins, the block has about 1,100 macro
inputs (214 per lane and 140 per alignment buffer). We therefore clock every macro early. The macro's clock pin is
driven from the first level of its partition's clock tree while the
registers around it sit at the tree's full depth, with a lead of 1.0 ns at
the slow corner as the target. The lead moves time from the write side of
the macro, where setup is negative or small, to the read side.

================================================ ============= ===============
slow-corner budget                               no lead (ns)  1.0 ns lead (ns)
================================================ ============= ===============
512x64 read: 8.62 - 0.26 - 1.05 x 6.48 - 0.15    1.41          2.41
256x64 read: 8.62 - 0.26 - 1.05 x 5.22 - 0.15    2.73          3.73
256x32 read: 8.62 - 0.26 - 1.05 x 5.19 - 0.15    2.76          3.76
write side, control pins: 8.62 - 0.26 - 0.45     7.91          6.91
data hold, flop at the pins: 0.30 - 1.06 - 0.05  -0.81         +0.19
================================================ ============= ===============

The read rows give what is left after the read with 5% OCV and 0.15 ns for
the capture flop's setup and wire. The write row is the time left for
clock-to-output, logic and wire into the macro. At the fast corner the cells
are about 2.1 times faster (a ``sg13g2_buf_1`` takes 0.10 ns against
0.21 ns), so the lead shrinks to about 0.48 ns, and a flop launching in
0.15 ns meets the 0.41 ns hold with 0.17 ns to spare. Where the tree cannot
give the full lead, the shortfall is closed with hold buffers, and the run
record gives the hold buffer count per level.

Timing budgets
--------------

A register-to-register path in the sample domain has 8.62 - 0.259 =
8.36 ns, less 5% OCV on the path. The top's ports take the budgets below,
where "inside" is what is left for the block after the external delay and
the setup uncertainty at the slow corner.

======================== ========= ================== ===========
interface                clock     external (ns)      inside (ns)
======================== ========= ================== ===========
lane inputs (north)      sample    45%, 3.88          4.48
``laneN_ready``          sample    50%, 4.31          4.05
timebase, both ways      sample    65%, 5.60          2.76
record port, both ways   sample    50%, 4.31          4.05
AHB inputs               fabric    45%, 4.50          5.20
AHB outputs              fabric    50%, 5.00          4.70
every port in shift      both      30% of 20, 6.00    13.40
======================== ========= ================== ===========

The timebase output is the tight one. Its 2.76 ns must hold the clock
insertion delay to the east-edge register, the register's clock-to-output
(about 0.43 ns) and the buffer and wire to the pin (about 0.3 ns), so the
top's tree must reach that register within about 2.0 ns at the slow corner.
The sequencer sits in the middle of the strip, 1.5 mm from the east edge,
and gets a whole cycle for the wire to the request register.

``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready`` set the next
``ahb_hreadyout`` and ``ahb_hresp`` without a pin register, and
``record_ready`` enables the record output register directly. Both paths
have more than 4 ns for a buffer tree and a few gates. Every other
functional input is captured next to its pin, and every functional output
leaves from a register next to its pin.

Both sides of the lane boundary are registered. The partition's own port
budgets are set in its constraints from these figures and are checked by
flat timing of the whole hierarchy. The top's clock tree takes each
partition's clock-pin insertion delay from the partition's routed run, and
the partition's clock pin is on the south edge next to the registers that
face the top.

Floorplan
---------

The planned figures below were estimated from the planned cell counts
(16,000 a lane, 13,000 for the top, about 20 um\ :sup:`2` a cell after scan
insertion). The built figures are those of the closing run (Runs, closing
run after the review of the architecture changes), whose outline is the one
frozen with the RTL. Utilization here means standard-cell and macro area
over core area at the floorplan, as the floorplan step prints it.

The outline is a 2:1 rectangle with the four partitions in a row along the
north edge, lane 0 at the west, and the top's own logic in a strip along the
south edge. Partitions are placed on an 18.9 um grid in y, and their height
is a multiple of it. 18.9 um is the least common multiple of the row height
(3.78 um) and the period of the reserved Metal5 tracks (2.1 um), so a
partition sees the same row phase and the same reserved tracks in its own
frame as in the top's.

Lane partition
~~~~~~~~~~~~~~

The lane's two macros are stacked in one column along the west edge, turned
R90 so that their pins face east into the logic, because the 784.48 um macro
is wider than the partition. The qualifier table is at the north end, near
the decoder, and the pattern table below it, beside the bank and the
comparators. The column needs 416.64 + 784.48 = 1,201.12 um, so the smallest
partition height on the 18.9 um grid that holds it is 64 x 18.9 = 1,209.6 um.
The 8.48 um left over is split as 2.12 um at each end and 4.24 um between the
macros. A partition one grid step lower (1,190.7 um) would need a second
column.

====================== ============================================ ==========================
quantity               planned                                      built (closing run)
====================== ============================================ ==========================
standard cells         16,000 x 20 = 320,000 um\ :sup:`2`            363,677 um\ :sup:`2` at the floorplan
macros                 49,488 + 93,181 = 142,669 um\ :sup:`2`        the same
height                 64 x 18.9 = 1,209.6 um                        65 x 18.9 = 1,228.50 um
width                  736.32 um (1,534 sites), from 52%             785.76 um (1,637 sites), frozen
die area               0.890 mm\ :sup:`2`                            0.965 mm\ :sup:`2`
utilization            51.9%                                         52.8%
SRAM column with halos 4.32 + 118.78 + 10.08 = 133.18 um wide        the same
====================== ============================================ ==========================

The built partition is one grid step taller and 49 um wider than planned,
because the first synthesis came out at 19,600 cells where 16,000 were
planned, and the closure run derived the outline from the measured area
before it was frozen.

The halo is 4.32 um on the west side, which has no pins, and 10.08 um on the
pin side, which is enough to bring the 346 signal pins of the 256x64 macro
(one every 2.3 um) out on Metal2 and Metal3. The read-data flops and any hold
buffers go in the first rows east of the halo. The decode pipeline is placed
at the north, near the lane inputs, the bank and comparators beside the
pattern table, and the event builder and register bus at the south edge.

Top
~~~

The strip runs under the whole row of partitions. Its width is the row's
width, four partitions and three channels of 39.84 um (83 sites, within the
specification's 40 um). The channels have no rows and hold routing only, so
a net that crosses between partitions is buffered in the strip below them.

One more row runs above the partitions, at y 1,632.96 um, outside the core.
It holds the port buffers of the ``laneN_*`` ports, which lie on the north
edge right above their partition's pins. Without it those buffers could only
go to the strip, and each of the 72 nets ran about 1.3 mm down a channel and
back up. The partition buffers its own boundary, but sign-off wants a buffer
or pad at every port that switches and counts a partition's pin as neither,
so the ports keep their buffers. The row keeps the partitions' 4 um halo,
and its supply is described under Power plan and IR drop.

========================== ====================================== ==========================================
quantity                   planned                                built (closing run)
========================== ====================================== ==========================================
own cells and buffers      260,000 + 300,205 um\ :sup:`2`          660,262 um\ :sup:`2` at the floorplan
strip width                4 x 736.32 + 3 x 39.84 = 3,064.80 um   4 x 785.76 + 3 x 39.84 = 3,262.56 um
strip height               340.2 um (90 rows), from 54%           374.22 um (99 rows), frozen
utilization of the strip   53.7%                                  54.1%
core                       3,064.80 x 1,549.8 um                  3,262.56 x 1,602.72 um at 18.72, 22.68
die                        3,175.2 x 1,587.6 um (2:1)             3,300.48 x 1,650.24 um (2:1), frozen
die area                   5.04 mm\ :sup:`2`                       5.447 mm\ :sup:`2`
========================== ====================================== ==========================================

The top's utilization is measured over the strip alone, because the channels
and the margins cannot take its logic. The die is 2:1, with the core centred
in its width. The spare width stays in the margins at the west and east
edges, where the supply enters and the scan and timebase pins are.

================ ====================== =====================================
instance         lower-left corner (um) size (um), built (closing run)
================ ====================== =====================================
``u_lane0``      18.72, 396.90          785.76 x 1,228.50
``u_lane1``      844.32, 396.90         785.76 x 1,228.50
``u_lane2``      1,669.92, 396.90       785.76 x 1,228.50
``u_lane3``      2,495.52, 396.90       785.76 x 1,228.50
core             18.72, 22.68           3,262.56 x 1,602.72
================ ====================== =====================================

The partitions' y origin, 396.9 um, is 21 x 18.9. The alignment buffers are
flush with the south edge of the core at its west and east ends, mirrored
(MX) so that their pins face north into the strip, with 182.9 um of strip
above each. The merge and the sequencer are placed mid-strip. The trigger
output stage goes to the east edge above the east buffer, the AHB slave and
its pins under lane 1, and the record port under lane 2.

Pins
~~~~

Horizontal edges carry pins on Metal2 or Metal4 (0.48 um pitch) and vertical
edges on Metal3 (0.42 um pitch). Every edge has far more room than it needs.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - length used (um)
   * - top north
     - ``laneN_data``, ``laneN_valid``, ``laneN_ready``
     - 72
     - 4 x 603, above each lane's logic
   * - top east
     - timebase
     - 7
     - 139, above the east buffer
   * - top south
     - AHB (97), record (66), clocks and resets (4)
     - 167
     - 717 under lane 1 and 717 under lane 2
   * - top west
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 44
     - 139, above the west buffer
   * - lane north
     - ``in_data``, ``in_valid``, ``in_ready``
     - 18
     - 603, east of the SRAM column
   * - lane south
     - clock, reset, event, register bus, scan
     - 150
     - 603, east of the SRAM column

The densest edge is the lane's south edge, with one pin every 4.0 um, which
is 8 tracks of 0.48 um per pin.

The table gives the planned spans. As built in the closing run, the
horizontal edges carry their pins on Metal4 and the vertical edges on
Metal3, and the timebase and scan pins take 13.4 um of the east edge and
172 um of the west edge. The built pin map is in the Boucle-SDT integration
notes, Pins.

Figures to be measured
~~~~~~~~~~~~~~~~~~~~~~

The sizes above follow from the estimates in this table. The floorplan of
the closure run (Runs, lane and top closed to the product's rules), which
the flow then derived from the measured cell area, replaced them, and its
outline was frozen with the RTL. Each level's settings now hold it, and a
new netlist changes the utilization, not the outline:

============================ ===========================================
quantity                     frozen value
============================ ===========================================
lane partition               785.76 x 1,228.50 um
die                          3,300.48 x 1,650.24 um (5.45 mm\ :sup:`2`, 2:1)
strip                        374.22 um high (99 rows)
channels                     39.84 um
partitions                   in a row at y 396.90 um
============================ ===========================================

The floorplan prints the utilization that results, 52.0% in the lane and
54.0% in the strip for the netlists at freeze and 52.8% and 54.1% in the
closing run, and the outline check compares each routed level with its
settings.

====================================== ================== ========================================
figure                                 estimate           measured (closing run)
====================================== ================== ========================================
cells per lane                         16,000             17,387 synthesized, 21,219 placed
cells in the top                       13,000             14,967 synthesized
``COMPARATORS``                        4                  2
lane power, typical corner, workload   37 mW              21.1 mW (sign-off, workload activity)
top power, typical corner, workload    170 mA (204 mW)    113.4 mW, lanes from their own runs
====================================== ================== ========================================

Power plan and IR drop
----------------------

The specification's static drop limit is 3% per rail. The two levels' drops
add, so the limit is shared as 1.5% in the partition and 1.5% in the top, 18 mV
each at 1.20 V. The partition is analysed with its supply at its TopMetal1
pins. The top is analysed with each partition as a load at the same pins, so
a lane cell sees the sum of the two.

=========== ============================== ======================================
level       layers                         use
=========== ============================== ======================================
partition   Metal1                         rails along the rows, 0.44 um
partition   Metal5                         straps over the SRAM column, 1.4 um, in free windows
partition   TopMetal1                      vertical straps at 75.6 um (4 x 18.9), also the pins
top         Metal1, Metal5, TopMetal1      as in the partition, in the strip
top         TopMetal2                      horizontal straps across the die at 75.6 um, 10 um wide
=========== ============================== ======================================

Each rail is joined to every TopMetal1 strap it crosses by a via stack. Metal5
runs horizontally like the rails, so only the straps over the macros use it.
There they lie over the macros' Metal4 supply stripes (2.81 um wide at
11.24 um pitch). Wherever such a stripe lies, it overlaps a free Metal5
window by at least 1.06 um, which is room for the vias. The macros' supply
pins are named ``VDD!``, ``VSS!`` and ``VDDARRAY!``, and the global
connections must match them, with ``VDDARRAY!`` on VDD.

For sizing we take an upper estimate of the power in which every cell
switches every cycle at about 20 fJ a transition. That gives 37 mW a lane and
30 mW in the top, about 200 mW for the block with the macros. Sign-off
measured 20.7 mW for a lane on the workload's activity (Runs, whole
sign-off of both levels).

Supply reaches the top through both ends of each TopMetal2 strap, at the
die's west and east edges, and the top's supply pins are exactly those ends
(2 x 10 um on TopMetal2 at each end of each strap). There are no TopMetal1
pins at the top. A strap fed from both ends with an evenly spread load drops
``I R / 8`` at its middle. A 10 um strap across 3,175 um has
R = 0.0145 x 3,175 / 10 = 4.6 ohm, and with 170 mA shared by 21 VDD straps
(8.1 mA each) it drops 4.7 mV. The stock 2.2 um strap would have 20.9 ohm and
drop 21 mV, more than the whole 18 mV, which is why the straps are wider.

The row above the partitions has a 4 um TopMetal2 strap of each net, VSS
between the partitions and the row and VDD between the row and the north
edge, with pins at both ends like the others. At each TopMetal1 position of
the strip a short TopMetal1 strap joins the strap to a Metal5 pad over the
rail, and a via stack goes straight down to it, because both rails lie
inside free Metal5 windows. The row's cells are only the north port
buffers, so these straps carry little current.

Sign-off's drop analysis feeds each net at its pins, so its figure for the
top includes the straps' own drop. It still leaves out how a partition's
current spreads: each partition is a single load whose whole current enters
the top's grid at one point, where in the chip it is drawn through every
TopMetal2 crossing of its TopMetal1 pins. The drop right at that point is
therefore overstated, and how the top's drop differs from one of the
partition's pins to the next is not seen. The partition's own analysis
holds its pins at the ideal supply, so the two figures add as described
above.

The rails are no concern. A 0.44 um Metal1 rail has 0.31 ohm per um, and fed
every 75.6 um it drops 0.31 x 75.6\ :sup:`2` / 8 = 219 ohm um times its
current per um. A VDD rail feeds the two rows beside it, 7.56 um\ :sup:`2`
per um of rail, which at 37 mW over the lane's logic area is 0.32 uA per um,
so the rail drops 0.07 mV. Electromigration is checked with the analysis'
currents against the technology LEF's DC limits (1 mA/um on Metal1, 2 on
Metal5, 15 on TopMetal1 and 16 on TopMetal2).

Routing uses Metal1 to Metal5 at both levels, with Metal5 tracks created at
the LEF's 0.42 um pitch (the installed flow would make them at 0.48 um).
At the top, only TopMetal2 crosses the partitions.

Manufacturability rules
-----------------------

The product's three rules are applied by a script that reads the installed
kit at build time, and a second script checks the routed DEF of every level
and passes only with zero exceptions.

.. list-table::
   :header-rows: 1

   * - rule
     - how it is applied
     - what the check of the routed DEF requires
   * - clock nets on Metal4 and Metal5 at double width and spacing
     - a non-default rule of 0.40 um width and 0.42 um spacing (twice the
       LEF's 0.20 and 0.21) on both layers, with routing limited to them, on
       every clock net from the root to the inputs of the last buffer level
     - every wire of a clock net that drives a clock buffer, inverter or
       gate is on Metal4 or Metal5 at the rule's width and spacing
   * - one site of padding
     - placement padding of one site (0.48 um) on each side of every
       flip-flop and every master whose LEF has five or more pins, supply
       pins counted
     - the sites beside each such cell hold no logic cell
   * - every fifth Metal5 track reserved
     - routing and fill blockages on each reserved track, and a power grid
       that places no strap or via landing on one
     - no Metal5 shape within 0.31 um of a reserved track's centre line

Leaf nets, from the last buffer level to the register and macro clock pins,
use the default rule. A clock wire still needs a short via stack down to
each buffer's Metal1 pin, and the check allows those stacks. We read the
rule as applying to the trunk between pins: within 5 um of a pin the way
into it may leave the two layers and keep the pin's own width and spacing,
as the router tapers a non-default wire into a pin of minimum width. The
check reports these stubs apart and counts any stub longer than 5 um, and
any lower-layer jumper away from a pin, as an exception. The clock ports
are drawn at the rule's width, and the roots of each clock stand beside its
port, so that the port net is no longer than its access.

Counting supply pins makes the padding rule hold however "pins" is read. It
pads every gate of two inputs or more (``sg13g2_nand2_1`` has A, B, Y, VDD
and VSS), while inverters, buffers, delay cells, tie and fill cells stay
unpadded. A padded cell costs 2 x 0.48 x 3.78 = 3.63 um\ :sup:`2`. If 60% of
the cells are padded, that is about 35,000 um\ :sup:`2` a lane and
28,000 um\ :sup:`2` in the top. In the lane it raises the density of the
logic area from 320,000 / 729,558 = 43.9% to 48.6%. Fill cells go into the
padding sites after routing and do not count as neighbours.

The reserved tracks are every fifth Metal5 track of the top's grid, so their
centre lines lie at y = 2.1 k um from the die's origin and cross the whole
outline. A minimum-width bus wire (0.20 um) on such a track needs 0.21 um of
spacing to a narrow shape and 0.24 um to one 0.39 um wide or more. No
shape of ours may therefore come within 0.31 um of the centre line, or
0.34 um for a wide one. This leaves windows of 2.1 - 2 x 0.34 = 1.42 um for
straps, and the straps are 1.4 um wide. For signals, four of every five
tracks stay free. A double-width clock wire on Metal5 must keep its 0.42 um
spacing from the reserved wire, so its centre lies at least
0.10 + 0.42 + 0.20 = 0.72 um from the track. That allows one clock wire per
window, and it takes three of the window's four free tracks.

Rows are 3.78 um apart, and 5 x 3.78 = 9 x 2.1 = 18.9 um, so the rails of five
rows fall on the five different 0.42 um positions within one 2.1 um period.
Whatever the row offset, one rail in five lies under a reserved track, where
its via stack cannot land on Metal5. The stack of such a rail jogs on a short
Metal4 segment, under 1 um, into the nearest free window and rises from
there to TopMetal1.

Spare cells
-----------

Release 1.2 adds groups of unused gates and flip-flops to both levels, so
that a later logic fix can be made by a change of the metal layers alone,
with the base layers as ordered. They are added to release 1.1's routed
databases in the gaps that fill cells held, and no released cell moves or
changes size (``flow/spares/plan.py`` places them, ``flow/spares/spares.tcl``
builds and routes them). ``flow/spares/group.txt`` holds the figures below
for the layout stage and the own check (``checks/spares.py``).

**The group.** A late fix most likely touches the lane's loop (the digital
PLL's NCO and phase detector), its decoder and classifier, or the top's
sequencer, merge and registers. Those are enables, compares, small counts
and selects, built here from the cells that synthesis chose most: inverters,
two-input NAND and NOR, AND-OR-invert gates, XOR for compares and counts,
multiplexers for selects, and scan flip-flops with reset. One group holds:

====== ==================== ===== ============================================
kind   cell                 count use in a fix
====== ==================== ===== ============================================
inv    ``sg13g2_inv_1``     2     polarity, a second level of a gate
nand2  ``sg13g2_nand2_1``   2     enables, AND and OR with an inverter
nor2   ``sg13g2_nor2_1``    2     enables and clears
and2   ``sg13g2_and2_1``    1     a gated enable in one cell
or2    ``sg13g2_or2_1``     1     a merged condition in one cell
xor2   ``sg13g2_xor2_1``    1     compares and counter bits (XNOR with an inverter)
mux2   ``sg13g2_mux2_1``    1     a select or a hold
a21oi  ``sg13g2_a21oi_1``   1     AND-OR-invert, next-state logic
o21ai  ``sg13g2_o21ai_1``   1     OR-AND-invert, next-state logic
buf    ``sg13g2_buf_2``     1     a long wire to the fix, or a hold delay
dff    ``sg13g2_sdfrbpq_1`` 2     a new register bit, with scan and reset as
                                  every register of the design has
====== ==================== ===== ============================================

That is 15 cells with 36 inputs, and the ties that hold them (below).

**Distance.** Every register of a level lies within 150 um, Manhattan,
of every cell of one complete group. The distance follows from setup at the
slow corner (1.08 V, 125 C). A routed wire has 0.173 fF/um and 2.07 ohm/um
(the kit's extraction figures). A fix that takes one spare gate into a
register's path adds at most two wires of 150 um: about 26 fF each and
4 ps of wire delay. An ``sg13g2_nand2_1`` driving 26 fF and a pin takes
0.20 ns at the slow corner against 0.07 ns for a local load, and the
driver that feeds the spare gate is slowed by about the same 0.13 ns, so
one spare gate adds about 0.35 ns and two about 0.5 ns. The worst setup
slack of release 1.1 is +1.805 ns in the lane and +1.572 ns at the top
(Runs, functional ECO 1), so such a fix meets setup even on the worst path.
100 um would be shorter, but it cannot be met without moving released
cells: a spare flip-flop needs 37 free sites in a row (its 35 and one of
padding on each side) clear of clock wires, and in release 1.1 the
farthest register lies 90.9 um from the nearest place for one in the lane
and 113.3 um at the top, so a group's two flip-flops alone can lie farther
than 100 um from a register.

**Count.** Each group has a place on a lattice of 110 um pitch whose points
with an even sum of indices lie within 110 um of every place of the core;
each register takes its nearest point, and only points that some register
takes get a group. The 40 um left of the distance is room for a group's
cells, which go to the free places nearest their point, widest first, and
spread where the gaps are narrow. A point on a macro takes its registers'
mean place instead, and a register still beyond 150 um of every group gets a
group of its own. The counts follow from the registers' spread, since the
lattice needs a point for every 2 x 110\ :sup:`2` um\ :sup:`2` that holds
registers:

========== ========= ====== ============ ============ ========== =====================
level      registers groups cells        of them ties placed     share of placed cells
========== ========= ====== ============ ============ ========== =====================
``lane``   3,635     47     995          290          21,068     4.7%
``top``    4,153     73     1,541        446          19,286     8.0%
========== ========= ====== ============ ============ ========== =====================

The top's share is higher because its registers lie along a strip of
3,264 x 363 um below the lanes, which needs more lattice points for its
area than the lane's block. Spare cells serve no function until a fix uses
them, so they stay out of the size target: the cell counts of the README
are the logic's, and the spares have a line of their own. The floorplan's
utilization is unchanged; the placed density with the spares is given
beside the one without in the run record of release 1.2.

**Ties.** Every spare input is tied low by an ``sg13g2_tielo`` of its own
group. One tie feeds at most 8 inputs, the kit's default fanout limit, all
within 50 um of it (at most 9 fF of wire): the inputs of the cells within
17 um of the first cell that a tie serves share that tie, and the tie
stands at their mean place. A spare flip-flop's clock, reset, scan
enable, scan input and data are all tied low: no clock reaches it, so it is
no sink of the clock tree and takes no clock power; it is held in reset, so
its output is 0 from power-up and no gate-level simulation sees an unknown
there; and its scan enable and scan input are constant, so it joins no
chain. Every spare output stays open. A fix disconnects the inputs it needs
from their tie, which then feeds fewer loads.

**Names.** A spare is ``spare_<group>_<kind>_<n>``, with the kind of the
table above, a tie ``spare_<group>_tie_<n>`` and its net
``spare_<group>_tie_<n>_net``, so that an ECO script finds the spares of a
group by a query on the name, and their places in the hand-off's spare list.

**Rules.** The manufacturability rules hold for spares as for any cell:
the flip-flops and the cells with five pins or more keep their site of
padding, no spare stands on a clock wire of Metal1 or Metal2 (within
1 um), so that the clock nets keep their released wires, and the tie nets
are routed under the same reserved Metal5 blockages as everything else.
A spare takes a gap that no other Metal1 wire crosses if one lies within
40 um of its group's place (25 um of its loads' mean place for a tie);
otherwise it takes the nearest gap, and the router moves the Metal1 wire
there. The signal nets so routed again are counted in the run record.

**First use.** ECO 2 (release 1.3) is the first fix made on the spares. It
changes five constant inputs of the lane's start-of-frame threshold, so it
takes three spares whose tied inputs give the constants (an inverter and a
NOR for 1, an OR for 0) and leaves their inputs on their ties. No timed
path passes through those spares, so the 0.35 ns estimate above is still
the only figure for a spare gate in a path. The registers that the fix
changes keep +5.806 ns of setup and +0.190 ns of hold at the slow and fast
corners (Runs, ECO 2). The three spares came from two groups, which are no
longer complete, and 168 of the lane's 3,635 registers now lie farther
than 150 um from a group whose every cell is free. The spare check counts
a group as complete by the cells placed, so it still passes, and its
report gives the figure for free groups beside it.

Verification and checks
-----------------------

The sign-off command checks each level in both modes at every corner. The
project's own scripts cover what it does not measure: a scan shift
simulation through every chain, a short four-state simulation in which no
control output is unknown after reset, flat timing of the whole hierarchy
with each level's parasitics, the manufacturability check, the floorplan
check (utilization, channel widths, halos, pin sides, macro orientation, scan
chains and routing layers), the outline against the frozen settings,
electromigration, the clock figures (insertion delay at each clock port,
skew at the registers and at the port registers, and the SRAM lead, at the
slow and fast corners from each level's own parasitics), and the trigger
latency. The review findings and the test or run that covers each one are
listed in the Boucle-SDT design review.

Each own script has a make target (``make checks`` runs them all after
sign-off) and a second target that runs it once on a broken input and
passes only when the script fails there (``make checks-bad``). The record
queue also has a unit bench with a 64-cycle marker interval, which CI runs,
because the time markers of the full design come 2\ :sup:`24` cycles apart.

RTL freeze
----------

The RTL of both levels is frozen at commit ``a5e947a`` (2026-12-20), the
last change that the first full layout and sign-off runs called for. From
here on an RTL change needs a reason from a report, a review or a failing
test, and is listed with it in the run that follows. CI adds the coverage
check from this point. The outline of both levels was frozen at the same
point (Floorplan, Figures to be measured).

Changes since the freeze, each with its reason and its directed test:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - test, and its result on the frozen RTL
   * - ``ahb_hreadyout`` high in reset; address phase released by
       ``rst_fabric_n`` itself; a transfer taken before the slave leaves its
       synchronized reset is held with wait states
     - review finding 29 (AHB-Lite rule, and the write lost at the first
       address phase after release)
     - ``reset_fabric`` from cycle 14,400; fails on the frozen RTL (the
       first-phase write reads back 0, and ``ahb_hreadyout`` is low in
       reset)
   * - ``rst_fabric_n`` settled as the bus's ``HRESETn`` (no RTL change)
     - review finding 30
     - ``reset_fabric`` from cycle 14,400; passes on the frozen RTL apart
       from the in-reset ``ahb_hreadyout`` rule of finding 29
   * - after a USB error the decoder settles until 8 bits with no transition
       have followed the packet's last bit
     - review finding 31 (a lane could give an event every 3 cycles)
     - ``contention``, its closing burst of stuff errors; fails on the
       frozen RTL (packets that start too early are decoded)
   * - ``LOOP`` resets to 0, which selects 0xA2 for USB and 0xF1 for CAN
     - the edge jitter now specified (Boucle-SDT interface, Edge jitter),
       which the old reset value 0x62 did not survive on long packets
     - ``usb_sync`` from cycle 9,047; fails on the frozen RTL (no
       1,024-byte packet and no CAN FD frame decoded at 0x62)

Known risks
-----------

* The trigger output has about 2.8 ns inside the block, and its request
  starts in the sequencer, which is fed by all four partitions and placed
  1.5 mm from the east edge. The request is registered at the east edge a
  whole cycle earlier, so only the tree's insertion and the output register
  count against the budget.
* Along the lane's west edge the SRAM column takes Metal1 to Metal4 and
  brings all its pins out on one side. Padding and the reserved Metal5
  tracks reduce routing in the same region.
* The framing loop for five bits in one cycle is the lane's longest path.
* If the early macro clock is not built, about 1,100 SRAM input pins need
  hold repair.
* The bank must be loaded about 17 words before the frame's last bit. An IN
  token followed after the 8-bit minimum turnaround by a zero-length DATA
  packet with a 12-bit SYNC gives only 5 + 8 + 8 + 12 + 8 + 16 + 8 = 65 bit
  times (15.7 words). A SYNC shortened by hubs comes with their repeater
  delay added to the gap, so a real bus should not show this case, but the
  ``short_fields`` run covers it and any miss shows as wrong hits.
* Metal fill is untried in this flow. Metal5 needs 35% density per 200 um
  window, and fill has to stay off the reserved tracks.
* The macros' fast Liberty view is at -55 C and the cells' at -40 C, so the
  fast-corner hold at the macros mixes two temperatures.
* Every size in the floorplan rests on 20 um\ :sup:`2` a cell and 60% of
  cells padded. Both are to be updated from the first synthesis.
