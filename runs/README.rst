Runs
====

One line for each run that decided something; its record is in the file
named in the first column. Slacks are at the slow corner with 5% OCV.

=============================== ======== ========== ============ ========== ======= ========= ===== ===============================
record                          commit   level      stage        WNS (ns)   TNS     hold      DRC   area (um2)
=============================== ======== ========== ============ ========== ======= ========= ===== ===============================
01_first_synthesis.rst          bb1af7c  lane       synthesis    n/a        0       not timed none  312,639 cells at 4 comparators
01_first_synthesis.rst          bb1af7c  top        synthesis    n/a        0       not timed none  270,555 cells
02_placement.rst                4e12255  lane       placement    +1.503     0       not timed none  507,839 with SRAMs
02_placement.rst                4e12255  top        placement    +0.837     0       not timed none  own strip 54.0% at floorplan
03_bank_load.rst                ee64136  top        RTL bench    n/a        n/a     n/a       n/a   n/a
04_mutants.rst                  3de5f04  both       mutants      n/a        n/a     n/a       n/a   n/a
05_lane_route.rst               b32a6b8  lane       routed       +1.778     0       +0.101    1     19,688 placed cells
06_lane_signoff.rst             b32a6b8  lane       sign-off     +1.650     0       +0.097    1     391,542 cells
05_lane_route.rst               b32a6b8  top        global route -0.587     -3.81   +0.087    n/a   2,129 overflowing edges
07_top_route.rst                2b92598  top        routed       +0.067     0       +0.064    0     48 edges at global route
08_top_signoff.rst              2b92598  top        sign-off     +0.067     0       +0.064    0     lvs waits on the lane
09_closure.rst                  5ed8a7d  lane       routed       +1.772     0       +0.097    0     55.7% routed
09_closure.rst                  5ed8a7d  top        routed       +0.707     0       +0.066    0     57.5% routed (strip)
09_closure.rst                  5ed8a7d  both       flat timing  +0.706     0       +0.088    n/a   n/a
10_signoff.rst                  a5e947a  lane       sign-off     +1.671     0       +0.093    0     PASS, 391,508 cells
10_signoff.rst                  a5e947a  top        sign-off     +0.650     0       +0.096    0     OPEN on mutants, 401,347 cells
=============================== ======== ========== ============ ========== ======= ========= ===== ===============================

Hold is the worst at the fast corner; DRC is the router's marker count that
sign-off reads.
