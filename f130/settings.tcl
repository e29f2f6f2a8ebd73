# 130 MHz grade layout settings

# SRAM clock taps
# The read access of 6.93 ns with its derate, setup and uncertainty leaves
# about 0.2 ns of the 7.692 ns period, so the SRAM clock pins run ahead of
# their read capture flops. The input pins pay for the advance in setup and
# gain it in hold: the SRAMs hold their inputs 0.40 ns at the fast corner,
# and an advance of 0.5 ns at the slow corner left 0.21 ns at the fast one,
# so hold repair put delay cells on a third of the read inputs. With 0.9 ns
# the fast corner keeps about 0.4 ns.
set sram_clock_advance 0.9
set echo_write_advance 1.0
# The tap buffer stands halfway to the SRAM, because either end alone left a
# wire long enough to break the clock pin's slew limit.
set sram_tap_share 0.5
# Each SRAM's advance counts from its own read capture registers, which clock
# gates put up to 0.7 ns away from the mean of all registers.
set sram_advance_from_captures 1
# A tap buffer halfway to its SRAM has two long wires, so one correction
# left taps up to 0.7 ns off their target.
set sram_tap_rounds 4

# Hold into the SRAMs
# Release 1.1 repaired it on the tree's estimated taps and left delay cell
# chains on the read and self-test inputs, which the routed taps did not need.
set sram_hold_after_route 1

# Clock taps
# Each tap buffer of a clock gate or inverter drives that one cell. At
# 130 MHz the 94 taps of sg13g2_buf_8 drew 1.8 mW of the virus window's power
# (release 1.1: 19 taps, 0.5 mW), so the grade uses the smaller buffer.
set clock_tap_cell sg13g2_buf_4

# Core ring
# The two supply rings are 10 um wide and run side by side around the core,
# on TopMetal2 along the north and south sides. The kit's rule TM2.bR wants
# 5.0 um between TopMetal2 lines where one is wider than 5.0 um over a run
# of more than 50 um, so the rings stand 5 um apart (the flow's default
# leaves 2 um). The outer ring lies 3 um nearer the pads, still 13.4 um
# inside the pad ring's inner edge.
set ring_space 5
