Release 1.2: spare cells for metal-only fixes
=============================================

Release 1.2 adds groups of spare gates and flip-flops to both levels of
release 1.1, so that a later logic fix can change the metal layers alone.
The plan (group, distance, count, ties, names) is the Boucle-SDT design
plan, Spare cells. This record gives the stage, its sign-off
configurations, the own checks and the release run.

Stage
-----

``make spares`` runs, for each level, on release 1.1's routed database (the
lane after functional ECO 1, ``build/eco1/lane``, and the top as released,
``build/eco1/top``, which is release 1.0's):

1. ``flow/spares/plan.py`` reads the released DEF, puts every register on
   its nearest point of the 110 um lattice, and places each group's cells,
   widest first, in the free gaps nearest the group's point: no released
   cell or its padding there, no placement blockage, no clock wire of
   Metal1 or Metal2 within 1 um, and no other Metal1 wire if such a gap lies
   within 40 um (25 um for a tie). A register left beyond 150 um of every
   cell of some group gets a group of its own. It writes the cells, their
   places and their ties as ``plan.tcl``.
2. ``flow/spares/spares.tcl`` takes out the fill, builds the cells at their
   planned places, ties every input, connects the supplies, legalizes with
   every released cell locked, and stops if a released cell moved, changed
   size or was removed, or if the legalizer moved a spare from its planned
   place. It routes the tie nets incrementally, repairs antennas, and stops
   if any clock net's wire differs from the released one.
3. The flow's own stages follow: the routing ECO that clears markers
   (``flow/eco.tcl``), fill (``flow/finish.tcl``), the GDS merge, parasitics
   and the views. The top reads the new lane's LEF and Liberty views and
   merges its GDS.

=================================== ================ ================
figure                              lane             top
=================================== ================ ================
registers                           3,635            4,153
groups (on the lattice, own)        47 (44, 3)       73 (67, 6)
spare cells, ties among them        995, 290         1,541, 446
cells over released Metal1 wires    89               85
widest group                        122.8 um         163.6 um
farthest tie load                   34.9 um          32.4 um
released signal nets routed again   102              142
clock nets, wires changed           0 of 664         0 of 684
markers and antennas after the ECO  0, 0             0, 0
=================================== ================ ================

A group spreads where the gaps are narrow: a spare flip-flop needs 37 free
sites in a row, and in the dense parts of both levels the nearest such gap
lies up to 90 um (lane) or 113 um (top) from a register. The 150 um bound
holds for every register all the same, through other groups.

The pictures ``doc/images/sdt_lane_spares.svg`` and
``doc/images/sdt_top_spares.svg`` (``make spares-pictures``) show each
level's registers in grey and its spare gates, flip-flops and ties in red,
purple and blue, with each group's number.

Sign-off configuration
----------------------

``signoff/sdt_lane_spares.toml`` and ``signoff/sdt_top_spares.toml`` take
the locked limits of their level and the release 1.1 design and synthesis,
so that ``equiv`` compares the final netlist with release 1.1's synthesis.
Their ``[frozen]`` tables start from release 1.1's routed DEF and keep
ports, clock tree, placement, pins, pin order and outline. The goals bound
the cells added by the plan's count (995 and 1,541, the counts that
``plan.py`` prints for the released DEF, ties included) and the cells
removed, resized and moved by 0.

Two findings shaped the ``except`` list, which was to hold
the fill cells alone:

- The check counts every added flip-flop as a change of the clock tree
  (``clock_tree: 94 changes: spare_0_dff_0 (added), ...`` in the lane),
  though a spare flip-flop's clock pin is tied low and no clock reaches it.
  The spare flip-flops are therefore listed (``spare_*_dff_*``), with the
  reason. Sign-off's own ``clocks``, ``constrained`` and ``crossings``
  checks pass with them, and the spare check shows every clock net's pins
  and wires as released.
- Fill cells are no change to the check: a first run that listed
  ``FILLER_*`` failed with ``1 frozen.except names that match no change:
  FILLER_*``. They are not listed.

Own checks
----------

The own checks of release 1.1 run on both 1.2 levels (``make
checks-spares``), with three additions:

- ``checks/spares.py`` (``make spares-check``) holds each level to the
  plan: every group complete, every register within 150 um of every cell of
  one complete group, every spare input on a tie of its own group with at
  most 8 loads within 50 um, no spare output connected, and every clock
  net's pins and wires as in release 1.1's DEF. It also writes the spare
  list of the hand-off and the spares' leakage. ``make checks-bad-spares``
  runs it on the lane with the group taken out that alone serves the most
  registers, and on a released DEF with one clock wire moved by a site; it
  fails on both.
- ``checks/release_compare.py`` (``make release-compare``) holds the clock
  figures of both levels to release 1.1's within 1 ps (the reports' last
  digit), the scan chains to the same lengths, clocks and last flops, and
  the flat timing's worst setup and hold of each mode and corner to within
  2% of the period (0.172 ns). ``make checks-bad-compare`` fails on a chain
  one flop short and on 0.2 ns less flat setup.
- The scan check counts a scan flip-flop whose clock is tied as a spare on
  no chain, and fails if a spare is on a chain or has its scan enable
  untied; flat timing takes a register clock pin tied to a constant as a
  spare and faults any other unclocked pin.

Working build
-------------

Before the release run, the stage ran on the working build of ``550e7a4``
with 4 layout threads (the release run uses 8), and sign-off ran on it:

- ``sdt_lane_spares``: ``SIGNOFF PASS``, 30 checks, with ``--record``;
  setup +1.801 ns, hold +0.087 ns, 995 cells added, 0 removed, resized or
  moved, 399 nets rerouted by the check's count (the tie nets among them),
  power 21.103 mW;
  leakage 5.37 uW, drop 0.107%, sign-off's utilisation 68.85% (cell area
  410,940 um\ :sup:`2`, against 397,323 um\ :sup:`2` and 67.16% in release
  1.1);
- ``sdt_top_spares``: the whole run passed every check that ended before
  the machine was shut down (setup +1.559 ns, hold +0.073 ns, and
  ``frozen``, ``equiv``, ``rtl``, ``clocks``, ``constrained``, ``power``
  and ``macros``); ``drc``, ``lvs``, ``ir``, ``gatesim``, ``mutants`` and
  ``levels`` had not ended, and its rows were not kept;
- the own checks of release 1.2 on that build: scan flush and reset from x
  pass at both levels, the clock figures are release 1.1's within 1 ps,
  flat timing is +1.574/+0.067 ns against release 1.1's +1.577/+0.067 ns,
  the manufacturability check finds 0 exceptions at both levels, and
  ``make release-compare`` passes.

The working build was lost with the machine, so the figures of record are
those of the release runs below.

Release runs
------------

We ran ``make release`` from a fresh clone of commit ``559b33c`` with
``build/`` empty and 8 sign-off jobs, with release 1.1's release run on the
machine at the same time. It built release 1.0, ECO 1 and the spares, and
signed off both 1.2 levels in the run of record and with ``--release``;
the own checks and the comparison with release 1.1 passed. ``make
handoff`` then stopped: the descriptions of the two spare reports held
commas, which split the arguments of the make call that copies them, so
that it asked for a stamp of a file named ``cell``. Commit ``a18a519``
takes the commas out; ``make handoff`` and ``make spares-pictures`` on that
clone's layouts then built 33 files a level and both pictures.

Release 1.2 is commit ``a18a519``. We ran ``make release`` from a fresh
clone of it with ``build/`` empty and 12 sign-off jobs, alone on the
machine: 56 minutes, and exit status 0. The clone's only changed file was
``runs/signoff.csv``, whose 31 new rows are committed after it. Release
1.0's and 1.1's synthesized netlists and routed DEF came out with the same
checksums in all three release runs (release 1.1's and both of 1.2's), and
the spare levels' DEF, netlists, SPEF and pictures with the same checksums
in both release runs of 1.2. DRC took 6 and 25 minutes in the runs of
record (with the kit's extra rules) and 6 and 7 minutes in the runs with
``--release``.

============ =================================== =================================== ========
level        run of record                       ``--release``                       hand-off
============ =================================== =================================== ========
``sdt_lane`` ``SIGNOFF PASS``, 30 checks         ``SIGNOFF PASS``, 31 checks         33 files
``sdt_top``  ``SIGNOFF PASS``, 31 checks         ``SIGNOFF PASS``, 32 checks         33 files
============ =================================== =================================== ========

Verdicts of the runs with ``--release``, with the notes of ``frozen``::

    PASS  frozen       7 of 7 items passed, 72 s
            note: clock_tree: frozen.except allows 94 changes
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS sdt_lane_spares: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 103 s
            note: clock_tree: frozen.except allows 146 changes
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS sdt_top_spares: 32 passed; not applicable: rebuilt, faults

The frozen items are ports, clock tree, placement, pins, pin order and
outline, each with 0 changes, and ``listed`` (no ``except`` entry that
matches nothing). The goals hold 995 and 1,541 cells added (at most the
plan's counts) and 0 removed, resized and moved.

Releases 1.0 and 1.1 still sign off from their targets on the same
checkout: on that clone's layouts, ``make signoff-1.0`` and ``make
signoff-1.1`` ran side by side with 7 sign-off jobs each (39 minutes) and
gave ``SIGNOFF PASS`` at all four levels (``sdt_lane`` 30 checks,
``sdt_top`` 31, ``sdt_lane_eco1`` 31, ``sdt_top_eco1`` 31, each with its
recorded figures compared), and their own checks passed (``make checks``,
``make checks-eco1``); both targets ended with exit status 0.

Figures
-------

From the release run of ``a18a519``, against release 1.1's release run
(``9e2a74e``, Functional ECO 1) in brackets. Flat timing is of the whole
hierarchy, so its row gives setup in the first column and hold in the
second:

================================ ====================== ======================
figure                           ``sdt_lane``           ``sdt_top``
================================ ====================== ======================
setup, slow corner               +1.801 ns (+1.805)     +1.559 ns (+1.572)
hold, worst corner (fast)        +0.087 ns (+0.087)     +0.073 ns (+0.073)
flat timing, setup and hold      +1.574 ns (+1.577)     +0.067 ns (+0.067)
static drop                      0.107% (0.106%)        0.311% (0.313%)
power, typical corner            21.103 mW (21.101)     113.348 mW (113.339)
leakage, typical corner          5.367 uW (5.216)       5.715 uW (5.480)
spare leakage (spare check)      0.158 uW               0.245 uW
placed cells                     22,063 (21,068)        20,827 (19,286)
cell area                        410,940 um2 (397,323)  418,999 um2 (397,882)
sign-off's utilisation           68.85% (67.16%)        86.98% (86.58%)
placed density, placeable rows   51.6% (49.9%)          47.6% (45.2%)
utilization at the floorplan     52.8% (52.8%)          54.1% (54.1%)
wire length                      1.280 m (1.273)        2.102 m (2.092)
cells added, removed             995, 0                 1,541, 0
cells resized, moved             0, 0                   0, 0
nets rerouted (sign-off)         399                    603
coverage, lines and branches     99.2%, 98.6%           98.9%, 98.1%
mutants, all and control         29 of 30, 20 of 20     27 of 30, 17 of 20
================================ ====================== ======================

The worst setup paths are release 1.1's (``u_dpll.switch_step[2]`` to
``switch_triple[24]`` in the lane, ``timebase_arm`` to
``u_trigger.arm_registered`` at the top), and their slack moves by 4 ps
and 13 ps; no cell on them changed, so the change is in their wires'
parasitics. The power moves by 2 and 9 uW, of which the spares' leakage
is 0.16 and 0.25 uW. Coverage and mutants are those of release
1.1, whose RTL and bench the release keeps. The placed density is the
outline check's (cells without fill over the rows' area less the hard
placement blockages), and sign-off's utilisation counts the SRAMs, and at
the top the partitions, over the core.

The spare check passed at both levels (``build/checks-spares/*/spares.rpt``)::

    groups 47, complete 47; spare cells 995
    registers 3635, within 150 um of every cell of a complete group: 3635; farthest register from its nearest group 147.9 um
    groups that alone serve some register: 43 (group 18 alone serves 91)
    spare inputs 1692, each on a tie of its group, at most 8 a tie, farthest 34.9 um; spare outputs connected: 0
    clock nets: 662, 0 differ from the released DEF
    spare leakage at the typical corner 0.158 uW, and no switching: 0.00075% of the level's 21.10 mW
    PASS  spares: 0 misses
    groups 73, complete 73; spare cells 1541
    registers 4153, within 150 um of every cell of a complete group: 4153; farthest register from its nearest group 149.3 um
    groups that alone serve some register: 54 (group 18 alone serves 131)
    spare inputs 2628, each on a tie of its group, at most 8 a tie, farthest 32.4 um; spare outputs connected: 0
    clock nets: 682, 0 differ from the released DEF
    spare leakage at the typical corner 0.245 uW, and no switching: 0.00022% of the level's 113.35 mW
    PASS  spares: 0 misses

The spares' share of the level's power at the typical corner is their
leakage alone, since no input of theirs switches: 0.00075% of the lane's
21.10 mW and, for the top's own spares, 0.00022% of the top's 113.35 mW;
that is 3% and 4% of each level's leakage (5.367 and 5.715 uW).

The comparison with release 1.1 passed (``make release-compare``)::

    lane clock figures: 2 register rows and 4 clock pin rows, largest change 0.001 ns
    lane scan chains: 4 chains, 3635 flops on them
    top clock figures: 4 register rows and 12 clock pin rows, largest change 0.001 ns
    top scan chains: 21 chains, 18693 flops on them
    flat setup func fast_1p32V_m40C: +2.291 before, +2.287 now (-0.004)
    flat hold func fast_1p32V_m40C: +0.067 before, +0.067 now (+0.000)
    flat setup func slow_1p08V_125C: +1.577 before, +1.574 now (-0.003)
    flat hold func slow_1p08V_125C: +0.265 before, +0.265 now (+0.000)
    flat setup shift fast_1p32V_m40C: +8.140 before, +8.140 now (+0.000)
    flat hold shift fast_1p32V_m40C: +0.067 before, +0.067 now (+0.000)
    flat setup shift slow_1p08V_125C: +7.345 before, +7.346 now (+0.001)
    flat hold shift slow_1p08V_125C: +0.265 before, +0.265 now (+0.000)
    PASS  release comparison: 0 misses

The scan check counts 94 spare flip-flops in the lane and 522 in the flat
top (four lanes' and the top's 146), each with its clock and scan enable
tied and on no chain. The other own checks passed at both levels: scan
flush, reset from x, manufacturability (0 exceptions), electromigration,
outline, clock figures, latency and the opened abstracts.

Open and unchecked
------------------

- The ``[frozen]`` tables list the spare flip-flops under ``except`` (94 in
  the lane and 146 at the top, ``clock_tree: frozen.except allows 94
  changes``), where the fill cells alone were meant to stand. The check
  counts an added flip-flop as a change of the clock tree though its clock
  pin is tied low, and it sees no change in the fill cells, so that an
  entry for them fails (``frozen.except names that match no change``).
  The spare check compares every clock net's pins and wires with release
  1.1's and finds none changed.
- The stage reroutes released signal nets where a spare or a tie net takes
  their Metal1 track: 102 in the lane and 142 at the top. At the top that
  changes its own wires beyond its spares. The placer takes a gap with no
  Metal1 wire where one lies within 40 um of the group's place (25 um for a
  tie); a stricter rule would leave groups farther from the registers.
- A group spreads up to 122.8 um (lane) and 163.6 um (top) where the gaps
  are narrow; the distance rule holds all the same, by the spare check.
- The distance of 150 um rests on a wire estimate and one spare gate's
  delay at the slow corner, not on a timed fix; the first metal-only fix
  will show it.
- The strict antenna check (``make antenna-strict-spares``, outside
  ``make release``) ran on the GDS of the release run of ``559b33c``, whose
  DEF are byte for byte those of ``a18a519``: no marker at either level
  (31 rules judged), in 5 minutes for the lane and 11 for the top.
