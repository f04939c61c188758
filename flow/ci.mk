# Landing checks of the placed bank

BANK_PLACED_ODB := $(BANK_RESULTS)/3_5_place_dp.odb
BANK_PLACED_DEF := $(BANK_RESULTS)/3_5_place_dp.def
BANK_PLACED_NETLIST := $(CURDIR)/build/rob_bank/placed/rob_bank.v

.PHONY: check-placed-bank equivalence-placed-bank

# Stop on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply, in every mode
check-placed-bank: place-bank
	@set -e; for mode in $(MODES); do \
	  echo "flow: landing checks of the placed bank in $$mode"; \
	  $(BANK_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/check_stage.tcl RUN_LOG_NAME_STEM=check_$$mode \
	    MODE=$$mode CHECK_ODB=$(BANK_PLACED_ODB) CHECK_SDC=$(BANK_SDC) run \
	    || { grep -h "check failed" $(BANK_WORK)/logs/asap7/rob_bank/base/check_$$mode.log; exit 1; }; \
	done

# Prove the placed netlist equal to the RTL
equivalence-placed-bank: place-bank
	@mkdir -p $(dir $(BANK_PLACED_NETLIST))
	$(BANK_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/write_netlist.tcl RUN_LOG_NAME_STEM=netlist_placed \
	  ODB_FILE=$(BANK_PLACED_ODB) NETLIST_FILE=$(BANK_PLACED_NETLIST) run > /dev/null
	$(MAKE) --no-print-directory equivalence-bank EQ_NETLIST=$(BANK_PLACED_NETLIST)


# Floorplan and scan targets of the placed bank, the level that CI places
.PHONY: check-floorplan-bank
check-floorplan-bank: place-bank
	$(PYTHON) scripts/check_floorplan.py --level bank \
	    --def $(BANK_PLACED_DEF) --config flow/rob_bank/config.mk \
	    --limits signoff/rob_bank.limits.toml --chains $(BANK_WORK)/scan_chains.txt \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	    --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
