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

============ ============== ============== ============== ==============
nominal /    release 1.0    1.0 with the   1.0 with the   release 1.1
data rate                   integral       loop on edges
                            cleared only   into dominant
                                           only
============ ============== ============== ============== ==============
500k / 2M    285, 20, 9     55, 7, 3       0              0
500k / 5M    157, 19, 4     0              0              0
500k / 8M    124, 17, 5     0              0              0
1M / 2M      41, 20, 0      4, 3, 0        0              0
1M / 5M      24, 2, 1       0              0              0
1M / 8M      11, 1, 1       0              0              0
============ ============== ============== ============== ==============

The two middle columns change one rule of the 1.0 model at a time and keep
its idle count from picked bits. A sweep of 100 draws with seed 7 lost no
frame on 1.1 either. No rate pair got worse.

Cases
-----

====================================== ===================== ===============
test                                   release 1.0 RTL       release 1.1
====================================== ===================== ===============
``usb_sync``'s new CAN FD section,     FAIL: 11 errors (3    PASS
4 lanes at the limits, in sign-off     frames lost or
                                       misreported, one last
                                       bit 558 samples off)
``canfd_long`` (``make                 FAIL: 25 errors, run  PASS, 150 of
bench-canfd-long``), 24 frames of 64   stopped (stuff and    150 records
bytes a rate pair, 1,009,975 cycles    CRC errors, last bits
                                       out of tolerance, 5
                                       frames after the
                                       shortest space lost)
``errors``' wrong stuff counts and     PASS (the RTL already PASS
parities, error flag at once           reported there)
``make unit-decode-eco1``, last bit    FAIL: 41 misses, all  PASS, margin
at the reset gains against its bound   after a data phase    2.0 samples
``make probe-can-quiet``               (model before the     PASS
                                       fix: 9 of the probes
                                       differ)
====================================== ===================== ===============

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

================== ============ ============ ==================================
figure             release 1.0  release 1.1  run
================== ============ ============ ==================================
lane setup slack   +1.835 ns    +1.520 ns    sign-off of ``sdt_lane_eco1``
lane hold slack    +0.087 ns    +0.088 ns    same
lane power         21.11 mW     21.16 mW     same
lane cell area     399,135 um2  397,890 um2  same
lane wire length   1.258 m      1.286 m      same
cells added        --           250          ``frozen``, goal at most 300
cells removed      --           330          ``frozen``, goal at most 400
cells resized      --           0            ``frozen``, goal 0
cells moved        --           0            ``frozen``, goal 0
nets rerouted      --           869          ``frozen``, goal at most 1,100
================== ============ ============ ==================================

The worst setup path of the lane is now the copied ``a_measure`` cone, from
``u_input_register.word[14]`` through the first-edge select to
``a_measure`` (+1.520 ns at the slow corner). The goals are derived, not
fitted: the new cones of the 1.1 netlist (243 cells) and the released cells
that only the changed endpoints read (330, counted by the changed-register
script) each with a fifth more for repair buffers, rounded up, and a
twentieth of the lane's 21,131 nets as the most that an ECO may reroute and
still count as local.

The lane's frozen items (ports, pins, pin order, outline, placement) pass,
with the 330 removed cells listed under ``except`` in
``signoff/sdt_lane_eco1.frozen.toml``, which ``flow/eco/frozen_except.py``
writes from the ECO's report. Equivalence compares the ECO netlist with the
1.1 synthesis and passes.

Open and unchecked
------------------

- The top's ``frozen`` check refuses a start equal to the final layout
  (``frozen.start is the final layout itself``), and the top's DEF is
  release 1.0's byte for byte. It stays open in ``signoff/pending`` with a
  ``tool:`` reason, so the top's verdict is ``SIGNOFF OPEN``; ``make
  unchanged-top`` compares the DEF and netlist with the released ones and
  passes (and fails on a DEF with one cell moved).
- Release 1.1 has not yet been built and signed off from a fresh clone, nor
  with ``--release``, and ``make handoff`` of the 1.1 views has not run.
- The random-vector comparison of the changed-register script can miss a
  change behind a rare enable; the equivalence check of the finished
  layout would then fail.
- The ECO's copy of the ``a_measure`` cone duplicates the first-edge logic
  already in the layout (about 150 of the 243 cells), since only register
  outputs are reused as leaves.
