Release 1.4: eight lane faults of release 1.3, and the lane laid out again
==========================================================================

Release 1.3 fails the Boucle-SDT interface in eight cases, all in the lane:
five in USB decoding, two in CAN decoding, and a sample reset that can
violate the table macros' timing. Release 1.4 mends them in the RTL and the
model (``eco/eco3``). The mend of the loop rewrites most of its datapath,
which a functional ECO on release 1.3's routed lane could not carry, so the
lane was laid out again from the patched synthesis in release 1.3's
boundary, and the top keeps release 1.3's database.

Causes and mends
----------------

=== ================================== ============================================================
#   fault                              cause and mend
=== ================================== ============================================================
1   USB packets lost for up to 128     The loop measured 8 and 15.5 bit periods by adding
    bit times after a ``MODE`` write,  ``NCO_NOMINAL`` once a cycle, so the counts were missing for
    up to 248 after an error packet,   31 and 60 cycles after a ``MODE`` write and stale after an
    and after an ``NCO_NOMINAL``       ``NCO_NOMINAL`` write. The idle and settle tests now time the
    write                              line since its last edge at ``NCO_NOMINAL`` (``edge_distance``,
                                       29 bits), valid from reset and following a write at once.
2   USB packets with edge jitter       The hard sync took the first edge alone, up to 1.08 samples
    inside the limit lost              off, and the first correction landed three words later. The
                                       hard sync and each word's error are now taken at the mean of
                                       the word's first and last edges, and the word after the sync
                                       word corrects the next at once by half its error.
3   the data packet after a failed     The bank came back to the last class only once no frame was
    token compared with that token's   in flight, about T+35. A frame that is not a good token now
    patterns                           starts the reload as soon as its end is in the frame-end
                                       delay (``failed_pending``).
4   a CAN frame cut by a ``MODE``      ``own_lookup`` was cleared only at a ``frame_end``, which a
    write changes the class of later   cut frame never reaches. A ``MODE`` change now clears it,
    USB packets                        from the decoder's own mode register.
5   identifier 0 with the last         ``end_id`` took the token branch on a PID that the EOP
    identifier's class                 completed; it now needs ``pid_received``, so the packet reports
                                       the last identifier with its class.
6   the CAN loop's integral term runs  Nothing bounded ``step``. It is now held within 1/32 of
    away, and later frames are lost    ``NCO_NOMINAL`` (``NCO_DATA`` in a data phase), and the
                                       framer's stuff count restarts at the start of frame.
7   a dominant seventh EOF bit makes   The framer checked every EOF bit. The seventh is no longer
    a good frame a form error          checked (ISO 11898-1: an overload condition for a receiver).
8   a sample reset can violate the     The lane's reset register was cleared at once by the
    table macros' setup and hold       reset. It now samples ``rst_sample_n`` at each edge, so
                                       every lane flop enters reset just after a clock edge; a
                                       separate register cleared at once keeps ``in_ready`` low
                                       with the reset.
=== ================================== ============================================================

The model follows faults 1, 6 and 7 (1 needed no change, since it already
timed the line). It does not copy fault 2's mean-of-edges sync: its own loop
corrects at the edge's sample and already decodes every packet of the
jitter tests. The interface's Resets, CAN and CAN FD, and Digital PLL
sections state the new rules.

Cases
-----

The cases were written from the interface and the fault reports, apart from
the RTL's mends (``eco/eco3/03-cases.patch``). Each fault has a full case,
run with ``make bench-case BENCH_SOURCES=build/eco3/src BENCH_CASE=...``,
and a short section in the sign-off runs ``usb_sync`` (faults 1, 2, 4) or
``errors`` (3, 5, 6, 7). Bench on release 1.3's RTL is the same bench and
cases with ``BENCH_RTL=build/eco2/src/rtl``. The bench stops counting at 25
errors.

======================== ========================= ===========================
case                     release 1.3's RTL         release 1.4
======================== ========================= ===========================
``usb_mode_write``       FAIL, 25 errors           PASS, 405 of 405 records
``usb_jitter_sync``      FAIL, 25 errors           PASS, 128 of 128
``usb_bank_after_error`` FAIL, 25 errors           PASS, 576 of 576
``usb_class_after_can``  FAIL, 16 errors           PASS, 32 of 32
``usb_short_packet``     FAIL, 25 errors           PASS, 276 of 276 (138
                                                   alternatives not taken)
``can_runaway``          FAIL, 25 errors           PASS, 83 records (48
                                                   alternatives not taken)
``can_eof7``             FAIL, 25 errors           PASS, 28 of 28
``usb_sync``             FAIL, 25 errors           PASS, 460 of 460
``errors``               FAIL, 25 errors           PASS, 105 records (9
                                                   alternatives not taken)
======================== ========================= ===========================

The other ten sign-off runs and ``canfd_long``, ``can_intermission``,
``can_overload`` and ``can_error_frame`` pass on release 1.4. A packet of
fault 5 may give either pair, and a frame of fault 6 that the lane cannot
follow may end in a stuff, CRC or form error within its window, so those
entries are alternatives (bit 77 of an entry). ``can_runaway``'s window for
the damaged frame is therefore looser than the interface's rule, which asks
for a stuff error; which outcome release 1.4 gave there was not tallied.

A harness of the loop, not kept, ran the reported cases of faults 1, 2 and
6 on release 1.4's RTL, all 15 of them passing; its damaged FD frames of
fault 6 (d) end with a stuff error inside the sender's data phase. For fault
2 the harness's sweep became a probe (``make probe-usb-jitter-limit``):
3,000 STALL, IN and DATA packets of 12- to 32-bit SYNC at random word phases
at each rate:

=========================================== =============== ===============
edges                                       release 1.3     release 1.4
=========================================== =============== ===============
inside ±0.58 sample, -500 / +500 ppm        3 / 19 lost     0 / 0
every edge at exactly ±0.58 sample,         544 / 617 lost  33 / 26 lost
-500 / +500 ppm
=========================================== =============== ===============

The last row is still a miss of the interface's Edge jitter rule (Boucle-SDT
design review, finding 49). The probes (``make probe-can-intermission``,
``probe-can-quiet`` and ``probe-can-intermission-open`` with
``PROBE_SRC=build/eco3/src``) pass but for three cases: ``usb_unchanged``
differs from release 1.1's RTL by one sample in the last-bit position of 10
of 45 packets, with the same outcomes and identifiers, as the loop's mend
moves the picks; and ``intermission_open`` keeps finding 44 and shows
finding 48.

The sample reset
----------------

Fault 8 cannot be shown in simulation, since the macros' model ignores its
notifier. ``checks/reset_path.tcl`` (``make reset-path-lane``) times the
clear arcs from the lane's reset register to the macros' ``A_MEN``,
``A_WEN``, ``A_REN`` and ``A_ADDR`` pins, and fails on a path from the
``rst_sample_n`` port through a clear arc. On release 1.3's lane it finds
that path (``make checks-bad-reset-path``); on release 1.4's there is none,
and every path starts at a ``clk_sample`` edge. The worst setup path at the
slow corner, in the release run's lane (excerpt of
``build/checks-eco3/lane/reset_path/reset_path.rpt``, times in ns)::

    u_reset.reset_stage$_DFF_P_/CLK   (sg13g2_sdfrbpq_1)   1.625   D from rst_sample_n, RESET_B tied high
    u_reset.reset_stage$_DFF_P_/Q                          1.993
    _15993_/X (sg13g2_or2_1)                               2.224   lane_rst_n = reset_stage | test_mode
    rebuffer3227 ... rebuffer3482 (reset tree, 8 buffers)  4.209
    u_pattern_bank.macro_enable$_DFF_PP0_/Q (RESET_B->Q)   4.651
    u_pattern_bank.u_sram.u_macro/A_MEN                    4.651   required 8.230, slack +3.579

The worst hold path at the fast corner runs from the same register to
``u_qualifier.macro_address[3]`` and ``A_ADDR[3]`` of the 256x32 macro:
arrival 1.571 ns against a required 0.523 ns (the macro's hold time of
0.253 ns on its clock), slack +1.048 ns. 20 flops drive the 22 control pins
of the two macros.

Layout
------

The functional ECO went first (``make eco3-functional-attempt``). The
changed-register script found 229 changed registers, 101 removed and 44
added, after two extensions: a register whose cell type changes keeps its
released name (``reset_stage`` loses its asynchronous clear), and an
endpoint that reads a removed register counts as changed. Four registers
that the random values do not reach (faults 5 and 7) are named with
``--force``. The stage then copied 4,870 cells into release 1.3's routed
lane and removed 2,184, but the loop's region had no free sites::

    eco: 4870 cells added, 2184 dead cells removed
    [WARNING DPL-9537] On the routed layout 2728 cell(s) moved over 12 rows, eco3_1578 by 200.6 um
        final |     902 |    3358 |      748 |      0 |   134 |    +0.5% |   -3.695 |     -229.7 |    127 | u_decode.u_dpll.phase\[23\]$_DFF_PP0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

A loop whose cells lie up to 200 um from their neighbours, with the
released cells locked, cannot close 8.62 ns, so the stage was stopped there
and the lane was run again. ``eco/eco3.mk`` runs the flow's stages on
release 1.4's synthesis in release 1.3's floorplan, with release 1.3's pins
placed from its DEF (``flow/lane/released_pins.py``; a first run with the
flow's own pin placement moved 163 pins and failed ``frozen``), then places
spare groups as release 1.2 did (a group near the north edge had no place
for a tie within 50 um, and the planner now moves such a group toward the
core), and finishes as the flow does. The flow's clock rule stage now also
reroutes a trunk whose way into a pin runs more than 5 um off Metal4 and
Metal5 (two gated-clock roots of the first run, which the manufacturability
check failed). Release 1.0 to 1.3 rebuild to the same DEFs with these
script changes.

The top keeps release 1.3's database, DEF and netlist byte for byte
(``make unchanged-top``) and takes the new lane's GDS, LEF and Liberty
views. Lane and trigger latency stay 18 and 28 cycles, and the bench
measures 1.0 word a lane a cycle.

Figures
-------

Sign-off figures of the runs of record in the release run of ``5e80af9``,
against release 1.3's release run (``502c27b``):

=================== ============== ============== ==========================
figure              release 1.3    release 1.4    from
=================== ============== ============== ==========================
lane setup slack    +1.801 ns      +1.291 ns      ``sdt_lane_eco3``
lane hold slack     +0.087 ns      +0.085 ns      ``sdt_lane_eco3``
top setup slack     +1.559 ns      +1.559 ns      ``sdt_top_eco3``
top hold slack      +0.073 ns      +0.073 ns      ``sdt_top_eco3``
flat timing         +1.574 /       +1.193 /       ``make checks-eco3``
                    +0.067 ns      +0.047 ns
lane cells          17,198         19,179         synthesis, buffers and
                                                  ties included
lane registers      3,635          3,578          ``design``
lane cell area      410,940 um2    428,061 um2    ``placement``
lane wire length    1.280 m        1.376 m        ``routing``
lane utilization at 52.8%          54.2%          the floorplan's report
the floorplan
drop, lane / top    0.107% /       0.099% /       ``ir``
                    0.311%         0.311%
power, lane / top   21.10 /        21.28 /        ``power``, typical corner
                    113.35 mW      114.05 mW
coverage, lane      99.2 / 98.6%   99.2 / 98.7%   ``coverage``
coverage, top       98.9 / 98.1%   98.9 / 98.2%   ``coverage``
mutants, lane       29 and 20      28 and 20      ``mutants`` (2 more proved
                                                  equal)
mutants, top        28 and 17      28 and 18      ``mutants``
lane, trigger       18, 28 cycles, 18, 28 cycles, bench
latency, throughput 1.0            1.0
=================== ============== ============== ==========================

The lane's worst setup path now runs from ``switch_target`` into
``error_offset[23]`` in the loop, 0.51 ns shorter of slack than release
1.3's loop path, and the top's own paths are release 1.3's. The cell area
grew by 4 % with the loop's wider ``edge_distance`` and ``a_spread`` and its
clamp, so the lane starts at 54.2 % of its frozen outline instead of 52.8 %.
``frozen`` passes ports, pins, pin order and outline against release 1.3's
lane; it also counts 6,606 cells added, 4,413 removed and 25,803 nets
rerouted, which for a new layout are no goals. The lane's latest mutant
survivors, 7 and 8, are both proved equal by sign-off itself; 8 takes one
stage of the frame-end delay out of ``failed_pending``, which the other
stages cover. A first release run of ``25e1bf2`` passed both runs of record
and was stopped when the top's mutants showed a survivor that the cases did
not kill (the bank's ``load_busy`` inverted): the ACK after a cut CAN frame
brought the bank back by itself. The cases now send a DATA1 there instead,
whose hits fail on that mutant and on release 1.3.

Release run
-----------

``make release`` ran from a fresh clone of ``5e80af9`` with ``build/``
empty and 12 sign-off jobs, from 00:09 to 01:04 UTC (55 minutes), with a
CI rehearsal on the machine for its first 16 minutes, and ended with exit
status 0. The clone changed no committed file but ``runs/signoff.csv``,
whose new rows are committed after it. Releases 1.0 to 1.3 came out with
the same DEFs as a build of release 1.3's last commit (``8134843``), and
release 1.4's DEFs equal the working build's.

============ =============================== =============================== ========
level        run of record                   ``--release``                   hand-off
============ =============================== =============================== ========
``sdt_lane`` ``SIGNOFF PASS``, 30 checks     ``SIGNOFF PASS``, 31 checks     34 files
``sdt_top``  ``SIGNOFF PASS``, 30 checks     ``SIGNOFF PASS``, 31 checks     34 files
             (``frozen`` N/A: no table)
============ =============================== =============================== ========

The own checks all pass: scan flush and reset from x at both levels, flat
timing (+1.193 ns setup in ``u_lane1``'s loop, +0.047 ns hold at the top's
``timebase_position[1]`` output), manufacturability (0 exceptions at both
levels), electromigration, outline, clock figures, latency, the opened
abstracts, the spare check (46 complete groups of 974 cells in the lane,
farthest register 147.1 um, clock nets as before the spares), the
unchanged top and the reset path. The hand-off has no mask list, which
belongs to a metal-only change. The strict antenna check (``make
antenna-strict-eco3``, 15 minutes) found no marker at either level on the
working build, whose DEFs are the release run's. A CI rehearsal of
``5e80af9`` on a clean clone with an empty ``HOME`` and ``CI_JOBS=4``
passed 24 of 24 steps in 15.6 minutes, beside the release run.

What is open
------------

- Finding 49: USB packets with every edge at exactly ±0.58 sample are still
  lost, 1 % of them.
- Finding 48: the model takes a CAN correction at the edge's sample and the
  lane three words later; the last pick of a frame with an edge in its
  seventh EOF bit differs by 37 samples.
- Finding 44 stays open.
- The model does not copy fault 2's sync and correction, and
  ``usb_unchanged`` no longer holds for release 1.4.
- The lane needs ``clk_sample`` running while ``rst_sample_n`` is low
  (Boucle-SDT interface, Resets).
- The 6.2-bit bound on a damaged FD frame's end is derived, not measured:
  the harness's damaged frames ended inside the data phase.
