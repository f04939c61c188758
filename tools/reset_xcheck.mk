# Reset X-check

RESET_XCHECK_SEED ?= 1
RESET_XCHECK_PATCH ?=

.PHONY: reset-xcheck

# Run from an all-X start; RESET_XCHECK_PATCH applies a bad case to a copy of the RTL
reset-xcheck:
	tools/reset_xcheck.sh --seed $(RESET_XCHECK_SEED) $(if $(RESET_XCHECK_PATCH),--patch $(RESET_XCHECK_PATCH))
