Boucle-SDT design review
========================

The plan was checked against the specification's requirements before any
design work, by working concrete cases through it and recomputing its
budgets. Every finding below came with a case that failed, and each one not
marked open has been fixed in the plan (Boucle-SDT design plan) and, where it
shows at a port or register, in the Boucle-SDT interface.

Findings 48 and 49 came from the probes run on release 1.4, whose lane
mends eight faults of release 1.3 (Runs, release 1.4). Finding 49 was fixed
in release 1.5 (Runs, release 1.5), and finding 48 is open.

Findings 41 to 47 came from a reading of functional ECO 2 (release 1.3)
against the interface, with probes that run one sampled line through the
lane decoder's RTL and through the model (``make probe-can-intermission``).
The new threshold held. At every edge of the interface's window and at all
16 places of the edges in a word, a start of frame in the third bit of
intermission is decoded and an overload flag in the first or second bit
gives no event, also after flags, resets and ``MODE`` writes. USB packets
are decoded as by release 1.2's RTL, to the sample. Two findings corrected
numbers of the interface and two mended the probes. Findings 43 and 45
were fixed in release 1.4. Finding 44 is open, and
``make probe-can-intermission-open`` fails on it until it is fixed.

Findings 33 to 40 came from a reading of functional ECO 1 (release 1.1)
against the interface, with probes that run one sampled line through the
lane decoder's RTL and through the model. The RTL change held. Three
findings were differences of the model, which was fixed, and the rest
changed only the interface.

Finding 32 came from a probe of the lane decoder while the settling case
for finding 31 was written. It changed the interface and not the RTL.

Findings 29 to 31 came from a reading of the changes after the first full
pass, and finding 28's fix was reworked for finding 29. Each has a directed
case, run on the frozen RTL first.

Findings 23 to 28 came from a second reading of the plan against the
requirements, after the first layout, again each with its failing case. Two
of them (24 and 25) were already handled by the design, and only the plan's
text was short. Each of the six has a directed case that was run on the
design, and those of 23, 26, 27 and 28 fail on the design before the fix.

A test named in the last column is a run of the top-level testbench unless
it names a make target. A layout run is named by its stage. Every finding is
covered by now, the open ones by a probe that fails.

.. list-table::
   :header-rows: 1
   :widths: 3 14 28 8 28 19

   * - no.
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - short data fields never compared
     - A classic CAN frame with DLC 2, or a 1-byte USB DATA0 right after an
       IN token. Comparator ``k`` wanted bytes ``base+k`` to ``base+k+7``,
       and the bank load, about 20 cycles after the identifier, ended after
       the short packet's data had passed.
     - serious
     - The comparison runs at a fixed point after the frame's last bit,
       bytes past the field mismatch unless masked, the lookup starts before
       the identifier's CRC, and the lane latency is a constant (18 since
       finding 22).
     - ``short_fields``
   * - 2
     - digital PLL could not lock inside a 12-bit USB SYNC
     - A packet behind five hubs on an idle line with a random NCO phase. Its
       12 SYNC bits last 2.9 words, against a loop of 3 cycles.
     - serious
     - The phase is set hard on the first edge after an idle line or at a
       CAN start of frame, and PI tracking follows.
     - ``usb_sync``
   * - 3
     - CAN FD switched bit rate at the wrong point
     - 500 kb/s nominal, 8 Mb/s data, sample point 80%, ESI recessive, DLC
       15. A switch at the centre of BRS comes 4.8 data bits early and gives a
       stuff error. An error in the data phase was also sampled at the data
       rate.
     - serious
     - The rate changes at the sample point of BRS and back at the sample
       point of the CRC delimiter, on an error or on reset. Both sample points
       are registers.
     - ``canfd_rates``
   * - 4
     - two accesses on one alignment buffer
     - Two records queued after a stall, then ``record_ready`` rises in the
       cycle a new record arrives. The write of entry 2 and the read of entry
       0 both need the even buffer.
     - serious
     - A write always takes the buffer, and reads run ahead into a two-entry
       output FIFO. The plan no longer promises a read in every cycle.
     - ``record_stall``
   * - 5
     - AHB-Lite slave could not insert a wait state or ERROR
     - IDLE followed by a NONSEQ read. With ``ahb_hsel``, ``ahb_htrans`` and
       ``ahb_hready`` behind pin registers, ``ahb_hreadyout`` for the data
       phase is fixed before the slave has seen the transfer.
     - serious
     - Those three inputs set the next ``ahb_hreadyout`` and ``ahb_hresp``
       without a pin register. Every other input keeps its pin register.
     - ``ahb``
   * - 6
     - one Metal1 rail in five could not reach the grid
     - Metal1 and Metal5 both run horizontally, and rails 3.78 um apart meet
       reserved tracks every 2.1 um, so one rail in five lies under a
       reserved track where no via may land. The installed flow also made
       Metal5 tracks at 0.48 um instead of the LEF's 0.42 um.
     - serious
     - The via stack of such a rail jogs on a short Metal4 segment into a
       free window. Straps stay on Metal5 and TopMetal1, and Metal5 tracks
       are created at 0.42 um.
     - sign-off's grid check and the manufacturability check (reserved
       tracks) on the routed DEF of each level
   * - 7
     - trigger latency moved with merge contention
     - Frames end in the same word on all four lanes, and lane 3's event
       completes the sequence. The trigger left 3 cycles (48 samples) late,
       which the 4-bit position cannot correct.
     - moderate
     - The trigger fires a fixed number of cycles (28 since finding 22) after the word holding the last
       bit, which absorbs up to 7 cycles of contention.
     - ``contention``
   * - 8
     - 64-bit record could not hold a 32-bit time and the event
     - 36 bits of time and position and about 32 bits of event exceed 64.
     - moderate
     - The record carries time bits 24:0, and a time marker with the full
       time is written after 2\ :sup:`24` cycles with no record.
     - unit bench of the record queue (``make unit-record-queue``, in CI)
       with a 64-cycle marker interval, which rebuilds every record's time
       as software does; the top's unit bench runs to 2\ :sup:`24` cycles
       outside CI
   * - 9
     - registered ``record_ready`` duplicated records
     - Ready high with two records queued. The block sees the first
       acceptance one cycle late and presents the same record twice.
     - moderate
     - ``record_ready`` enables the record output register directly.
     - ``record_stall``
   * - 10
     - two triggers around one arm
     - Two qualifying events released in consecutive cycles gave two pulses
       before the timebase's holdoff arrived.
     - moderate
     - One trigger per arm. A new trigger needs ``timebase_arm`` seen low and
       then high again.
     - ``trigger_arm``
   * - 11
     - fabric reset in mid-handshake could corrupt or lose an access
     - A fabric reset after the request has been synchronized. The holding
       registers were cleared to zero, or a short reset left the old
       acknowledge high for the next access.
     - moderate
     - The handshake's holding registers are not reset, and a new request
       waits until the synchronized acknowledge is low.
     - ``reset_fabric``
   * - 12
     - configuration read back wrong after a sample reset
     - A fabric-side copy kept the programmed values while the sample side
       ran on its reset values.
     - moderate
     - The configuration is kept in the sample domain alone, and reads cross
       the handshake. A sticky bit on the fabric side records that the sample
       domain was reset.
     - ``ahb``, ``reset_sample``
   * - 13
     - decoder restarted too soon after a reset or an error
     - Sample reset released inside a CAN data field, and the next edge was
       taken as a start of frame.
     - moderate
     - After a reset or an error, CAN waits for 11 recessive bits and USB
       for an idle line.
     - ``reset_sample``, ``errors``
   * - 14
     - hold into the SRAM inputs under-budgeted
     - At the slow corner the data and bit-mask pins need about 1.06 ns of
       hold (up to 1.22 ns at a slow clock edge), not 0.85 ns. A flop at the
       pins misses by about 0.8 ns, and about 1,100 macro inputs are
       affected.
     - moderate
     - Every macro's clock pin leads the registers around it by about 1 ns,
       which also gives the read path that much more time.
     - sign-off's slack check (hold at the slow and fast corners) of each
       level, and flat timing of the hierarchy
   * - 15
     - lane SRAM column fitted only with margins below the flow's defaults
     - 1,201 um of stacked macros in a 1,218 um partition, against 17.5 um
       core margins and 40 um halos.
     - moderate
     - Halos are set per side. One column is used only in a partition at
       least 1,209.6 um tall, and the lane is made exactly that tall.
     - floorplan check (``flow/check_floorplan.py``) on the placement run
   * - 16
     - the top's utilization counted the channels
     - The channels carry only routing and repeaters, so the strip alone ran
       at 63%.
     - moderate
     - The 54% is measured over the strip alone, which makes the die larger
       (3,175.2 by 1,587.6 um in the plan).
     - floorplan check (``flow/check_floorplan.py``) on the placement run
   * - 17
     - lane clock entered far from the boundary registers
     - A clock pin on the lane's north edge put about 1.3 ns of insertion
       between the top's registers and the lane's south-edge registers.
     - moderate
     - Every lane pin except the lane inputs is on the south edge, and the
       top's clock tree takes each partition's insertion delay from its
       routed run.
     - flat timing of the hierarchy (``make flat-timing``) at both corners
       in both modes
   * - 18
     - timestamp clear and wrap
     - A counter clear between two sequencer stages, or a quiet gap of 37 s,
       fired or missed a window.
     - minor
     - The counter is cleared only by the sample reset, the merge orders by
       arrival, and each window is measured between event times, with a
       countdown that closes it before the 25-bit compare could wrap
       (finding 23).
     - ``seq_window``
   * - 19
     - half-written patterns
     - A value row and a mask row written as four bus writes while frames
       load the bank.
     - minor
     - A whole pattern is staged and written in two consecutive cycles, with
       bank loads held off meanwhile.
     - ``seq_window``
   * - 20
     - AHB address range could not map the tables
     - Four lanes of 3 KB of tables against a 4 KB register window.
     - minor
     - The tables are reached indirectly through a window of registers in
       each lane.
     - ``ahb``
   * - 21
     - padding rule read too narrowly
     - ``sg13g2_nand2_1`` has three signal pins but five pins in its LEF.
     - minor
     - Supply pins are counted, so every gate of two inputs or more is
       padded, about 35,000 um\ :sup:`2` a lane.
     - manufacturability check on the routed DEF of each level
       (``make mfg-check-lane mfg-check-top``)
   * - 22
     - bank not loaded for a USB data packet at the shortest turnaround
     - A zero-length DATA0 after an IN token with a 12-bit SYNC and an 8-bit
       gap ends 65 bit times (16 words) after the token's identifier. The
       lookup and bank load take 21 cycles and the comparators read the bank
       at T+9, so patterns 6 and 7 still held the previous class's rows
       (bench cases short_fields, usb_sync and contention, first RTL).
     - serious
     - The lane holds the frame's end 6 more cycles, so the lane latency is
       18 and the comparators read the bank at T+15. To keep 5 cycles of
       contention slack, more than the 3 that four lanes can produce, the
       fixed trigger latency rises from 24 to 28 cycles, within the
       specification's 32.
     - ``short_fields``, ``usb_sync``, ``contention``
   * - 23
     - sequencer window counted from the merge's release
     - Window 100, stage 0 on lane 3 and stage 1 on lane 0, frames on all
       four lanes ending in one word. Lane 3 is released 3 cycles late, so a
       lane 0 frame 102 cycles later still triggered, and a stage 1 event 99
       cycles later that waited behind three others was missed.
     - serious
     - The sequencer keeps the ``T`` of the stage event and compares the next
       event's ``T`` with it. A guard closes the window ``STAGE_WINDOW`` + 17
       cycles after the release, which no event of the window can outlast.
     - ``seq_window``; the guard by the sequencer's unit bench
       (``make unit-sequencer``)
   * - 24
     - a fabric reset could pair a new access with the old acknowledge
     - A pattern write waits for a bank load, the fabric domain alone is reset
       for three cycles, and access B starts once the synchronized
       acknowledge is low. A completes and its acknowledge ends B.
     - serious
     - Already in the design: the sample side drops an access whose request
       fell before it was served and starts the next only after seeing the
       request low. The plan now says so.
     - ``reset_fabric`` (write and read variants), ``ahb`` (short sample
       reset)
   * - 25
     - token events compared with the previous class's patterns
     - A token of a class 3 endpoint after a class 5 packet whose pattern 0 is
       fully masked. The token's event leaves before its own bank load ends.
     - moderate
     - Already in the specification and the design: only good frames with a
       data field are compared, others report no hits.
     - ``short_fields``
   * - 26
     - record flagged as triggering before the trigger decision
     - A record leaves the queue at about T+20, and holdoff rises at T+21, so
       no trigger fires, but software already holds a record marked as the
       trigger.
     - serious
     - Records wait in an 8-cycle line until the trigger output has decided
       their request, and bit 62 marks only a request that fired.
     - ``trigger_arm``
   * - 27
     - time markers lost or missing
     - The record port stalls until the queue is full while the upper time
       bits move. The marker is dropped like a record, and the records after
       the stall are placed one or more wraps early.
     - serious
     - The marker count restarts only when an entry enters the queue, and a
       due marker waits for room and goes in ahead of any record.
     - unit bench of the record queue (``make unit-record-queue``)
   * - 28
     - AHB port accepted a transfer during a fabric reset
     - ``rst_fabric_n`` rises and the master writes in that cycle. With
       ``ahb_hreadyout`` high in reset, the address phase completed while the
       slave was still in its synchronized reset, and the write was lost.
     - serious
     - First fixed by holding ``ahb_hreadyout`` low in reset, which finding 29
       showed to break AHB-Lite. Now the address phase is taken by registers
       that ``rst_fabric_n`` releases directly, and the transfer waits until
       the rest of the slave is out of reset.
     - ``reset_fabric`` (first-phase writes from cycle 14,400, read back)
   * - 29
     - ``ahb_hreadyout`` low in reset breaks AHB-Lite, and a first-cycle
       write is still lost
     - An interconnect takes ``HREADY`` from its default slave outside our
       data phase. ``rst_fabric_n`` rises at E0, a write's address phase
       completes at E1 unseen, and its data phase ends OKAY at E2 with
       nothing written. The low ``ahb_hreadyout`` also falls through an
       asynchronous clear at any phase of ``clk_fabric``.
     - serious
     - ``ahb_hreadyout`` high in reset. The address-phase registers are
       released by ``rst_fabric_n``, whose recovery and removal are timed at
       the port, and a transfer taken before the slave leaves its
       synchronized reset is held with wait states.
     - ``reset_fabric`` from cycle 14,400, with the bench's interconnect model (fails on the
       frozen RTL: the write reads back 0), and the in-reset check of every
       run
   * - 30
     - a data phase open when ``rst_fabric_n`` asserts ends OKAY with wrong
       data
     - A read waits for its crossing when the fabric reset is asserted while
       the master keeps running, and completes OKAY with zero data after the
       release.
     - serious
     - The interface settles ``rst_fabric_n`` as the bus's ``HRESETn``, so
       the master and the interconnect are reset with it and abandon the
       transfer. An abandoned write leaves its old or its new value.
     - ``reset_fabric`` from cycle 14,400: the reset in every state of the slave, read and write,
       then read-back of every target (passes on the frozen RTL as well)
   * - 31
     - USB lanes can give an event every 3 cycles, beyond the merge's slack
     - The idle wait was counted from the packet's last transition, so short
       error packets re-armed a lane after 48 samples. Four lanes in phase
       made the eighth request fire at T+33.
     - moderate
     - After an error the decoder settles until 8 bit times with no
       transition follow the last bit. A lane then gives at most one event
       every 22 bit times (5.3 words), and the documents give the late
       request as d - 5 cycles late for a merge wait of d.
     - ``contention`` (20 short error packets on four lanes at the earliest
       start, three too early; fails on the frozen RTL), and the 4-cycle
       spacing check of every run
   * - 32
     - USB decoder not ready one bit time after a packet, as the interface
       said
     - A token that starts 1 to 3 bit times after the end of a good packet
       is missed for 5 to 12 of the 16 places its first edge can take in a
       word, and one up to 3.5 bit times after a token that was not decoded
       is missed for some places. None is missed from 4 bit times on. The
       loop arms its hard sync at word boundaries only. The probe was a
       script outside the bench and was not kept.
     - minor
     - The interface now gives the decoder as ready 4 bit times after the
       end of a packet, inside the 8 bit times that USB 2.0 high speed
       leaves between packets, and says that an earlier packet may be
       missed. The case generator refuses a USB packet between 1 and 4 bit
       times after the one before. No RTL change.
     - ``trigger_arm``'s settling section (48 tokens 4 to 4.5 bit times
       after one that was not decoded)
   * - 33
     - The model counted ``laneN_valid`` gaps as quiet time before a CAN
       start of frame
     - The model took the quiet time as a difference of word numbers, the
       lane counts only the words taken. With ``in_valid`` low for 150 to
       240 cycles in a frame's EOF and the next frame 11.2 bits after the
       ACK slot (1 Mb/s and 8 Mb/s), the lane missed the next frame and the
       model decoded it.
     - moderate
     - The model leaves words not taken out of the count. No RTL change.
     - ``make probe-can-quiet`` (``valid_gaps``, RTL and model equal; fails
       on the model before the fix)
   * - 34
     - After ``MODE`` 2, 0, 2 the model restarted its quiet count from a
       stale word
     - With the lane off, the model stopped tracking words, so the count
       restarted before the off period. Switched back on one bit after the
       ACK slot, the model decoded a frame 3 bits of intermission later
       that the lane, as the interface says, did not.
     - moderate
     - The count starts again with the word after the ``MODE`` write, and
       the model follows words while the lane is off. No RTL change.
     - ``make probe-can-quiet`` (``reset_and_mode``: resets and ``MODE``
       writes in arbitration, in the data phase and after the ACK slot)
   * - 35
     - After an error the model restarted its quiet count five words
       earlier than the lane
     - The lane clears its count when the error has passed its framer. A
       start of frame 10 bits and 3 to 7 words after an error found on a
       recessive bit was decoded by the model and missed by the lane.
     - minor
     - The model restarts five words after the word of the error's bit,
       and the interface says so.
     - ``make probe-can-quiet`` (``error_restart``, a start of frame from 4
       words before to 13 after)
   * - 36
     - The loop corrects nothing for about 13 words after a rate switch
     - The switch blocks measurements until it ends. With the edges in
       place as the interface requires, RTL and model agree to the sample.
       With the BRS bit 40 to 60 samples too long, beyond the limits, the
       last bit of a data-phase error came 12 to 17 samples apart.
     - minor
     - The interface states the blind time. The model keeps its behaviour,
       since only stimulus outside the limits shows it.
     - ``make probe-can-quiet`` (``later_frames``: after a BRS bit 50
       samples long, every later frame decoded as sent by RTL and model;
       the frame under way is not judged)
   * - 37
     - ``NCO_*`` or ``SAMPLE_POINT`` written in the middle of a frame
     - The lane loads its step only at a hard sync, a rate change or a
       ``MODE`` change, the model at once. A doubled ``NCO_NOMINAL`` in
       arbitration gave a form error in the lane and a stuff error in the
       model for the frame under way. Later frames agreed.
     - minor
     - The interface says when the step is loaded and that these registers
       are written with ``MODE`` at 0 or on an idle line, and that a frame
       under way may then be decoded wrongly.
     - ``make probe-can-quiet`` (``later_frames``: ``NCO_NOMINAL``,
       ``NCO_DATA`` or ``SAMPLE_POINT`` written in the middle of a frame and
       restored on the idle line; every later frame decoded as sent by RTL
       and model, the frame under way not judged; release 1.0's RTL and
       model, which lose frames at the jitter limits in any case, fail it)
   * - 38
     - A start of frame in the third bit of intermission is not decoded
     - ISO 11898-1 lets a node take it. The decoder needs 10 bit times of
       recessive line, which leaves about half a nominal bit of margin when
       the data rate equals the nominal rate and edges into recessive come
       40 % late (2.38 bits of intermission missed, 2.45 decoded at
       1 Mb/s).
     - minor
     - Stated in the interface, with the margin.
     - the shortest intermission in ``canfd_long`` and ``usb_sync``, with
       the edge after the ACK slot 40 % late (decoded); the probe below
       3 bits was not kept
   * - 39
     - The interface still gave 11 recessive bits for CAN after reset
     - Resets kept the old rule while CAN and CAN FD gave 10 bit times, and
       the one-word lag of the count was not stated.
     - minor
     - The rule stands once, under CAN and CAN FD, with the lag, and
       Resets refers to it.
     - text only
   * - 40
     - The decoder unit bench still described the 1.0 loop
     - Its README explained the last-bit window by the integral carried
       across the rate switch and left the position unchecked at
       ``LOOP``'s reset gains.
     - minor
     - The bench checks every CAN last bit at the reset gains against a
       bound derived from the sampling, and its README gives the bound.
     - ``make unit-decode-eco1`` (41 misses on release 1.0's loop)
   * - 41
     - The interface understated the oscillator tolerance
     - With a jump width of at most 4 time quanta, ISO 11898-1's two
       tolerance conditions (as remembered, not checked against the text)
       allow ``df`` = 1.66 % at 12 time quanta with phase buffers of 5
       (sample point 58 %), not 1.58 %. The shortest run before a start of
       frame in the third bit is then 9.40 bits and the longest before an
       overload flag 9.28, and the margins at 1 Mb/s are 0.047 and 0.055
       bit, where the interface gave 9.41, 9.27, 0.056 and 0.063.
     - minor
     - The interface gives 1.66 % with the new table and margins, and says
       that the window still holds as ``df`` nears 2 %, which no bit timing
       reaches (0.006 and 0.017 bit to spare at 1 Mb/s). No RTL change.
     - ``make probe-can-intermission`` (``intermission``: every row of the
       table at 1.66 % and the two rows next to ``Q`` at 2 %, all 16
       places in the word for those two; release 1.2 misses the start of
       frame, and copies with ``Q`` at 9 and at 9 13/32 take the overload
       flag or miss the frame)
   * - 42
     - Wrong bit counts after a flag
     - The interface said the nodes see no edge into dominant for up to 22
       bits after a flag (6 of flag, 8 of delimiter and 2 of
       intermission), which make 16, or 34 after several flags, which is 22
       for 12 bits of flags. The 22 and 34 are the factors of ``df`` in the
       shortest run, 9.6 - 22 ``df`` and 9.6 - 34 ``df``. The limits of
       1.1 % and 0.7 % were right.
     - minor
     - Corrected, and the shortest runs are stated, so that the limits can
       be checked. No RTL change.
     - ``intermission``: frames 9.358 bits after 6 bits of flag (a node
       1.1 % fast) and 9.362 after 12 (0.7 %), after overload and error
       flags, are decoded
   * - 43
     - A fast node's overload flag is taken as a dominant seventh EOF bit
       when the decoder samples late
     - A good classic frame at 1 Mb/s, then an overload flag in the first
       bit of intermission from a node 1.66 % fast, 8.851 bits after the ACK
       slot edge. With ``SAMPLE_POINT`` at 218 (0.852 bit) or later the
       decoder samples its seventh EOF bit after the flag's edge and reports
       a form error for the frame, RTL and model alike, while every node
       takes the frame as good. At 217 the frame is good. The interface puts
       no bound on the nominal sample point and says that the decoder
       writes no event for such a flag.
     - minor
     - Fixed in release 1.4. The framer ends a good frame at the seventh
       EOF bit whatever its level, as the standard's receivers do, and the
       model likewise. The probe's frames are good at every sample point in
       RTL and model; at 224 their last-bit positions differ, which is
       finding 48.
     - ``can_eof7`` and the section of ``errors`` (fail on release 1.3);
       ``make probe-can-intermission-open PROBE_SRC=build/eco3/src``
       (``SAMPLE_POINT`` at 205, 217, 218 and 224)
   * - 44
     - The lane and the model count the recessive time across an
       ``NCO_NOMINAL`` write differently
     - The lane adds each word at the step of its own cycle and holds the
       count once it has reached ``Q``, the model multiplies all the words
       by the step in force at the edge. With ``NCO_NOMINAL`` written 1 %
       lower 9 bits after the ACK delimiter edge and the next frame at
       9.40 bits, the lane decodes the frame and the model misses it. Written
       1 % higher with the frame at 9.33 bits, the model decodes it and the
       lane does not. The interface allows the write on an idle line and
       does not say which step counts.
     - minor
     - Open. The interface should say that a word counts at the
       ``NCO_NOMINAL`` of the cycle in which it is taken, and the model
       should count so, in a patch of the ECO. No RTL change.
     - ``make probe-can-intermission-open`` (both writes)
   * - 45
     - After a ``MODE`` write to USB the lane takes no packet for 8 bit
       periods counted in cycles
     - The loop measures 8 bit periods at one sample a cycle before its
       idle test can arm, 31 cycles at 480 Mb/s and 56 at 265 Mb/s. An IN
       token 40 or 100 bit times after the write is missed by the lane and
       decoded by the model, while the interface asks only for 8 bit times
       with no transition. Every release behaves so.
     - minor
     - Fixed in release 1.4. The loop times the line at ``NCO_NOMINAL``
       from reset instead of measuring 8 bit periods in cycles, so the wait
       is 8 bit times, counted in the words after the write's ``reg_ack``
       (Boucle-SDT interface, Resets), as the model already had it.
     - ``usb_mode_write`` and the section of ``usb_sync`` (fail on release
       1.3); ``make probe-can-intermission-open PROBE_SRC=build/eco3/src``
       (the three tokens agree)
   * - 46
     - The ``error_restart`` probe no longer met the restart after an error
     - It swept a start of frame from 4 words before to 13 words after 10
       bits past the error's bit. With ``Q`` at 9.328 every case is decoded
       in release 1.3, so the probe passed on a model that restarts its
       count one word after the error's bit instead of six, the fault of
       finding 35.
     - minor
     - The probe sweeps around both thresholds. In release 1.3 the frame is
       first decoded 7 words after 9.328 bits, and a model that restarts
       one word after the error's bit fails in both releases.
     - ``make probe-can-intermission`` and ``make probe-can-quiet``
       (``error_restart``)
   * - 47
     - A probe that stopped on an exception printed PROBE PASS
     - The verdict at exit counted only the differences found so far, so a
       probe stopped by a Python exception (a name clash in a first version
       of the ``error_restart`` sweep, or no simulator command) ended with
       PROBE PASS, which is the line that the make targets show. The target
       failed only on the exit code.
     - minor
     - A probe stopped by an exception ends with PROBE FAIL and the
       exception's name.
     - a probe that raises, run by hand
   * - 48
     - The model takes a CAN correction at the edge's own sample, the lane
       three words later
     - The frame of finding 43 at ``SAMPLE_POINT`` 224, whose overload flag
       starts in its seventh EOF bit. Lane and model give a good event for
       it, the lane's last bit 37 samples (0.02 bit) later than the model's,
       since the flag's edge moves the model's phase before the last pick
       and the lane's only after it. A first try at delaying the model's
       correction by the lane's pipeline moved the model's pick a bit late,
       so the lane's timing of a correction inside a word is not yet
       modelled.
     - minor
     - Open. The model should take each CAN correction at the word in which
       the lane's phase takes it.
     - ``make probe-can-intermission-open PROBE_SRC=build/eco3/src`` (fails
       at 224)
   * - 49
     - USB packets whose every edge sits at the jitter limit are still lost
     - Release 1.4 decodes USB HS at 480 Mb/s and 500 ppm either way with
       every edge moved at random inside 0.58 sample (3,000 of 3,000
       STALL, IN and DATA packets of 12- to 32-bit SYNC at each rate;
       release 1.3 lost 3 and 19). With every edge at exactly +0.58 or
       -0.58 sample, random in sign, 33 and 26 of 3,000 packets go wrong at
       -500 and +500 ppm (544 and 617 on release 1.3), and one in the
       model. Some are lost at the SYNC's first bit, where two edges at
       opposite extremes leave no place for the next bit, others deep in
       long DATA packets, where a loop that corrects once a word drifts to
       about 0.9 sample.
     - major
     - Fixed in release 1.5. The loop took the distance between a word's
       first and last edges to the nearest whole bit, which is half a bit
       wrong once two edges lie 1.93 samples off their distance, and its
       integral term followed the edges' displacement. Each edge's error is
       now taken within half a bit of the phase, in the SYNC the whole bits
       are the edges less one, the three words after the hard sync correct
       the phase at once by the whole error, a half and a quarter, ``LOOP``
       at 0 gives USB the gains 0xF3, and the framer passes over a 1 bit
       after fewer than three 0 bits of the SYNC.
     - ``make probe-usb-jitter-limit`` (every edge at 0.58 and 0.57 sample,
       3,000 packets at each rate, none lost);
       ``usb_jitter_limit``, which release 1.4 fails
