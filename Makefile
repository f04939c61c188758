# Raven-ROB build

SIGNOFF ?= signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all ci model function-bank function-top early-bank early-top signoff-bank signoff-top signoff

all: place-bank place-top

# Function checks of each level
function-bank:
	$(SIGNOFF) run signoff/rob_bank.toml --only $(FUNCTION_CHECKS) --out build/ci/function_bank

function-top:
	$(SIGNOFF) run signoff/rob_top.toml --only $(FUNCTION_CHECKS) --out build/ci/function_top

# Constraint checks before routing
early-bank: place-bank
	$(SIGNOFF) run signoff/rob_bank.toml --early $(BANK_PLACED_DEF) --out build/ci/early_bank

early-top: synth-top
	$(SIGNOFF) run signoff/rob_top.toml --early build/rob_top/synth/rob_top.v --out build/ci/early_top

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Whole sign-off of each level, outside CI. The top's run reads the bank's
# report, so the bank goes first.
SIGNOFF_FLAGS ?=

signoff-bank:
	$(SIGNOFF) run signoff/rob_bank.toml $(SIGNOFF_FLAGS)

signoff-top:
	$(SIGNOFF) run signoff/rob_top.toml $(SIGNOFF_FLAGS)

signoff-eco1: eco1-sources
	$(SIGNOFF) run signoff/rob_top_eco1.toml $(SIGNOFF_FLAGS)

# Every level from a clean checkout to GDS, release 1.0 and the ECO of
# release 1.1, then the sign-off runs and the project's own scripts on both
# releases, each stage with a log of its own. The scripts that
# need no sign-off report run beside the sign-off runs; the drop estimate and
# the views' readback compare with those reports, so they come last.
LAYOUT_STAGES ?= gds views-bank power-sources-check gds-eco1 eco1-frozen-check
SIGNOFF_STAGES ?= signoff-bank signoff-top signoff-eco1 ir-drop ir-drop-eco1 handoff-views handoff-views-eco1
OWN_STAGES ?= layout-figures flat-timing reset-xcheck scan-shift bist-netlist handoff-test bench-invariants \
    layout-figures-eco1 flat-timing-eco1 reset-xcheck-eco1 scan-shift-eco1 bist-netlist-eco1 handoff-test-eco1
STAGE_LOGS := build/signoff_stages

signoff:
	STAGE_LOGS=$(STAGE_LOGS) scripts/stages.sh $(LAYOUT_STAGES)
	@STAGE_LOGS=$(STAGE_LOGS) scripts/stages.sh $(SIGNOFF_STAGES) > $(STAGE_LOGS)/signoff_lane.log 2>&1 & lane=$$!; \
	STAGE_LOGS=$(STAGE_LOGS) scripts/stages.sh $(OWN_STAGES) > $(STAGE_LOGS)/own_lane.log 2>&1; own=$$?; \
	wait $$lane; signed=$$?; \
	cat $(STAGE_LOGS)/signoff_lane.log $(STAGE_LOGS)/own_lane.log; \
	test $$signed -eq 0 -a $$own -eq 0

# Hand-off to chip integration and the tester, on the layouts that make gds
# built, for release 1.0 and for the ECO'd top of release 1.1
.PHONY: handoff
handoff: handoff-test handoff-views handoff-test-eco1 handoff-views-eco1

# Landing checks
CI_STAGES ?= function-bank function-top function-eco1 synth-bank check-placed-bank equivalence-placed-bank early-bank synth-top early-top check-floorplan-bank

ci:
	scripts/stages.sh $(CI_STAGES)

-include tools/tools.mk
-include tools/pnr.mk
-include tools/reset_xcheck.mk
-include tools/netlist_sims.mk
-include flow/flow.mk
-include flow/ci.mk
-include flow/checks.mk
-include flow/handoff_test.mk
-include flow/handoff_views.mk
-include flow/images.mk
-include tools/bench_invariants.mk
-include tools/eco1.mk
-include eco/eco1.mk
-include eco/eco1_checks.mk
