# Raven-ROB synthesis and equivalence with gatesyn and eqcheck

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 8
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 1800

# Bank size
BANK_SLOTS ?= 32

# Slow-corner libraries, RVT first, then LVT and SLVT; the register files last
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS ?= RVT LVT SLVT
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib $(ASAP7_LIB_DIR)/fakeregfile_32x46.lib
SYNTH_LIBS := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

# The platform's barred cells, flops whose Q output has no scan twin, and
# flops other than RVT
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL

# Sources, as the design files list them
json_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
BANK_RTL := $(call json_files,designs/rob_bank.json)
TOP_RTL := $(call json_files,design.json)

BANK_SYNTH := build/rob_bank/synth
TOP_SYNTH := build/rob_top/synth

# Content stamps: a netlist is rebuilt when the hash of its inputs changes, not
# their dates. The thread count is left out, as it does not change the netlist.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's|  .*/|  |'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "synth: inputs of $@ changed"; fi
endef

# Print the share of SLVT cells among the standard cells of a netlist
define slvt_share
	@awk '/_ASAP7_75t_/ { total += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } \
	  END { printf "synth: %d standard cells, %.1f%% SLVT\n", total, 100 * slvt / total }' $(1)
endef

.PHONY: FORCE synth-bank synth-top equivalence-bank

# Bank synthesis, register files as Liberty black boxes
BANK_SYNTH_INPUTS := $(BANK_RTL) flow/sdc/rob_bank.sdc tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl $(SYNTH_LIBS)

$(BANK_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,$(BANK_SYNTH_INPUTS),SLOTS=$(BANK_SLOTS) VTS=$(SYNTH_VTS) DONT_USE=$(SYNTH_DONT_USE))

$(BANK_SYNTH)/rob_bank.v: $(BANK_SYNTH)/inputs.sha256
	@test -n "$(BANK_RTL)" || { echo "synth: no bank sources in designs/rob_bank.json"; exit 1; }
	rm -rf $@ $(BANK_SYNTH)/stages
	SYNTH_TOP=rob_bank SYNTH_OUT=$(BANK_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_PARAMETERS="SLOTS=$(BANK_SLOTS)" SYNTH_BLACKBOXES="" SYNTH_RESETS="rst_n" \
	SYNTH_FILES="$(BANK_RTL)" SYNTH_SDC=flow/sdc/rob_bank.sdc \
	$(GATESYN) --run-record $(BANK_SYNTH)/run.json tools/synth.tcl > $(BANK_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(BANK_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BANK_SYNTH)/synth.log || true
	$(call slvt_share,$(BANK_SYNTH)/cells.txt)

synth-bank: $(BANK_SYNTH)/rob_bank.v

# Top synthesis, the bank left as a black box
TOP_SYNTH_INPUTS := $(TOP_RTL) flow/sdc/rob_top.sdc tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl $(SYNTH_LIBS)

$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,$(TOP_SYNTH_INPUTS),VTS=$(SYNTH_VTS) DONT_USE=$(SYNTH_DONT_USE))

$(TOP_SYNTH)/rob_top.v: $(TOP_SYNTH)/inputs.sha256
	@test -n "$(TOP_RTL)" || { echo "synth: no sources in design.json"; exit 1; }
	rm -rf $@ $(TOP_SYNTH)/stages
	SYNTH_TOP=rob_top SYNTH_OUT=$(TOP_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_PARAMETERS="" SYNTH_BLACKBOXES="rob_bank" SYNTH_RESETS="rst_n cfg_rst_n tap_trst_n" \
	SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=flow/sdc/rob_top.sdc \
	$(GATESYN) --run-record $(TOP_SYNTH)/run.json tools/synth.tcl > $(TOP_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(TOP_SYNTH)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(TOP_SYNTH)/synth.log || true
	$(call slvt_share,$(TOP_SYNTH)/cells.txt)

synth-top: $(TOP_SYNTH)/rob_top.v

# Bank equivalence: a bank netlist against the RTL. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level below. Scan outputs are left out of both sides.
EQ_NETLIST ?= $(BANK_SYNTH)/rob_bank.v
BANK_EQ := $(BANK_SYNTH)/eqcheck
eq_liberty = $(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))
comma := ,

equivalence-bank: $(BANK_SYNTH)/rob_bank.v
	rm -rf $(BANK_EQ)
	mkdir -p $(BANK_EQ)/in
	$(GATESYN) ref --top rob_bank $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) -G SLOTS=$(BANK_SLOTS) \
	  --remove-port scan_out --findings $(BANK_EQ)/in/findings.txt -o $(BANK_EQ)/in/ref.v $(BANK_RTL) \
	  > $(BANK_EQ)/ref.log 2>&1 || { tail -20 $(BANK_EQ)/ref.log; exit 1; }
	python3 tools/eqcheck/prepare_netlist.py $(EQ_NETLIST) $(BANK_EQ)/in/net.v rob_bank scan_out
	cp -r $(BANK_SYNTH)/stages $(BANK_EQ)/in/stages
	sed -e "s|@LIBS@|$(eq_liberty)|" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	  tools/eqcheck/rob_bank.yaml.in > $(BANK_EQ)/job.yaml
	@echo "eqcheck: $(EQ_NETLIST) against the RTL at SLOTS=$(BANK_SLOTS)"
	cd "$$(realpath $(BANK_EQ))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; \
	  echo "eqcheck: exit $$status"; exit $$status
