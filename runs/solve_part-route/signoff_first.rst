Partition sign-off: the first two runs
======================================

The first routed ``solve_part`` passed placement, routing, antennas, grid,
IR drop (0.11%), LVS and DRC at the first attempt, and failed on slack,
clocks and the electrical limits::

    fail slew/func/slow_1p08V_125C: 612 pins over; worst port/stream[249]$_DFF_P_/RESET_B 15.29 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 16 pins over; worst g_lane[0].lane/g_row[0].accumulator[19]$_DFF_P_/Q 371.5 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_port/refill_clk/X 16 (at most 8)
    fail recovery/func/slow_1p08V_125C: -0.016278 ns (at least 0), rst_n to round/saturation_gray[13]$_DFF_PN0_/RESET_B
    fail setup/func/slow_1p08V_125C: -1.1188 ns (at least 0), stream_step[0]$_DFFE_PN0P_/Q to port/column[13]$_DFF_P_/D
    fail slew/func/typ_1p20V_25C: 208.43 ps (at most 150), port/column[9]$_DFF_P_/CLK; 1 of 1489 pins over

Each had its own cause.

- The slew of 15 ns is one tie cell that holds the reset pins of 612 scan
  flops without a reset. The flow never repairs a constant net. OpenROAD's
  ``repair_tie_fanout`` gave every pin a tie of its own (2,225 cells, about
  1.6% of the core), so the tree stage now splits each tie net into runs of
  eight pins by position, which took 266 tie cells.
- The fanout of 16 is a branch net that the tree builder left on the stream
  gate's tree. The tree stage now splits any clock net over eight loads.
- The worst setup path ends on a NAND2 that drives 313 fF to a column
  register on the far side of bank 1. The global-route estimate of that net
  was 186 fF. Over a sample of 104 nets above 30 fF, extraction read 1.19
  times the estimate in total, which is the 1.12 that sign-off puts on
  capacitance at the slow corner and a little more. The estimates after
  placement now take the same 1.12 at slow and 0.88 at fast, and global
  routing repairs slew and capacitance with a margin of 20%.
- The clock pin of ``port/column[9]`` hangs on a leaf in the lane band,
  across bank 1 from it, and its clock wire runs round the bank. After global
  routing, every flop or SRAM whose clock edge is slower than 0.18 ns at the
  slow corner now gets a buffer of its own beside it, and the design is
  routed again.

The second run passed clocks and the recovery check, and its misses are all
on nets through the column channel::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst port/column[4]$_DFF_P_/D 2.74 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 6 pins over; worst port/slot[1]$_DFF_P_/Q 335.7 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -0.39668 ns (at least 0), round/round_shift[0]$_DFFE_PP_/Q to round/rs_voltage[26]$_DFF_P_/D

On the worst path, an O21AI drives 159 fF where the estimate gave it 108 fF,
and ``port/slot[1]`` drives 336 fF against 245 fF. The channel's wires run
side by side, so their coupling is above the average that the estimate
assumes. Global routing now repairs setup to 0.3 ns and slew and
capacitance with a margin of 40%.

=======================  =========  =========
Figure                   First run  Second
=======================  =========  =========
Setup WNS, slow func     -1.119 ns  -0.397 ns
Setup endpoints missed   8          6
Hold WNS, fast           0.121 ns   see below
Slew, pins over          612        4
Capacitance, pins over   16         6
Fanout, pins over        1          0
Clock pin slew, typ      208 ps     passes
Utilization              56.7%      see below
=======================  =========  =========

The structure and crossings checks fail on the sign-off configuration
(``scan_mode`` is unread in the partition, and the 16 Gray-coded status bits
into the ring domain have no ``[[crossing]]`` entry), and the record check
wants a row in runs/signoff.csv. None of these is the layout's.
