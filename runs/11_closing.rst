Closing run after the review of the architecture changes
========================================================

The review of the changes after the first full pass (design review, findings
29 to 31) and a second look at the layout asked for RTL fixes, better tests
for the mutant survivors and four layout changes. This record covers the
runs that decided them and the closing run: ``make signoff`` from a fresh
clone of commit ``a990fba`` with ``build/`` empty, recorded with
``--record`` (``runs/signoff.csv``).

RTL and bench
-------------

Each fix had its directed test first, run on the frozen RTL (Boucle-SDT
design plan, RTL freeze, lists them):

============================== ===================================== =====================================
finding                        frozen RTL                            after
============================== ===================================== =====================================
29, HREADYOUT in reset         every run fails the in-reset rule;    ``reset_fabric`` from cycle 14,400
                               the first-phase write reads back 0    passes; HREADYOUT high in reset
30, reset in an open phase     passes apart from finding 29's rule   passes; ``rst_fabric_n`` settled as
                                                                     the bus's HRESETn
31, USB events every 3 cycles  ``contention`` fails, 23 errors       passes; every lane's records at
                               (too-early packets decoded)           least 4 cycles apart, all at T+28
jitter with ``LOOP`` at reset  ``usb_sync``'s jitter section: no     passes with ``LOOP`` = 0 (0xA2 for
                               long packet and no FD frame decoded   USB, 0xF1 for CAN)
============================== ===================================== =====================================

The first version of the USB fix counted the 8 quiet bits in the framer and
lost 9 of the 20 packets that start at the earliest time allowed: the loop
drops the picks ahead of a hard sync in its word, so the framer saw only 7.
A hard sync now carries whether the line was quiet for 15.5 bit times
before it, which the framer takes as the end of its settling.

The bench grew to 14 runs, two more than sign-off takes, so the AHB reset
tests were appended to ``reset_fabric`` and the jitter section to
``usb_sync``. Simulation of the 12 runs takes about 20 s.

Mutants
-------

========= ================================================ ==================================
level     survivor                                         now
========= ================================================ ==================================
top       0, USB stuff-bit keep                            caught, ``seq_window`` (USB at 7
                                                           samples a bit)
top       9, CAN rate flag at the CRC delimiter            caught, ``canfd_rates``
top       16, bit 0 of a CAN end position                  caught, ``canfd_rates``, position
                                                           checked with tolerance 0
top       27, lane reset bypass in test mode               proved equal in functional mode
                                                           (``make prove-top-mutants``)
top       3, window guard's sign bit                       survives: needs 2\ :sup:`24` idle
                                                           cycles (``make unit-sequencer``
                                                           catches it)
lane      ``laneN_valid`` gaps, past-end comparator        caught, ``usb_sync``,
          gates, ``table_done``                            ``canfd_rates``, ``short_fields``,
                                                           ``seq_window``
lane      row-9 clock gate under test mode                 proved equal (``make
                                                           prove-lane-mutants``)
========= ================================================ ==================================

Layout
------

**Outline.** The floorplans now take the outline frozen with the RTL from
each level's settings. On the new lane netlist the derived outline had grown
to 980,050 um\ :sup:`2`, over the lane's die-area goal of 965,400; with the
settings it is 965,306 um\ :sup:`2` at 52.8% utilization.

**Clock trunks.** The first route of the new lane netlist moved one clock
trunk (``clknet_2_0__f__00149_``) 544 um onto Metal2 and Metal3. The
router's own antenna cure had done it (``ANT-9404 1 nets are routed again on
other layers``), and holding the trunks ``dont_touch`` did not stop it. The
first detailed route now skips the cure and leaves antennas to the diode
round after it, which left two Metal3 jumpers of 5.8 um. The ECO stage
cleared one of them, but ``clknet_0__00160_`` jumped again at each reroute,
because the Metal5 windows of its band were taken by other trunks. Two
attempts failed: blockages that grew by 10 um a round left 7,220 markers,
and new seeds gave the same route. What worked was blocking Metal2 and
Metal3 over all the places where the trunk had jumped, rerouting the signal
nets beside it behind it, and one more pass over the whole database to mend
what the blockages pushed aside (3 rounds, 0 markers, 0 jumpers). With the
frozen outline the closing run's lane routed with no jumper at all.

**North port buffers.** Each ``laneN_*`` net ran from its north port down a
channel to a buffer in the strip and back up. Leaving the ports unbuffered
failed sign-off's electrical check (``port_buffers: 83 ports meet logic
with no buffer or pad between``), so a row above the partitions now holds
the port buffers, with its own TopMetal2 straps.

====================================== ========================== ==========================
``laneN_*`` nets                       before                     after
====================================== ========================== ==========================
wire, port to partition pin            241,063 um (max 4,048)     2,426 um (max 41)
nets in the three channels             36, 36, 37                 0, 0, 3 (97 um)
worst channel use, Metal4              26 of 83 tracks            0
flat timing, ``in_data`` setup slow    +1.129 ns                  +3.262 ns
flat timing, ``in_ready`` hold fast    +0.665 ns                  +0.134 ns
====================================== ========================== ==========================

**Drop at the top.** The top's supply pins are now the two 10 um ends of each
TopMetal2 strap, so sign-off's drop analysis includes the straps' own drop.
On the layout before the closing run it rose from VDD 0.100% to 0.310%
(limit 1.5%), and electromigration now solves TopMetal2 (worst ratio 0.054).

The figures before and after in this section come from scratch runs on the
layout before the closing run, which has the same outline and port rows.

The closing run
---------------

``make signoff`` ran from a fresh clone of ``a990fba`` with ``build/``
empty, with 12 sign-off jobs, in 64 minutes: the build of both levels, the
lane's whole sign-off (15 minutes), the top's (45 minutes, of which DRC took
most) and the own checks. Both verdicts::

    SIGNOFF PASS sdt_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sdt_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The clone had no lock beside it, so ``lock`` was not applicable there; the
same files pass it in the working copy (``signoff run ... --only lock``, 2
of 2 at each level). ``record`` wrote the figures to ``runs/signoff.csv``.

===================================== ========================= =========================
item                                  ``sdt_lane``              ``sdt_top``
===================================== ========================= =========================
setup, slow corner, 5% OCV            +1.835 ns                 +1.572 ns
hold, slow and fast corners           +0.087 ns                 +0.073 ns
port skew at the boundary registers   0.053 ns (bar 0.5)        0.125 ns (bar 0.5)
clock slew at the registers           53.5 ps (limit 150)       57.6 ps (limit 150)
power, typical corner, workload       21.1 mW                   113.4 mW (lanes from
                                                                their own runs)
static drop (limit 1.5% a level)      0.106% (1.27 mV)          0.313% (3.76 mV), fed at
                                                                the strap ends
DRC, LVS                              0 markers, clean          0 markers, clean (lanes
                                                                from their own run)
coverage, lines and branches          99.0%, 98.4%              98.7%, 98.0%
mutants, all and control              29 of 30, 19 of 20        27 of 30, 16 of 20
cells, buffers and ties aside         16,479                    13,925
die area (goal)                       965,306 um2 (965,400)     5,446,584 um2 (5,446,600)
trigger and lane latency              18 cycles                 28 cycles (limit 32)
throughput                            1.0 word per lane per cycle
===================================== ========================= =========================

The mutants that survive: at the top, 1 (``busy_pattern`` never reset,
read only while a table is busy), 3 (the window guard's sign bit, which
needs 2\ :sup:`24` idle cycles), 27 (the lane reset bypass, proved equal in
functional mode) and control mutant 95; in the lane, 7 (proved equal) and
control mutant 110. Mutants 95 and 110 are in the new USB settling logic
(``untouched`` in the framer) and need a case in which a transition follows
the error inside the settling time and a hard sync comes before 15.5 quiet
bit times; no such case was written.

Own checks on the closing run, all passing:

===================================== ===========================================
check                                 result
===================================== ===========================================
scan flush                            every chain, 3,635 lane and 18,693 top scan
                                      flops, none off a chain
reset from x                          no control output unknown after reset
flat timing, hierarchy                setup +1.577 ns, hold +0.067 ns (fast);
                                      into the lanes +2.094/+0.122 ns
manufacturability                     0 exceptions at both levels
electromigration                      no violation at either level
outline                               both levels equal to their settings;
                                      utilization 52.8% lane, 54.1% strip at the
                                      floorplan
clock figures                         below
latency                               lane 18, trigger 28 cycles
===================================== ===========================================

======= ============ ========== ================== ======== ================
level   clock        corner     insertion, mean    skew     SRAM lead
======= ============ ========== ================== ======== ================
lane    clk_sample   slow       1.445 ns           0.110    0.979 to 0.988
lane    clk_sample   fast       0.587 ns           0.059    0.389 to 0.398
top     clk_sample   slow       2.442 ns           0.224    1.220 to 1.221
top     clk_sample   fast       0.973 ns           0.082    0.459 to 0.460
top     clk_fabric   slow       0.669 ns           0.006    none
top     clk_fabric   fast       0.284 ns           0.002    none
======= ============ ========== ================== ======== ================

Port skew at the port registers is at most 0.124 ns (top ``clk_sample``,
slow). The top's tree reaches the partitions' clock pins at 1.057 to 1.088
ns (slow) and 0.429 to 0.439 ns (fast).

After it, ``make handoff`` in the same clone built both levels' hand-off
(32 files a level, 7.5 minutes), and ``make handoff-sdc-check`` timed both
levels with the hand-off SDC on sign-off's SPEF: every mode and corner
equal to sign-off's worst slack (top func slow +1.5720 ns setup, fast
+0.0729 ns hold; lane +1.8349 and +0.0869 ns)::

    sdt_top   func   fast_1p32V_m40C     2.2714   2.2714   2.2714     0.0729   0.0729   0.0729  same        ok
    PASS

Not run or not checked: DRC density (sign-off notes that density was not
checked), the typical corner of flat timing, and ``signoff run
--release``. CI on ``13f5117`` (a clean clone, empty HOME)
passed 14 of 14 steps in 15 minutes.
