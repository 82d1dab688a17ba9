Runs
====

One line for each run that decided something, failed ones too; its record
is in the file named in the first column. Slacks are at the slow corner with
5% OCV, and hold is the worst at the slow and fast corners. Overflow is the
global router's total of overflowing tracks at the end of global routing,
DRC the router's marker count that sign-off reads, and area the standard
cells' area as sign-off reports it (SRAMs aside). n/a is a figure the stage
does not have, n/r one that the run did not record.

====================== ======= ===== ============== ======== ======== ========= ======== === ==========
record                 commit  level stage          WNS (ns) TNS (ns) hold (ns) overflow DRC area (um2)
====================== ======= ===== ============== ======== ======== ========= ======== === ==========
01_first_synthesis.rst bb1af7c lane  synthesis      n/a      n/a      n/a       n/a      n/a 312,639 *
01_first_synthesis.rst bb1af7c top   synthesis      n/a      n/a      n/a       n/a      n/a 270,555 *
02_placement.rst       4e12255 lane  placement      +1.503   0        n/r       n/r      n/a 507,839 **
02_placement.rst       4e12255 top   placement      +0.837   0        n/r       n/r      n/a n/r
03_bank_load.rst       ee64136 top   RTL bench      n/a      n/a      n/a       n/a      n/a n/a
04_mutants.rst         3de5f04 both  mutants        n/a      n/a      n/a       n/a      n/a n/a
05_lane_route.rst      b32a6b8 lane  routed         +1.778   0        +0.101    n/r      1   n/r
06_lane_signoff.rst    b32a6b8 lane  sign-off       +1.650   0        +0.097    n/r      1   391,542
05_lane_route.rst      b32a6b8 top   global route   -0.587   -3.81    +0.087    2,129    n/a n/r
07_top_route.rst       2b92598 top   routed         +0.067   0        +0.064    48       0   n/r
08_top_signoff.rst     2b92598 top   sign-off       +0.067   0        +0.064    48       0   n/r
09_closure.rst         5ed8a7d lane  routed         +1.772   0        +0.097    n/r      0   n/r
09_closure.rst         5ed8a7d top   routed         +0.707   0        +0.066    n/r      0   n/r
09_closure.rst         5ed8a7d both  flat timing    +0.706   0        +0.088    n/a      n/a n/a
10_signoff.rst         a5e947a lane  sign-off       +1.671   0        +0.093    n/r      0   391,508
10_signoff.rst         a5e947a top   sign-off       +0.650   0        +0.096    n/r      0   401,347
11_closing.rst         9fdcf8c lane  route, stopped +1.917   0        +0.078    n/r      0   n/r
11_closing.rst         f505e93 lane  routing ECO    +1.916   0        +0.077    n/r      0   n/r
11_closing.rst         a990fba lane  sign-off       +1.835   0        +0.087    4        0   399,135
11_closing.rst         a990fba top   sign-off       +1.572   0        +0.073    255      0   397,882
11_closing.rst         a990fba both  flat timing    +1.577   0        +0.067    n/a      n/a n/a
12_release.rst         9ba61af lane  sign-off       +1.835   0        +0.087    4        0   399,135
12_release.rst         9ba61af top   sign-off       +1.572   0        +0.073    255      0   397,882
12_release.rst         9ba61af lane  release        +1.835   0        +0.087    4        0   399,135
12_release.rst         9ba61af top   release        +1.572   0        +0.073    255      0   397,882
12_release.rst         9ba61af both  flat timing    +1.577   0        +0.067    n/a      n/a n/a
13_eco1.rst            2f7f5b4 lane  ECO route      +1.818   0        +0.085    n/r      0   n/r
13_eco1.rst            21f9e9d lane  ECO sign-off   +1.520   0        +0.088    n/r      0   397,892
13_eco1.rst            21f9e9d top   ECO sign-off   +1.572   0        +0.073    255      0   397,882
13_eco1.rst            21f9e9d both  flat timing    +1.395   0        +0.067    n/a      n/a n/a
13_eco1.rst            98afd72 lane  ECO sign-off   +1.849   0        +0.088    n/r      0   397,520 †
13_eco1.rst            07a8177 lane  ECO route      +1.834   0        +0.083    n/r      0   n/r
13_eco1.rst            c88bafa lane  ECO sign-off   +1.805   0        +0.087    n/r      0   397,323
13_eco1.rst            c88bafa top   ECO sign-off   +1.572   0        +0.073    255      0   397,882
13_eco1.rst            c88bafa both  flat timing    +1.577   0        +0.067    n/a      n/a n/a
13_eco1.rst            9e2a74e lane  ECO sign-off   +1.805   0        +0.087    n/r      0   397,323
13_eco1.rst            9e2a74e top   ECO sign-off   +1.572   0        +0.073    255      0   397,882
13_eco1.rst            9e2a74e both  flat timing    +1.577   0        +0.067    n/a      n/a n/a
14_spares.rst          559b33c lane  spare sign-off +1.801   0        +0.087    n/r      0   410,940
14_spares.rst          559b33c top   spare sign-off +1.559   0        +0.073    n/r      0   418,999
14_spares.rst          a18a519 lane  spare sign-off +1.801   0        +0.087    n/r      0   410,940
14_spares.rst          a18a519 top   spare sign-off +1.559   0        +0.073    n/r      0   418,999
14_spares.rst          a18a519 both  flat timing    +1.574   0        +0.067    n/a      n/a n/a
15_eco2.rst            bd5c212 lane  ECO2 sign-off  +1.801   0        +0.087    n/a      0   410,940 †
15_eco2.rst            bd5c212 top   ECO2 sign-off  +1.559   0        +0.073    n/a      0   418,999 †
15_eco2.rst            502c27b lane  metal ECO      +1.833   0        +0.084    n/a      0   n/r
15_eco2.rst            502c27b lane  ECO2 sign-off  +1.801   0        +0.087    n/a      0   410,940
15_eco2.rst            502c27b top   ECO2 sign-off  +1.559   0        +0.073    n/a      0   418,999
15_eco2.rst            502c27b both  flat timing    +1.574   0        +0.067    n/a      n/a n/a
16_eco3.rst            5e80af9 lane  ECO attempt    -3.695   -229.7   n/r       n/a      n/r n/r
16_eco3.rst            5e80af9 lane  global route   +1.182   0        +0.094    22       n/a n/r
16_eco3.rst            5e80af9 lane  routed         +1.300   0        +0.091    n/a      0   n/r
16_eco3.rst            5e80af9 lane  sign-off       +1.291   0        +0.085    22       0   428,061
16_eco3.rst            5e80af9 top   sign-off       +1.559   0        +0.073    n/a      0   418,999
16_eco3.rst            5e80af9 both  flat timing    +1.193   0        +0.047    n/a      n/a n/a
17_eco4.rst            3d19637 lane  ECO attempt    -1.598   -27.5    +0.091    n/a      n/r n/r
17_eco4.rst            3d19637 lane  global route   +1.054   0        +0.086    5        n/a n/r
17_eco4.rst            3d19637 lane  routed         +1.213   0        +0.091    n/a      0   n/r
17_eco4.rst            3d19637 lane  sign-off       +1.175   0        +0.104    5        0   425,970
17_eco4.rst            3d19637 top   sign-off       +1.559   0        +0.073    n/a      0   418,999
17_eco4.rst            3d19637 both  flat timing    +1.090   0        +0.004    n/a      n/a n/a
18_eco5.rst            a09a6a1 lane  ECO attempt    -1.048   -12.3    +0.100    n/a      n/r n/r
18_eco5.rst            a09a6a1 lane  global route   +1.196   0        +0.093    3        n/a n/r
18_eco5.rst            a09a6a1 lane  routed         +1.271   0        +0.090    n/a      0   n/r
18_eco5.rst            a09a6a1 lane  sign-off       +1.261   0        +0.099    3        0   427,948
18_eco5.rst            a09a6a1 top   sign-off       +1.559   0        +0.035    n/a      0   418,999
18_eco5.rst            a09a6a1 both  flat timing    +1.151   0        +0.029    n/a      n/a n/a
====================== ======= ===== ============== ======== ======== ========= ======== === ==========

\* synthesis area without the SRAMs, \*\* placed area with the SRAMs, † failed.

The first lane route of ``9fdcf8c`` stopped on its clock rule (a trunk moved
544 um onto Metal2 and Metal3); the routing ECO of ``f505e93`` cleared it in
three rounds. The closing run's top routed with 0 markers although global
routing ended with 255 overflowing tracks on 217 edges.

The release run of ``9ba61af`` rebuilt the closing run's layout to the
same DEF and SPEF, so its layout figures repeat those of ``a990fba``. Its
``release`` rows are the runs with ``--release``, whose DRC leaves out the
kit's extra rules.

The ECO rows of ``13_eco1.rst`` are runs of the functional ECO on release
1.0's routed lane: the layout stage's own extracted timing (``ECO route``),
and sign-off of the ECO levels. The top of release 1.1 keeps release 1.0's
DEF, so its overflow is that of the closing run's global route. The rows of
``21f9e9d`` are the first version of the ECO, which copied the changed
cones whole. The sign-off run of ``98afd72``, the first that read released
nets, failed ``equiv`` and ``rtl`` (a net matched on random values only)
and ``frozen`` with the ``cells_moved`` goal (one flop moved by repair);
the rows of ``c88bafa`` are release 1.1's release run.

The rows of ``9e2a74e`` are release 1.1's release run again, with the
top's ``[frozen]`` table removed. The ``14_spares.rst`` rows are release
1.2, the spare cells on release 1.1's layouts: the release run of
``559b33c`` signed off both levels and stopped in the hand-off, and that of
``a18a519`` is the release. The spare stage routes the tie nets
incrementally, so it has no overflow figure of its own.

The ``15_eco2.rst`` rows are release 1.3, the metal-only ECO 2 on release
1.2's lane. The runs of ``bd5c212`` were sign-off on the working build
before the cases were folded into the sign-off runs: every check passed but
``record`` (no row yet) and, at the top, ``levels``, which read the lane's
verdict (†). The metal ECO row is the stage's own extraction, and its
routing is incremental, with no overflow figure. The runs of ``502c27b``
are the release run.

The ``16_eco3.rst`` rows are release 1.4, the lane laid out again from its
patched RTL in release 1.3's boundary, all from the release run of
``5e80af9`` but the ECO attempt, which is ``make eco3-functional-attempt``
on the working build at that commit: the functional ECO on release 1.3's
lane, at the repair after placement, where it was stopped. The global route
and routed rows are the flow's own timing of the new run (after the spares
for the routed row), and the top's row is release 1.3's database on the new
lane's views.

The ``17_eco4.rst`` rows are release 1.5, the lane laid out again from its
patched RTL in release 1.4's boundary, all from the release run of
``3d19637`` but the ECO attempt, which is ``make
eco4-functional-attempt`` on the working build at that commit: the
functional ECO on release 1.4's lane, to its own routed timing. The global
route and routed rows are the flow's own timing of the new run (after the
spares for the routed row), and the top's row is release 1.4's database on
the new lane's views.

The ``18_eco5.rst`` rows are release 1.6, the lane laid out again from its
patched RTL in release 1.5's boundary, all from the release run of
``a09a6a1`` but the ECO attempt, which is ``make eco5-functional-attempt``
on the working build at that commit: the functional ECO on release 1.5's
lane, to its own routed timing. The global route and routed rows are the
flow's own timing of the new run (after the spares for the routed row), and
the top's row is release 1.5's database on the new lane's views.
