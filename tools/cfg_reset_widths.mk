# Register port reset widths

.PHONY: cfg-reset-widths cfg-reset-widths-bad

# Resets of 1 to 4 cycles at every point of an access, with the next access
# in the first cycle after each
cfg-reset-widths:
	FLOW_HOME=$(FLOW_HOME) tools/cfg_reset_widths.sh

# The sweep must fail with the port's reset asserted from the last stage of
# its synchronizer, as release 1.1 had it
cfg-reset-widths-bad:
	@if FLOW_HOME=$(FLOW_HOME) tools/cfg_reset_widths.sh --late-reset; then \
	  echo "cfg-reset-widths-bad: the sweep passed a late reset"; exit 1; \
	else echo "cfg-reset-widths-bad: the sweep failed as it should"; fi
