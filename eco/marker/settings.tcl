# Empty-line marker ECO settings

# New nets of the patch table
set new_net_prefix eco_marker_

# Nets that the router takes, and the scratch nets that carry a branch
set branch_net_prefix eco_marker_branch_

# New wiring stays below the held masks
set eco_bottom_layer Metal2
set eco_top_layer Metal4

# Search-and-repair passes of the router on the changed nets
set eco_route_iterations 20

# Goals of the finished layout on its own extraction, as the level's
set marker_setup_goal 0.34
set marker_hold_goal 0.10
