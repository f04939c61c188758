# Release 1.1: own checks and hand-off of the ECO'd top

ECO1_CHECKS_OUT ?= $(CURDIR)/build/own_checks_eco1
ECO1_SIMS ?= $(CURDIR)/build/netlist_sims_eco1
ECO1_HANDOFF ?= build/handoff/eco1
ECO1_VIEWS ?= $(CURDIR)/build/handoff/views_eco1
ECO1_SIGNOFF_TOP ?= $(CURDIR)/build/signoff/$(ECO1)/report.json

# The ID register reads 0x524F_4202 from release 1.1 on
ECO1_ID ?= 0x524F4202

# Refuse to start while an input is missing
define eco1_need
	@for file in $(1); do \
	  test -s $$file || { echo "$@: missing $$file"; exit 1; }; \
	done
endef

.PHONY: own-checks-eco1 layout-figures-eco1 flat-timing-eco1 reset-xcheck-eco1 scan-shift-eco1 bist-netlist-eco1 \
    ir-drop-eco1 handoff-files-eco1 handoff-test-eco1 handoff-views-eco1 handoff-lef-eco1 handoff-lef-eco1-bad

# Every check in the order of make signoff, a log each. The drop estimate and
# the views' readback compare with the sign-off report of the ECO'd top, so
# they come last.
ECO1_STAGES ?= layout-figures-eco1 flat-timing-eco1 reset-xcheck-eco1 scan-shift-eco1 bist-netlist-eco1 \
    handoff-test-eco1 ir-drop-eco1 handoff-views-eco1

own-checks-eco1:
	STAGE_LOGS=$(ECO1_CHECKS_OUT)/stages scripts/stages.sh $(ECO1_STAGES)

# SLVT share, hold buffers, chains, utilization and floorplan targets
layout-figures-eco1:
	$(call eco1_need,$(ECO1_RESULTS)/6_final.def $(ECO1_CHAINS))
	$(PYTHON) scripts/layout_figures.py --top-routed \
	    --bank-def $(BANK_RESULTS)/6_final.def --top-def $(ECO1_RESULTS)/6_final.def \
	    --bank-config flow/rob_bank/config.mk --top-config flow/rob_top/config.mk \
	    --bank-limits signoff/rob_bank.limits.toml --top-limits signoff/rob_top.limits.toml \
	    --bank-chains $(BANK_WORK)/scan_chains.txt --top-chains $(ECO1_CHAINS) \
	    $(foreach lef,$(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS) $(CHECK_BANK_LEF),--lef $(lef))

# Flat timing over the eight banks, every mode at SS and FF
flat-timing-eco1:
	$(call eco1_need,$(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.spef)
	$(MAKE) --no-print-directory -f flow/checks.mk flat-timing \
	    TOP_RESULTS=$(ECO1_RESULTS) CHECKS_OUT=$(ECO1_CHECKS_OUT)

# Four-state reset check of the patched RTL
reset-xcheck-eco1: eco1-sources
	tools/reset_xcheck.sh --design designs/$(ECO1).json --out build/reset_xcheck_eco1 --seed $(RESET_XCHECK_SEED)

# Chain shift and BIST replay on the final netlists. The top's chains are
# cross-checked against the chain file that the ECO wrote.
ECO1_SIM_ARGUMENTS = --out $(ECO1_SIMS) --bank-netlist $(BANK_RESULTS)/6_final.v \
    --top-netlist $(ECO1_RESULTS)/6_final.v

scan-shift-eco1:
	$(call eco1_need,$(ECO1_RESULTS)/6_final.v $(ECO1_CHAINS))
	NETLIST_SIM_TOP_STITCHED=$(ECO1_CHAINS) \
	    tools/netlist_sims.sh scan-shift --level $(SCAN_SHIFT_LEVEL) $(ECO1_SIM_ARGUMENTS)

bist-netlist-eco1:
	$(call eco1_need,$(ECO1_RESULTS)/6_final.v)
	@mkdir -p $(ECO1_SIMS)/patterns
	$(PYTHON) scripts/bist_patterns.py --id $(ECO1_ID) \
	    --register $(ECO1_SIMS)/patterns/bist_register.txt --tap $(ECO1_SIMS)/patterns/bist_tap.vec
	tools/netlist_sims.sh bist-netlist $(ECO1_SIM_ARGUMENTS) \
	    --register $(ECO1_SIMS)/patterns/bist_register.txt --tap $(ECO1_SIMS)/patterns/bist_tap.vec

# Static drop at 1.25 times each workload, calibrated against the sign-off
# report of the ECO'd top. The grid and its feed points are those of the
# release, since the ECO leaves the grid alone.
ir-drop-eco1: eco1-sources
	$(call eco1_need,$(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.spef $(ECO1_SIGNOFF_TOP))
	IR_ACTIVITY_DESIGN=designs/$(ECO1).json $(MAKE) --no-print-directory -f flow/checks.mk ir-drop \
	    TOP_RESULTS=$(ECO1_RESULTS) CHECKS_OUT=$(ECO1_CHECKS_OUT) IR_SIGNOFF_TOP=$(ECO1_SIGNOFF_TOP)

# Test hand-off: chain definitions traced from one copy of each final netlist,
# chain balance, and the BIST and TAP pattern sets
ECO1_HANDOFF_RUNS = $(ECO1_HANDOFF)/sims
ECO1_HANDOFF_INPUTS = $(ECO1_HANDOFF_RUNS)/netlists

handoff-files-eco1:
	$(call eco1_need,$(ECO1_RESULTS)/6_final.v $(ECO1_CHAINS))
	@mkdir -p $(ECO1_HANDOFF) $(ECO1_HANDOFF_INPUTS)
	@rm -f $(addprefix $(ECO1_HANDOFF)/,$(HANDOFF_FILES))
	@for level in bank top; do \
	  source=$$( [ $$level = bank ] && echo $(BANK_RESULTS)/6_final.v || echo $(ECO1_RESULTS)/6_final.v ); \
	  test -f $$source || { echo "handoff: $$source not found"; exit 1; }; \
	  cp $$source $(ECO1_HANDOFF_INPUTS)/rob_$$level.v || exit 1; \
	  echo "handoff: rob_$$level from $$source ($$(date -r $$source '+%F %T'), sha256 $$(sha256sum $$source | cut -c1-12))"; \
	done
	$(PYTHON) scripts/chain_defs.py trace --level bank --netlist $(ECO1_HANDOFF_INPUTS)/rob_bank.v \
	    --label $(patsubst $(CURDIR)/%,%,$(BANK_RESULTS)/6_final.v) --cells $(HANDOFF_CELLS) \
	    --stitched $(BANK_WORK)/scan_chains.txt --out $(ECO1_HANDOFF)/rob_bank.chains
	$(PYTHON) scripts/chain_defs.py trace --level top --netlist $(ECO1_HANDOFF_INPUTS)/rob_top.v \
	    --label $(patsubst $(CURDIR)/%,%,$(ECO1_RESULTS)/6_final.v) --cells $(HANDOFF_CELLS) \
	    --bank-netlist $(ECO1_HANDOFF_INPUTS)/rob_bank.v --bank-chains $(ECO1_HANDOFF)/rob_bank.chains \
	    --stitched $(ECO1_CHAINS) --out $(ECO1_HANDOFF)/rob_top.chains
	$(PYTHON) scripts/chain_defs.py balance --bank $(ECO1_HANDOFF)/rob_bank.chains --top $(ECO1_HANDOFF)/rob_top.chains \
	    --out $(ECO1_HANDOFF)/chain_balance.txt
	$(PYTHON) scripts/bist_patterns.py --id $(ECO1_ID) \
	    --register $(ECO1_HANDOFF)/bist_register.txt --tap $(ECO1_HANDOFF)/bist_tap.vec
	$(PYTHON) scripts/tap_patterns.py --out $(ECO1_HANDOFF)/tap_test.vec

# Prove each file by the simulation that reads it
ECO1_HANDOFF_SIM_ARGUMENTS = --out $(ECO1_HANDOFF_RUNS) \
    --bank-netlist $(ECO1_HANDOFF_INPUTS)/rob_bank.v --top-netlist $(ECO1_HANDOFF_INPUTS)/rob_top.v

handoff-test-eco1: handoff-files-eco1
	@status=0; \
	NETLIST_SIM_TOP_STITCHED=$(ECO1_CHAINS) tools/netlist_sims.sh scan-shift --level all \
	    $(ECO1_HANDOFF_SIM_ARGUMENTS) --bank-chains $(ECO1_HANDOFF)/rob_bank.chains \
	    --top-chains $(ECO1_HANDOFF)/rob_top.chains || status=1; \
	tools/netlist_sims.sh bist-netlist $(ECO1_HANDOFF_SIM_ARGUMENTS) \
	    --register $(ECO1_HANDOFF)/bist_register.txt --tap $(ECO1_HANDOFF)/bist_tap.vec || status=1; \
	tools/netlist_sims.sh tap-netlist $(ECO1_HANDOFF_SIM_ARGUMENTS) --tap $(ECO1_HANDOFF)/tap_test.vec || status=1; \
	if [ $$status -eq 0 ]; then echo "handoff-test-eco1: PASS, files in $(ECO1_HANDOFF)"; \
	else echo "handoff-test-eco1: FAIL"; fi; exit $$status

# Views of the ECO'd top, written and read back as the release's are. The
# bank is that of the release, so only the abstract and timing views that
# the top was built with are copied in, and its other views are not written
# again.
ECO1_SLACK_REPORTS ?= rob_top=$(ECO1_SIGNOFF_TOP) rob_top=$(CURDIR)/build/handoff/readback_eco1/slack_top/report.json

handoff-views-eco1:
	@rm -rf $(ECO1_VIEWS)/rob_bank && mkdir -p $(ECO1_VIEWS)/rob_bank
	@for view in rob_bank.lef rob_bank_slow.lib rob_bank_typical.lib rob_bank_fast.lib; do \
	  test -s $(BANK_VIEWS)/$$view || { echo "handoff views: missing $(BANK_VIEWS)/$$view"; exit 1; }; \
	  cp -p $(BANK_VIEWS)/$$view $(ECO1_VIEWS)/rob_bank/$$view; \
	done
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/handoff_views.mk -o handoff-views-bank handoff-views-top \
	    HANDOFF_VIEWS=$(ECO1_VIEWS) HANDOFF_TOP_RESULTS=$(ECO1_RESULTS)
	@status=0; \
	$(MAKE) --no-print-directory handoff-lef-eco1 || status=1; \
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/handoff_views.mk handoff-readback HANDOFF_VIEWS=$(ECO1_VIEWS) \
	    HANDOFF_SLACK_REPORTS='$(ECO1_SLACK_REPORTS)' HANDOFF_READBACK_ARGS='--level rob_top' || status=1; \
	exit $$status

# Hold the new abstract to the release's, written here from the released
# top's final layout by the same script. Only the order of pins and shapes
# and the format of numbers may differ, because the ECO must leave the
# outline, pins and blockages of the top as the chip's floorplan has them.
ECO1_LEF ?= $(ECO1_VIEWS)/rob_top/rob_top.lef
ECO1_LEF_RELEASE_DEF ?= $(TOP_RESULTS)/6_final.def
ECO1_LEF_RELEASE = $(ECO1_VIEWS)/release/rob_top.lef
ECO1_LEF_ENV = HANDOFF_LEVEL=rob_top HANDOFF_DIR=$(ECO1_VIEWS)/release HANDOFF_DEF=$(ECO1_LEF_RELEASE_DEF) \
    HANDOFF_LEFS="$(HANDOFF_CELL_LEFS) $(HANDOFF_TOP_BANK_VIEWS)/rob_bank.lef"

handoff-lef-eco1:
	$(call eco1_need,$(ECO1_LEF) $(ECO1_LEF_RELEASE_DEF))
	@rm -rf $(ECO1_VIEWS)/release && mkdir -p $(ECO1_VIEWS)/release/logs
	@$(call handoff_run,$(ECO1_LEF_ENV),HANDOFF_STEP=lef,lef_release,$(ECO1_LEF_RELEASE))
	$(PYTHON) scripts/lef_compare.py --reference $(ECO1_LEF_RELEASE) --candidate $(ECO1_LEF)

# The comparison must pass on a copy that differs only in order and format,
# and fail on one with a pin moved and an obstruction grown
ECO1_LEF_CASE := tests/cases/handoff_lef_changed
ECO1_LEF_CASE_OUT := $(ECO1_VIEWS)/cases

handoff-lef-eco1-bad:
	@mkdir -p $(ECO1_LEF_CASE_OUT)
	@echo "handoff views: abstract comparison on $(ECO1_LEF_CASE)/reordered.lef"
	@$(PYTHON) scripts/lef_compare.py --reference $(ECO1_LEF_CASE)/release.lef --candidate $(ECO1_LEF_CASE)/reordered.lef
	@echo "handoff views: abstract comparison on $(ECO1_LEF_CASE)/changed.lef"
	@! $(PYTHON) scripts/lef_compare.py --reference $(ECO1_LEF_CASE)/release.lef --candidate $(ECO1_LEF_CASE)/changed.lef \
	    > $(ECO1_LEF_CASE_OUT)/changed.log
	@cat $(ECO1_LEF_CASE_OUT)/changed.log
	@grep -q "^lef-compare: DIFF pin req_valid: 1 shapes gone and 1 new" $(ECO1_LEF_CASE_OUT)/changed.log \
	  || { echo "handoff views: the moved pin was not found"; exit 1; }
	@grep -q "^lef-compare: DIFF macro rob_top obstructions: 1 shapes gone and 1 new" $(ECO1_LEF_CASE_OUT)/changed.log \
	  || { echo "handoff views: the grown obstruction was not found"; exit 1; }
	@test $$(grep -c "^lef-compare: DIFF" $(ECO1_LEF_CASE_OUT)/changed.log) -eq 2 \
	  || { echo "handoff views: the comparison found more than the two planted differences"; exit 1; }
	@echo "handoff views: the comparison failed on the moved pin and the grown obstruction alone"
