# Layout pictures

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
BANK_RESULTS ?= $(CURDIR)/build/rob_bank/flow/results/asap7/rob_bank/base
TOP_RESULTS ?= $(CURDIR)/build/rob_top/flow/results/asap7/rob_top/base
TOP_WORK ?= $(CURDIR)/build/rob_top/flow
PICTURES ?= $(CURDIR)/build/pictures
PICTURE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PICTURE_LEF_DIR)/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PICTURE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PICTURE_LEF_DIR)/fakeregfile_64x64.lef $(PICTURE_LEF_DIR)/fakeregfile_32x46.lef
PICTURE_BANK_LEF ?= $(TOP_WORK)/bank/rob_bank.lef
PICTURE_CASE := tests/cases/layout_picture_bad
SPARE_PREFIX ?= spare_

# A level counts as routed once its final DEF is newer than its placement
picture_def = $(shell test $(1)/6_final.def -nt $(1)/3_5_place_dp.def && echo $(1)/6_final.def || echo $(1)/3_5_place_dp.def)
picture_stage = $(if $(findstring 6_final,$(1)),routed,placed)
BANK_PICTURE_DEF = $(call picture_def,$(BANK_RESULTS))
TOP_PICTURE_DEF = $(call picture_def,$(TOP_RESULTS))

.PHONY: pictures pictures-bank pictures-top pictures-docs pictures-bad

pictures: pictures-bank pictures-top

pictures-bank:
	$(PYTHON) scripts/layout_picture.py --def $(BANK_PICTURE_DEF) $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) \
	    --title "rob_bank, $(call picture_stage,$(BANK_PICTURE_DEF))" --width 900 --spares $(SPARE_PREFIX) \
	    --out $(PICTURES)/rob_bank_layout.png

# The banks are drawn from the bank's own DEF, inside the outline of its abstract
pictures-top:
	$(PYTHON) scripts/layout_picture.py --def $(TOP_PICTURE_DEF) \
	    $(foreach lef,$(PICTURE_LEFS) $(PICTURE_BANK_LEF),--lef $(lef)) --inner rob_bank=$(BANK_PICTURE_DEF) \
	    --title "rob_top, $(call picture_stage,$(TOP_PICTURE_DEF))" --keepout-label "sensor keep-out" --spine \
	    --spares $(SPARE_PREFIX) --width 1100 --out $(PICTURES)/rob_top_layout.png

# Copy the pictures into the documents
pictures-docs: pictures
	cp $(PICTURES)/rob_bank_layout.png doc/images/rob_bank_layout.png
	cp $(PICTURES)/rob_top_layout.png doc/images/rob_top_layout.png

# Draw a bad input, which must fail with the given message and leave no picture
define picture_must_fail
	@echo "pictures: drawing $(1) with $(2), which must fail"
	@mkdir -p $(PICTURES)
	@rm -f $(PICTURES)/layout_picture_bad.png
	@if $(PYTHON) scripts/layout_picture.py --def $(1) $(foreach lef,$(PICTURE_LEFS) $(2),--lef $(lef)) \
	    --title "rob_top, bad" --out $(PICTURES)/layout_picture_bad.png > $(PICTURES)/layout_picture_bad.log 2>&1; then \
	  cat $(PICTURES)/layout_picture_bad.log; echo "pictures: FAIL, the bad input was drawn"; exit 1; fi
	@cat $(PICTURES)/layout_picture_bad.log
	@grep -q "$(3)" $(PICTURES)/layout_picture_bad.log || \
	  { echo "pictures: FAIL, the bad input stopped for another reason than '$(3)'"; exit 1; }
	@test ! -f $(PICTURES)/layout_picture_bad.png || { echo "pictures: FAIL, a picture was left"; exit 1; }
endef

# A top that places a master no LEF defines, and a LEF that can't be read
pictures-bad:
	$(call picture_must_fail,$(PICTURE_CASE)/top.def,$(PICTURE_CASE)/rob_bank.lef,no LEF defines)
	$(call picture_must_fail,$(PICTURE_CASE)/top.def,$(PICTURE_CASE)/broken.lef,can't read)
	@echo "pictures: both bad inputs failed as they must"
