# Layout flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_SCRIPTS := $(CURDIR)/flow/scripts
PNR_THREADS ?= 8
PYTHON ?= python3

BANK_WORK := $(CURDIR)/build/rob_bank/flow
TOP_WORK := $(CURDIR)/build/rob_top/flow
BANK_RESULTS := $(BANK_WORK)/results/asap7/rob_bank/base
TOP_RESULTS := $(TOP_WORK)/results/asap7/rob_top/base

BANK_NETLIST ?= $(CURDIR)/build/rob_bank/synth/rob_bank.v
TOP_NETLIST ?= $(CURDIR)/build/rob_top/synth/rob_top.v
BANK_SDC ?= $(CURDIR)/flow/sdc/rob_bank.sdc
TOP_SDC ?= $(CURDIR)/flow/sdc/rob_top.sdc
# The SDC picks its mode from MODE; a % in these names takes the mode too
MODES := func bist shift capture
BANK_MODE_SDC ?= $(BANK_SDC)
TOP_MODE_SDC ?= $(TOP_SDC)

# The platform sets DONT_USE_CELLS itself, so the list is given on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_ARGS = --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(PNR_THREADS) \
    OPENROAD_EXE=$(PNR_EXE) FLOW_SCRIPTS=$(FLOW_SCRIPTS) 'DONT_USE_CELLS=$(DONT_USE)'
BANK_ORFS = $(MAKE) $(ORFS_ARGS) DESIGN_CONFIG=$(CURDIR)/flow/rob_bank/config.mk \
    WORK_HOME=$(BANK_WORK) SYNTH_NETLIST_FILES=$(BANK_NETLIST) SDC_FILE=$(BANK_SDC)
TOP_ORFS = $(MAKE) $(ORFS_ARGS) DESIGN_CONFIG=$(CURDIR)/flow/rob_top/config.mk \
    WORK_HOME=$(TOP_WORK) SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
    BANK_ABSTRACT=$(TOP_WORK)/bank

STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
    3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# Stages and the hooks that they source, so that an edited hook reruns its stage
BANK_HOOKS := 2_1_floorplan:bank_size.tcl 2_1_floorplan:scan_swap.tcl 2_1_floorplan:bank_pins.tcl \
    2_2_floorplan_macro:bank_macros.tcl 2_4_floorplan_pdn:bank_pdn.tcl 3_2_place_iop:bank_pins.tcl \
    3_3_place_gp:place_hook.tcl 3_3_place_gp:scan_stitch.tcl 3_3_place_gp:spare_cells.tcl
TOP_HOOKS := 2_1_floorplan:top_size.tcl 2_1_floorplan:scan_swap.tcl 2_1_floorplan:top_pins.tcl \
    2_2_floorplan_macro:top_banks.tcl 2_3_floorplan_tapcell:top_keepout.tcl \
    2_4_floorplan_pdn:top_pdn.tcl 3_2_place_iop:top_pins.tcl 3_3_place_gp:place_hook.tcl \
    3_3_place_gp:scan_stitch.tcl 3_3_place_gp:spare_cells.tcl

# Remove every stage output older than its hook or the level's settings
define drop_stale
	@for pair in $(2); do \
	  stage=$${pair%%:*}; hook=$(FLOW_SCRIPTS)/$${pair#*:}; \
	  if [ -f $(1)/$$stage.odb ] && [ $$hook -nt $(1)/$$stage.odb ]; then \
	    echo "flow: $$hook changed, rerunning from $$stage"; rm -f $(1)/$$stage.odb; fi; \
	done
	@if [ -f $(1)/2_1_floorplan.odb ] && [ $(3) -nt $(1)/2_1_floorplan.odb ]; then \
	  echo "flow: $(3) changed, rerunning from the floorplan"; rm -f $(1)/2_1_floorplan.odb; fi
endef

# Copy a netlist and SDC in as the flow's synthesis result. Make is told that
# these copies are old (-o), so a new one removes the database made from them.
define take_netlist
	@test -f $(2) || { echo "flow: missing netlist $(2)"; exit 1; }
	@test -f $(3) || { echo "flow: missing SDC $(3)"; exit 1; }
	@mkdir -p $(1)
	@cmp -s $(2) $(1)/1_2_yosys.v || { echo "flow: new netlist $(2)"; cp $(2) $(1)/1_2_yosys.v; rm -f $(1)/1_synth.odb; }
	@cmp -s $(3) $(1)/1_2_yosys.sdc || { echo "flow: new SDC $(3)"; cp $(3) $(1)/1_2_yosys.sdc; rm -f $(1)/1_synth.odb; }
endef

# Write a DEF beside every stage database
define write_defs
	@for stage in $(STAGES); do \
	  if [ ! -f $(2)/$$stage.def ] || [ $(2)/$$stage.odb -nt $(2)/$$stage.def ]; then \
	    echo "flow: writing $$stage.def"; \
	    $(1) RUN_SCRIPT=$(FLOW_SCRIPTS)/write_def.tcl RUN_LOG_NAME_STEM=def_$$stage \
	      ODB_FILE=$(2)/$$stage.odb DEF_FILE=$(2)/$$stage.def run > /dev/null || exit 1; \
	  fi; \
	done
endef

# Judge the placed level in every mode at the slow corner, one session a mode
define judge_modes
	@set -e; for mode in $(MODES); do \
	  sdc=$$(echo '$(2)' | sed "s/%/$$mode/"); \
	  test -f $$sdc || { echo "flow: missing SDC $$sdc"; exit 1; }; \
	  echo "flow: placed timing in $$mode"; \
	  $(1) RUN_SCRIPT=$(FLOW_SCRIPTS)/judge_placement.tcl RUN_LOG_NAME_STEM=judge_$$mode \
	    MODE=$$mode MODE_SDC=$$sdc run > /dev/null; \
	done
	@cat $(3)/judge_*.summary
endef

.PHONY: place-bank abstract-bank place-top check-floorplan

place-bank: synth-bank
	$(call take_netlist,$(BANK_RESULTS),$(BANK_NETLIST),$(BANK_SDC))
	$(call drop_stale,$(BANK_RESULTS),$(BANK_HOOKS),$(CURDIR)/flow/rob_bank/config.mk)
	$(BANK_ORFS) -o $(BANK_RESULTS)/1_2_yosys.v -o $(BANK_RESULTS)/1_2_yosys.sdc place
	$(call write_defs,$(BANK_ORFS),$(BANK_RESULTS))
	$(call judge_modes,$(BANK_ORFS),$(BANK_MODE_SDC),$(BANK_WORK)/reports/asap7/rob_bank/base)

# Write the bank's views, one session a corner
abstract-bank: place-bank
	@mkdir -p $(BANK_WORK)/abstract
	@set -e; for corner in lef slow fast; do \
	  echo "flow: bank abstract ($$corner)"; \
	  $(BANK_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/bank_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(BANK_WORK)/abstract run > /dev/null; \
	done

place-top: synth-top views-bank
	$(call take_netlist,$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_SDC))
	$(call drop_stale,$(TOP_RESULTS),$(TOP_HOOKS),$(CURDIR)/flow/rob_top/config.mk)
	$(call take_views,$(BANK_VIEWS),$(TOP_WORK)/bank,$(TOP_RESULTS))
	$(TOP_ORFS) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc place
	$(call write_defs,$(TOP_ORFS),$(TOP_RESULTS))
	$(call judge_modes,$(TOP_ORFS),$(TOP_MODE_SDC),$(TOP_WORK)/reports/asap7/rob_top/base)

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level bank \
	    --def $(BANK_RESULTS)/3_5_place_dp.def --config flow/rob_bank/config.mk \
	    --limits signoff/rob_bank.limits.toml --chains $(BANK_WORK)/scan_chains.txt \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
	$(PYTHON) scripts/check_floorplan.py --level top \
	    --def $(TOP_RESULTS)/3_5_place_dp.def --config flow/rob_top/config.mk \
	    --limits signoff/rob_top.limits.toml --chains $(TOP_WORK)/scan_chains.txt \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(TOP_WORK)/bank/rob_bank.lef

# The floorplan check must fail on the placed bank with its spare clusters
# broken, and name each fault
FLOORPLAN_CASE := tests/cases/floorplan_bad_spares
FLOORPLAN_CASE_OUT := $(CURDIR)/build/cases/floorplan_bad_spares
FLOORPLAN_CASE_FAILS := "every cluster holds" "every spare cell within" "every spare cell FIXED" \
    "every spare input tied low"

.PHONY: check-floorplan-bad
check-floorplan-bad: place-bank
	@mkdir -p $(FLOORPLAN_CASE_OUT)
	$(PYTHON) $(FLOORPLAN_CASE)/plant.py $(BANK_RESULTS)/3_5_place_dp.def $(FLOORPLAN_CASE_OUT)/layout.def
	@if $(PYTHON) scripts/check_floorplan.py --level bank \
	    --def $(FLOORPLAN_CASE_OUT)/layout.def --config flow/rob_bank/config.mk \
	    --limits signoff/rob_bank.limits.toml --chains $(BANK_WORK)/scan_chains.txt \
	    $(foreach lef,$(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS),--lef $(lef)) > $(FLOORPLAN_CASE_OUT)/check.log; then \
	  cat $(FLOORPLAN_CASE_OUT)/check.log; echo "check-floorplan-bad: FAIL, the check passed the broken clusters"; exit 1; fi
	@grep -v "^pass" $(FLOORPLAN_CASE_OUT)/check.log
	@for fault in $(FLOORPLAN_CASE_FAILS); do \
	  grep -q "^FAIL  $$fault" $(FLOORPLAN_CASE_OUT)/check.log || \
	    { echo "check-floorplan-bad: FAIL, no failure '$$fault'"; exit 1; }; \
	done
	@echo "check-floorplan-bad: the check failed on each planted fault, as it must"

# Feed points of both levels for the sign-off IR check, written into the
# sign-off configuration from the final layouts
.PHONY: power-sources power-sources-check
POWER_SOURCES = $(PYTHON) scripts/power_sources.py --top-def $(TOP_RESULTS)/6_final.def \
    --bank-def $(BANK_RESULTS)/6_final.def

power-sources:
	$(POWER_SOURCES) --top-out signoff/rob_top_power.toml --bank-out signoff/rob_bank_power.toml

# Fail when the committed feed points are not those of the layouts just built
power-sources-check:
	@mkdir -p build/power_sources
	$(POWER_SOURCES) --top-out build/power_sources/rob_top_power.toml --bank-out build/power_sources/rob_bank_power.toml
	diff -q signoff/rob_top_power.toml build/power_sources/rob_top_power.toml
	diff -q signoff/rob_bank_power.toml build/power_sources/rob_bank_power.toml
	@echo "power-sources-check: the committed feed points match the layouts"

# Bank clock tree, routing, ECO and views

BANK_REPORTS := $(BANK_WORK)/reports/asap7/rob_bank/base
BANK_LOGS := $(BANK_WORK)/logs/asap7/rob_bank/base
BANK_VIEWS := $(CURDIR)/build/rob_bank/views
BANK_STAGE_HOOKS := 4_1_cts:bank_cts_pre.tcl 4_1_cts:bank_cts.tcl 4_1_cts:bank_cts_modes.tcl \
    4_1_cts:bank_route_report.tcl 5_1_grt:bank_route_grt.tcl 5_1_grt:bank_route_grt_report.tcl \
    5_2_route:bank_route_fill.tcl
BANK_KEEP = -o $(BANK_RESULTS)/1_2_yosys.v -o $(BANK_RESULTS)/1_2_yosys.sdc

# The ECO mends what misses these margins (ps) on extracted wires, and aims at
# them. Hold keeps 6 ps because a bank's hold reads up to that much worse when
# the top is timed flat.
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 6

.PHONY: route-bank eco-bank gds-bank gds views-bank

# Clock tree, global and detailed route, and the report on extracted wires
route-bank: place-bank
	$(call drop_stale,$(BANK_RESULTS),$(BANK_STAGE_HOOKS),$(CURDIR)/flow/rob_bank/config.mk)
	@if [ -f $(BANK_LOGS)/6_report.log ] && [ $(FLOW_SCRIPTS)/bank_route_final.tcl -nt $(BANK_LOGS)/6_report.log ]; then \
	  echo "flow: bank_route_final.tcl changed, reporting again"; rm -f $(BANK_LOGS)/6_report.log; fi
	$(BANK_ORFS) $(BANK_KEEP) route $(BANK_LOGS)/6_report.log
	@cat $(BANK_REPORTS)/bank_grt.summary $(BANK_REPORTS)/bank_final.summary

# ECO on the routed bank, written in place of the fill stage's database
eco-bank: route-bank
	@stamp=$(BANK_RESULTS)/6_0_eco.done; \
	if [ ! -f $$stamp ] || [ $(BANK_RESULTS)/5_route.odb -nt $$stamp ] || [ $(FLOW_SCRIPTS)/bank_eco.tcl -nt $$stamp ]; then \
	  echo "flow: bank ECO at setup $(ECO_SETUP_MARGIN) ps, hold $(ECO_HOLD_MARGIN) ps"; \
	  rm -f $$stamp $(BANK_RESULTS)/6_1_fill.odb; \
	  $(BANK_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/bank_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) run > /dev/null; \
	  grep -h "^Bank ECO" $(BANK_LOGS)/6_0_eco.log; \
	  test -f $(BANK_RESULTS)/6_1_fill.odb || { echo "flow: the ECO wrote no database, see $(BANK_LOGS)/6_0_eco.log"; exit 1; }; \
	  touch $$stamp; \
	fi
	$(BANK_ORFS) $(BANK_KEEP) $(BANK_LOGS)/6_report.log
	@cat $(BANK_REPORTS)/bank_final.summary

# Stream the final bank
# Stream a level out again only when the content of its final database, its
# settings or a GDS that it takes in has changed. The stream carries its time
# of writing, so a stream written again no longer matches the sign-off run
# that judged the one before.
define gds_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sed 's|  .*/|  |' > $(1).new
	@if [ -s $(3) ] && cmp -s $(1).new $(1); then rm -f $(1).new; echo "flow: $(3) is up to date"; \
	else rm -f $(1) $(3); mv $(1).new $(1); fi
endef

gds-bank: eco-bank
	$(call gds_stamp,$(BANK_RESULTS)/gds.inputs,$(BANK_RESULTS)/6_final.odb $(CURDIR)/flow/rob_bank/config.mk,$(BANK_RESULTS)/6_final.gds)
	@test -s $(BANK_RESULTS)/6_final.gds || $(BANK_ORFS) $(BANK_KEEP) gds
	@test -s $(BANK_RESULTS)/6_final.gds || { echo "flow: no bank GDS"; exit 1; }

gds: gds-bank

# Abstract and timing views of the final bank, one session a corner. A view
# is written again only when the final bank or the script is newer, so that
# the top does not start again for nothing.
views-bank: gds-bank
	@mkdir -p $(BANK_VIEWS)
	@set -e; for corner in lef slow typical fast; do \
	  view=$(BANK_VIEWS)/rob_bank$$(test $$corner = lef && echo .lef || echo _$$corner.lib); \
	  if [ -f $$view ] && [ $$view -nt $(BANK_RESULTS)/6_final.odb ] && [ $$view -nt $(BANK_RESULTS)/6_final.spef ] \
	      && [ $$view -nt $(FLOW_SCRIPTS)/bank_views.tcl ]; then continue; fi; \
	  echo "flow: bank view $$view"; rm -f $$view; \
	  $(BANK_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/bank_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(BANK_VIEWS) run > /dev/null; \
	  test -s $$view || { echo "flow: no $$view, see $(BANK_LOGS)/views_$$corner.log"; exit 1; }; \
	done

# Top clock tree, routing, ECO and GDS

TOP_REPORTS := $(TOP_WORK)/reports/asap7/rob_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/rob_top/base
TOP_STAGE_HOOKS := 4_1_cts:top_cts_pre.tcl 4_1_cts:top_cts.tcl 4_1_cts:top_cts_modes.tcl 4_1_cts:top_cts_balance.tcl 4_1_cts:top_clock_latency.tcl \
    4_1_cts:top_route_report.tcl 5_1_grt:top_route_grt.tcl 5_1_grt:top_route_grt_report.tcl \
    5_2_route:top_route_fill.tcl
TOP_REPORT_HOOKS := top_route_rc.tcl top_route_final.tcl top_cts_modes.tcl top_route_report.tcl top_clock_latency.tcl
TOP_KEEP = -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_FINAL_ORFS = $(TOP_ORFS) BANK_GDS=$(BANK_RESULTS)/6_final.gds

# Margins (ps) of the top's ECO on extracted wires. Hold aims at 10 ps,
# because sign-off read the return port's registers 3 ps below the flow.
TOP_ECO_SETUP_MARGIN ?= 0
TOP_ECO_HOLD_MARGIN ?= 10

.PHONY: route-top eco-top gds-top

# Build the bank's views once, when the top finds none
$(BANK_VIEWS)/rob_bank.lef:
	$(MAKE) --no-print-directory views-bank

# Copy the bank's views in for the top, and rerun the top from the floorplan
# when one of them changes. The LEF sets the banks' pins, and the timing views
# give the insertion delay that the clock tree balances against.
define take_views
	@mkdir -p $(2)
	@for view in rob_bank.lef rob_bank_slow.lib rob_bank_fast.lib; do \
	  test -s $(1)/$$view || { echo "flow: missing bank view $(1)/$$view"; exit 1; }; \
	  cmp -s $(1)/$$view $(2)/$$view && continue; \
	  echo "flow: new bank view $$view"; cp $(1)/$$view $(2)/$$view; \
	  rm -f $(3)/2_1_floorplan.odb; \
	done
endef

# Clock tree, global and detailed route, and the report on extracted wires
route-top: place-top
	$(call drop_stale,$(TOP_RESULTS),$(TOP_STAGE_HOOKS),$(CURDIR)/flow/rob_top/config.mk)
	@if [ -f $(TOP_RESULTS)/4_1_cts.odb ] && [ $(CURDIR)/tools/pnr.mk -nt $(TOP_RESULTS)/4_1_cts.odb ]; then \
	  echo "flow: the router's settings changed, rerunning the top from the clock tree"; \
	  rm -f $(TOP_RESULTS)/4_1_cts.odb; fi
	@for hook in $(TOP_REPORT_HOOKS); do \
	  if [ -f $(TOP_LOGS)/6_report.log ] && [ $(FLOW_SCRIPTS)/$$hook -nt $(TOP_LOGS)/6_report.log ]; then \
	    echo "flow: $$hook changed, reporting again"; rm -f $(TOP_LOGS)/6_report.log; fi; \
	done
	$(TOP_FINAL_ORFS) $(TOP_KEEP) route $(TOP_LOGS)/6_report.log
	@cat $(TOP_REPORTS)/top_grt.summary $(TOP_REPORTS)/top_final.summary

# ECO on the routed top, written in place of the fill stage's database
eco-top: route-top
	@stamp=$(TOP_RESULTS)/6_0_eco.done; \
	if [ ! -f $$stamp ] || [ $(TOP_RESULTS)/5_route.odb -nt $$stamp ] || [ $(FLOW_SCRIPTS)/top_eco.tcl -nt $$stamp ]; then \
	  echo "flow: top ECO at setup $(TOP_ECO_SETUP_MARGIN) ps, hold $(TOP_ECO_HOLD_MARGIN) ps"; \
	  rm -f $$stamp $(TOP_RESULTS)/6_1_fill.odb; \
	  $(TOP_FINAL_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) run > /dev/null; \
	  grep -h "^Top ECO" $(TOP_LOGS)/6_0_eco.log; \
	  test -f $(TOP_RESULTS)/6_1_fill.odb || { echo "flow: the ECO wrote no database, see $(TOP_LOGS)/6_0_eco.log"; exit 1; }; \
	  touch $$stamp; \
	fi
	$(TOP_FINAL_ORFS) $(TOP_KEEP) $(TOP_LOGS)/6_report.log
	@cat $(TOP_REPORTS)/top_final.summary

# Stream the final top with the bank's GDS merged in
gds-top: eco-top
	@test -s $(BANK_RESULTS)/6_final.gds || { echo "flow: no bank GDS"; exit 1; }
	$(call gds_stamp,$(TOP_RESULTS)/gds.inputs,$(TOP_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.gds \
	    $(CURDIR)/flow/rob_top/config.mk,$(TOP_RESULTS)/6_final.gds)
	@test -s $(TOP_RESULTS)/6_final.gds || $(TOP_FINAL_ORFS) $(TOP_KEEP) gds
	@test -s $(TOP_RESULTS)/6_final.gds || { echo "flow: no top GDS"; exit 1; }

gds: gds-top
