First mutation run
==================

Once all twelve bench runs passed (commit ``95b0590``), sign-off's mutation
check ran on both levels with 6 cores: 4 minutes for the lane's draw and 10
for the top's.

======== ============== ========================= =======
level    draw           caught                    bar
======== ============== ========================= =======
lane     all modules    26 of 30                  26
lane     control logic  18 of 20                  14
top      all modules    24 of 30 (1 proved equal) 26
top      control logic  14 of 20                  14
======== ============== ========================= =======

The top's survivors in the draw over all modules:

- ``sdt_usb_framer.sv:145``, ``packet_bit[i] && !stuff[i]`` stuck at 1 in
  lane 2's framer.
- ``sdt_merge.sv:145``, bit 5 of one merge FIFO entry stuck at 0. The
  lane event's first data bytes reach no record; only ``TRIGGER_EVENT_LO``
  shows them after a trigger.
- ``sdt_pattern_bank.sv:81``, lane 1's ``load_busy`` inverted, which only
  shows when software reaches a table while bank loads run.
- ``sdt_can_framer.sv:512``, the rate flag at the CRC delimiter stuck at 1
  in lane 3.
- ``sdt_lane_decode.sv:218``, bit 0 of a USB frame's last-bit position stuck
  at 1, a change the bench's tolerance of 2 samples accepts.
- ``sdt_lane_reset.sv:20``, ``test_mode`` stuck at 0 in lane 0's reset
  bypass; no run raises ``test_mode``.

The lane's survivors are a clock-gate enable under ``test_mode``, the input
register's ``word_valid`` stuck at 1 (no run drops ``laneN_valid`` inside a
frame), two past-end gates in comparator 0, the USB last-class update and
``table_done`` stuck at 1.

The top's miss stands as an open item until the tests named in its row of
the pending list catch at least two more.
