Boucle-SDT interface
====================

This document gives what is seen at the ports and registers of ``sdt_top`` and
``sdt_lane``. It is the reference for the testbench and the model, so every
number that a check needs is stated here once.

Conventions
-----------

Cycles are counted at the rising edge of ``clk_sample`` unless a port belongs
to ``clk_fabric``. A value "presented in cycle n" is held on the port in the
cycle that ends with rising edge n, and is captured by that edge. An output
"high in cycle n" is seen high by a sampler at edge n. Time ``T`` of a frame
is the cycle in which the word holding the frame's last bit is presented on
``laneN_data``.

Samples in a word are ordered by bit index: ``laneN_data[0]`` is the oldest
sample, ``laneN_data[15]`` the newest. A sample position is this index (0 to
15). The slicer gives 1 for a recessive CAN level or the USB J state, and 0
for dominant or K. While a USB HS bus is idle the slicer gives a constant
level (either one).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``clk_sample``
     - in
     -
     - sample clock, 116 MHz (1.856 GS/s divided by 16)
   * - ``rst_sample_n``
     - in
     - async
     - sample-domain reset, active low
   * - ``clk_fabric``
     - in
     -
     - fabric clock, 100 MHz, asynchronous to ``clk_sample``
   * - ``rst_fabric_n``
     - in
     - async
     - fabric-domain reset, active low
   * - ``laneN_data[15:0]``
     - in
     - sample
     - 16 samples of lane N (N = 0 to 3)
   * - ``laneN_valid``
     - in
     - sample
     - the word on ``laneN_data`` holds samples
   * - ``laneN_ready``
     - out
     - sample
     - high except while the sample domain is in reset
   * - ``timebase_trigger``
     - out
     - sample
     - one-cycle trigger pulse
   * - ``timebase_position[3:0]``
     - out
     - sample
     - sample position of the triggering frame's last bit, valid with the pulse
   * - ``timebase_arm``
     - in
     - sample
     - the timebase accepts a trigger
   * - ``timebase_holdoff``
     - in
     - sample
     - the timebase is in holdoff; no trigger is given
   * - ``ahb_*``
     - in/out
     - fabric
     - AHB-Lite slave, 32-bit data, 16-bit address
   * - ``record_data[63:0]``
     - out
     - sample
     - trigger record
   * - ``record_valid``
     - out
     - sample
     - ``record_data`` holds a record
   * - ``record_ready``
     - in
     - sample
     - the fabric takes the record in this cycle
   * - ``scan_en``
     - in
     - both
     - scan shift enable
   * - ``test_mode``
     - in
     - static
     - test mode: clock gates open, asynchronous resets held inactive
   * - ``scan_in[20:0]``
     - in
     - both
     - scan chain inputs
   * - ``scan_out[20:0]``
     - out
     - both
     - scan chain outputs

In functional mode ``scan_en`` and ``test_mode`` are 0.

The scan chains are described in the Boucle-SDT integration notes, Scan.

Lane input
~~~~~~~~~~

``laneN_ready`` is high in every cycle in which the sample domain is out of
reset, so a lane takes one word per cycle and never stalls. A word is taken
in a cycle with both ``laneN_valid`` and ``laneN_ready`` high.

A cycle with ``laneN_valid`` low carries no samples, whatever ``laneN_data``
holds. The lane joins the words it takes into one stream, so the first sample
after a gap follows the last sample before it. The bit clock does not advance
in the gap, a level change across the gap is a transition in the first word
after it, and the wait for an idle line counts only the words taken. A frame
with gaps inside it, of any length, is therefore decoded as it would be
without them and gives the same event. Frames are timed by cycles, so ``T``
is the cycle of the word that holds the last bit, and the event and any
trigger come later by the length of the gaps. For example, a USB packet whose
last bit would be presented in cycle 1000 ends with ``T`` = 1003 if
``laneN_valid`` is low for three cycles in the middle of the packet, and its
lane event follows in cycle 1021.

Trigger output
~~~~~~~~~~~~~~

A frame whose event completes the sequencer's last stage gives a trigger
request due in cycle ``T + 28``. ``timebase_trigger`` is high in cycle
``T + 28`` and only then, with ``timebase_position`` equal to the frame's
last-bit position, if all of these hold:

* ``timebase_arm`` was high and ``timebase_holdoff`` low in cycle ``T + 26``
  (both are registered at the pin, and the decision is registered at the
  output);
* the trigger is armed: after reset, and after each trigger, it becomes armed
  only once ``timebase_arm`` has been seen low and then high (a trigger needs
  ``timebase_arm`` seen low in some cycle after the previous trigger, or
  after reset, and high again by cycle ``T + 26``).

Otherwise the request is dropped. One request waits at a time; a request that
arrives while another waits is dropped, so the earlier frame wins. A request
that arrives in the cycle in which the waiting one is decided is dropped too.
A request that waits d cycles in the merge, d more than 5, reaches the output
stage after its due cycle, fires d - 5 cycles late and is counted in
``TRIGGER_STATUS.late``. ``timebase_position`` holds its last value between
pulses.

Record port
~~~~~~~~~~~

``record_valid`` and ``record_data`` come from a register. A record is taken
in a cycle with ``record_valid`` and ``record_ready`` both high; the next
record, if any, is presented in the following cycle, so one record can be
taken every cycle. ``record_ready`` acts on the output register directly and
is not registered. Records leave in the order written. ``record_valid`` is
low while the sample domain is in reset, and the queue is empty after it.

AHB-Lite slave
~~~~~~~~~~~~~~

Only 32-bit single transfers are served. ``ahb_hburst`` and ``ahb_hprot`` are
ignored. Any other ``ahb_hsize`` than word, and any address that is not a
register below, ends with an ERROR response. An ERROR response takes two
cycles as the AHB-Lite protocol requires (``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high). ``ahb_hsel``, ``ahb_htrans`` and
``ahb_hready`` set the next ``ahb_hreadyout`` and ``ahb_hresp`` without a pin
register, so the first data phase of a NONSEQ after IDLE already has its
wait state.

``rst_fabric_n`` is the ``HRESETn`` of the AHB-Lite bus that the port sits
on. The master and the interconnect are reset with it, so a transfer under
way when it is asserted is abandoned and never completes. How it is
connected and timed is in the Boucle-SDT integration notes, Resets.

While ``rst_fabric_n`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp``
is OKAY, as AHB-Lite requires of every slave. The registers that take the
address phase leave reset with ``rst_fabric_n`` itself, so a transfer whose
address phase completes at the first ``clk_fabric`` edge after the release
is taken. Its data phase then has wait states until the rest of the slave
has left its synchronized reset, two cycles after the release, and it is
served as usual. A write abandoned by a fabric reset may or may not take
effect, so the register then holds either its old or its new value.

Every register but ``FABRIC_STATUS`` is in the sample domain. An access to it
crosses by a four-phase request and acknowledge handshake with address, write
data and read data held stable while they cross. Its data phase has wait
states until the acknowledge returns, typically 8 to 12 fabric cycles. A
write that reaches a lane register or a table takes longer (see the tables
below).

Lane partition ports
~~~~~~~~~~~~~~~~~~~~

The ``in_data[15:0]``, ``in_valid`` and ``in_ready`` ports of ``sdt_lane``
are connected straight to ``laneN_data``, ``laneN_valid`` and
``laneN_ready``. The table lists its other ports, which face the top.

The pin edges of ``sdt_lane`` are in the Boucle-SDT integration notes, Pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk_sample``
     - in
     - sample clock
   * - ``rst_sample_n``
     - in
     - the top's synchronized sample reset
   * - ``event_valid``
     - out
     - ``event_data`` holds an event, for one cycle, in cycle ``T + 18``
   * - ``event_data[63:0]``
     - out
     - lane event (see below)
   * - ``reg_req``
     - in
     - one-cycle request of a register access
   * - ``reg_write``
     - in
     - the request is a write
   * - ``reg_addr[5:0]``
     - in
     - word offset of the lane register
   * - ``reg_wdata[31:0]``
     - in
     - write data
   * - ``reg_ack``
     - out
     - one-cycle acknowledge, at least two cycles after the request
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid with ``reg_ack``
   * - ``scan_en``, ``test_mode``
     - in
     - as at the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - the lane's four scan chains

The top issues one lane access at a time and holds ``reg_write``,
``reg_addr`` and ``reg_wdata`` until ``reg_ack``. Both sides register the bus
at the boundary.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The top sends its synchronized sample reset to
each lane, where one more register stage, which samples it at every
``clk_sample`` edge, drives the lane's logic. Every lane therefore enters reset
at the first ``clk_sample`` edge after the top's sample logic and leaves it in
the same cycle as the top, and ``clk_sample`` must run while ``rst_sample_n``
is low. The AHB port's address-phase registers
are the exception, since ``rst_fabric_n`` releases them directly (see
AHB-Lite slave).

.. list-table::
   :header-rows: 1

   * - event
     - sample domain
     - fabric domain and AHB port
   * - ``rst_sample_n`` low
     - every register returns to its reset value, the queue empties,
       ``laneN_ready``, ``record_valid`` and ``timebase_trigger`` are low, records
       not yet in the queue are dropped, the
       time counter is cleared; table contents are kept
     - ``FABRIC_STATUS.sample_reset_seen`` is set; any access but to
       ``FABRIC_STATUS`` ends with ERROR, including one already waiting
   * - ``rst_fabric_n`` low
     - keeps its configuration and keeps decoding, triggering and recording;
       an access already crossing completes on the sample side
     - the bus is in reset with the port, and the transfer under way is
       abandoned; ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY;
       ``sample_reset_seen`` is cleared
   * - first cycle after either reset ends
     - lanes take words, the time counter counts from 0
     - ``ahb_hreadyout`` is high, and an access in the first address phase
       is taken and served after two wait states or more

The lane decoders wait for an idle line after reset and after every write
that changes ``MODE`` (9 21/64 nominal bit times of recessive line for CAN,
see CAN and CAN FD, and 8 bit times with no transition for USB), so a frame
already under way when reset ends or the
lane is switched on is not decoded. For USB the 8 bit times are counted at
``NCO_NOMINAL`` in the words from the one presented in the cycle of the
write's ``reg_ack`` on (after reset, from the first word), and a packet is
decoded if its first edge lies in a word that at least 8 such bit times
precede. At 480 Mb/s that is from the second word after the one with
``reg_ack``. A write that changes ``MODE`` ends the
frame under way without an event, and a frame whose ``T`` is at least 4
cycles before the write's ``reg_req`` at the lane still gives its event. The
handshake's holding registers have no
reset, and a new request is raised only when the synchronized acknowledge is
low, so an access after a fabric reset never pairs with an old acknowledge.

Sample time and events
----------------------

The time counter is a 32-bit count of ``clk_sample`` cycles, 0 in the first
cycle after the sample reset ends, and wraps. A lane gives its event exactly
``L = 18`` cycles after ``T``; the top computes ``T`` as the arrival cycle
less 18.

Lane event, ``event_data[63:0]``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 63:62
     - protocol
     - 0 USB HS, 1 CAN, 2 CAN FD
   * - 61:60
     - outcome
     - 0 good, 1 CRC error, 2 stuff error, 3 form error
   * - 59:49
     - identifier
     - CAN base identifier, or USB token field (address in 6:0, endpoint in
       10:7); 0 if the frame ended before it was complete
   * - 48:45
     - class
     - qualifier table entry of the identifier; 0 if there is none
   * - 44:37
     - hits
     - pattern ``p`` of the class matched at some offset (bit ``37 + p``)
   * - 36:34
     - offset
     - lowest comparator index with any hit; 0 if there is no hit
   * - 33:30
     - position
     - sample position of the frame's last bit
   * - 29:26
     - pid or dlc
     - USB PID (low nibble) or CAN DLC; 0 if not received
   * - 25:16
     - length
     - data field length in bytes, saturating at 1023
   * - 15:0
     - first data
     - data byte 0 in 15:8, byte 1 in 7:0; 0 where absent

For an outcome other than good, hits, offset, length and first data are 0.

Frames and their last bit
~~~~~~~~~~~~~~~~~~~~~~~~~

USB HS (``MODE.protocol`` = 1), after NRZI decoding (a transition is a 0 bit)
and removal of the 0 bit that follows six 1 bits:

* A packet starts at an edge on an idle line. The SYNC is at least three 0
  bits and then a 1 bit (12 to 32 bits arrive after hubs), and the edge that
  starts the packet is the first of the three 0 bits. Within the SYNC, a 1
  bit after fewer than three 0 bits is passed over while the line keeps
  changing, because the loop can misread the first bits of a jittered SYNC.
  An edge followed by three 1 bits before three 0 bits is ignored. Hits are
  promised when the data packet and the packets on either side of it have a
  SYNC of 12 bits or more. After a shorter SYNC, a data packet close behind
  its token, or one that a token follows closely, may be compared with a
  bank that still holds some of another class's patterns.
* The packet ends at the seventh 1 bit in a row (the end-of-packet stuff
  violation); that bit is the last bit. The seven bits before it belong to
  the EOP. If the remaining bit count is not a multiple of 8, the outcome is
  a stuff error whatever the PID, and the event carries either identifier 0
  with class 0 or the last identifier with its class.
* PID check nibble wrong, or PID 0000: form error, with identifier and
  class 0.
* Tokens OUT, IN, SOF, SETUP and PING carry 11 bits and CRC-5 (24 bits after
  the SYNC); SPLIT carries 19 bits and CRC-5 (32 bits). Other lengths are a
  form error, a bad CRC-5 a CRC error. The 11-bit field of OUT, IN, SOF,
  SETUP and PING is the identifier and is kept as the lane's last identifier
  with its class.
* DATA0, DATA1, DATA2 and MDATA carry 0 to 1,024 bytes and CRC-16; fewer
  than 16 bits after the PID, or more than 1,024 bytes, is a form error, a
  bad CRC-16 a CRC error.
* Handshakes ACK, NAK, STALL, NYET and ERR carry nothing after the PID;
  anything more is a form error.
* Data, handshake and SPLIT packets report the last identifier and its class.
  Only a good token updates them; after reset both are 0.
* After an error the decoder waits until the line has had 8 bit times with
  no transition after the packet's last bit. The next packet's first edge
  must come more than 8 bit times after the centre of the last bit, which is
  15.5 bit times after the EOP's transition. A packet that starts earlier is
  not decoded. After a good packet, and after one that was not decoded, the
  decoder is ready again 4 bit times after the end of the last bit, inside
  the shortest inter-packet gap of 8 bit times. A packet that starts
  earlier may be missed, depending on where its first edge falls in the
  16-sample word, because the loop arms its hard sync at word boundaries.

``NCO_NOMINAL`` sets the bit period in USB mode too, and the rules above
hold at a lower rate as well. At 265 Mb/s (7 samples a bit,
``NCO_NOMINAL`` = 0x249249), for example, a word holds two or three bits.

CAN and CAN FD (``MODE.protocol`` = 2), sampled at the sample point:

* A start of frame is an edge into dominant after the line has been
  recessive for at least 9 21/64 nominal bit times (``Q`` = 9.328), counted
  at ``NCO_NOMINAL`` in the whole 16-sample words taken since the last
  dominant sample. The count that an edge sees lags by one word, except
  across a ``laneN_valid`` gap. With a word of ``w`` nominal bits (0.0086
  at 1 Mb/s), an edge is therefore taken after a recessive run of
  ``Q + 3w`` or more and never after one shorter than ``Q + w``. This takes
  a start of frame in the third bit of intermission and leaves an overload
  flag in the first or second bit (see Start of frame and intermission).
  The count starts again at reset, at a write that changes ``MODE`` (with
  the word after the write), and at an error (five words after the word
  that holds the error's bit). The loop takes such an edge as a hard sync
  whatever the decoder is doing, and a decoder that is still inside a frame
  goes on with that frame.
* Base and extended formats are decoded; the identifier is the 11-bit base
  identifier. Remote frames have no data field.
* Dynamic stuffing from SOF to the end of the CRC (classic) or of the data
  field (FD); six equal bits there are a stuff error. FD frames have the
  stuff count (Gray count modulo 8 and parity) with fixed stuff bits, and a
  fixed stuff bit after every four CRC bits; a fixed stuff bit equal to the
  bit before it is a stuff error. Five equal bits at the end of an FD data
  field are followed by their dynamic stuff bit, which the stuff count
  includes, and then by the first fixed stuff bit. A wrong stuff count, or a
  wrong parity bit, is a CRC error found at the parity bit, which is then the
  frame's last bit.
* CRC-15 (classic), CRC-17 (FD, up to 16 bytes) or CRC-21 (FD, more); a
  mismatch is a CRC error found at the last CRC bit.
* A dominant CRC delimiter, ACK delimiter or EOF bit 1 to 6, or a recessive
  FD reserved bit after FDF, is a form error. The ACK slot and the seventh
  EOF bit are not checked, since a dominant seventh EOF bit is an overload
  condition for a receiver. A frame that its sender repeats after it saw
  its own seventh EOF bit dominant therefore gives two events.
* The last bit of a good frame is the seventh EOF bit. The last bit of a
  frame with an error is the bit at which the error is found, and the decoder
  then waits for the next start of frame.
* With BRS recessive the bit rate changes to the data rate at the sample
  point of BRS, and back at the sample point of the CRC delimiter, on an
  error, or on reset.

Start of frame and intermission
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

ISO 11898-1, Road vehicles — Controller area network (CAN) — Part 1: Data
link layer and physical signalling, has a node take a dominant bit sampled
in the third bit of intermission as a start of frame, and a dominant bit
sampled in the first or second bit as an overload condition. A node with a
frame pending and a fast oscillator starts it at the beginning of the third
bit by its own count, so on a loaded bus frames often follow each other
with two bits of intermission. The decoder has no bit grid of its own
between frames, so we turn the rule into a window for the edge into
dominant, counted from the edge into recessive that starts the ACK
delimiter. The nodes last resynchronized at the edge into the ACK slot.

The window takes the worst of three effects:

* Oscillator tolerance. With a resynchronization jump width of at most 4
  time quanta, the bit timing of ISO 11898-1 allows at most ``df`` = 1.66 %
  (phase buffers of 5 of 12 time quanta, sample point at 58 %), and CAN FD
  bit timing allows less. A node's third bit of
  intermission starts 11 of its bits after the edge into the ACK slot, so
  up to 11 ``df`` early.
* Edge jitter. The edge into recessive that starts the ACK delimiter comes
  from 10 % early to 40 % late of a bit (Edge jitter). We take these
  fractions of the nominal bit, as in classic CAN, where the data rate is
  the nominal rate. At a higher data rate the same delays are a smaller
  part of the nominal bit. Edges into dominant are in place.
* The sample point. A node that samples dominant in its second bit of
  intermission sends an overload flag, whatever its sample point. The
  tolerance conditions of ISO 11898-1 tie ``df`` to the phase buffers, so
  the earliest start of frame still comes after every node's sample point
  in the second bit (10.82 bits after the edge into the ACK slot, against
  10.76 at a 58 % sample point and the largest ``df``).

.. list-table:: Recessive run before the edge into dominant, in nominal bit times
   :header-rows: 1

   * - edge
     - ideal
     - shortest
     - longest
   * - overload flag in the first bit of intermission
     - 8
     - 7.43
     - 8.27
   * - overload flag in the second bit of intermission
     - 9
     - 8.42
     - 9.28
   * - start of frame in the third bit of intermission
     - 10
     - 9.40
     - 11.32
   * - start of frame on an idle line
     - 11 or more
     - 10.38
     - any

The shortest run before a start of frame is 11 (1 - ``df``) - 1 - 0.4 -
``df`` = 9.40, and the longest before an overload flag is 10 (1 + ``df``) -
1 + 0.1 + ``df`` = 9.28. ``Q`` = 9.328 lies between them. At 1 Mb/s a
start of frame is taken with 0.047 bit to spare (9.40 against ``Q + 3w`` =
9.354), and an overload flag left with 0.055 (9.28 against ``Q + w`` =
9.337). A longer bit with a wider jump width brings ``df`` towards 2 %,
which no bit timing reaches, and the window still holds there at 1 Mb/s
with 0.006 and 0.017 bit to spare. The slicer's one sample is under
0.001 bit at the nominal rates.

An overload flag in the first or second bit of intermission is not a start
of frame. The decoder stays idle and writes no event for it, and the flag's
dominant bits start the count again. The overload delimiter's 8 recessive
bits and two bits of intermission then give the same 10 bits as after a
frame, and a start of frame in the third bit is decoded, within the
tolerance given below. Error frames are
handled the same way. The frame under way ends with the error that the
decoder finds (at the latest a stuff error at the sixth bit of the error
flag), and the error delimiter and intermission are followed by the next
start of frame, in the third bit of intermission or later.

After an error or overload flag the nodes have seen no edge into dominant
since the flag began. A node's third bit of intermission then starts 16 of
its bits after that edge (6 bits of flag, 8 of delimiter and 2 of
intermission), and the edge into recessive that ends the flags comes from
the node whose flag ends last, 6 of its bits after the first edge, or 12
where flags from several nodes follow each other. The run before a start
of frame in the third bit is then at least 10 - 0.4 - 22 ``df`` (34 ``df``
after 12 bits of flags), and the run before an overload flag in the second
bit at most 9 + 0.1 + 21 ``df``, so at the largest tolerance the windows
overlap there. A start of frame can fall below ``Q + 3w`` and be missed,
which needs a node more than 1.1 % fast after a flag of 6 bits and more
than 0.7 % after 12. An overload flag in the second bit can pass ``Q + w``
and be taken as a start of frame, which the decoder then ends with a stuff
error at the flag's sixth bit; that needs a node more than 1.1 % fast. The
frame after the overload delimiter is decoded either way.

Edge jitter
^^^^^^^^^^^

The edges that reach the slicer are moved from their ideal places by the
transmitter, the cable and the receiver. The decoder must decode every frame
as it was sent as long as every edge stays within the limits below, with
``LOOP`` at its reset value and for frames of any length. The limits come from
the receiver budgets of the two bus standards. On top of them the slicer shows
an edge at the first sample at or after it.

.. list-table::
   :header-rows: 1

   * - protocol
     - bit
     - edges
     - in samples
   * - USB HS, 480 Mb/s and 500 ppm either way
     - 3.87 samples
     - every edge within 0.15 UI (0.31 ns) of its place
     - -0.58 to +0.58
   * - CAN FD data phase, up to 8 Mb/s
     - 232 samples at 8 Mb/s
     - edges into recessive from 10 % of the data bit early to 40 % late,
       edges into dominant in place
     - -23 to +93 at 8 Mb/s

For USB we take the receiver sensitivity eye template of the Universal
Serial Bus Specification, Revision 2.0, chapter 7 (Electrical), with its
opening at the crossing level from 15 % to 85 % of the unit interval. A bit then lasts at least
3.87 - 2 x 0.58 = 2.7 samples, so the sample nearest its centre still lies
inside it while the loop's phase error stays under 0.85 sample. One pick per
bit can take no more than (3.87 - 1) / 2 = 1.43 samples of edge movement,
even with a perfect loop.

For CAN FD, ISO 11898-2, Road vehicles — Controller area network (CAN) — Part
2: High-speed medium access unit, gives a receiver's bit on RXD as 120 ns to
220 ns where 200 ns were sent at 5 Mbit/s, the highest rate it covers.
Transmitter and receiver both switch to recessive later than to dominant, so a
recessive bit loses up to 40 % of its length. A controller following ISO
11898-1, Part 1: Data link layer and physical signalling, copes because it
resynchronizes on edges into dominant only and samples late in the bit. We ask
for the same fractions of the bit at every data rate up to 8 Mb/s, which the
standard does not cover. Every bit then holds its level from 40 % to 90 % of
the bit, counted from the ideal edges, and the data sample point must lie in
that window with room for the loop's phase error. In the arbitration phase the
same delays are a small part of the bit. For frames with BRS, ``SAMPLE_POINT``
bits 7:0 must equal the nominal sample point of the transmitting node, because
the lane switches rate at its own sample point of BRS. CAN FD networks set
every node alike.

Pattern comparison
~~~~~~~~~~~~~~~~~~

Comparator ``k`` (0 to ``COMPARATORS``-1, 2 in this design) compares the
eight data bytes from ``base + k`` to ``base + k + 7`` with each of the eight
patterns of the frame's class, where ``base`` is ``COMPARE_BASE``. Byte ``j``
of a window lies in bits ``8j+7:8j`` of the pattern's value and mask rows
(byte ``base + k`` in bits 7:0). A byte matches if every bit with mask 1 is
equal; a byte past the end of the data field matches only if its mask byte is
0. A pattern hits at offset ``k`` if all eight bytes match. ``hits[p]`` is the
OR over all offsets. Only good frames with a data field (USB data packets,
CAN data frames) are compared; others report no hits.

Trigger records
---------------

An event is recorded if ``CONTROL.record`` is 1 and it passes
``RECORD_FILTER``, or if it completes the sequence. A record enters the queue
8 cycles after the sequencer has taken its event, when the trigger decision
for that event is known, so that bit 62 marks exactly the record of the
frame that fired the trigger. A completed sequence whose request was dropped
(not armed, in holdoff, or behind another waiting request) is recorded with
bit 62 at 0. Event record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 0 (event record)
   * - 62
     - this event's trigger request gave the ``timebase_trigger`` pulse
   * - 61
     - one or more records were dropped before this one
   * - 60:59
     - lane
   * - 58:57
     - protocol
   * - 56:55
     - outcome
   * - 54:44
     - identifier
   * - 43:40
     - class
   * - 39:32
     - hits
   * - 31:29
     - offset
   * - 28:4
     - ``T`` bits 24:0
   * - 3:0
     - position

Time marker record: bit 63 is 1, bit 62 is 0, bit 61 the dropped flag, bits
60:48 are 0, bits 47:32 the dropped count (as ``RECORD_STATUS``), and bits
31:0 the full time of the cycle it was written. A marker is due when
2\ :sup:`24` cycles have passed since the last record or marker entered the
queue, or since the end of a sample reset. A due marker that finds the
queue full is not dropped. It waits and
is written in the first cycle with room, ahead of any record, and a record
that arrives in that cycle finds the queue full. Two entries in a row are
therefore less than 2\ :sup:`25` cycles apart, or the second is a marker
with the full time, and software rebuilds the upper time bits by counting
wraps of bits 28:4 from the last marker.

The queue holds 1,024 records, including those already read ahead into the
output FIFO and the one on the record port. A record that finds it full is
dropped, the drop count rises (saturating at 65,535) and the next record
written carries the dropped flag. Records written in one cycle are at most
one; events are released one per cycle.

Merge and sequencer
-------------------

Each lane's event waits in a four-entry FIFO. The merge releases one event
per cycle: the one with the earliest ``T``, then the lowest position, then
the lowest lane. With no contention an event is released in the cycle after
it arrives. A lane whose FIFO is full drops its new event and counts it in
``RECORD_STATUS.lost``; four lanes of one event per cycle cannot fill it.

The sequencer has ``SEQ_CONTROL.stages`` stages (0 disables it). It starts at
stage 0. An event released at stage ``s`` matches if its lane, class, outcome
and hits pass ``STAGE_MATCH[s]``. On a match at the last stage it makes a
trigger request for that event and returns to stage 0. On a match at an
earlier stage it moves to stage ``s+1``. The window is measured in event
time, so contention in the merge never changes a decision. A later event is
checked against stage ``s+1`` only if its ``T`` is at most
``STAGE_WINDOW[s]`` cycles after the ``T`` of the event that matched stage
``s``. Otherwise the window has passed, the sequencer is back at stage 0, and
that event is checked against stage 0. An event that does not match its
stage is ignored.

For example, with ``STAGE_WINDOW[0]`` at 100, an event at ``T = 1000`` that
matches stage 0 lets an event at ``T = 1100`` match stage 1, however long
either waited in the merge, and an event at ``T = 1101`` is checked against
stage 0. Events are released in order of ``T``, and the sequencer also
returns to stage 0 once ``STAGE_WINDOW[s]`` plus 17 cycles have passed since
the release of the stage ``s`` event, which no event inside the window can
outlast.

Registers
---------

Addresses are byte addresses on ``ahb_haddr``. Every register is 32 bits;
unlisted bits read 0. RW registers reset to 0 unless stated.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5344_5401
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0 ``record``: record events that pass the filter
   * - 0x0008
     - ``FABRIC_STATUS``
     - RO, W1C
     - 0 ``sample_reset_seen`` (sticky, write 1 to clear), 1
       ``sample_in_reset`` (live); served in the fabric domain with two wait
       states, also during a sample reset
   * - 0x000C
     - ``TIME``
     - RO
     - the time counter
   * - 0x0010
     - ``RECORD_FILTER``
     - RW
     - 3:0 lane mask, 7:4 outcome mask, 31:16 class mask; an event passes if
       the bits of its lane, outcome and class are all set
   * - 0x0014
     - ``RECORD_STATUS``
     - RO
     - 15:0 dropped records, 26:16 records queued (written and not yet
       taken), 31:28 ``lost`` events
       (saturating)
   * - 0x0018
     - ``TRIGGER_STATUS``
     - RO
     - 0 armed (``timebase_arm`` seen low since the last trigger or reset,
       and high now), 1 request waiting, 5:4 lane of the last request, 15:8
       ``late`` (saturating), 31:16 triggers fired (wrapping)
   * - 0x0024
     - ``TRIGGER_TIME``
     - RO
     - ``T`` of the last trigger request
   * - 0x0028
     - ``TRIGGER_EVENT_LO``
     - RO
     - bits 31:0 of the lane event of the last trigger request
   * - 0x002C
     - ``TRIGGER_EVENT_HI``
     - RO
     - bits 63:32 of that event
   * - 0x0020
     - ``SEQ_CONTROL``
     - RW
     - 2:0 ``stages``, 0 to 4
   * - 0x0040 + 16s
     - ``STAGE_MATCH[s]``
     - RW
     - 3:0 lane mask, 7:4 outcome mask, 15:8 hit mask (0: the hits are not
       looked at, else at least one of these hits), 31:16 class mask
   * - 0x0044 + 16s
     - ``STAGE_WINDOW[s]``
     - RW
     - 23:0 cycles allowed for stage ``s+1``

Lane registers
~~~~~~~~~~~~~~

Lane N's registers lie at ``0x0100 * (N+1)`` plus the offset below. They
cross to the lane over its register bus.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ``MODE``
     - RW
     - 1:0 protocol: 0 off, 1 USB HS, 2 CAN and CAN FD
   * - 0x04
     - ``NCO_NOMINAL``
     - RW
     - 23:0 phase step per sample at the nominal bit rate, in 2\ :sup:`-24`
       bit; reset 0x4234F7 (480 Mb/s)
   * - 0x08
     - ``NCO_DATA``
     - RW
     - 23:0 phase step per sample at the CAN FD data bit rate; reset
       0x011A7C (8 Mb/s)
   * - 0x0C
     - ``SAMPLE_POINT``
     - RW
     - 7:0 nominal sample point, 15:8 data sample point, in 1/256 bit; reset
       0x8080
   * - 0x10
     - ``LOOP``
     - RW
     - 3:0 proportional shift, 7:4 integral shift; reset 0x00, which
       selects 0xF3 for USB and 0xF1 for CAN. Other values set the gains for
       evaluation, and a nibble of 0 in them is a shift of 0
   * - 0x14
     - ``COMPARE_BASE``
     - RW
     - 7:0 first data byte compared by comparator 0
   * - 0x18
     - ``TABLE_INDEX``
     - RW
     - 8 table (0 qualifier, 1 pattern), 7:0 qualifier row, or 6:0 pattern
       number (``8 * class + p``)
   * - 0x1C
     - ``TABLE_COMMAND``
     - WO
     - 0 write the staged data to the indexed row or pattern, 1 read it into
       ``TABLE_DATA``, 2 clear both tables to 0; bit 2 takes precedence over
       bit 0, and bit 0 over bit 1; reads 0
   * - 0x20 to 0x2C
     - ``TABLE_DATA[0..3]``
     - RW
     - qualifier row in ``DATA0``; pattern value in ``DATA1:DATA0``, mask in
       ``DATA3:DATA2``
   * - 0x30
     - ``FRAME_COUNT``
     - RO
     - 15:0 good frames, 31:16 frames with an error (wrapping)
   * - 0x34
     - ``LANE_STATUS``
     - RO
     - 0 in a frame, 1 CAN FD data rate, 2 waiting for idle (after a
       ``MODE`` change to 1 or 2 and after every frame, until 8 bit times
       pass without a transition for USB or the recessive run reaches ``Q``
       for CAN)

Qualifier row ``r`` holds the class of identifier ``8r + j`` in bits
``4j+3:4j``. Pattern ``n`` is stored as value row ``2n`` and mask row
``2n+1`` of the pattern table. Table contents are not reset; software writes
them, or clears them with ``TABLE_COMMAND`` bit 2 (256 cycles on a quiet
lane, longer in traffic, see Requests that meet). The register access that
starts a command is acknowledged when the command has completed, so a
following access never overlaps it.

Digital PLL
~~~~~~~~~~~

The lane keeps a 24-bit phase, one bit period being 2\ :sup:`24`. Each
sample advances it by the step (``NCO_NOMINAL``, or ``NCO_DATA`` in a CAN FD
data phase) plus the loop's integral term. A bit centre is picked at the
first sample at or after the phase passes the sample point, up to five a
word. For CAN the sample point is ``SAMPLE_POINT``. For USB it is 0.5 less
half a step, so the pick is the sample nearest the bit's centre: with under
four samples a bit, the first sample after the centre can lie next to the
following edge once the line has jitter. At each word's first transition
the phase error is the phase at that sample less half a step. For USB it is
the mean of the errors at the word's first and last transitions instead,
each taken within half a bit of the phase. The last one's is the first one's
plus the phase that ``NCO_NOMINAL`` gives from the first to the last, less
whole bits. In the word with the hard sync and the next, the whole bits are
the nearest number, unless the rest lies between 7/16 and 9/16 bit with at
least as many whole bits as transitions less one. At the interface's jitter
the count can then be either number (two transitions 6 samples apart are
one bit or two). The word with the hard sync then takes the lower number,
since its first three transitions are SYNC bits, and the next word takes
the number that leaves the last transition within half a bit of the phase,
since the SYNC's closing 1 and the PID can lie in it. The phase
is corrected by the error shifted right by the
proportional shift, and the integral term by the error shifted right by the
integral shift. The integral term is held within 1/32 of the step that it
corrects, ``NCO_NOMINAL`` >> 5 (``NCO_DATA`` >> 5 in a CAN FD data phase)
either way, which is above the 1.66 % oscillator tolerance of CAN. For CAN only
a first transition into dominant corrects the loop, and a word whose first
transition is into recessive leaves phase and integral term alone, because
the transceivers delay edges into recessive (Edge jitter). On the first edge
after an idle line (USB) or at a start of frame (CAN) the phase is set as if
that edge were a bit boundary halfway between two samples, for USB at the
mean of the word's first and last transitions, and the integral term is
cleared. For USB the three words after the one with the hard sync then
correct the phase at once, by the whole error, by half of it and by a
quarter, not through the proportional shift, and leave the integral term
alone. The first of them corrects by half its error if it holds a single
transition, as it can after a SYNC of four or five bits. At the CAN FD rate change, in both
directions, the phase is
set to the new sample point at the bit's sample and the integral term is
cleared, since it was learned at the other rate's step. The switch takes the
loop about 13 words, and edges in that time correct nothing.

With the integral term held so, a CAN frame that the decoder cannot follow,
such as an FD data phase sampled at the nominal rate, ends with an error at
the latest at the sixth bit picked on a recessive line (a stuff error
there), within 6.2 nominal bit times of it (picks can lie up to 32/31 of a
bit apart), and the decoder then waits for the next start of frame.

The step is loaded from ``NCO_NOMINAL`` or ``NCO_DATA`` only at a hard sync,
a rate change and a write that changes ``MODE``. ``NCO_NOMINAL``,
``NCO_DATA``, ``SAMPLE_POINT`` and ``LOOP`` should be written with ``MODE``
at 0 or while the line is idle. A frame under way when one of them is
written may be decoded wrongly, and the next frame is decoded with the new
values.

The pick is exact when a bit spans a power-of-two number of samples and every
edge lies halfway between two samples. The step is then exact and each phase
error is 0, so every bit is picked at the first sample at or after its ideal
sample point. For example, at 906.25 kb/s (2,048 samples a bit,
``NCO_NOMINAL`` = 0x002000) with ``SAMPLE_POINT`` bits 7:0 at 236, each bit
of a frame without a rate switch is picked 1,888 samples after the first
sample of that bit, and a testbench can check the frame's last-bit position
with no tolerance.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - bank load and table access by software
     - lookups and bank loads first; a software access waits for at most one
       bank load (18 cycles) and then takes the table
   * - pattern write and bank load
     - the value and mask rows are written in two consecutive cycles; a bank
       load waits, so a frame sees a pattern entirely old or entirely new
   * - frame and pattern update
     - a frame uses the rows as read at its bank load; a USB data packet uses
       those of the last load of its token's class (its token's own load, or
       a later one after a token that failed)
   * - frame and qualifier update
     - a frame's class is read from the qualifier row in cycle ``W + 7``,
       where ``W`` is the cycle of the word that holds the pick of the
       identifier's last bit; a write that reached the table earlier is seen
   * - configuration write and frames or events in flight
     - ``COMPARE_BASE`` is written with ``MODE`` at 0 or between frames. A
       frame is compared with the old value if its ``T`` is at least 11
       cycles before the write's ``reg_req`` at the lane, with the new one if
       it starts after the write, and otherwise may be compared wrongly. A
       write to ``CONTROL``, ``RECORD_FILTER``, ``SEQ_CONTROL``,
       ``STAGE_MATCH`` or ``STAGE_WINDOW`` applies to the events released
       after its acknowledge, and an earlier event may meet either value
   * - record write and record read on one buffer
     - the write wins; reads run ahead into a two-entry output FIFO
   * - record and time marker due in one cycle
     - the record is written; it resets the marker count
   * - waiting time marker and a record when the full queue gets room
     - the marker is written; the record finds the queue full and is
       dropped and counted
   * - bank loads during a table clear
     - bank loads first, and each adds up to 16 cycles to the clear's 256, so
       under USB polling with an IN token every 21 cycles a clear takes
       about 1,030 cycles; it is acknowledged when both tables are clear
   * - events of several lanes in one cycle
     - released one per cycle, earliest ``T``, then position, then lane
   * - trigger request and arm or holdoff
     - decided by ``timebase_arm`` and ``timebase_holdoff`` in cycle
       ``T + 26``
   * - two trigger requests
     - the first is kept, the second dropped
   * - AHB access during a sample reset
     - ERROR, except ``FABRIC_STATUS``
   * - AHB access open when a fabric reset is asserted
     - abandoned by the master, which is reset with the bus; a write holds
       its old or its new value
   * - AHB access in the first address phase after a fabric reset
     - taken, and served after two wait states or more
