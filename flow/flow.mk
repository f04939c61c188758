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
    BANK_ABSTRACT=$(BANK_WORK)/abstract

STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
    3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# Stages and the hooks that they source, so that an edited hook reruns its stage
BANK_HOOKS := 2_1_floorplan:bank_size.tcl 2_1_floorplan:scan_swap.tcl 2_1_floorplan:bank_pins.tcl \
    2_2_floorplan_macro:bank_macros.tcl 2_4_floorplan_pdn:bank_pdn.tcl 3_2_place_iop:bank_pins.tcl \
    3_3_place_gp:scan_stitch.tcl
TOP_HOOKS := 2_1_floorplan:top_size.tcl 2_1_floorplan:scan_swap.tcl 2_1_floorplan:top_pins.tcl \
    2_2_floorplan_macro:top_banks.tcl 2_3_floorplan_tapcell:top_keepout.tcl \
    2_4_floorplan_pdn:top_pdn.tcl 3_2_place_iop:top_pins.tcl 3_3_place_gp:scan_stitch.tcl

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

.PHONY: place-bank abstract-bank place-top check-floorplan images

place-bank:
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

place-top: abstract-bank
	$(call take_netlist,$(TOP_RESULTS),$(TOP_NETLIST),$(TOP_SDC))
	$(call drop_stale,$(TOP_RESULTS),$(TOP_HOOKS),$(CURDIR)/flow/rob_top/config.mk)
	@if [ -f $(TOP_RESULTS)/2_1_floorplan.odb ] && \
	    [ $(BANK_WORK)/abstract/rob_bank.lef -nt $(TOP_RESULTS)/2_1_floorplan.odb ]; then \
	  echo "flow: bank abstract changed, rerunning the top from the floorplan"; \
	  rm -f $(TOP_RESULTS)/2_1_floorplan.odb; fi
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
	    --lef $(BANK_WORK)/abstract/rob_bank.lef

# Pictures of the placed levels, drawn from their DEFs
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
    $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

images:
	DEF_FILE=$(BANK_RESULTS)/3_5_place_dp.def IMAGE_FILE=$(BANK_WORK)/rob_bank_placed.png \
	    LEF_FILES="$(CELL_LEFS) $(PLATFORM_LEF)/fakeregfile_64x64.lef $(PLATFORM_LEF)/fakeregfile_32x46.lef" \
	    $(PYTHON) $(FLOW_SCRIPTS)/save_image.py
	DEF_FILE=$(TOP_RESULTS)/3_5_place_dp.def IMAGE_FILE=$(TOP_WORK)/rob_top_placed.png \
	    LEF_FILES="$(CELL_LEFS) $(BANK_WORK)/abstract/rob_bank.lef" \
	    $(PYTHON) $(FLOW_SCRIPTS)/save_image.py
