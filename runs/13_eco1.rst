Functional ECO 1: CAN FD at the edge-jitter limits
===================================================

Release 1.0 loses CAN FD frames in long traffic at the edge jitter that the
interface (Edge jitter) requires, and its model stops decoding after the
first lost frame. ECO 1 fixes the lane's loop on the routed layout of
release 1.0. The RTL, model, bench and case changes are the patches of
``eco/eco1``, which make applies to a copy of the sources in
``build/eco1/src``, so that ``rtl/`` and the flow still build release 1.0's
netlist, DEF and SPEF as released. The sweep, bench and probe figures come
from the working build at ``187ac8f`` to ``3c56825`` (the RTL, model and
bench cases have not changed since), and the later-frames probe's from
``3275888``; the layout ECO's figures and the sign-off
figures from the release run of ``c88bafa``, whose ECO stage reworked the
first version's (see Layout ECO). Release 1.1 is commit ``9e2a74e``, whose
release run gave the same figures and signed off both levels (see Release
run of 1.1 again).

Causes
------

We found three faults in the model first and then saw each in the RTL.

- The loop corrected its phase and integral term on edges into recessive,
  which the transceivers delay by up to 40 % of a data bit. With the
  proportional shift of 1 that ``LOOP`` selects at reset, a late edge moved
  the phase by up to 20 % of a bit, and the integral term learned the bias.
  This alone lost frames at every rate pair.
- The integral term was carried across the rate switch. Learned at the data
  rate, it is 2 to 16 times too large in proportion at the nominal rate, and
  the last bits of the frame moved (up to 35 samples in the decoder bench).
- After an error in the data phase the model kept sampling the data phase at
  the nominal rate, its integral term drifted until the phase stopped
  advancing, and with its idle count taken from picked bits it never saw 11
  recessive bits again. The lane counts the idle time from the line, so it
  resumed, but its threshold of 10 bits plus the sample point was cut short
  when the edge after the ACK slot came late, and it then missed the frame
  after the shortest interframe space (1 Mb/s with 2 Mb/s data).

The fix follows ISO 11898-1: for CAN the loop corrects only at a word's
first transition into dominant, the integral term is cleared at the rate
switch in both directions, and a start of frame needs 10 nominal bit times
of recessive line counted from the last dominant sample. The model counts
that time from the line as the lane does, and judges a wrong stuff count at
its parity bit as the lane always did. In the RTL this is three lines of
``sdt_dpll.sv``.

Model sweep
-----------

``make sweep-canfd`` (release 1.0's model) and ``make sweep-canfd-eco1``
(1.1's), 20 draws of 24 FD frames of 64 bytes a rate pair at the full
jitter, seed 1. Frames lost, draws that lost a frame, and draws where
decoding did not resume after the first lost frame:

.. list-table::
   :header-rows: 1

   * - nominal / data rate
     - release 1.0
     - 1.0 with the integral cleared only
     - 1.0 with the loop on edges into dominant only
     - release 1.1
   * - 500k / 2M
     - 285, 20, 9
     - 55, 7, 3
     - 0
     - 0
   * - 500k / 5M
     - 157, 19, 4
     - 0
     - 0
     - 0
   * - 500k / 8M
     - 124, 17, 5
     - 0
     - 0
     - 0
   * - 1M / 2M
     - 41, 20, 0
     - 4, 3, 0
     - 0
     - 0
   * - 1M / 5M
     - 24, 2, 1
     - 0
     - 0
     - 0
   * - 1M / 8M
     - 11, 1, 1
     - 0
     - 0
     - 0

The two middle columns come from a scratch copy of the 1.0 model, not kept,
that changes one rule at a time and keeps its idle count from picked bits. A sweep of 100 draws with seed 7 lost no
frame on 1.1 either. No rate pair got worse.

Cases
-----

.. list-table::
   :header-rows: 1

   * - test
     - release 1.0 RTL
     - release 1.1
   * - ``usb_sync``'s new CAN FD section, 4 lanes at the limits, in sign-off
     - FAIL: 11 errors (4 frames lost or misreported, one last bit 558
       samples off)
     - PASS
   * - ``canfd_long`` (``make bench-canfd-long``), 24 frames of 64 bytes a
       rate pair, 1,009,975 cycles
     - FAIL: 25 errors, run stopped (stuff and CRC errors, last bits out of
       tolerance, 5 frames after the shortest space lost)
     - PASS, 150 of 150 records
   * - ``errors``' wrong stuff counts and parities, error flag at once
     - PASS (the RTL already reported there)
     - PASS
   * - ``make unit-decode-eco1``, last bit at the reset gains against its
       bound
     - FAIL: 41 misses, all after a data phase
     - PASS, margin 2.0 samples
   * - ``make probe-can-quiet``, the quiet count
     - (the model before the fix: 9 of the probes differ)
     - PASS
   * - ``make probe-can-quiet``'s ``later_frames``, the frames after one
       left undefined (findings 36 and 37)
     - FAIL: 6 misses, RTL and model (``PROBE_SRC=.``)
     - PASS

The generator decodes every new frame with the model and stops unless each
matches what was sent, so the expected events are the frames sent. The
1.0 runs used the same bench and cases with ``BENCH_RTL=rtl`` or a copy of
release 1.0's ``sdt_dpll.sv``. The sign-off bench went from 19.9 s to
26.8 s of simulation (355,113 to 500,800 case cycles).

Layout ECO
----------

The ECO stage starts from release 1.0's routed lane (``build/lane/final.odb``).
``flow/eco/changed_registers.py`` compares the synthesized netlists of 1.0
and 1.1 endpoint by endpoint on 4,096 random vectors at the cone leaves and
finds 33 changed registers: ``a_measure``, ``switch_step[23:0]`` and
``quiet_threshold[23:16]``. No register is added or removed. Their cones in
the 1.1 netlist are copied into the database, the endpoints move to them,
and the released cells that only the old cones read are removed. Released
cells are locked for legalization and repair, the new cells are buffered
and resized, and the touched nets are routed again incrementally.

The first version of the stage (commit ``21f9e9d``) copied the whole cones,
243 cells over 108 leaf nets, and placed each new cell on the cell it
drives. About 150 of the copied cells repeated first-edge logic that the
layout already had, and the new ``a_measure`` cone sat by its register and
read the input register's outputs over long wires from weak drivers: the
lane's setup slack fell from +1.835 to +1.520 ns, and that cone was the
worst path. The present stage:

- reads a released net where the new cone needs the same function: a net
  whose random values and leaves equal a released net's, and which is then
  proved equal by evaluating both on every value of their leaves (at most
  20), is taken from the layout, and only the logic above it is copied. A
  released net takes at most six loads this way, since its driver is not
  resized;
- spreads the new cells between their leaves and endpoints (each moves to
  the mean place of the cells it connects, over 20 rounds) before
  legalizing;
- buffers, beside its driver, each released net that new cells read from
  over 40 um; repair then takes out the buffers that timing does not need;
- keeps the released cells locked through repair as well as through
  legalization.

A version between these (``98afd72``) failed sign-off on two faults, and
each now has a guard. It matched nets on random values alone: a net of the
new ``a_measure`` cone equalled a released one on all 4,096 values and
differed when many leaves were 1 at once, and sign-off's ``equiv`` and
``rtl`` found ``a_measure`` different from the synthesis. The proof on
every value of the leaves now refuses such a match (2 of them in this
ECO), and ``make unit-eco-patch`` had a case that only the proof tells
apart (those unit tests of the build script were later dropped; sign-off's
``equiv`` and ``frozen`` judge what the script makes). It also left the released cells free while repair legalized its
buffers, and one flop moved by a site, which ``frozen`` and the
``cells_moved`` goal failed; the released cells now stay locked, and the
stage stops if any has moved. That version read each reused net through a
tap buffer; with the proof and the locked cells it added 256 cells, and the
present one, which reads the net directly and buffers only far reads, 178.

The whole stage, to GDS and views, takes about a minute::

    patch: 173 cells in the new cones, 113 leaf nets, 16 of them nets of the released layout
    patch: 2 matches on random values disproved, 0 not tried for over 20 leaves
    eco: 173 cells added, 329 dead cells removed
    eco: 95 released nets read from over 40 um get a buffer beside their driver
    eco: 218 released nets routed again
    eco: 0 nets routed again, 0 markers, 0 antenna nets and 0 trunk jumpers left
    6_finish slow: setup WNS 1.834 TNS 0.000, hold WNS 0.287 TNS 0.000
    6_finish fast: setup WNS 3.003 TNS 0.000, hold WNS 0.083 TNS 0.000

Repair took out 101 buffers, most of the 95 far buffers among them, and 178
new cells remain. One released cell that only the old cones read is now
read by a new cone, so 329 are removed, not 330.

``doc/images/sdt_lane_eco1.svg`` shows the added cells (red) and the
removed ones (blue): the new ``a_measure`` cone stretches from the input
register towards its register, the ``switch_step`` cones replace the adder
in the loop.

The top keeps release 1.0's database, DEF and netlist. It takes the new
lane's GDS, LEF and Liberty views; the lane's pins, pin order and outline
are unchanged, so no top change was needed.

Figures
-------

Sign-off figures of the runs of record (``--record``) of both ECO levels in
the release run of ``c88bafa`` (below). The middle column is the first
version of the ECO, whole cones copied, in the release run of ``21f9e9d``.

================== ============ ============ ============ =======================
figure             release 1.0  first ECO,   release 1.1  from
                                ``21f9e9d``
================== ============ ============ ============ =======================
lane setup slack   +1.835 ns    +1.520 ns    +1.805 ns    ``sdt_lane_eco1``
lane hold slack    +0.087 ns    +0.088 ns    +0.087 ns    ``sdt_lane_eco1``
top setup slack    +1.572 ns    +1.572 ns    +1.572 ns    ``sdt_top_eco1``
top hold slack     +0.073 ns    +0.073 ns    +0.073 ns    ``sdt_top_eco1``
flat timing        +1.577 ns,   +1.395 ns,   +1.577 ns,   ``make checks-eco1``
                   +0.067 ns    +0.067 ns    +0.067 ns
drop, lane / top   0.106% /     0.106% /     0.106% /     ``ir``
                   0.313%       0.313%       0.313%
power, lane / top  21.11 /      21.16 /      21.10 /      ``power``
                   113.38 mW    113.57 mW    113.34 mW
lane cell area     399,135 um2  397,892 um2  397,323 um2  ``placement``
lane wire length   1.258 m      1.286 m      1.273 m      ``routing``
coverage, lane     99.0 / 98.4% 99.2 / 98.6% 99.2 / 98.6% ``coverage``
coverage, top      98.7 / 98.0% 98.9 / 98.1% 98.9 / 98.1% ``coverage``
mutants, lane      29 and 20    29 and 20    29 and 20    ``mutants``
mutants, top       27 and 17    27 and 17    27 and 17    ``mutants``
cells added        --           250          178          ``frozen``, at most 300
cells removed      --           330          329          ``frozen``, at most 400
cells resized      --           0            0            ``frozen``, 0
cells moved        --           0            0            ``frozen``, 0
nets rerouted      --           869          809          ``frozen``, at most 1,100
================== ============ ============ ============ =======================

The lane's worst setup path (+1.805 ns at the slow corner) now runs from
``switch_step[2]``, one of the changed registers, through the released
adder of the loop; the new ``a_measure`` cone no longer limits the lane,
and the flat timing is release 1.0's again. The top's own paths are those
of release 1.0 with the new lane views. The goals were derived for the
first version, not fitted: its new cones (243 cells) and the released cells
that only the changed endpoints read (330, counted by the changed-register
script) each with a fifth more for repair buffers, rounded up, and a
twentieth of the lane's 21,131 nets as the most that an ECO may reroute and
still count as local. They stand unchanged for the present version.

The lane's frozen items (ports, pins, pin order, outline, placement) pass,
with the 329 removed cells listed under ``except`` in
``signoff/sdt_lane_eco1.frozen.toml``, which ``flow/eco/frozen_except.py``
writes from the ECO's report. Equivalence compares the ECO netlist with the
1.1 synthesis and passes. The own checks on both ECO levels
(``make checks-eco1``: scan flush, reset from x, flat timing,
manufacturability, electromigration, outline, clock figures, latency, the
opened abstracts and the unchanged top) all pass, and ``make handoff``
built 31 files a level.

Verdicts of the runs of record, and the lane's ECO items::

    PASS  frozen       6 of 6 items passed, 174 s
            note: placement: frozen.except allows 329 changes
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS sdt_lane_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    OPEN  frozen       0 of 1 items passed, 8 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    SIGNOFF OPEN sdt_top_eco1 (not signed off): 30 passed; open: frozen; not applicable: rebuilt, faults, record

Release run
-----------

We ran ``make release`` from a fresh clone of commit ``c88bafa`` with
``build/`` empty and 10 sign-off jobs: release 1.0 from the checkout to GDS,
the ECO, sign-off of both ECO levels with ``--record``, the own checks, the
runs with ``--release``, the own checks again and ``make handoff``. It took
111 minutes. Release 1.0's synthesized netlists, DEF, netlists and SPEF came
out with the same checksums as in the release run of ``21f9e9d``, which had
those of release 1.0's own release run. The ECO's patch, DEF, netlist and
SPEF are those of the working build, and its GDS at both levels have the
same geometry (a KLayout layout comparison; the files differ in their
time stamps). The clone's only changed file at the end was
``runs/signoff.csv``, committed after it. The first release run of 1.1, at
``21f9e9d`` with the whole-cone ECO, is superseded; its figures are in the
middle column above.

============ =================================== ===================================== ========
level        run of record                       ``--release``                         hand-off
============ =================================== ===================================== ========
``sdt_lane`` ``SIGNOFF PASS``, 30 checks         ``SIGNOFF PASS``, 31 checks           31 files
``sdt_top``  ``SIGNOFF OPEN``, 30 checks, open:  ``SIGNOFF FAIL``, 31 checks, failed:  31 files
             ``frozen`` (pending, ``tool:``)     ``frozen`` (a release allows no
                                                 pending row)
============ =================================== ===================================== ========

The own checks passed after both pairs of runs, among them flat timing
(+1.577 and +0.067 ns), manufacturability (0 exceptions at both levels),
the opened abstracts (586 of 586 reserved tracks open in the lane, 786 of
786 at the top) and the unchanged top. DRC took 49 minutes at the top in
the run of record, with the kit's extra rules, and 13 in the release run,
which leaves them out above 10,000 cells. ``make release`` ended with exit
status 2, for the top's release run alone.

The strict antenna check (``make antenna-strict-eco1``), which is not part
of ``make release``, ran on the working build's ECO levels, whose GDS have
the release run's geometry: no marker at either level, in 36 minutes. It
fails on a gate with 100 um\ :sup:`2` of Metal1 and a diode that only
Metal2 joins, which the kit's own antenna deck passes
(``make checks-bad-antenna-strict``).

Release run of 1.1 again
------------------------

Release 1.1 was made again at commit ``9e2a74e``, with the top's
``[frozen]`` table removed (ECO 1 leaves the top's database as released,
so the check has nothing to judge) and CI cut to the newest release's
mutants and coverage. We ran ``make release`` from a fresh clone of it
with ``build/`` empty and 8 sign-off jobs: 60 minutes, with release 1.2's
release run on the machine at the same time. The clone's checkout was
unchanged at the end: the figures of its runs of record equal the rows of
``runs/signoff.csv``. ``make release`` ended with exit status 0.

============ =================================== =================================== ========
level        run of record                       ``--release``                       hand-off
============ =================================== =================================== ========
``sdt_lane`` ``SIGNOFF PASS``, 30 checks         ``SIGNOFF PASS``, 31 checks         31 files
``sdt_top``  ``SIGNOFF PASS``, 30 checks;        ``SIGNOFF PASS``, 31 checks;        31 files
             ``frozen`` not applicable           ``frozen`` not applicable
============ =================================== =================================== ========

Verdicts of the runs with ``--release``::

    PASS  frozen       6 of 6 items passed, 57 s
    SIGNOFF PASS sdt_lane_eco1: 31 passed; not applicable: rebuilt, levels, faults
    N/A   frozen       the configuration freezes nothing
    SIGNOFF PASS sdt_top_eco1: 31 passed; not applicable: frozen, rebuilt, faults

The figures are those of ``c88bafa`` in the table above: setup +1.805 and
+1.572 ns, hold +0.087 and +0.073 ns, drop 0.106% and 0.313%, power 21.10
and 113.34 mW, coverage 99.2/98.6% and 98.9/98.1%, mutants 29 of 30 and 20
of 20 in the lane and 27 of 30 and 17 of 20 at the top, and the ECO's 178
cells added, 329 removed, 0 resized or moved and 809 nets rerouted. The own
checks passed after both pairs of runs: flat timing +1.577 and +0.067 ns,
0 manufacturability exceptions at both levels, and the top's DEF
(28,809,945 bytes) and netlist equal to release 1.0's (``make
unchanged-top``). DRC took 9 and 24 minutes in the runs of record and 6 and
8 in the runs with ``--release``.

Open and unchecked
------------------

- The top's configuration in this run had a ``[frozen]`` table with
  release 1.0's DEF as its start, though ECO 1 leaves the top's database
  as released. The check refuses a start equal to the final layout
  (``frozen.start is the final layout itself``), which guards against a
  configuration that compares a layout with itself, and the row stood in
  ``signoff/pending`` with a ``tool:`` reason that blamed the command. The
  fault was the configuration's: with no change to judge there is nothing
  to freeze. The table and the row were then removed, so that the check
  is not applicable at the top (see Release run of 1.1 again, below), and
  ``make unchanged-top`` still compares the top's DEF and netlist with
  release 1.0's.
- Release 1.1 was therefore not signed off at the top in that run; the
  run of ``9e2a74e`` signed it off.
- The changed-register script proves unchanged endpoints of at most 20
  leaves on every value of them (10,201 in the lane, none found changed);
  the 842 with more rest on 4,096 random vectors and could hide a change
  behind a rare enable, which the equivalence check of the finished layout
  would then show. This proof came after the release run, at ``0b83398``, and
  gives the same patch. The nets that the new cones reuse are proved.
- A reused net has at most 20 leaves, and nearly constant nets are not
  matched, so some logic that the layout already has is still copied.
- Design review findings 36 and 37 leave the frame under way undefined; the
  later-frames probe (``make probe-can-quiet``) judges only the frames
  after it.
