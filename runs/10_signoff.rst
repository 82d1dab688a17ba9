Whole sign-off of both levels
=============================

Both levels were signed off whole, with ``--record``, on the layout of
``runs/09_closure.rst`` and the RTL at freeze (commit ``a5e947a``; the
layout commit ``5ed8a7d`` carries the same netlists, which the
assertion-only RTL change of ``a5e947a`` leaves byte for byte the same).
The lane ran with ``-j 6`` in 35 minutes.

Lane
----

The first whole run of this layout failed two checks. Gate-level simulation
failed all 24 items: the lane's runs start the top's RTL from random values,
and the merge and sequencer assertions fired at the first clock edge, before
any reset had acted::

    [4000] %Error: sdt_merge.sv:198: Assertion failed in sdt_tb.dut.u_merge:
           event released after waiting more than 16 cycles

The assertions now wait for the synchronized reset, and the bench pulses
both resets ahead of the first edge. The record check failed only on its
stale pending row. The second run::

    SIGNOFF PASS sdt_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===================================== ==============================================
item                                  figure
===================================== ==============================================
setup, slow corner, func              +1.671 ns (pattern SRAM ``A_DOUT[0]`` to its read flop)
hold, fast corner                     +0.093 ns
port skew at the boundary registers   0.044 ns (limit 0.5)
clock slew at the registers           48.6 ps (limit 150)
routing, antennas, DRC, LVS           0 violations, 0 nets, 0 markers (862 rules), clean
power, typical corner, workload       20.71 mW
static drop                           VDD 0.094%, VSS 0.085% (limit 1.5% a level)
coverage                              98.9% of lines, 98.3% of branches (bar 90)
mutants                               26 of 30, 19 of 20 in control logic
cells (buffers and ties aside)        16,010 (planned 16,000)
===================================== ==============================================

Coverage has no exclusion; the uncovered lines are in the CAN framer's
error paths and are listed in the run's ``uncovered.txt``.

Top
---

The top's first whole run on this layout started before the lane had
passed, so its LVS could not take the lane's inside as clean and it stood
open on that item; it was stopped in its DRC once the second run below had
passed. The second run (``-j 8``, 54 minutes)::

    OPEN  mutants      1 of 2 items passed, 1287 s
            all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    SIGNOFF OPEN sdt_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

===================================== ==============================================
item                                  figure
===================================== ==============================================
setup, slow corner, func              +0.650 ns (``record_ready`` to the queue's count)
hold, fast corner                     +0.096 ns
port skew at the boundary registers   0.093 ns on clk_sample, 0.008 ns on clk_fabric
clock slew at the registers           57.6 ps (limit 150)
routing, antennas, DRC, LVS           0 violations, 0 nets, 0 markers (862 rules), clean
levels                                the lane's own run says PASS
power, typical corner, workload       111.9 mW, the lanes from their views (estimate)
static drop                           VDD 0.100%, VSS 0.092% (limit 1.5% a level)
coverage                              98.6% of lines, 97.9% of branches (bar 90)
mutants                               25 of 30 (bar 26), 16 of 20 in control logic
cells (buffers and ties aside)        13,819 (planned 13,000)
===================================== ==============================================

The five survivors are the same in both runs. Three change nothing that
reaches a port: the USB framer's keep bit for a stuff bit, the CAN rate
flag held at the CRC delimiter, and the lane's reset bypass in test mode,
which the top's own bypass already gives. One is the sign bit of the
sequencer's window guard, which matters only 2\ :sup:`24` cycles after a
window opens, far beyond a bench run. One is bit 0 of a CAN frame's end
position, which the bench's CAN tolerance does not resolve. For the guard
we added a unit bench of the sequencer (``make unit-sequencer``, in CI),
which runs 2\ :sup:`25` cycles in about a second and fails on that mutant
written into a copy of the RTL; sign-off's mutant check runs the top-level
bench alone and does not see it. No short test was found for the others,
so the item stays in ``signoff/pending`` and the top is not signed off.

Own checks on the signed-off runs
---------------------------------

Electromigration from the drop analysis' currents passes at both levels
with every resistor matched to a shape of the DEF: worst ratio to the
technology LEF's limit 0.149 in the lane (a Metal1 supply pin of a flop)
and 0.148 at the top (a Metal1 rail near the east buffer). The latency
report reads the bench logs of both runs: lane latency 18 cycles (exactly
the specification's), trigger latency 28 cycles (limit 32), one word per
lane per cycle.

Not run: the typical corner of flat timing, and any DRC density check
(sign-off notes that density was not checked).
