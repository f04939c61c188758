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

# Every level from a clean checkout to GDS, then the sign-off runs and the
# project's own scripts, each stage with a log of its own. The scripts that
# need no sign-off report run beside the sign-off runs; the drop estimate and
# the views' readback compare with those reports, so they come last.
LAYOUT_STAGES ?= gds views-bank power-sources-check
SIGNOFF_STAGES ?= signoff-bank signoff-top ir-drop handoff-views
OWN_STAGES ?= layout-figures flat-timing reset-xcheck cfg-reset-widths bist-status scan-shift bist-netlist handoff-test bench-invariants
STAGE_LOGS := build/signoff_stages

signoff:
	STAGE_LOGS=$(STAGE_LOGS) scripts/stages.sh $(LAYOUT_STAGES)
	@STAGE_LOGS=$(STAGE_LOGS) scripts/stages.sh $(SIGNOFF_STAGES) > $(STAGE_LOGS)/signoff_lane.log 2>&1 & lane=$$!; \
	STAGE_LOGS=$(STAGE_LOGS) scripts/stages.sh $(OWN_STAGES) > $(STAGE_LOGS)/own_lane.log 2>&1; own=$$?; \
	wait $$lane; signed=$$?; \
	cat $(STAGE_LOGS)/signoff_lane.log $(STAGE_LOGS)/own_lane.log; \
	test $$signed -eq 0 -a $$own -eq 0

# Hand-off to chip integration and the tester, on the layouts that make gds
# built
.PHONY: handoff
handoff: handoff-test handoff-views

# Landing checks
CI_STAGES ?= function-bank function-top synth-bank check-placed-bank equivalence-placed-bank early-bank synth-top early-top \
    check-floorplan-bank check-floorplan-bad bist-status bist-status-bad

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
-include tools/cfg_reset_widths.mk
-include tools/bist_status.mk
