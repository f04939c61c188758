# Own layout checks

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BANK_RESULTS ?= $(CURDIR)/build/rob_bank/flow/results/asap7/rob_bank/base
TOP_RESULTS ?= $(CURDIR)/build/rob_top/flow/results/asap7/rob_top/base
BANK_WORK ?= $(CURDIR)/build/rob_bank/flow
TOP_WORK ?= $(CURDIR)/build/rob_top/flow
CHECKS_OUT ?= $(CURDIR)/build/own_checks

# Libraries and abstracts
CHECK_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CHECK_VTS := RVT LVT SLVT
CHECK_LIBS_SS := $(foreach vt,$(CHECK_VTS),$(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(CHECK_LIB_DIR)/fakeregfile_64x64.lib $(CHECK_LIB_DIR)/fakeregfile_32x46.lib
CHECK_LIBS_TT := $(subst _SS_,_TT_,$(CHECK_LIBS_SS))
CHECK_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CHECK_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
CHECK_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CHECK_BANK_LEF ?= $(TOP_WORK)/bank/rob_bank.lef
CHECK_BANK_LIB ?= $(TOP_WORK)/bank/rob_bank_slow.lib
CHECK_BANK_TYPICAL_LIB ?= $(CURDIR)/build/rob_bank/views/rob_bank_typical.lib

# The top counts as routed once its final DEF is newer than its placement
TOP_STAGE := $(shell test $(TOP_RESULTS)/6_final.def -nt $(TOP_RESULTS)/3_5_place_dp.def && echo routed || echo placed)
TOP_LAYOUT_DEF := $(if $(filter routed,$(TOP_STAGE)),$(TOP_RESULTS)/6_final.def,$(TOP_RESULTS)/3_5_place_dp.def)

.PHONY: layout-figures flat-timing ir-drop own-checks own-checks-cases

own-checks: layout-figures flat-timing ir-drop

# SLVT share, hold buffers, chains, utilization and spare cells, and the floorplan
# targets on the routed DEFs
layout-figures:
	$(PYTHON) scripts/layout_figures.py \
	    --bank-def $(BANK_RESULTS)/6_final.def --top-def $(TOP_LAYOUT_DEF) $(if $(filter routed,$(TOP_STAGE)),--top-routed) \
	    --bank-config flow/rob_bank/config.mk --top-config flow/rob_top/config.mk \
	    --bank-limits signoff/rob_bank.limits.toml --top-limits signoff/rob_top.limits.toml \
	    --bank-chains $(BANK_WORK)/scan_chains.txt --top-chains $(TOP_WORK)/scan_chains.txt \
	    --bank-placed-def $(BANK_RESULTS)/3_5_place_dp.def --top-placed-def $(TOP_RESULTS)/3_5_place_dp.def \
	    $(foreach lef,$(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS) $(CHECK_BANK_LEF),--lef $(lef))

# Flat timing of the top over the eight banks, every mode at SS and FF
FLAT_SDC ?= $(CURDIR)/flow/sdc/rob_top.sdc

flat-timing:
	FLAT_OUT=$(CHECKS_OUT)/flat_timing FLAT_TOP_STAGE=$(TOP_STAGE) \
	FLAT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	FLAT_TOP_DEF=$(TOP_RESULTS)/3_5_place_dp.def \
	FLAT_BANK_NETLIST=$(BANK_RESULTS)/6_final.v FLAT_BANK_SPEF=$(BANK_RESULTS)/6_final.spef \
	FLAT_SDC=$(FLAT_SDC) FLAT_LIBS_SS="$(CHECK_LIBS_SS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	FLAT_LEFS="$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_BANK_LEF)" FLAT_BANK_LIB=$(CHECK_BANK_LIB) \
	    tclsh scripts/flat_timing.tcl

# Static drop of both levels at 1.25 times each workload, at the typical
# corner, after a calibration against the sign-off command's own IR reports
IR_BUMP_PITCH ?= 50
IR_THREADS ?= 3
IR_SIGNOFF_BANK ?= $(CURDIR)/build/signoff/rob_bank/report.json
IR_SIGNOFF_TOP ?= $(CURDIR)/build/signoff/rob_top/report.json
IR_BANK_FEEDS ?= $(CURDIR)/signoff/rob_bank_power.toml
IR_TOP_FEEDS ?= $(CURDIR)/signoff/rob_top_power.toml
IR_ACTIVITY = $(CHECKS_OUT)/ir_drop/activity

ir-drop:
	tools/ir_activity.sh --out $(IR_ACTIVITY) --threads $(IR_THREADS) \
	    --bank-netlist $(BANK_RESULTS)/6_final.v --top-netlist $(TOP_RESULTS)/6_final.v
	IR_OUT=$(CHECKS_OUT)/ir_drop IR_SUPPLY=0.7 IR_BUMP_PITCH=$(IR_BUMP_PITCH) IR_THREADS=$(IR_THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) IR_ACTIVITY=$(IR_ACTIVITY) \
	IR_BANK_DEF=$(BANK_RESULTS)/6_final.def IR_TOP_DEF=$(TOP_LAYOUT_DEF) \
	IR_BANK_SPEF=$(BANK_RESULTS)/6_final.spef IR_TOP_SPEF=$(if $(filter routed,$(TOP_STAGE)),$(TOP_RESULTS)/6_final.spef) \
	IR_BANK_SDC=$(CURDIR)/flow/sdc/rob_bank.sdc IR_TOP_SDC=$(CURDIR)/flow/sdc/rob_top.sdc \
	IR_LEFS="$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS)" IR_MACRO_LEFS="$(CHECK_MACRO_LEFS)" \
	IR_BANK_LEF=$(CHECK_BANK_LEF) IR_BANK_LIB=$(CHECK_BANK_TYPICAL_LIB) IR_LIBS="$(CHECK_LIBS_TT)" \
	IR_BANK_FEEDS=$(IR_BANK_FEEDS) IR_TOP_FEEDS=$(IR_TOP_FEEDS) \
	IR_SIGNOFF_BANK=$(IR_SIGNOFF_BANK) IR_SIGNOFF_TOP=$(IR_SIGNOFF_TOP) \
	    tclsh scripts/ir_drop.tcl

# Each check must fail on its bad input
CASES_OUT := $(CHECKS_OUT)/cases

own-checks-cases:
	@echo "own checks: layout figures on tests/cases/layout_figures_bad"
	@! $(PYTHON) scripts/layout_figures.py --top-routed \
	    --bank-def tests/cases/layout_figures_bad/bank.def --top-def tests/cases/layout_figures_bad/top.def \
	    --bank-config flow/rob_bank/config.mk --top-config flow/rob_top/config.mk \
	    --bank-limits signoff/rob_bank.limits.toml --top-limits signoff/rob_top.limits.toml \
	    --bank-chains tests/cases/layout_figures_bad/bank_chains.txt \
	    --top-chains tests/cases/layout_figures_bad/top_chains.txt \
	    $(foreach lef,$(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS) tests/cases/layout_figures_bad/rob_bank.lef,--lef $(lef))
	@echo "own checks: flat timing with tests/cases/flat_timing_bad/rob_top_sdc.patch, func at SS"
	@mkdir -p $(CASES_OUT)
	@patch -s -o $(CASES_OUT)/flat_timing_bad.sdc flow/sdc/rob_top.sdc < tests/cases/flat_timing_bad/rob_top_sdc.patch
	@! $(MAKE) --no-print-directory -f flow/checks.mk flat-timing CHECKS_OUT=$(CASES_OUT) \
	    FLAT_SDC=$(CASES_OUT)/flat_timing_bad.sdc FLAT_MODES=func FLAT_CORNERS=SS
	@echo "own checks: static drop with bumps at 200 um, tests/cases/ir_drop_bad/sparse_bumps.mk"
	@! $(MAKE) --no-print-directory -f flow/checks.mk -f tests/cases/ir_drop_bad/sparse_bumps.mk ir-drop \
	    CHECKS_OUT=$(CASES_OUT)
	@echo "own checks: static drop against a bank sign-off report of tenfold drop, tests/cases/ir_drop_bad"
	@! $(MAKE) --no-print-directory -f flow/checks.mk ir-drop CHECKS_OUT=$(CASES_OUT) \
	    IR_SIGNOFF_BANK=$(CURDIR)/tests/cases/ir_drop_bad/signoff_bank_report.json
	@echo "own checks: every check failed on its bad input"
