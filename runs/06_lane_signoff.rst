First whole sign-off of the lane
================================

``signoff run signoff/sdt_lane.toml -j 8`` ran on the routed lane of
``runs/05_lane_route.rst`` (commit ``b32a6b8``) in 18 minutes. Every check
passed except three::

    PASS  lock, design, size, placement, structure, grid, antenna, equiv,
          crossings, bench, parasitics, electrical, corners, slack, macros,
          exceptions, clocks, constrained, sdc, coverage, power, lvs, rtl,
          gatesim, ir, mutants, goals
    FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/Metal2: 1 ... _00070_ and net4150 at 123.360 273.220 um
    FAIL  drc          3 of 4 items passed
          fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (123.36, 273.22)
    ERROR record       runs/signoff.csv has no row for sdt_lane
    SIGNOFF FAIL sdt_lane (not signed off): 27 passed; failed: routing, drc, record

The routing and DRC markers are the same one: the Metal2 access wires of the
pattern table's ``A_DOUT[23]`` and of the tie cell on its ``A_BM[23]`` pin.
The record check needs a first ``--record`` run, which waits until the
lane passes. The three stand in ``signoff/pending``.

======================================= ==================
figure                                  value
======================================= ==================
synthesized cells (without buffers)     16,874 (16,010)
placed cells                            20,887
die                                     785.76 x 1,228.50 um
utilisation (cells and macros, core)    66.4%
setup slack, func, slow                 +1.650 ns
hold slack, func, fast                  +0.097 ns
clock latency and skew                  1.415 ns, 0.120 ns
clock slew at typical                   48.6 ps
power, workload at 8.62 ns              20.7 mW (clock 5.1 mW)
static IR drop                          0.095% (1.14 mV)
coverage, lines and branches            98.9%, 98.3%
mutants, all and control                86.7%, 95.0%
bench figures                           1.0 words per lane and cycle, 28 cycles
======================================= ==================

The IR figure feeds the grid at its 11 TopMetal1 pin shapes for each net,
with ideal supplies; the drop of the top's grid adds to it. Electromigration
and the manufacturability check of the routed DEF have no script yet.
