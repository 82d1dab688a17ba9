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

Second run
----------

New tests were written for the survivors from the interface document: every
``STAGE_MATCH`` and ``STAGE_WINDOW`` written and read back; every table row
the configuration wrote read back while lanes 1 to 3 carry traffic, with
``TABLE_DATA`` overwritten before each read command; on lane 1 a token that
ends in a form error between two data packets of the last good token, whose
bank must return to the good class; and lane 1 triggers with a data packet
in each of its four merge FIFO slots, whose data bit 5 ``TRIGGER_EVENT_LO``
must show. Each new test was seen to fail with its target mutant on
(mutants 2, 7, 102 and 106 of the top's draw).

======== ============== ========================= =======
level    draw           caught                    bar
======== ============== ========================= =======
lane     all modules    26 of 30                  26
lane     control logic  19 of 20                  14
top      all modules    26 of 30                  26
top      control logic  16 of 20                  14
======== ============== ========================= =======

Still surviving at the top: the reset bypass in lane 0, which no port shows
(``laneN_ready`` comes from the same register, and the top's synchronizer
already holds the lane's reset input inactive in test mode); the CAN rate
flag at the CRC delimiter, which only adds a switch to the rate already in
use; the USB position bit, which needs exact expected positions rather than
the 2-sample tolerance; the USB stuff-bit ``keep`` in lane 2, not yet
studied; and control mutants 95, 100, 105 and 109, not yet studied.
