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
