Functional ECO 1: CAN FD at the edge-jitter limits
===================================================

Release 1.0 loses CAN FD frames in long traffic at the edge jitter that the
interface (Edge jitter) requires, and its model stops decoding after the
first lost frame. ECO 1 fixes the lane's loop on the routed layout of
release 1.0. The RTL, model, bench and case changes are the patches of
``eco/eco1``, which make applies to a copy of the sources in
``build/eco1/src``, so that ``rtl/`` and the flow still build release 1.0's
netlist, DEF and SPEF as released. The figures below come from the working
build: the ECO layout made at ``2f7f5b4``, whose stages' inputs have not
changed since, the lane's sign-off run of record at ``3c56825``, and the
benches and probes at ``187ac8f`` to ``3c56825``.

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
   * - ``make probe-can-quiet``
     - (the model before the fix: 9 of the probes differ)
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
the 1.1 netlist (243 cells over 108 leaf nets) are copied into the database,
the endpoints move to them, and 330 released cells that only the old cones
read are removed. Released cells are locked for legalization and held from
repair, the new cells are buffered and resized at placement (250 remain),
and the touched nets are routed again incrementally. The whole
stage, to GDS and views, takes about a minute::

    eco: 243 cells added, 330 dead cells removed
    eco: 214 released nets routed again
    eco: 0 nets routed again, 0 markers, 0 antenna nets and 0 trunk jumpers left
    6_finish slow: setup WNS 1.818 TNS 0.000, hold WNS 0.291 TNS 0.000
    6_finish fast: setup WNS 3.001 TNS 0.000, hold WNS 0.085 TNS 0.000

``doc/images/sdt_lane_eco1.svg`` shows the added cells (red) and the
removed ones (blue): the new ``a_measure`` cone sits beside the input
register, the ``switch_step`` cones replace the adder in the loop.

The top keeps release 1.0's database, DEF and netlist. It takes the new
lane's GDS, LEF and Liberty views; the lane's pins, pin order and outline
are unchanged, so no top change was needed.

Figures
-------

Sign-off figures of the runs of record (``--record``) of both ECO levels in
the working build at ``21f9e9d``; the release run's are the same, since its
netlists, DEF, SPEF and views have the same checksums.

================== ============ ============ =======================
figure             release 1.0  release 1.1  from
================== ============ ============ =======================
lane setup slack   +1.835 ns    +1.520 ns    ``sdt_lane_eco1``
lane hold slack    +0.087 ns    +0.088 ns    ``sdt_lane_eco1``
top setup slack    +1.572 ns    +1.572 ns    ``sdt_top_eco1``
top hold slack     +0.073 ns    +0.073 ns    ``sdt_top_eco1``
flat timing        +1.577 ns,   +1.395 ns,   ``make checks-eco1``
                   +0.067 ns    +0.067 ns
drop, lane / top   0.106% /     0.106% /     ``ir``
                   0.313%       0.313%
power, lane / top  21.11 /      21.16 /      ``power``
                   113.38 mW    113.57 mW
lane cell area     399,135 um2  397,892 um2  ``placement``
lane wire length   1.258 m      1.286 m      ``routing``
coverage, lane     99.0 / 98.4% 99.2 / 98.6% ``coverage``
coverage, top      98.7 / 98.0% 98.9 / 98.1% ``coverage``
mutants, lane      29 and 20    29 and 20    ``mutants``
mutants, top       27 and 17    27 and 17    ``mutants``
cells added        --           250          ``frozen``, at most 300
cells removed      --           330          ``frozen``, at most 400
cells resized      --           0            ``frozen``, 0
cells moved        --           0            ``frozen``, 0
nets rerouted      --           869          ``frozen``, at most 1,100
================== ============ ============ =======================

The worst setup path of the lane is now the copied ``a_measure`` cone, from
``u_input_register.word[14]`` through the first-edge select to
``a_measure`` (+1.520 ns at the slow corner), and it is also the flat
timing's worst path. The top's own paths are those of release 1.0 with the
new lane views. The goals are derived, not fitted: the new cones of the 1.1
netlist (243 cells) and the released cells that only the changed endpoints
read (330, counted by the changed-register script) each with a fifth more
for repair buffers, rounded up, and a twentieth of the lane's 21,131 nets as
the most that an ECO may reroute and still count as local.

The lane's frozen items (ports, pins, pin order, outline, placement) pass,
with the 330 removed cells listed under ``except`` in
``signoff/sdt_lane_eco1.frozen.toml``, which ``flow/eco/frozen_except.py``
writes from the ECO's report. Equivalence compares the ECO netlist with the
1.1 synthesis and passes. The own checks on both ECO levels
(``make checks-eco1``: scan flush, reset from x, flat timing,
manufacturability, electromigration, outline, clock figures, latency, the
opened abstracts and the unchanged top) all pass, and ``make handoff``
built 31 files a level.

Verdicts::

    SIGNOFF PASS sdt_lane_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN sdt_top_eco1 (not signed off): 30 passed; open: frozen; not applicable: rebuilt, faults, record

Release run
-----------

We ran ``make release`` from a fresh clone of commit ``21f9e9d`` with
``build/`` empty and 10 sign-off jobs: release 1.0 from the checkout to GDS,
the ECO, sign-off of both ECO levels with ``--record``, the own checks, the
runs with ``--release``, the own checks again and ``make handoff``. It took
109 minutes. Release 1.0's synthesized netlists, DEF, netlists and SPEF came
out with the same checksums as in release 1.0's own release run, and the
ECO's patch, DEF, netlist, SPEF and views the same as in the working build.
The clone's only changed file at the end was ``runs/signoff.csv``, equal to
the one committed at ``61e1b37``.

============ =================================== ===================================== ========
level        run of record                       ``--release``                         hand-off
============ =================================== ===================================== ========
``sdt_lane`` ``SIGNOFF PASS``, 30 checks         ``SIGNOFF PASS``, 31 checks           31 files
``sdt_top``  ``SIGNOFF OPEN``, 30 checks, open:  ``SIGNOFF FAIL``, 31 checks, failed:  31 files
             ``frozen`` (pending, ``tool:``)     ``frozen`` (a release allows no
                                                 pending row)
============ =================================== ===================================== ========

The own checks passed after both pairs of runs. DRC took 50 minutes at the
top in the run of record, with the kit's extra rules, and 13 in the release
run, which leaves them out above 10,000 cells. ``make release`` ended with
exit status 2, for the top's release run alone.

Open and unchecked
------------------

- The top's ``frozen`` check refuses a start equal to the final layout
  (``frozen.start is the final layout itself``), and the top's DEF is
  release 1.0's byte for byte. It stays open in ``signoff/pending`` with a
  ``tool:`` reason, so the top's verdict is ``SIGNOFF OPEN``; ``make
  unchanged-top`` compares the DEF and netlist with the released ones and
  passes (and fails on a DEF with one cell moved).
- Release 1.1 is therefore not signed off at the top: only the ``frozen``
  check stands between it and ``SIGNOFF PASS``, and it stays open until the
  check can compare a level that an ECO left unchanged.
- The random-vector comparison of the changed-register script can miss a
  change behind a rare enable; the equivalence check of the finished
  layout would then fail.
- The ECO's copy of the ``a_measure`` cone duplicates the first-edge logic
  already in the layout (about 150 of the 243 cells), since only register
  outputs are reused as leaves.
