# Scan shift and BIST on the netlists

SCAN_SHIFT_LEVEL ?= all
SCAN_SHIFT_CASE ?=
BIST_NETLIST_CASE ?=

.PHONY: scan-shift bist-netlist scan-shift-bad bist-netlist-bad

# Shift through every chain of the final netlists, with chain lengths changed by SCAN_SHIFT_CASE
scan-shift:
	tools/netlist_sims.sh scan-shift --level $(SCAN_SHIFT_LEVEL) $(if $(SCAN_SHIFT_CASE),--case $(SCAN_SHIFT_CASE))

# Run BIST of the eight banks on the final netlists, with a macro fault from BIST_NETLIST_CASE
bist-netlist:
	tools/netlist_sims.sh bist-netlist $(if $(BIST_NETLIST_CASE),--case $(BIST_NETLIST_CASE))

# Show that each check fails on its bad case
scan-shift-bad:
	@if tools/netlist_sims.sh scan-shift --level bank --case tests/cases/scan_shift_wrong_length; then \
	  echo "scan-shift-bad: the check passed a wrong chain length"; exit 1; \
	else echo "scan-shift-bad: the check failed as it should"; fi

bist-netlist-bad:
	@if tools/netlist_sims.sh bist-netlist --case tests/cases/bist_netlist_fault; then \
	  echo "bist-netlist-bad: the check passed a macro fault"; exit 1; \
	else echo "bist-netlist-bad: the check failed as it should"; fi
