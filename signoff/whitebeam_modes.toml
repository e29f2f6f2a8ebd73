# Whitebeam-RBF modes, power workload and the crossings that name their
# synchronizer and self-test registers, of releases 1.1 to 1.4 at 115 MHz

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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_adc_reset_sync.stage_first", "u_adc_reset_sync.stage_second", "u_cmd_reset_sync.stage_first", "u_cmd_reset_sync.stage_second", "u_core_reset_sync.stage_first", "u_core_reset_sync.stage_second"]
modes = ["func", "mbist"]
reason = "the reset pin is asserted at once and released through each domain's synchronizer"

[[crossing]]
scheme = "other"
from = ["u_bist.group_write", "u_bist.data_even", "u_bist.data_odd", "u_bist.bist_address"]
to = ["u_echo_*.u_sram.A_BIST_MEN", "u_echo_*.u_sram.A_BIST_WEN", "u_echo_*.u_sram.A_BIST_DIN", "u_echo_*.u_sram.A_BIST_ADDR"]
modes = ["shift"]
reason = "while the chains shift, test_bist_en is low, so the echo SRAMs ignore their BIST write pins"
