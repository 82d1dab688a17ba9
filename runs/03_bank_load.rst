Bank load at the shortest USB turnaround
========================================

The first bench runs on the whole design (commit ``76dd35a``) failed in
short_fields, usb_sync and contention with extra or missing hits on patterns
6 and 7, for zero-length USB DATA packets right after their token::

    unexpected record lane=0 ... id=0x085 class=1 hits=0xc8 offset=0 T=8457 pos=1,
    next expected ... id=0x085 class=1 hits=0x08

Patterns 6 and 7 are the last rows that the bank load reads. With a 12-bit
SYNC and an 8-bit gap the data packet ends 65 bit times (16 words) after the
token's identifier, while the lookup (3 cycles) and the bank load (18
cycles) need 21, and the comparators read the bank at T+9. The review of the
plan had assumed the bank was loaded well before; this is finding 22 of the
review table.

We held the frame's end in the lane for a number of cycles before the back
end takes it (``FRAME_END_DELAY`` in ``sdt_lane``) and reran the bench:

=========== ============ ====================================================
frame delay lane latency result
=========== ============ ====================================================
0           12           pattern 6 and 7 mismatches in three runs
2           14           pattern 7 mismatches in short_fields and usb_sync
3           15           pattern 7 mismatches in short_fields
6           18           no pattern mismatch at the shortest turnaround
=========== ============ ====================================================

With a lane latency of 18, the top's budget (1 input register, 1 merge, 2
sequencer, 1 request register) reaches T+23, so the fixed trigger latency
was raised from 24 to 28 cycles (limit 32) to keep 5 cycles of contention
slack; four lanes ending in the same word need 3. The contention run passes
with the trigger exactly at T+28 on every trigger, and the workload prints
``FIGURE trigger_latency_cycles 28`` and ``FIGURE lane_words_per_cycle
1.000000`` (commit ``ee64136``).

Not checked: whether a shorter lookup (2 cycles, as first planned) would
allow a smaller delay. The remaining bench failures at this commit are
decoder faults, listed in ``tb/pending``.
