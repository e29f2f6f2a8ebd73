# Output shift ECO settings

# Names of what the ECO adds
set new_cell_prefix eco_shift_
set new_net_prefix eco_shift_net_
set spare_prefix spare_

# Clock and reset connections of the new flip-flops
# Liberty's fanout limit of 8 binds the tree's leaves too.
set leaf_fanout_limit 8
# A new flip-flop takes a leaf whose registers arrive on average within this
# much of the mean of all core_clk registers at the released layout, a third
# of the clock check's spread bound of 0.30 ns. Nearness alone chose a net
# ahead of the slot clock gates, 0.50 ns early.
set leaf_arrival_window 0.10

# The scan chains of core_clk, which take the new flip-flops
set shift_chains {0 1 2 3 4 5}

# Spare cells
# Clusters stand on points of a fine grid, chosen until every standard cell
# lies within reach of one.
set spare_pitch_um 50
set spare_reach_um 175
set spare_masters {sg13g2_inv_1 sg13g2_buf_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_xor2_1
    sg13g2_mux2_1 sg13g2_sdfrbpq_1}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi

# Goals of the finished layout on its own extraction, as the level's
set shift_setup_goal 0.35
set shift_hold_goal 0.10

# A new flip-flop that follows one of the same edge in its chain takes its
# scan input through this delay cell
set scan_delay_cell sg13g2_dlygate4sd3_1

# Setup margin of the repair on global routes, the level's setup goal. The
# estimate there does not follow the extraction closely on the rounding
# path: margins of 0.2, 0.35 and 0.45 ns left it at +0.10, +0.57 and +0.49
# ns on the check's extraction, with about 100 repair cells each.
set shift_repair_setup_margin 0.35
# Setup repair swaps no pins and rebuilds no cones (3_route.tcl): rebuilding
# chased an old endpoint that the repair may not change, left 281 repair
# cells instead of 101, and the extra wires coupled onto the core_clk trunk.

# The check compares every endpoint within this window above the goals with
# the released layout on the same extraction. Its own extraction reads the
# released layout's worst setup and hold up to 0.1 ns below the sign-off's,
# so an endpoint passes that meets the goals, or that loses no more than the
# tolerance. The tolerance is the margin by which release 1.2 met the goals
# at sign-off (setup 0.361 ns, hold 0.111 ns, against 0.35 and 0.10), so an
# endpoint at the limit there stays at the goal. New wires couple onto
# neighbours that the ECO does not touch, the core_clk trunk among them.
set slack_window 0.5
set slack_tolerance 0.010
set shift_repair_hold_margin 0.15
