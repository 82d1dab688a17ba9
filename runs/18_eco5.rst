Release 1.6: USB packets after short SYNCs, and the lane laid out again
=======================================================================

Release 1.5 decodes wrongly a few USB HS packets with a SYNC of 4 to 8 bits
whose edges stay inside the interface's limit of ±0.58 sample
(Boucle-SDT interface, Edge jitter), about 1 in 250 of those with SYNCs of 4
to 7 bits, where release 1.4 decoded them. The reported packet is an ACK
after a 7-bit SYNC at 3.8647 samples a bit, which comes out as a stuff error
with PID field 0. Release 1.6 mends the loop's count of whole bits in the
RTL and the model (``eco/eco5``), and lays the lane out again in release
1.5's boundary, as for releases 1.4 and 1.5. The top keeps its database.

Cause
-----

Since release 1.5, the loop takes a word's USB error as the mean of the
errors at its first and last edges. The last edge's error is the first
one's plus the distance between them at ``NCO_NOMINAL``, less whole bits.
In the word with the hard sync and the next, release 1.5 counted the whole
bits as the edges less one, on the grounds that every edge there is a SYNC
bit, as long as that left at most 0.625 bit.

After a SYNC of 8 bits or less the second word also holds the SYNC's
closing 1 and the PID's first bits, and after one of 4 bits so can the
first. In the reported ACK the second word has transitions at samples 0,
3, 7 and 14: SYNC bits 3 to 5 and the PID's first bit, with the closing 1
between them. The 14 samples are 3.62 bits, and the edges less one, 3 bits,
leave 0.62 bit, inside the 0.625 allowed. The error comes out half a bit
wrong (0x611A7A, +0.38 bit), the first quick correction applies it whole,
and the picks after it miss bits.

Mend
----

Two edges lie at most 2.16 samples (0.56 bit) off their ideal distance at
the limit: 1.16 of displacement and up to a sample of the slicer's
rounding. So the nearest number of bits is the count, except where the
distance leaves between 7/16 and 9/16 bit. Within one word that band holds
only two edges 6 samples apart, which can be one bit or two. The lane's
rule, in ``sdt_dpll.sv`` and the model, is now:

=================================== =============================================
word                                whole bits between first and last edge
=================================== =============================================
hard sync, rest outside the band    the nearest number
hard sync, rest in the band, at     the lower number, since the first three edges
least edges less one whole bits     are SYNC bits and so one bit apart
the next word, outside the band     the nearest number
the next word, in the band          the number that leaves the last edge within
                                    half a bit of the phase, as in later words
=================================== =============================================

For SYNCs of 12 bits or more this gives the counts of release 1.5, since
the two words then hold SYNC bits alone. Only the spread's sign depends on
the count, as before, so the hard sync's path to the phase stays short.

With the count mended, a first sweep still lost 2 of 120,000 packets with
SYNCs of 4 to 11 bits and edges inside ±0.58 sample, which release 1.4
decoded. In both, the word after the hard sync held a single edge (the
last SYNC bit after a 4- or 5-bit SYNC), whose error, up to 1.08 samples,
the first quick correction applied whole over a sync taken from two or
three edges. That correction is now halved when its word holds a single
edge. The interface's Digital PLL section states both rules.

Tests
-----

The model has three new tests (the reported word, the open band in the word
after the sync, and the halved correction), each of which fails on release
1.5's model. The case ``usb_short_sync`` (``eco/eco5/02-short-sync-case.patch``,
written from the interface and the fault report apart from the mend) holds
the reported ACK with its 11 edges and 3,200 packets with SYNCs of 4 to 8
bits and every edge moved at random inside ±0.58 sample, at 500 ppm slow
and fast, with ``LOOP`` and ``NCO_NOMINAL`` at their reset values.

Two probes run the lane decoder's RTL and the model on the same lines. ``make
probe-usb-short-sync`` (in CI) sends the ACK and 19,200 packets with SYNCs of
4 to 11 bits, 800 at each rate for each of ±0.58, ±0.45 and ±0.30 sample on
four draws. ``make probe-usb-short-sync-long`` (outside CI, about four
minutes) sends 100 runs of 150 packets of up to 1,024 bytes at ±0.58, one in
ten after a SYNC of 4 to 11 bits.

============================================ ============== ============== ==============
check                                        release 1.4    release 1.5    release 1.6
============================================ ============== ============== ==============
``usb_short_sync``                           not run        FAIL, 36       PASS, 3,201
                                                            errors         of 3,201
probe, the ACK                               decoded        stuff error    decoded
probe, SYNCs of 4 to 11, inside ±0.58        0 of 6,400     26 of 6,400    0 of 6,400
probe, the same inside ±0.45                 0 of 6,400     10 of 6,400    0 of 6,400
probe, the same inside ±0.30                 0 of 6,400     0 of 6,400     0 of 6,400
long probe, runs failed                      0 of 100       3 of 100       0 of 100
============================================ ============== ============== ==============

What release 1.5 gained at the limit stands: ``make probe-usb-jitter-limit``
and ``make probe-usb-jitter-search`` pass on release 1.6, and
``usb_jitter_limit`` passes 829 of 829.

A sweep harness outside the project, with packets of up to 8 data bytes, 40
bit times apart, ran the RTL and the model while the mend was built. On
release 1.6 it lost none of 120,000 packets with SYNCs of 12 to 32 bits at
each of ±0.57 and ±0.58 sample with every edge at the limit and a random
sign, and none of 240,000 with SYNCs of 4 to 11 bits and edges drawn inside
±0.58 and ±0.45. With every edge at exactly ±0.58 sample and SYNCs of 4 to
11 bits, it still lost 503 of 120,000 in the RTL (479 in the model), mostly
after SYNCs of 4 to 7 bits, where release 1.5 lost 3,829 (and release 1.4's
RTL, driven at release 1.5's gains, 1,455). Those packets have few edges before the PID to set the phase from,
and this release does not mend that.

Sign-off's mutant check on the first candidate left the mutant that holds
the first quick correction at half alive, since no sign-off case needed a
whole correction from several edges. ``usb_sync`` now sends a SETUP token
after a 4-bit SYNC with every edge at 0.58 sample
(``eco/eco5/03-sync-case.patch``), which that mutant loses.

Layout
------

The changed-register script finds 25 changed registers (23 bits of the
loop's phase, the spread's sign and its SYNC flag) and one added (the
single-edge flag). The functional ECO (``make eco5-functional-attempt``)
copied 1,645 cells into release 1.5's routed lane, most of them the phase's
cone, and left setup short::

    eco: 1645 cells added, 406 dead cells removed
    [WARNING DPL-9537] On the routed layout 325 cell(s) moved over 12 rows, eco5_201 by 98.7 um, since no place was free nearer. Check the timing after the route.
    5_2 eco route slow: setup WNS -1.048 TNS -12.270, hold WNS 0.308 TNS 0.000

So ``eco/eco5.mk`` runs the flow's stages on release 1.6's synthesis in
release 1.5's floorplan with its pins, places the spare groups and
finishes as the flow does. The run starts at 54.6 % utilization and meets
setup by +1.196 ns at global route and +1.271 ns routed. The routing ECO
stage found no marker.

Figures
-------

Sign-off figures of the runs of record in the release run of ``a09a6a1``,
against release 1.5's release run (``3d19637``):

=================== ============== ============== ==========================
figure              release 1.5    release 1.6    from
=================== ============== ============== ==========================
lane setup slack    +1.175 ns      +1.261 ns      ``sdt_lane_eco5``
lane hold slack     +0.104 ns      +0.099 ns      ``sdt_lane_eco5``
top setup slack     +1.559 ns      +1.559 ns      ``sdt_top_eco5``
top hold slack      +0.073 ns      +0.035 ns      ``sdt_top_eco5``
flat timing         +1.090 /       +1.151 /       ``make checks-eco5``
                    +0.004 ns      +0.029 ns
lane cells          19,515         19,537         synthesis, buffers and
                                                  ties included
lane registers      3,583          3,584          ``design``
lane cell area      425,970 um2    427,948 um2    ``placement``
lane wire length    1.368 m        1.412 m        ``routing``
lane utilization at 54.7%          54.6%          the floorplan's report
the floorplan
drop, lane / top    0.106% /       0.105% /       ``ir``
                    0.311%         0.311%
power, lane / top   20.90 /        20.80 /        ``power``, typical corner
                    112.52 mW      112.12 mW
coverage, lane      99.3 / 98.9%   99.3 / 98.8%   ``coverage``
coverage, top       98.9 / 98.4%   98.9 / 98.3%   ``coverage``
mutants, lane       28 and 20      28 and 20      ``mutants`` (2 and 1 more
                                                  proved equal)
mutants, top        29 and 18      28 and 18      ``mutants`` (see below)
lane, trigger       18, 28 cycles, 18, 28 cycles, bench
latency, throughput 1.0            1.0
spares, lane        975 in 46      972 in 46      ``make spares-check``
                    groups,        groups,
                    146.4 um       149.8 um
reset path into     +2.152 /       +2.083 /       ``make reset-path-lane``
the memories        +1.257 ns      +1.156 ns
=================== ============== ============== ==========================

The lane's worst setup path is the loop's, as before. The top's own paths
are release 1.5's, and its worst hold is now on the lanes' data inputs
(``lane1_data[3]`` into ``u_lane1``, +0.035 ns at the typical corner),
which it reads from the new lane's views; flat timing, with the lanes'
netlists and parasitics, puts the worst hold at +0.029 ns. ``frozen``
passes ports, pins, pin order and outline against release 1.5's lane. The
lane's spare plan placed 46 groups, 2 of them for registers left too far
from the lattice, and the farthest register lies 149.8 um from every cell of
a complete group, inside the 150 um of the plan.

The lane's mutant survivors 7 and 8 are those of release 1.5, and the
single-edge flag's mutant that survived on the first candidate is caught. At the top, survivor 1 (``busy_pattern`` without
reset) is proved equal by ``make prove-lane-mutants``, 3 needs 2\ :sup:`24`
idle cycles (``make unit-sequencer`` catches it), 97 is release 1.0's 96,
and 102's proof ends with no answer, as in release 1.5.

Release run
-----------

``make release`` ran from a fresh clone of ``a09a6a1`` with ``build/``
empty and 12 sign-off jobs, from 20:24 to 21:36 UTC (72 minutes), and ended
with exit status 0. The clone changed no committed file but
``runs/signoff.csv``, whose new rows are committed after it. Its lane DEF
equals that of the working build, and its top DEF is release 1.5's byte
for byte (``make unchanged-top``).

============ =============================== =============================== ========
level        run of record                   ``--release``                   hand-off
============ =============================== =============================== ========
``sdt_lane`` ``SIGNOFF PASS``, 30 checks     ``SIGNOFF PASS``, 31 checks     34 files
``sdt_top``  ``SIGNOFF PASS``, 30 checks     ``SIGNOFF PASS``, 31 checks     34 files
             (``frozen`` N/A: no table)
============ =============================== =============================== ========

The own checks all pass: scan flush and reset from x at both levels, flat
timing, manufacturability (0 exceptions at both levels), electromigration,
outline, clock figures, latency, the opened abstracts, the spare check, the
unchanged top and the reset path into the lane's memories. A first release
run of the same commit, from a clone outside the project's folder, found
no lock to compare (``lock`` not applicable) and was stopped during the
top's sign-off; the run above replaces it.

The strict antenna check (``make antenna-strict-eco5``) ran on the working
build of ``a09a6a1`` beside the release run: no marker at either level, 31
rules judged, in 13 minutes. A CI rehearsal of ``a09a6a1`` on a clean clone
with an empty ``HOME`` and 4 jobs, beside the first release run, passed 28
of 28 steps in 15 minutes 22 seconds.

What is open
------------

- With every edge at exactly ±0.58 sample, about 0.4 % of packets after
  SYNCs of 4 to 11 bits are still lost in the harness above (release 1.5:
  3.2 %). The interface promises them; none of the project's cases or
  probes holds such a packet that release 1.6 loses.
- Decoding at the limit rests on simulation, not a proof.
- The model's USB framer decides bit by bit and the lane's in cycles of up
  to five bits; the short-SYNC probes allow the last-bit position one sample
  apart, which 2 SPLIT packets of 2,400 in a check outside the probes
  showed.
