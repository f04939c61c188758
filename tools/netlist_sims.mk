# Scan shift, BIST and TAP replay on the netlists

SCAN_SHIFT_LEVEL ?= all
SCAN_SHIFT_CASE ?=
BIST_NETLIST_CASE ?=
TAP_NETLIST_CASE ?=

.PHONY: scan-shift bist-netlist tap-netlist scan-shift-bad bist-netlist-bad tap-netlist-bad

# Shift through every chain of the final netlists, as their traced chain files give them
scan-shift:
	tools/netlist_sims.sh scan-shift --level $(SCAN_SHIFT_LEVEL) $(if $(SCAN_SHIFT_CASE),--case $(SCAN_SHIFT_CASE))

# Replay the BIST patterns of the register port and the TAP on the final netlists
bist-netlist:
	tools/netlist_sims.sh bist-netlist $(if $(BIST_NETLIST_CASE),--case $(BIST_NETLIST_CASE))

# Replay the TAP test patterns on the final netlist of the top
tap-netlist:
	tools/netlist_sims.sh tap-netlist $(if $(TAP_NETLIST_CASE),--case $(TAP_NETLIST_CASE))

# Show that each check fails on its bad case
scan-shift-bad:
	@if tools/netlist_sims.sh scan-shift --level bank --case tests/cases/scan_shift_wrong_length; then \
	  echo "scan-shift-bad: the check passed a wrong chain length"; exit 1; \
	else echo "scan-shift-bad: the check failed as it should"; fi

bist-netlist-bad:
	@if tools/netlist_sims.sh bist-netlist --case tests/cases/bist_netlist_fault; then \
	  echo "bist-netlist-bad: the check passed a macro fault"; exit 1; \
	else echo "bist-netlist-bad: the check failed as it should"; fi

tap-netlist-bad:
	@if tools/netlist_sims.sh tap-netlist --case tests/cases/handoff_tap_wrong_expected; then \
	  echo "tap-netlist-bad: the check passed a wrong expected value"; exit 1; \
	else echo "tap-netlist-bad: the check failed as it should"; fi
