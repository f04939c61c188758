# Release 1.1: the first functional ECO on the released top

ECO1 := rob_top_eco1
ECO1_SRC := build/$(ECO1)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco1-sources function-eco1

# Copy the released RTL and testbench and apply the patches to the copy. The
# copy is made again whenever the content of a source or a patch changes.
ECO1_SOURCE_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO1_PATCHES)

eco1-sources:
	@mkdir -p $(ECO1_SRC)
	@sha256sum $(ECO1_SOURCE_INPUTS) > $(ECO1_SRC).sha256.new
	@if cmp -s $(ECO1_SRC).sha256.new $(ECO1_SRC).sha256 && [ -f $(ECO1_SRC)/rtl/rob_perf.sv ]; then \
	  rm -f $(ECO1_SRC).sha256.new; \
	else \
	  echo "eco1: applying $(ECO1_PATCHES) to a copy of rtl/ and tb/"; \
	  rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) && cp -r rtl tb $(ECO1_SRC)/ && \
	  for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done && \
	  mv $(ECO1_SRC).sha256.new $(ECO1_SRC).sha256; \
	fi

# Function checks of the patched top in CI, where the release's own checks
# already take the time of coverage and mutants
ECO1_FUNCTION_CHECKS ?= lock,design,bench

function-eco1: eco1-sources
	$(SIGNOFF) run signoff/$(ECO1).toml --only $(ECO1_FUNCTION_CHECKS) --out build/ci/function_eco1

# The layout ECO on the released top's routed database, in a flow variant of
# its own, so that the release's databases stay as they are
ECO1_RESULTS := $(TOP_WORK)/results/asap7/rob_top/eco1
ECO1_LOGS := $(TOP_WORK)/logs/asap7/rob_top/eco1
ECO1_REPORTS := $(TOP_WORK)/reports/asap7/rob_top/eco1
ECO1_CHAINS := $(TOP_WORK)/scan_chains_eco1.txt
ECO1_ORFS = $(TOP_FINAL_ORFS) FLOW_VARIANT=eco1
ECO1_PATCH := $(CURDIR)/build/$(ECO1)/eco_patch.tcl

# Margins (ps) of the ECO's repair on extracted wires. Setup keeps 10 ps,
# because the counters' paths and the register port's read paths end at
# flops whose scan-mode hold buffers also delay them.
ECO1_SETUP_MARGIN ?= 10
ECO1_HOLD_MARGIN ?= 10

.PHONY: eco1-patch eco1-patched eco1-layout gds-eco1

# Name the cells to copy from the patched netlist into the database
eco1-patch: $(ECO1_SYNTH)/rob_top.v $(ECO1_COMPARE)/differing.txt views-bank
	$(PYTHON) scripts/eco_cones.py --released $(TOP_SYNTH)/rob_top.v --patched $(ECO1_SYNTH)/rob_top.v \
	  --differing $(ECO1_COMPARE)/differing.txt --block rob_bank=$(BANK_VIEWS)/rob_bank.lef \
	  --out $(ECO1_PATCH).new | grep -v "changed cone"
	@cmp -s $(ECO1_PATCH).new $(ECO1_PATCH) && rm -f $(ECO1_PATCH).new || mv $(ECO1_PATCH).new $(ECO1_PATCH)

# Patch, place, clock, stitch and route on the released database, then
# repair every mode on the patched layout and write the final database. Each
# stage runs again when the content of one of its inputs changes.
ECO1_PATCH_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_1_fill.sdc $(ECO1_PATCH) $(TOP_WORK)/scan_chains.txt \
    $(FLOW_SCRIPTS)/top_eco1_procs.tcl \
    $(FLOW_SCRIPTS)/top_eco1.tcl $(CURDIR)/flow/rob_top/config.mk
ECO1_REPAIR_INPUTS = $(ECO1_RESULTS)/6_0_eco1_patched.odb $(FLOW_SCRIPTS)/top_eco1_repair.tcl $(FLOW_SCRIPTS)/top_eco1_procs.tcl \
    $(FLOW_SCRIPTS)/top_route_rc.tcl $(FLOW_SCRIPTS)/top_route_final.tcl $(CURDIR)/flow/rob_top/config.mk $(CURDIR)/eco/eco1.mk \
    $(CURDIR)/tools/eco1.mk

# Run a stage when the hash of its inputs changed; arguments: stamp, inputs, commands
define eco1_stage
	@sha256sum $(2) | sed 's|  .*/|  |' > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; echo "eco1: $(notdir $(1)) is up to date"; \
	else rm -f $(1) && $(3) && mv $(1).new $(1); fi
endef

eco1-patched: gds-top eco1-patch
	@mkdir -p $(ECO1_RESULTS)
	$(call eco1_stage,$(ECO1_RESULTS)/patch.inputs,$(ECO1_PATCH_INPUTS),\
	  cp $(TOP_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_0_start.odb && \
	  cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_0_start.sdc && \
	  cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/5_route.sdc && \
	  echo "eco1: functional patch on the released top" && \
	  { $(ECO1_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/top_eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 \
	      ECO_PATCH=$(ECO1_PATCH) ECO_CHAINS_IN=$(TOP_WORK)/scan_chains.txt ECO_CHAINS_OUT=$(ECO1_CHAINS) run > /dev/null \
	    || { tail -20 $(ECO1_LOGS)/6_0_eco1.log; exit 1; }; } && \
	  grep -h "^Top ECO1" $(ECO1_LOGS)/6_0_eco1.log | grep -v " new flops" && \
	  test -f $(ECO1_RESULTS)/6_0_eco1_patched.odb)

eco1-layout: eco1-patched
	$(call eco1_stage,$(ECO1_RESULTS)/repair.inputs,$(ECO1_REPAIR_INPUTS),\
	  rm -f $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_RESULTS)/6_final.* && \
	  echo "eco1: timing repair at setup $(ECO1_SETUP_MARGIN) ps and hold $(ECO1_HOLD_MARGIN) ps" && \
	  { $(ECO1_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/top_eco1_repair.tcl RUN_LOG_NAME_STEM=6_0_eco1_repair \
	      ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) run > /dev/null \
	    || { tail -20 $(ECO1_LOGS)/6_0_eco1_repair.log; exit 1; }; } && \
	  grep -h "^Top ECO1" $(ECO1_LOGS)/6_0_eco1_repair.log && \
	  $(ECO1_ORFS) do-6_report do-6_final.sdc > $(ECO1_LOGS)/6_final.out 2>&1 && \
	  test -f $(ECO1_RESULTS)/6_final.odb)
	@cat $(ECO1_REPORTS)/top_final.summary

# Stream the ECO'd top with the bank's GDS merged in
gds-eco1: eco1-layout
	$(call gds_stamp,$(ECO1_RESULTS)/gds.inputs,$(ECO1_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.gds \
	    $(CURDIR)/flow/rob_top/config.mk,$(ECO1_RESULTS)/6_final.gds)
	@test -s $(ECO1_RESULTS)/6_final.gds || $(ECO1_ORFS) do-gds
	@test -s $(ECO1_RESULTS)/6_final.gds || { echo "eco1: no GDS"; exit 1; }

# The frozen-layout table of the ECO's sign-off, from the cells that the ECO
# removed and resized and the flops that it added to the clock tree
.PHONY: eco1-frozen eco1-frozen-check
ECO1_FROZEN = $(PYTHON) scripts/eco_frozen.py --changed $(ECO1_RESULTS)/6_0_eco1_changed.txt --patch $(ECO1_PATCH) \
    --start build/rob_top/flow/results/asap7/rob_top/base/6_final.def

eco1-frozen: eco1-layout
	$(ECO1_FROZEN) --out signoff/rob_top_eco1_frozen.toml

# Fail when the committed table is not that of the layout just built
eco1-frozen-check: eco1-layout
	@mkdir -p build/$(ECO1)
	$(ECO1_FROZEN) --out build/$(ECO1)/rob_top_eco1_frozen.toml
	diff -q signoff/rob_top_eco1_frozen.toml build/$(ECO1)/rob_top_eco1_frozen.toml
	@echo "eco1-frozen-check: the committed frozen table matches the layout"

# Picture of the ECO'd top, with the cells that the ECO added marked
.PHONY: pictures-eco1
ECO1_PICTURES := build/pictures_eco1
def_cells = awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
    inside && $$1 == "-" && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ { print $$2 }' $(1) | sort

pictures-eco1: eco1-layout
	@mkdir -p $(ECO1_PICTURES)
	$(call def_cells,$(TOP_RESULTS)/6_final.def) > $(ECO1_PICTURES)/release_cells.txt
	$(call def_cells,$(ECO1_RESULTS)/6_final.def) > $(ECO1_PICTURES)/eco1_cells.txt
	comm -13 $(ECO1_PICTURES)/release_cells.txt $(ECO1_PICTURES)/eco1_cells.txt > $(ECO1_PICTURES)/added_cells.txt
	$(PYTHON) scripts/layout_picture.py --def $(ECO1_RESULTS)/6_final.def \
	    $(foreach lef,$(PICTURE_LEFS) $(PICTURE_BANK_LEF),--lef $(lef)) --inner rob_bank=$(BANK_RESULTS)/6_final.def \
	    --title "rob_top release 1.1, routed" --keepout-label "sensor keep-out" --spine \
	    --mark $(ECO1_PICTURES)/added_cells.txt --mark-label "cells added by the ECO" \
	    --width 1100 --out $(ECO1_PICTURES)/rob_top_eco1_layout.png
