# Raven-ROB build

SIGNOFF ?= signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all ci model function-bank function-top early-bank early-top signoff-bank signoff-top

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

# Whole sign-off of each level, outside CI
signoff-bank:
	$(SIGNOFF) run signoff/rob_bank.toml

signoff-top: signoff-bank
	$(SIGNOFF) run signoff/rob_top.toml

# Landing checks
CI_STAGES ?= function-bank function-top synth-bank check-placed-bank equivalence-placed-bank early-bank synth-top early-top check-floorplan-bank

ci:
	scripts/ci.sh $(CI_STAGES)

-include tools/tools.mk
-include tools/pnr.mk
-include tools/reset_xcheck.mk
-include tools/netlist_sims.mk
-include flow/flow.mk
-include flow/ci.mk
-include flow/checks.mk
