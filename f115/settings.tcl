# Release 1.6 layout settings

# Hold into the SRAMs
# Repair on the tree's estimated taps left delay cell chains on the SRAM read
# and self-test inputs of release 1.1, which the routed taps did not need.
set sram_hold_after_route 1
