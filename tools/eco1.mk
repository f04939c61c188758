# Release 1.1: synthesis and netlist comparison of the patched top

# Repair options of the router's own for the layout ECO: no placed cell moves
# to make room for hold cells, and the clock tree stays as it is, which the
# frozen layout requires
export PNR_ECO1_REPAIR_ARGS ?= -skip_cell_moves -skip_placing_again -skip_last_gasp
# Release 1.1: the patched top, synthesized with the release's script and
# settings. Its netlist is the reference of the ECO and of its equivalence.
ECO1_SYNTH := build/rob_top_eco1/synth
ECO1_RTL = $(call json_files,designs/rob_top_eco1.json)

.PHONY: synth-eco1

$(ECO1_SYNTH)/inputs.sha256: eco1-sources FORCE
	$(call content_stamp,$(ECO1_RTL) flow/sdc/rob_top.sdc tools/synth.tcl tools/eco1.mk /opt/signoff/sdc.tcl $(SYNTH_LIBS),VTS=$(SYNTH_VTS) DONT_USE=$(SYNTH_DONT_USE))

$(ECO1_SYNTH)/rob_top.v: $(ECO1_SYNTH)/inputs.sha256
	rm -rf $@ $(ECO1_SYNTH)/stages
	SYNTH_TOP=rob_top SYNTH_OUT=$(ECO1_SYNTH) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_PARAMETERS="" SYNTH_BLACKBOXES="rob_bank" SYNTH_RESETS="rst_n cfg_rst_n tap_trst_n" \
	SYNTH_FILES="$(ECO1_RTL)" SYNTH_SDC=flow/sdc/rob_top.sdc \
	$(GATESYN) --run-record $(ECO1_SYNTH)/run.json tools/synth.tcl > $(ECO1_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(ECO1_SYNTH)/synth.log; exit 1; }
	$(call slvt_share,$(ECO1_SYNTH)/cells.txt)

synth-eco1: $(ECO1_SYNTH)/rob_top.v

# Release 1.1: compare the released netlist of the top with the patched one,
# register by register, and list the points that differ. The new registers
# have no partner, so the checker leaves its verdict open for them alone.
ECO1_COMPARE := build/rob_top_eco1/compare

$(ECO1_COMPARE)/differing.txt: $(TOP_SYNTH)/rob_top.v $(ECO1_SYNTH)/rob_top.v
	rm -rf $(ECO1_COMPARE)
	mkdir -p $(ECO1_COMPARE)/in
	cp $(TOP_SYNTH)/rob_top.v $(ECO1_COMPARE)/in/released.v
	cp $(ECO1_SYNTH)/rob_top.v $(ECO1_COMPARE)/in/patched.v
	cp build/rob_bank/views/rob_bank_slow.lib $(ECO1_COMPARE)/in/rob_bank.lib
	cd "$$(realpath $(ECO1_COMPARE))" && $(EQCHECK) in/released.v in/patched.v --top rob_top \
	  $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --lib in/rob_bank.lib --paired \
	  --clock clk --clock cfg_clk --clock tap_tck --const scan_en=0 --const test_mode=0 \
	  --report report.json --log compare.log --threads $(EQ_THREADS) --wall $(EQ_BUDGET_S) > compare.out 2>&1; \
	  status=$$?; head -12 compare.out; test $$status -le 2
	python3 tools/eqcheck/differing_points.py $(ECO1_COMPARE)/report.json > $@.new
	mv $@.new $@
