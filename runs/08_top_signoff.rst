First whole sign-off of the top
===============================

``signoff run signoff/sdt_top.toml -j 8`` ran on the routed top of
``runs/07_top_route.rst`` (commit ``2b92598``), with the lane of
``runs/05_lane_route.rst`` as its hardened block. Results as the run went:

=========== ======================================================================
check       result
=========== ======================================================================
lock        pass
design      pass
size        pass
structure   fail: 8 unread AHB inputs not listed
crossings   fail: 88 crossings with no entry
antenna     pass
grid        pass
equiv       pass
bench       pass, 12 runs
placement   pass
macros      pass
rtl         pass
parasitics  pass
electrical  pass
slack       pass (the lanes timed by their Liberty views)
corners     pass
coverage    pass
exceptions  pass
clocks      pass
constrained pass
sdc         pass
gatesim     pass
routing     pass
power       pass (each lane counted with the 20.7 mW of its own run)
ir          pass, fed over the 63 TopMetal2 pin shapes of each net
lvs         error: nothing shows the lane clean, because its own sign-off has
            not passed DRC on that GDS
mutants     pass
drc         still running when this record was written
=========== ======================================================================

The structure and crossing failures were configuration: the AHB burst and
protection inputs and ``htrans[0]`` are unread by design (only single
transfers are served), and the AHB handshake's crossings had no entries. Both
are listed now (commit ``296423b``), and ``--only structure,crossings`` passes
(structure 7 of 7, crossings 8 of 8). The LVS error clears once the lane
signs off, which waits on its one Metal2 marker.
