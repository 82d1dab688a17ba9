First synthesis and the comparator count
=========================================

The first synthesis of the lane (the RTL as first committed in ``bb1af7c``,
slow corner, 8.62 ns, registers kept) came out at 19,620 cells with four comparators, 23% over the
planned 16,000. Each comparator costs about 1,500 cells, where the plan had
assumed 1,100, because every one of its eight masked 64-bit compares carries
its own mask and past-end gating. The decoder and digital PLL are about 8,200
cells of the rest.

Synthesis was repeated for every legal value of ``COMPARATORS`` with the
parameter set for the trial only (``make build/synth/sdt_lane-cN/synth.v``).

=========== ======= ================ ========= ==================
comparators cells   without buffers  registers std-cell area um2
=========== ======= ================ ========= ==================
2           15,866  15,050           3,232     280,505
3           18,084  16,828           3,249     297,453
4           19,620  18,148           3,266     312,639
5           21,053  19,411           3,283     328,165
6           22,635  20,855           3,300     345,201
7           24,099  22,099           3,317     361,190
8           26,515  23,389           3,334     384,643
=========== ======= ================ ========= ==================

We chose 2. It is nearest 16,000 by the full count (15,866), and the placed
count, which adds the buffers of timing repair, moves every value further up:
the four-comparator lane placed at 22,067 instances. Without buffers 3 would
be slightly nearer (16,828 against 15,050), but a lane of three comparators
would place near 20,000. The top's own logic synthesized at 13,985 cells
(12,935 without buffers) with the lanes as black boxes, within 8% of its
13,000 estimate, so nothing there was changed.

Figures are from the synthesis logs of the trial builds; the area column
is the log's total less the two SRAMs (142,669 um2).
