# Release 1.6 layout settings

# Hold into the SRAMs
# Repair on the tree's estimated taps left delay cell chains on the SRAM read
# and self-test inputs of release 1.1, which the routed taps did not need.
set sram_hold_after_route 1
# Aim the clock gates at the registers' mean once the SRAM taps are in
# place. Those taps delay every register by about 0.34 ns, so gates aimed at
# the mean from before them took taps from the upper tree, about 1 mm away,
# whose wires cost 2.4 mW.
set gate_target_after_taps 1
# List each net's routed paths in the final DEF so that every path starts on
# a point of an earlier one. The sign-off reads the DEF with a reader that
# joins paths at their start points, and in the second layout it cut one
# spare tie net's branch to a buffer input off, which the router's own
# extraction and LVS see connected.
set def_path_order 1

# Core ring
# The two supply rings are 10 um wide and run side by side around the core,
# on TopMetal2 along the north and south sides. The kit's rule TM2.bR wants
# 5.0 um between TopMetal2 lines where one is wider than 5.0 um over a run
# of more than 50 um, so the rings stand 5 um apart (the flow's default
# leaves 2 um). The outer ring lies 3 um nearer the pads, still 13.4 um
# inside the pad ring's inner edge.
set ring_space 5
