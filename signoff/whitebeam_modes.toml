# Whitebeam-RBF modes of releases 1.1 to 1.4, at 115 MHz

[[mode]]
name = "func"
sdc = ["constraints/whitebeam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/whitebeam_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/whitebeam_mbist.sdc"]

# Power virus window of the workload run
[power]
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
