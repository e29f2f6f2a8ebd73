# Router options of its own

# Bound the clock tree's skew, which the tree builder would otherwise spend
# on timing.
export CTS_OPTIONS = -max_skew 0.15

# Stop detailed routing that has not converged after an hour and a half.
export DETAIL_ROUTE_OPTIONS = -droute_time_limit 5400

# Keep the extraction of the port nets, whose pad and bond pad pins only
# abut and carry no wire.
export EXTRACT_OPTIONS = -allow_connection_faults
