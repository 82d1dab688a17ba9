Release 1.3: ECO 2, start of frame in the third bit of intermission
===================================================================

Release 1.2 never decodes a CAN start of frame in the third bit of
intermission: it needs 10 nominal bit times of recessive line, counted in
whole words with a lag of one, and the ACK delimiter, the seven EOF bits
and two bits of intermission give exactly 10. ISO 11898-1 has every node
take a dominant bit sampled there as a start of frame, and a node with a
pending frame and a fast oscillator starts there, so on a loaded bus
whole bursts were lost. ECO 2 lowers the threshold to 9 21/64 bit times
(Boucle-SDT interface, Start of frame and intermission) and is made on
release 1.2's routed lane as a change of the metal layers alone.

Cases first
-----------

The rule went into the interface before the fix, with the window of a start
of frame in the third bit derived from the oscillator tolerance, the edge
jitter and the sample point. The cases were then written from it, on
release 1.2's RTL and model (``eco/eco2/02-intermission-cases.patch``):

- ``can_intermission``: back-to-back classic and FD frames at 500 kb/s and
  1 Mb/s nominal, bursts of 16 and 20 on all four lanes, starts of frame at
  the earliest (9.40 bits after a 40 % late ACK delimiter edge) and latest
  point of the window, edges into recessive at the jitter limits;
- ``can_overload``: one and two overload flags starting in the first and in
  the second bit of intermission at the window's edges, each followed by a
  frame in the third bit after the overload delimiter;
- ``can_error_frame``: 16 error frames of every kind, each followed by a
  frame in the third bit.

Shorter sections of all three run inside the sign-off runs ``canfd_rates``
and ``errors``, since sign-off takes at most 12 runs a level; the cases at
length run with ``make bench-case BENCH_SOURCES=build/eco2/src``. Every
frame is checked against what was sent.

==================== ================================= ====================
run                  release 1.2's RTL                 release 1.3's RTL
==================== ================================= ====================
``canfd_rates``      FAIL, 27 of 46 records, 23 errors BENCH PASS
``errors``           FAIL, 66 of 75 records, 13 errors BENCH PASS
``can_intermission`` FAIL, 26 of 72 records            BENCH PASS, 72 of 72
``can_overload``     FAIL, 15 of 28 records            BENCH PASS, 28 of 28
``can_error_frame``  FAIL, 19 of 32 records            BENCH PASS, 32 of 32
==================== ================================= ====================

Release 1.2 loses exactly the frames at the earliest point. For example::

    BENCH ERROR [sample 66500, fabric 57322] record missing: expected lane=3 ... proto=1 outcome=0 id=0x4ba ... near T=60858 pos=6 within 466 samples
    BENCH ERROR [sample 143707, fabric 123875] lane0 FRAME_COUNT 7 good, 0 with error; expected 11 to 11 good, 0 to 0 with error

Copies of release 1.3's RTL with the threshold at 9 bits (``canfd_rates``
takes overload flags as frames, outcome 2) and at 9 1/2 bits (both runs
miss frames) fail too, so the sections hold both edges of the window.

The model sweep (``make sweep-canfd-eco2``, ``make sweep-canfd-1.2-im2``)
sends 24 FD frames of 64 bytes a draw, 20 draws a rate pair, with 2 bits of
intermission before every start of frame and every edge into recessive
moved within the jitter limits:

=============== ====== ===================== =====================
nominal / data  sent   lost, release 1.2     lost, release 1.3
=============== ====== ===================== =====================
500k / 2M       480    394                   0
500k / 5M       480    419                   0
500k / 8M       480    453                   0
1M / 2M         480    399                   0
1M / 5M         480    453                   0
1M / 8M         480    460                   0
=============== ====== ===================== =====================

Release 1.2's model stopped decoding for good after a lost frame in 52 of
its 120 draws.

The fix
-------

``eco/eco2/01-quiet-threshold.patch`` changes one constant in
``sdt_dpll.sv``, the register ``quiet_threshold`` that the count is
compared with, from ``{6'd10, 24'd0}`` to ``{6'd9, 24'h540000}``, and the
model's threshold with it. No rule that the spares could not build was
needed: the threshold is held by 30 flip-flops whose data inputs are tied,
and five of them change value (bits 18, 20, 22 and 24 to 1, bit 25 to 0).
An independent reading of the change against the interface gave findings
41 to 47 of the Boucle-SDT design review, with their probes
(``make probe-can-intermission``, which release 1.2 fails). Three of them
stay open (below).

The metal-only ECO
------------------

``make eco2`` runs on release 1.2's routed lane (``build/spares/lane``):

1. ``flow/eco/changed_registers.py`` compares release 1.2's routed netlist
   with the synthesis of the patched RTL: 5 changed pins, the data inputs
   of ``quiet_threshold[18, 20, 22, 24, 25]``, and the four scan outputs,
   which differ only because the chains are stitched after synthesis. The
   cone of each pin is a constant.
2. ``flow/eco/metal_plan.py`` gives each pin the open output of the nearest
   spare whose tied inputs make that constant, and cuts back the three
   released nets that lose pins (``eco1_net_72``, ``net110``, ``net369``)
   to the wires their other loads need. A branch that came down from
   Metal4 to its old pin goes whole, its vias and patches with it, and a
   via whose landing lost its wire gets a patch for the minimum area.
3. ``flow/eco/metal.tcl`` rewrites the three nets' wires, connects the
   spares in an incremental session, routes only the new nets on Metal1 to
   Metal3, and stops on any marker, antenna net, cell change or change
   outside the layer plan.

Released constant nets also carry the constants, but the router routes a
net anew when it takes a pin, and a trial that gave ``quiet_threshold[24]``
and ``[25]`` the neighbouring nets ``net369`` and ``net110`` moved their
Metal4 and Metal5 wires, so the plan takes the spares' open outputs
instead.

=========================== ============================ ===== ===========
spare (group)               drives                       value wire (um)
=========================== ============================ ===== ===========
``spare_9_inv_1`` (9)       ``quiet_threshold[18]``,     1     92.3
                            ``[20]``, ``[24]``                 (M2 70.3, M3 21.6)
``spare_15_nor2_1`` (15)    ``quiet_threshold[22]``      1     68.7
``spare_9_or2_0`` (9)       ``quiet_threshold[25]``      0     28.2
=========================== ============================ ===== ===========

Each used spare keeps its inputs on their tie, since the tie is what makes
the constant. No released cell is left without a load, so none is freed.
The router moved one released net, ``net1202``, beside the new wire of
``spare_9_inv_1`` on Metal2 and Metal3, and ``eco1_net_72`` near the
branch it lost. It also mended a loop in the released wire of ``net1952``,
far from the change, which the stage gave back. Seven nets changed in all:
the three new ones, the three cut back and ``net1202``.

**Layers.** New wire runs on Metal1 (ways into pins) to Metal3. The two
branches cut from ``net110`` and ``net369`` ran on Metal4, so Via3 and
Metal4 change too, by wire taken off and one patch at a via stack of
``net369``, with no wire added there. Metal5, TopMetal1 and TopMetal2 and
their vias keep every shape. The mask list (``make mask-list``) compares
both levels' GDS with release 1.2's:

=========== ================================================ =================
level       masks to make again                              base layers
=========== ================================================ =================
lane        Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 unchanged
top         the same, all in the four ``sdt_lane`` cells     unchanged
=========== ================================================ =================

::

    Metal1.drawing  8/0   metal      11     1.342  sdt_lane
    Via1.drawing    19/0  metal       9     0.325  sdt_lane
    Metal2.drawing  10/0  metal      54    31.374  sdt_lane
    Via2.drawing    29/0  metal      27     0.975  sdt_lane
    Metal3.drawing  30/0  metal      47    24.174  sdt_lane
    Via3.drawing    49/0  metal       4     0.144  sdt_lane
    Metal4.drawing  50/0  metal       8    10.036  sdt_lane
    mask list: 7 layers differ, base layers unchanged

The script (``checks/mask_list.py``) was seen to fail on a copy of the lane
with one Activ shape moved, and to list Metal2 alone on one with a Metal2
shape moved (``make checks-bad-masks``).

**Timing.** No timed path passes through a used spare, since every input of
each is tied: at both corners and for setup and hold, STA finds no path
through their outputs (``build/eco2/lane/reports/6_metal_eco.rpt``). The
spare plan's estimate of 0.35 ns for one spare gate therefore stays
unmeasured. The paths from the five changed
registers keep +5.806 ns of setup at the slow corner and +0.190 ns of hold
at the fast one, with the layout stage's own extraction.

The top
-------

The top keeps release 1.2's database, wires and parasitics; ``make
unchanged-top`` compares its DEF and netlist with release 1.2's byte for
byte and passes. It takes the new lane's GDS and views. The lane's outline,
pins and pin order are unchanged (``frozen``).

Sign-off configuration
----------------------

``signoff/sdt_lane_eco2.toml`` and ``signoff/sdt_top_eco2.toml`` include
the same locked limits files. The lane's ``[frozen]`` table starts from
release 1.2's routed DEF, keeps ports, base layers, placement, clock tree,
pins, pin order and outline, and names Via4, Metal5, TopVia1, TopMetal1,
TopVia2 and TopMetal2 as kept layers. It needs no ``except``: no cell is
added or removed. Its goals hold cells added, removed, resized and moved at
0, and nets rerouted at 10: the five pins each leave a released net and
join a new one, and nets that the router moves count in the same bound.
The top has no ``[frozen]`` table. Equivalence compares each level's final
netlist with the synthesis of the patched RTL.

Release run
-----------

Release 1.3 is the release run of commit ``502c27b``: ``make release`` from
a fresh clone with ``build/`` empty, 12 sign-off jobs, alone on the
machine, from 10:52 to 12:00 (68 minutes), exit 0. It built release 1.0,
ECO 1, the spares and ECO 2, and the DEFs of releases 1.0 to 1.2 came out
with the checksums of release 1.2's release run. The clone changed no
committed file but ``runs/signoff.csv``, whose rows are committed
(``5df8578``).

============ ============================ ============================ ========
level        run of record                ``--release``                hand-off
============ ============================ ============================ ========
``sdt_lane`` ``SIGNOFF PASS``, 30 checks  ``SIGNOFF PASS``, 31 checks  35 files
``sdt_top``  ``SIGNOFF PASS``, 30 checks  ``SIGNOFF PASS``, 31 checks  35 files
============ ============================ ============================ ========

The top's ``frozen`` is not applicable ("the configuration freezes
nothing"). The lane's frozen items all pass with 0 changes, and its goals
with 0 cells added, removed, resized and moved and 7 nets rerouted. Every
own check passed at both levels (``make checks-eco2``), and the hand-off
holds each level's mask list and the spare list with the used spares.

Figures
-------

From the release run of ``502c27b``, against release 1.2's release run
(``a18a519``):

=============================== ======================= =======================
figure                          lane 1.3 (1.2)          top 1.3 (1.2)
=============================== ======================= =======================
setup, slow corner              +1.801 ns (+1.801)      +1.559 ns (+1.559)
hold                            +0.087 ns (+0.087)      +0.073 ns (+0.073)
flat timing, setup and hold     +1.574 / +0.067 ns      of the whole hierarchy (1.2: the same)
drop                            0.107% (0.107%)         0.311% (0.311%)
power, typical corner           21.103 mW (21.103)      113.349 mW (113.348)
cells changed, nets rerouted    0 and 7                 none (database of 1.2)
markers, antenna nets           0, 0                    0, 0
mutants caught, all and control 29 of 30, 20 of 20      28 of 30, 17 of 20
coverage, lines and branches    99.2%, 98.6%            98.9%, 98.1%
=============================== ======================= =======================

The mutant and coverage figures are release 1.3's RTL and bench; release
1.2's were of release 1.1's (lane 29 and 20, top 27 and 17). The clock
figures and scan chains are release 1.2's and flat timing moved by 0 ps
(``make release-compare``)::

    lane clock figures: 2 register rows and 4 clock pin rows, largest change 0.000 ns
    top clock figures: 4 register rows and 12 clock pin rows, largest change 0.000 ns
    flat setup func slow_1p08V_125C: +1.574 before, +1.574 now (+0.000)
    flat hold func fast_1p32V_m40C: +0.067 before, +0.067 now (+0.000)
    PASS  release comparison: 0 misses

The spare check passed at both levels with the used spares named::

    used spare spare_9_inv_1 (sg13g2_inv_1): used:eco2_spare_9_inv_1:u_decode.u_dpll.quiet_threshold[18]$_DFF_PP0_/D,...
    freed cells: 0
    groups with every cell free: 45 of 47; registers beyond 150 um of such a group: 168
    clock nets: 662, 0 differ from the released DEF
    PASS  spares: 0 misses

The picture ``doc/images/sdt_lane_eco2.svg`` (``make eco2-pictures``) shows
the three nets that were cut back as released in grey and all changed wires
as routed now, by layer, with the changed registers and the used spares.

Releases 1.0 to 1.2 still sign off from their targets on the same clone,
after the release run: ``make signoff-1.2`` (12:15 to 13:09 UTC, 7 jobs),
``make signoff-1.0`` (12:23 to 13:12, 7 jobs; its first start collided with
``signoff-1.2`` on a content stamp and was started again) and ``make
signoff-1.1`` (12:34 to 13:24, 5 jobs), side by side. Each exited 0 with
its own checks passing:

=========== ================================ ================================
release     lane                             top
=========== ================================ ================================
1.0         ``SIGNOFF PASS``, 30 checks      ``SIGNOFF PASS``, 31 checks
1.1         ``SIGNOFF PASS``, 31 checks      ``SIGNOFF PASS``, 31 checks
1.2         ``SIGNOFF PASS``, 31 checks      ``SIGNOFF PASS``, 32 checks
=========== ================================ ================================

The strict antenna check (``make antenna-strict-eco2``) found no marker at
either level, on the working build of ``78317f9``, whose DEFs are those of
the release run (23 minutes).

Open and unchecked
------------------

- The layer plan reaches Metal4, which carries the lane's supply straps: the
  mask list has Via3 and Metal4, by wire taken off two tie nets, where the
  plan had hoped for Metal1 to Metal3 alone. Leaving the two branches in
  place was tried and the router marks a wire end that joins nothing; the
  check of that stage stops on it.
- Design review findings 43 (a fast node's overload flag seen as a dominant
  seventh EOF bit when the nominal sample point is at 218 or later), 44
  (the lane and the model count the quiet time differently across an
  ``NCO_NOMINAL`` write) and 45 (after a ``MODE`` write to USB the lane
  waits 128 bit times) stay open; ``make probe-can-intermission-open``
  fails on them.
- After error and overload flags the windows of the interface overlap at
  the largest tolerance, so a start of frame there can be missed, or an
  overload flag taken as one, for a node more than 1.1 % fast. The cases
  stay inside the window after a frame.
- The sign-off runs hold shortened sections (18 starts of frame, 14 flags
  and 10 error frames); the cases at length run outside sign-off.
- The used spares take constants and sit in no timed path, so the spare
  distance still rests on the estimate. Two groups are no longer complete,
  and 168 of the lane's 3,635 registers now lie farther than 150 um from a
  group whose every cell is free.
- The ISO 11898-1 tolerance formulas and the intermission rule are as
  remembered, not checked against the standard's text.
- Gaps of the interface seen while the cases were written, and left: the
  window is counted from the edge that starts the ACK delimiter, which an
  unacknowledged frame does not have; the margins are given at 1 Mb/s
  only; the window of a start of frame after the restart five words after
  an error is not stated in bits; and flags of several nodes longer than
  7 bits are named only for the tolerance, not for what the decoder does.
- Propagation delay between nodes is not in the window's derivation.
