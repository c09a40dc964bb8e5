# Full sign-off: both levels to GDS, the sign-off command on each, and the project's own checks

.PHONY: signoff signoff-channel signoff-top signoff-checks

# Run with make -k to see every miss: each level's verdict and each check stands on its own.
signoff: signoff-channel signoff-top signoff-checks

# the partition on its final database, every mode at SS and FF
signoff-channel: channel-final channel-abstract
	signoff run signoff/zae_channel.toml -j $(NUM_CORES)

# the top on its final database, over the partition's final abstract
signoff-top: top-final top-power-sources
	signoff run signoff/zae_top.toml -j $(NUM_CORES)

# Flat timing, skew, SLVT, clock slew and IR hot spots read the sign-off runs' extraction and power, so they
# follow both runs, and the sustained and window workloads' power and drop runs go first. The scan shift simulation runs on the final netlists.
signoff-checks: signoff-channel signoff-top
	$(MAKE) --no-print-directory signoff-workloads
	$(MAKE) --no-print-directory -k checks check-xprop check-scan \
	  SCAN_CHANNEL_DB=$(CHANNEL_RESULTS)/6_final.odb SCAN_TOP_DB=$(TOP_RESULTS)/6_final.odb
