# Release 1.6 checks

# Layout of release 1.6, whose spare list calls every spare unused. The checks
# read the layout folder with the release's own settings, because the
# layout's step sums would otherwise differ and make would lay it out again.
F115_SPARE_USE = unused
F115_LAYOUT_NETLIST = $(F115_EQ_LAYOUT_NETLIST)
F115_MAKE_VARS = $(F115_FLOW_VARS)
F115_SCAN_DROP = shift_late

# Every own check of release 1.6, counted by make release-checks-f115 after
# make f115-signoff. The layout netlist comes first, since the scan test and
# the four-state check read it.
F115_CHECKS = f115-equivalence-scan f115-scan-test f115-scan-test-fails f115-xcheck \
    f115-sram-inputs f115-sram-inputs-final sram-inputs-fails \
    check-utilization check-utilization-fails check-utilization-low-fails check-clocks check-clocks-fails \
    f115-latency-check f115-latency-check-fails f115-line-gap f115-line-gap-fails f115-bist-stuck \
    activity activity-items activity-items-fails ir-maps antenna-strict antenna-strict-fails \
    handoff handoff-checks handoff-checks-fails f115-handoff-spares f115-handoff-spares-fails \
    wide-space wide-space-fails
RELEASES += f115:F115

# No register with an asynchronous reset or set drives a table SRAM input, in
# the synthesized and the final netlist
.PHONY: f115-sram-inputs f115-sram-inputs-final
f115-sram-inputs: f115-synth
	$(call sram_inputs,$(F115_SYNTH_NETLIST))

f115-sram-inputs-final: $(F115_LAYOUT_DIR)/final.v
	$(call sram_inputs,$<)
