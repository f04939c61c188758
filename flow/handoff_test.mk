# Production-test hand-off

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
HANDOFF ?= build/handoff
HANDOFF_RUNS ?= build/handoff/sims
HANDOFF_BANK_NETLIST ?= build/rob_bank/flow/results/asap7/rob_bank/base/6_final.v
HANDOFF_TOP_NETLIST ?= build/rob_top/flow/results/asap7/rob_top/base/6_final.v
HANDOFF_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
HANDOFF_INPUTS := $(HANDOFF_RUNS)/netlists
HANDOFF_FILES := rob_bank.chains rob_top.chains chain_balance.txt bist_register.txt bist_tap.vec tap_test.vec
export NETLIST_SIM_THREADS ?= 1

HANDOFF_SIM_INPUTS = --out $(HANDOFF_RUNS) \
    --bank-netlist $(HANDOFF_INPUTS)/rob_bank.v --top-netlist $(HANDOFF_INPUTS)/rob_top.v

.PHONY: handoff-files handoff-test handoff-test-bad

# Write the hand-off files from one copy of each final netlist, which the
# simulations then read, so that a layout run meanwhile cannot mix versions
handoff-files:
	@mkdir -p $(HANDOFF) $(HANDOFF_INPUTS)
	@rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@for level in bank top; do \
	  source=$$( [ $$level = bank ] && echo $(HANDOFF_BANK_NETLIST) || echo $(HANDOFF_TOP_NETLIST) ); \
	  test -f $$source || { echo "handoff: $$source not found"; exit 1; }; \
	  cp $$source $(HANDOFF_INPUTS)/rob_$$level.v || exit 1; \
	  echo "handoff: rob_$$level from $$source ($$(date -r $$source '+%F %T'), sha256 $$(sha256sum $$source | cut -c1-12))"; \
	done
	$(PYTHON) scripts/chain_defs.py trace --level bank --netlist $(HANDOFF_INPUTS)/rob_bank.v \
	    --label $(HANDOFF_BANK_NETLIST) --cells $(HANDOFF_CELLS) \
	    --stitched build/rob_bank/flow/scan_chains.txt --out $(HANDOFF)/rob_bank.chains
	$(PYTHON) scripts/chain_defs.py trace --level top --netlist $(HANDOFF_INPUTS)/rob_top.v \
	    --label $(HANDOFF_TOP_NETLIST) --cells $(HANDOFF_CELLS) \
	    --bank-netlist $(HANDOFF_INPUTS)/rob_bank.v --bank-chains $(HANDOFF)/rob_bank.chains \
	    --stitched build/rob_top/flow/scan_chains.txt --out $(HANDOFF)/rob_top.chains
	$(PYTHON) scripts/chain_defs.py balance --bank $(HANDOFF)/rob_bank.chains --top $(HANDOFF)/rob_top.chains \
	    --out $(HANDOFF)/chain_balance.txt
	$(PYTHON) scripts/bist_patterns.py --register $(HANDOFF)/bist_register.txt --tap $(HANDOFF)/bist_tap.vec
	$(PYTHON) scripts/tap_patterns.py --out $(HANDOFF)/tap_test.vec

# Prove each file by the simulation that reads it
handoff-test: handoff-files
	@status=0; \
	tools/netlist_sims.sh scan-shift --level all $(HANDOFF_SIM_INPUTS) \
	    --bank-chains $(HANDOFF)/rob_bank.chains --top-chains $(HANDOFF)/rob_top.chains || status=1; \
	tools/netlist_sims.sh bist-netlist $(HANDOFF_SIM_INPUTS) \
	    --register $(HANDOFF)/bist_register.txt --tap $(HANDOFF)/bist_tap.vec || status=1; \
	tools/netlist_sims.sh tap-netlist $(HANDOFF_SIM_INPUTS) --tap $(HANDOFF)/tap_test.vec || status=1; \
	if [ $$status -eq 0 ]; then echo "handoff-test: PASS, files in $(HANDOFF)"; \
	else echo "handoff-test: FAIL"; fi; exit $$status

# Run one bad case, which must fail and print the line that shows why
# Arguments: case name, check and its options, the line to find
define handoff_bad_case
	@echo "handoff-test-bad: $(1)"
	@if tools/netlist_sims.sh $(2) --case tests/cases/$(1) $(HANDOFF_SIM_INPUTS) > $(HANDOFF_RUNS)/$(1).log 2>&1; then \
	  echo "handoff-test-bad: $(1) passed a bad input ($(HANDOFF_RUNS)/$(1).log)"; exit 1; fi
	@grep -m 1 -E '$(3)' $(HANDOFF_RUNS)/$(1).log | sed 's/^ */handoff-test-bad:   /' | grep . \
	  || { echo "handoff-test-bad: $(1) failed without the line '$(3)' ($(HANDOFF_RUNS)/$(1).log)"; exit 1; }
endef

handoff-test-bad: handoff-files
	$(call handoff_bad_case,handoff_chain_wrong_length,scan-shift --level top \
	    --bank-chains $(HANDOFF)/rob_bank.chains --top-chains $(HANDOFF)/rob_top.chains,SCAN: chain 51 .*FAIL)
	$(call handoff_bad_case,handoff_register_wrong_expected,bist-netlist \
	    --register $(HANDOFF)/bist_register.txt --tap $(HANDOFF)/bist_tap.vec,BIST: MISMATCH register table)
	$(call handoff_bad_case,handoff_bist_tap_wrong_expected,bist-netlist \
	    --register $(HANDOFF)/bist_register.txt --tap $(HANDOFF)/bist_tap.vec,TAP: MISMATCH)
	$(call handoff_bad_case,handoff_bist_fault_bank3,bist-netlist \
	    --register $(HANDOFF)/bist_register.txt --tap $(HANDOFF)/bist_tap.vec,BIST: mismatched fields: go3$$)
	$(call handoff_bad_case,handoff_tap_wrong_expected,tap-netlist --tap $(HANDOFF)/tap_test.vec,TAP: MISMATCH)
	@echo "handoff-test-bad: every simulation failed on its bad input"
