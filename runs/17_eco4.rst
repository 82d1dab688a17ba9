Release 1.5: USB packets at the edge-jitter limit, and the lane laid out again
==============================================================================

Release 1.4 loses USB HS packets whose edges stay inside the interface's
limit of ±0.58 sample (Boucle-SDT interface, Edge jitter), a few in a
thousand when every edge sits at 0.57 or 0.58 sample with a random sign
(Boucle-SDT design review, finding 49). Release 1.5 mends the lane's loop
and the USB framer in the RTL and the model (``eco/eco4``). The mend
changes the cone of the loop's phase register, which a functional ECO on
release 1.4's routed lane carried only with setup 0.8 ns short, so the lane
was laid out again in release 1.4's boundary, as for release 1.4, and the
top keeps its database.

Cause
-----

We traced the reported DATA0 (17-bit SYNC, bytes DA 88 90 00 3A 78, 500 ppm
fast, every edge 0.57 sample off) and a few thousand random ones through the
lane decoder's RTL with the probe bench, comparing each pick with the bit's
visible samples. Four things in release 1.4 lose packets:

1. A word's error was the first edge's error plus half the distance to the
   last edge, with that distance rounded to whole bits at
   ``NCO_NOMINAL``. At the limit two edges of one word can lie 2.16
   samples off their ideal distance (1.16 of displacement and up to one
   sample of the slicer's rounding), more than half a bit (1.93 samples),
   so the rounding took one bit too many or too few and the error came out
   half a bit wrong. In the hard-sync word this set the first phase nearly
   a sample off, for instance edges one bit apart seen 6 samples apart.
2. The integral term at ``LOOP``'s reset value (shift 10) followed the
   edges' displacement. In the reported packet the step fell from
   0x4234F7 to 0x41DCFF (0.5 % slow) within 11 words on a line 0.05 % fast.
3. The proportional term (shift 2, a quarter of the error a word) followed a
   run of edges displaced the same way by up to 0.9 sample, where a bit
   whose edges are displaced inward leaves only 0.86 sample.
4. Before the first correction the picks rest on the hard sync alone. A
   misread bit among the SYNC's first three sent the framer back to hunting
   (a 1 bit after fewer than three 0 bits), and the packet was lost with no
   event. A long run of edges displaced the same way through the SYNC,
   followed by the opposite displacement, then left the phase behind for a
   few words at 500 ppm slow, where bits 25 to 28 were misread.

The reported packet is lost through 2 and 3: with the gains of release 1.5
alone it is decoded, but other packets are still lost at the same rate
(68 against 74 of 12,000 in the harness below).

Mend
----

=== ================================ =========================================================
#   where                            change
=== ================================ =========================================================
1   ``sdt_dpll.sv``, word error      Each edge's error is taken within half a bit of the
                                     loop's phase, and the word's error is their mean, so
                                     that no rounding of the distance can alias. The mean
                                     moves by half a bit, its top bit, where the last edge's
                                     error wraps. The three sums start from the registers.
2   ``sdt_dpll.sv``, SYNC words      In the hard-sync word and the next, whose edges are all
                                     SYNC bits, the whole bits between the first and last
                                     edge are the edges less one, as long as that leaves at
                                     most 0.625 bit. Only the spread's sign depends on it,
                                     which keeps the hard sync's path to the phase short.
3   ``sdt_dpll.sv``, acquisition     The three words after the hard sync correct the phase at
                                     once, by the whole error, a half and a quarter, and then
                                     the filter takes over (release 1.4: one word, by half).
4   ``sdt_lane_registers.sv``        ``LOOP`` at 0 selects 0xF3 for USB (proportional shift
                                     3, integral shift 15), since 500 ppm leaves a lag of
                                     0.1 sample without an integral term.
5   ``sdt_usb_framer.sv``            In the SYNC, a 1 bit after fewer than three 0 bits is
                                     passed over while the line keeps changing. Three 1 bits
                                     in a row still end the hunt.
=== ================================ =========================================================

The model follows all five, and release 1.4's sync and first correction,
which it had not copied: a word's error is taken at the mean of its first
and last edges, and the quick corrections land at the start of the next
word while the filter's land three words later. The interface's Frames and
their last bit, ``LOOP`` and Digital PLL sections state the new rules.

A sweep harness of the decoder's RTL in the probe bench, not kept, ran the
reported kind of traffic (tokens, handshakes, SPLITs and data of up to 20
bytes, SYNCs of 12 to 32 bits, 8 to 20 idle bit times apart, 600 packets a
draw) while the mend was built up. With every edge at exactly ±0.58 sample
and random signs, release 1.4 lost 74 of 12,000. The framer's rule alone
with the new gains still lost 22 of 24,000, all within their first 17
bits, and the whole first correction took that to 3 (bit 5). The
per-edge error and the SYNC's whole bits took random signs to 0 of 36,000
at 0.57 and at 0.58, with gains 0xF3, while 0xF2 still lost packets where
signs came in runs and 0xF4 and 0xF5 lost them early in the packet. With
signs held for runs of 10 and 20 edges on average, 15 of 432,000 packets
were still lost, all at 500 ppm slow and at bits 25 to 28, and the second
and third quick corrections took that to 0 of 216,000. On the final RTL the harness lost
no packet in 120,000 at each of ±0.57 and ±0.58 sample with random signs,
72,000 with edges drawn inside ±0.57 and ±0.58, 120,000 each with signs
held for runs of 10, 20 and 50 edges on average, and 3,000 each of data
packets up to 1,024 bytes with random and held signs, at both rates.

Tests
-----

The case ``usb_jitter_limit`` (``eco/eco4/02-jitter-case.patch``, written
from the interface and the fault report apart from the RTL's mend) holds
the reported DATA0 on every lane and 829 packets with every edge at
exactly ±0.57 or ±0.58 sample at 500 ppm slow and fast, with ``LOOP`` and
``NCO_NOMINAL`` at their reset values. Among them are all draws that
release 1.4 loses from 11,800 tried in the probe bench. It runs with ``make
bench-case BENCH_SOURCES=build/eco4/src BENCH_CASE=usb_jitter_limit``, and
on release 1.4's RTL with ``BENCH_RTL=build/eco3/src/rtl``:

======================== ============================== ===========================
case                     release 1.4's RTL              release 1.5
======================== ============================== ===========================
``usb_jitter_limit``     FAIL, 25 errors (306 and 665   PASS, 829 of 829 records
                         of 829 records with the error
                         limit lifted)
======================== ============================== ===========================

The probes of the jitter limit run the lane decoder's RTL and the model:

================================================ ================ ================
probe                                            release 1.4      release 1.5
================================================ ================ ================
edges inside ±0.58 sample, -500 / +500 ppm       0 / 0 lost       0 / 0 lost
every edge at exactly ±0.58 sample               33 / 26 lost     0 / 0 lost
every edge at exactly ±0.57 sample               not run          0 / 0 lost
signs searched for the least margin, 9,000       5,378 / 4,811    0 / 0 lost
packets at each rate                             lost
================================================ ================ ================

``make probe-usb-jitter-limit`` holds the first three rows with 3,000
packets each. ``make probe-usb-jitter-search`` holds the last: it evolves
300 packets with every edge at 0.58 sample through 30 generations, keeping
the fifth whose least distance from a bit's estimated centre to the nearer
edge of its level is smallest, and turning runs of their signs. On release
1.4, with its own reset gains, it drives more than half of each generation
into loss; on release 1.5 the least margin it reaches is -0.234 and -0.219
sample, in the SYNC's fifth bit, where the pick still lies inside the bit.
Both probes fail on a lost packet in the RTL or the model.

A section of ``usb_sync``, one of the sign-off runs, sends the reported
DATA0, a DATA1 of 17 bytes after a 22-bit SYNC at 500 ppm slow whose 102
edges sit at 0.58 sample, early through most of the SYNC and late after it,
a NAK at 500 ppm fast whose edges at 0.58 sample make the loop misread the
SYNC's second bit, and an edge alone. The DATA1 is the one packet that the harness lost
with only two quick corrections, and release 1.4's framer loses the NAK.
The first sign-off run of the release (at ``9e5e2d9``, stopped) left the
mutant that drops the third quick correction alive (``usb_mode &&
second_due`` stuck at 0), and its coverage never took the framer's new
branch, since no sign-off case needed either. With these in ``usb_sync``
that mutant ends the DATA1 in a form error, a lane with release 1.4's
framer loses the NAK, and both ways out of the framer's new branch are
taken.

All 24 cases pass on release 1.5, the model's 29 tests pass, and the cases
regenerate to the same files. Most cases set ``LOOP`` to 0xA2 for their USB
lanes, release 1.4's gains, so they run release 1.5's USB lanes at the old
gains, and only ``usb_sync``, ``usb_jitter_sync``, ``usb_class_after_can``
and ``usb_jitter_limit`` run them at the reset value. ``usb_unchanged`` in
``make probe-can-intermission`` still differs from release 1.1's RTL by one
sample in the last-bit position of 9 of 45 packets, with the same outcomes
and identifiers.

Layout
------

The functional ECO went first (``make eco4-functional-attempt``). The
changed-register script finds 64 changed registers (the phase, the
filter's registers and three of the framer's) and 5 added (the spread's
sign and lowest bit, its SYNC flag and the two later quick corrections'
flags), and the
stage copied 2,482 cells into release 1.4's routed lane and removed 674,
most of them the phase register's new cone. The lane is 54 % full there,
so legalization took cells up to 98 um from their logic::

    eco: 2482 cells added, 674 dead cells removed
    [WARNING DPL-9537] On the routed layout 193 cell(s) moved over 12 rows, eco4_725 by 98.4 um
        final |     425 |    1346 |      277 |      0 |    68 |    +0.3% |   -1.711 |      -19.7 |     23 | u_decode.u_dpll.phase\[23\]$_DFF_PP0_/D
    5_2 eco route slow: setup WNS -1.598 TNS -27.516, hold WNS 0.285 TNS 0.000

A first version of the mend, with the word's error as a chain of three
adders behind the phase, had missed by 2.5 ns in the same stage. Writing
each sum from the registers and letting the SYNC rule touch only the
spread's sign brought that to 0.7 ns, and the quick corrections added
after it took it to 1.6 ns again. With the released cells locked, the
phase register's cone of 26 bits cannot close 8.62 ns, so the lane was run
again through the flow, as for release 1.4: ``eco/eco4.mk`` runs its stages
on release 1.5's synthesis in release 1.4's floorplan with release 1.4's
pins, places the spare groups (46 groups of 975 cells, 285 of them ties,
the widest 136.4 um across) and finishes as the flow does. The new run
starts at 54.7 % utilization (release 1.4: 54.2 %), and meets setup by
+1.054 ns at global route and +1.217 ns routed.

Its detailed route left one spacing marker between the access wires of two
tied BIST address pins, 0.51 um apart on the east edge of the turned
256x32 macro, which the routing ECO stage's blockage above the marker did
not clear. The stage now tries a blockage of the marker's size to its west,
east, south and north in turn, each time with a new seed and a pass over
the whole database; the east one cleared it in the second round. Releases
1.0 to 1.4 rebuild to the same DEFs with the changed stage, since their
first pass leaves no marker.

Figures
-------

Sign-off figures of the runs of record in the release run of ``3d19637``,
against release 1.4's release run (``5e80af9``):

=================== ============== ============== ==========================
figure              release 1.4    release 1.5    from
=================== ============== ============== ==========================
lane setup slack    +1.291 ns      +1.175 ns      ``sdt_lane_eco4``
lane hold slack     +0.085 ns      +0.104 ns      ``sdt_lane_eco4``
top setup slack     +1.559 ns      +1.559 ns      ``sdt_top_eco4``
top hold slack      +0.073 ns      +0.073 ns      ``sdt_top_eco4``
flat timing         +1.193 /       +1.090 /       ``make checks-eco4``
                    +0.047 ns      +0.004 ns
lane cells          19,179         19,515         synthesis, buffers and
                                                  ties included
lane registers      3,578          3,583          ``design``
lane cell area      428,061 um2    425,970 um2    ``placement``
lane wire length    1.376 m        1.368 m        ``routing``
lane utilization at 54.2%          54.7%          the floorplan's report
the floorplan
drop, lane / top    0.099% /       0.106% /       ``ir``
                    0.311%         0.311%
power, lane / top   21.28 /        20.90 /        ``power``, typical corner
                    114.05 mW      112.52 mW
coverage, lane      99.2 / 98.7%   99.3 / 98.9%   ``coverage``
coverage, top       98.9 / 98.2%   98.9 / 98.4%   ``coverage``
mutants, lane       28 and 20      28 and 20      ``mutants`` (2 and 1 more
                                                  proved equal)
mutants, top        28 and 18      29 and 18      ``mutants`` (1 and 1 more
                                                  proved equal)
lane, trigger       18, 28 cycles, 18, 28 cycles, bench
latency, throughput 1.0            1.0
=================== ============== ============== ==========================

The lane's worst setup path runs from ``b_rate_data`` into
``error_offset[23]`` in the loop, as in release 1.4, now 0.12 ns shorter of
slack; the new word error's paths into the phase meet with more. The top's
own paths are release 1.4's. ``frozen`` passes ports, pins, pin order and
outline against release 1.4's lane, and counts 3,405 cells added, 3,555
removed and 26,059 nets rerouted, which for a new layout are no goals. The
lane's mutant survivors 7 and 8 are those of release 1.4 and are proved
equal by sign-off itself. At the top, survivor 3 needs 2\ :sup:`24` idle
cycles (``make unit-sequencer`` catches it), 102 is the request
synchronizer's second flop without reset, whose proof ends with no answer,
and 97
sets the CAN FD data-rate flag when a rate switch starts rather than when
it ends, which shows only in ``LANE_STATUS`` bit 1 during the switch, a
time the interface does not give; it is release 1.0's survivor 96 and not
in release 1.5's change. The top's power falls by 1.5 mW with the lanes'
loops, at the typical corner of the workload.

Flat timing keeps the lane's loop path as its worst setup path (+1.090 ns
in ``u_lane0``) and finds its worst hold at the top's ``timebase_position``
outputs at the fast corner, +0.004 ns (release 1.4: +0.047). Those are the
top's own paths, but their output delay counts from the register nearest
the mean clock arrival, which the new lanes move.

Release run
-----------

``make release`` ran from a fresh clone of ``3d19637`` with ``build/``
empty and 12 sign-off jobs, from 04:46 to 06:49 UTC (123 minutes, of them
about 12 in the routing ECO stage's marker rounds), and ended with exit
status 0. The clone changed no committed file but ``runs/signoff.csv``,
whose new rows are committed after it. Releases 1.0 to 1.4 came out with
the DEFs of a build of release 1.4's last commit (``770304d``), and release
1.5's DEFs equal the working build's.

============ =============================== =============================== ========
level        run of record                   ``--release``                   hand-off
============ =============================== =============================== ========
``sdt_lane`` ``SIGNOFF PASS``, 30 checks     ``SIGNOFF PASS``, 31 checks     34 files
``sdt_top``  ``SIGNOFF PASS``, 30 checks     ``SIGNOFF PASS``, 31 checks     34 files
             (``frozen`` N/A: no table)
============ =============================== =============================== ========

The own checks all pass: scan flush and reset from x at both levels, flat
timing, manufacturability (0 exceptions at both levels), electromigration,
outline, clock figures, latency, the opened abstracts, the spare check (46
complete groups of 975 cells in the lane, farthest register 146.4 um), the
unchanged top (DEF and netlist release 1.4's byte for byte) and the reset
path into the lane's memories (+2.152 ns setup at the slow corner, +1.257
ns hold at the fast, 22 control pins from 20 flops). An earlier release run
of ``9e5e2d9`` passed the lane's run of record with the mutant of the third
quick correction alive, and was stopped during the top's.

A CI rehearsal of ``74f0dd8`` on a clean clone with an empty ``HOME`` and
8 jobs, the machine otherwise idle, passed 26 of 26 steps in 15.6 minutes;
one of ``9e5e2d9`` with 4 jobs beside the stopped release run had taken 36.
The strict antenna check of release 1.5 (``make antenna-strict-eco4``) ran
after the release, on a build of ``c69f347`` (release 1.5's sources and
flow, documents aside) made from an empty ``build/``: no marker at either
level, 31 rules judged, in 12 minutes for the lane and 29 for the top, with
a CI rehearsal on the machine at the same time. That build's lane stages
gave the run's figures above (setup +1.054 ns at global route, +1.217 ns
routed, one marker cleared by the routing ECO stage). The release run's
build was no longer on the machine, so its DEFs were not compared with
this build's.

A CI rehearsal of ``c69f347`` on a clean clone with an empty ``HOME`` and
6 jobs, beside that antenna check, passed 26 of 26 steps in 30.4 minutes.

What is open
------------

- Decoding at the USB limit rests on simulation: the sweeps, the case and
  the search, not a proof. Packets with a SYNC shorter than 12 bits, which
  hubs never pass, are not covered.
- The model's USB framer decides bit by bit, the lane's in cycles of up to
  five bits; no packet that tells them apart came up in about 65,000.
- Most cases run USB at ``LOOP`` = 0xA2, release 1.4's gains; four run it
  at release 1.5's reset value.
- Flat hold at the top's ``timebase_position`` outputs is +0.004 ns.
- Findings 44 and 48 stay open, and ``usb_unchanged`` differs from release
  1.1's RTL by one sample in 9 of 45 last bits, as intended.
