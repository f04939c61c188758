# Hand-off views

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
HANDOFF_OPENROAD ?= openroad
HANDOFF_STA ?= sta
HANDOFF_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_THREADS ?= 3

# The timing views are written by the router's own binary, as the bank's are.
# OpenROAD's writer leaves out the early delays and writes the supply ports as
# signal pins: its fast bank view gave 81 ps of least clock to output against
# 65 ps, which reads hold at the chip 16 ps too easy.
ifndef PNR_EXE
-include $(CURDIR)/tools/pnr.mk
endif
HANDOFF_VIEW_WRITER ?= $(PNR_EXE)

HANDOFF_VIEWS := $(CURDIR)/build/handoff/views
HANDOFF_SCRIPTS := $(CURDIR)/flow/scripts
HANDOFF_BANK_RESULTS ?= $(CURDIR)/build/rob_bank/flow/results/asap7/rob_bank/base
HANDOFF_TOP_RESULTS ?= $(CURDIR)/build/rob_top/flow/results/asap7/rob_top/base
HANDOFF_BANK_BUILT_VIEWS ?= $(CURDIR)/build/rob_bank/views
HANDOFF_TOP_BANK_VIEWS ?= $(CURDIR)/build/rob_top/flow/bank

# Sign-off reports to compare each level's slack with: a whole run, or a run
# of the slack check alone. The first one of the same layout and constraints
# is taken.
HANDOFF_SLACK_REPORTS ?= rob_bank=$(CURDIR)/build/signoff/rob_bank/report.json \
    rob_bank=$(CURDIR)/build/handoff/readback/slack_bank/report.json \
    rob_top=$(CURDIR)/build/signoff/rob_top/report.json \
    rob_top=$(CURDIR)/build/handoff/readback/slack_top/report.json

# Platform
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_LIB_DIR := $(HANDOFF_PLATFORM)/lib/NLDM
HANDOFF_CELL_LEFS := $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_RCX_RULES := $(HANDOFF_PLATFORM)/rcx_patterns.rules
HANDOFF_LYT := $(HANDOFF_PLATFORM)/KLayout/asap7.lyt

# Cell libraries of one corner (SS, TT or FF), as the platform lists them
handoff_cell_libs = $(foreach vt,RVT LVT SLVT, \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# The register files have one typical view, which every corner reads
HANDOFF_REGFILE_LEFS := $(HANDOFF_PLATFORM)/lef/fakeregfile_64x64.lef $(HANDOFF_PLATFORM)/lef/fakeregfile_32x46.lef
HANDOFF_REGFILE_LIBS := $(HANDOFF_LIB_DIR)/fakeregfile_64x64.lib $(HANDOFF_LIB_DIR)/fakeregfile_32x46.lib

# Levels and corners. ASAP7 ships one set of extraction rules, so both
# corners take model 0 and carry the same wires, and the typical view reads
# the slow corner's.
HANDOFF_CORNERS := slow typical fast
HANDOFF_SPEF_CORNERS := slow fast
HANDOFF_MODES := func bist shift capture
HANDOFF_SDC_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_WIRES := HANDOFF_RC_MODEL_SLOW=0 HANDOFF_RC_MODEL_FAST=0 \
    HANDOFF_WIRES_SLOW=slow HANDOFF_WIRES_TYPICAL=slow HANDOFF_WIRES_FAST=fast

HANDOFF_BANK_OUT := $(HANDOFF_VIEWS)/rob_bank
HANDOFF_TOP_OUT := $(HANDOFF_VIEWS)/rob_top
handoff_bank_libs = $(call handoff_cell_libs,$(1)) $(HANDOFF_REGFILE_LIBS)
handoff_top_libs = $(call handoff_cell_libs,$(1)) $(HANDOFF_REGFILE_LIBS) $(HANDOFF_BANK_OUT)/rob_bank_$(2).lib

# Environment of a level's sessions: $(1) level, $(2) output folder, $(3)
# macro LEFs, $(4) the function that gives a corner's libraries
handoff_env = HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(2) HANDOFF_DEF=$(2)/inputs/6_final.def \
    HANDOFF_LEFS="$(HANDOFF_CELL_LEFS) $(3)" HANDOFF_SDC=$(CURDIR)/flow/sdc/$(1).sdc \
    HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_SET_RC=$(HANDOFF_PLATFORM)/setRC.tcl $(HANDOFF_WIRES) \
    HANDOFF_LIBS_SLOW="$(call $(4),SS,slow)" HANDOFF_LIBS_TYPICAL="$(call $(4),TT,typical)" \
    HANDOFF_LIBS_FAST="$(call $(4),FF,fast)"

HANDOFF_BANK_ENV = $(call handoff_env,rob_bank,$(HANDOFF_BANK_OUT),$(HANDOFF_REGFILE_LEFS),handoff_bank_libs)
HANDOFF_TOP_ENV = $(call handoff_env,rob_top,$(HANDOFF_TOP_OUT),$(HANDOFF_BANK_OUT)/rob_bank.lef,handoff_top_libs)

# Copy the final layout of a level in, and refuse a copy whose GDS is older
# than its DEF: $(1) results folder, $(2) output folder
define handoff_take_layout
	@for file in 6_final.def 6_final.v 6_final.gds; do \
	  test -s $(1)/$$file || { echo "handoff views: missing $(1)/$$file"; exit 1; }; \
	done
	@rm -rf $(2) && mkdir -p $(2)/inputs $(2)/logs $(2)/readback
	@cp -p $(1)/6_final.def $(2)/inputs/6_final.def
	@cp -p $(1)/6_final.v $(2)/$(notdir $(2)).v
	@cp -p $(1)/6_final.gds $(2)/$(notdir $(2)).gds
	@test $(2)/$(notdir $(2)).gds -nt $(2)/inputs/6_final.def || \
	  { echo "handoff views: $(1)/6_final.gds is older than its DEF, the layout is still being built"; exit 1; }
	@test ! $(2)/$(notdir $(2)).v -ot $(2)/inputs/6_final.def || \
	  { echo "handoff views: $(1)/6_final.v is older than its DEF, the layout is still being built"; exit 1; }
	@echo "handoff views: took $(1), final DEF of $$(date -r $(2)/inputs/6_final.def '+%F %T')"
endef

# One session of the view script, as a shell command: $(1) environment, $(2)
# step, $(3) log name, $(4) the view that it must write, $(5) the binary
handoff_run = echo "handoff views: $(3)"; \
    $(1) $(2) $(or $(5),$(HANDOFF_OPENROAD)) -no_splash -threads 1 -exit $(HANDOFF_SCRIPTS)/handoff_views.tcl \
      > $(dir $(4))logs/$(3).log 2>&1 || { tail -20 $(dir $(4))logs/$(3).log; exit 1; }; \
    test -s $(4) || { echo "handoff views: no $(4), see $(dir $(4))logs/$(3).log"; exit 1; }

# Run the sessions of a list side by side, at most HANDOFF_THREADS at once:
# $(1) list, $(2) the session, with $$item for the list's entry
handoff_each = status=0; running=0; pids=""; \
    for item in $(1); do \
      ( $(2) ) & pids="$$pids $$!"; running=$$((running + 1)); \
      if [ $$running -ge $(HANDOFF_THREADS) ]; then \
        for pid in $$pids; do wait $$pid || status=1; done; pids=""; running=0; fi; \
    done; \
    for pid in $$pids; do wait $$pid || status=1; done; \
    exit $$status

.PHONY: handoff-views handoff-views-bank handoff-views-top handoff-readback handoff-views-bad \
    handoff-lef-release handoff-lef-release-bad

handoff-views: handoff-views-bank handoff-views-top
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/handoff_views.mk handoff-readback
	$(MAKE) --no-print-directory -f $(CURDIR)/flow/handoff_views.mk handoff-lef-release

# Hold each level's abstract to release 1.1's, so that the chip's floorplan
# does not change. Every difference must be named, with its reason, in the
# level's list, and every named difference must be seen.
HANDOFF_LEF_RELEASE := $(CURDIR)/tests/cases/release_1_1_abstracts

handoff-lef-release:
	@for level in rob_bank rob_top; do \
	  echo "handoff views: $$level abstract against release 1.1"; \
	  $(PYTHON) scripts/lef_compare.py --reference $(HANDOFF_LEF_RELEASE)/$$level.summary \
	    --candidate $(HANDOFF_VIEWS)/$$level/$$level.lef --expected $(HANDOFF_LEF_RELEASE)/$$level.named || exit 1; \
	done

# The comparison must fail on an abstract with a pin moved and an
# obstruction grown, and on a named difference that is not seen
handoff-lef-release-bad:
	@echo "handoff views: release comparison on a changed abstract"
	@! $(PYTHON) scripts/lef_compare.py --reference $(CURDIR)/tests/cases/handoff_lef_changed/release.lef \
	    --candidate $(CURDIR)/tests/cases/handoff_lef_changed/changed.lef
	@echo "handoff views: release comparison with a named difference that is not there"
	@! $(PYTHON) scripts/lef_compare.py --reference $(CURDIR)/tests/cases/handoff_lef_changed/release.lef \
	    --candidate $(CURDIR)/tests/cases/handoff_lef_changed/reordered.lef \
	    --expected $(CURDIR)/tests/cases/handoff_lef_changed/named_not_seen.named
	@echo "handoff views: the release comparison failed on both bad inputs"

# Bank: the abstract and timing views that the top was built with, and the
# rest written here
handoff-views-bank:
	$(call handoff_take_layout,$(HANDOFF_BANK_RESULTS),$(HANDOFF_BANK_OUT))
	@for view in rob_bank.lef $(foreach corner,$(HANDOFF_CORNERS),rob_bank_$(corner).lib); do \
	  test -s $(HANDOFF_BANK_BUILT_VIEWS)/$$view || { echo "handoff views: missing $(HANDOFF_BANK_BUILT_VIEWS)/$$view"; exit 1; }; \
	  test $(HANDOFF_BANK_BUILT_VIEWS)/$$view -nt $(HANDOFF_BANK_OUT)/inputs/6_final.def || \
	    { echo "handoff views: $(HANDOFF_BANK_BUILT_VIEWS)/$$view is older than the final bank"; exit 1; }; \
	  cp -p $(HANDOFF_BANK_BUILT_VIEWS)/$$view $(HANDOFF_BANK_OUT)/$$view; \
	done
	@$(call handoff_each,$(HANDOFF_SPEF_CORNERS),$(call handoff_run,$(HANDOFF_BANK_ENV),HANDOFF_STEP=spef \
	    HANDOFF_CORNER=$$item,spef_$$item,$(HANDOFF_BANK_OUT)/rob_bank_$$item.spef))
	@$(call handoff_each,$(HANDOFF_SDC_VIEWS),$(call handoff_run,$(HANDOFF_BANK_ENV),HANDOFF_STEP=sdc \
	    HANDOFF_MODE=$${item%_*} HANDOFF_CORNER=$${item#*_},sdc_$$item,$(HANDOFF_BANK_OUT)/rob_bank_$$item.sdc))

# Top: every view written here from its final layout, against the bank's
# delivered views, which must be those that the top was built with
handoff-views-top: handoff-views-bank
	$(call handoff_take_layout,$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP_OUT))
	@for view in rob_bank.lef rob_bank_slow.lib rob_bank_fast.lib; do \
	  cmp -s $(HANDOFF_BANK_OUT)/$$view $(HANDOFF_TOP_BANK_VIEWS)/$$view || \
	    { echo "handoff views: the top was built with another $$view than the bank delivers"; exit 1; }; \
	done
	@$(call handoff_run,$(HANDOFF_TOP_ENV),HANDOFF_STEP=lef,lef,$(HANDOFF_TOP_OUT)/rob_top.lef)
	@$(call handoff_each,$(HANDOFF_SPEF_CORNERS),$(call handoff_run,$(HANDOFF_TOP_ENV),HANDOFF_STEP=spef \
	    HANDOFF_CORNER=$$item,spef_$$item,$(HANDOFF_TOP_OUT)/rob_top_$$item.spef))
	@test -x "$(HANDOFF_VIEW_WRITER)" || { echo "handoff views: no binary to write the timing views"; exit 1; }
	@$(call handoff_each,$(HANDOFF_CORNERS),$(call handoff_run,$(HANDOFF_TOP_ENV),HANDOFF_STEP=lib \
	    HANDOFF_CORNER=$$item,lib_$$item,$(HANDOFF_TOP_OUT)/rob_top_$$item.lib,$(HANDOFF_VIEW_WRITER)))
	@$(call handoff_each,$(HANDOFF_SDC_VIEWS),$(call handoff_run,$(HANDOFF_TOP_ENV),HANDOFF_STEP=sdc \
	    HANDOFF_MODE=$${item%_*} HANDOFF_CORNER=$${item#*_},sdc_$$item,$(HANDOFF_TOP_OUT)/rob_top_$$item.sdc))

# Read every view back in the tool that will consume it
HANDOFF_READBACK = $(PYTHON) scripts/handoff_readback.py --threads $(HANDOFF_THREADS) \
    --openroad $(HANDOFF_OPENROAD) --sta $(HANDOFF_STA) --klayout-python $(HANDOFF_KLAYOUT_PYTHON) \
    --cell-lefs "$(HANDOFF_CELL_LEFS)" --regfile-lefs "$(HANDOFF_REGFILE_LEFS)" \
    --regfile-libs "$(HANDOFF_REGFILE_LIBS)" --libs-slow "$(call handoff_cell_libs,SS)" \
    --libs-typical "$(call handoff_cell_libs,TT)" --libs-fast "$(call handoff_cell_libs,FF)" \
    --lyt $(HANDOFF_LYT) --tracks $(HANDOFF_PLATFORM)/openRoad/make_tracks.tcl

handoff-readback:
	@echo "handoff views: reading back $(HANDOFF_VIEWS)"
	@$(HANDOFF_READBACK) --views $(HANDOFF_VIEWS) $(foreach report,$(HANDOFF_SLACK_REPORTS),--slack-report $(report)) \
	    $(HANDOFF_READBACK_ARGS)

# Each readback must fail on its bad input, for the reason that the input has
HANDOFF_BAD := $(CURDIR)/tests/cases/handoff_views_bad
HANDOFF_BAD_OUT := $(CURDIR)/build/handoff/readback/bad

handoff-views-bad:
	@test -s $(HANDOFF_BANK_OUT)/rob_bank.v || { echo "handoff views: no bank views in $(HANDOFF_BANK_OUT)"; exit 1; }
	@echo "handoff views: abstract readback on a truncated LEF"
	@! $(HANDOFF_READBACK) --views $(HANDOFF_VIEWS) --out $(HANDOFF_BAD_OUT)/lef --level rob_bank --only lef \
	    --lef $(HANDOFF_BAD)/rob_bank.lef
	@grep "^FAIL rob_bank lef .*no macro rob_bank" $(HANDOFF_BAD_OUT)/lef/readback.txt
	@echo "handoff views: parasitics readback on a SPEF of another design"
	@! $(HANDOFF_READBACK) --views $(HANDOFF_VIEWS) --out $(HANDOFF_BAD_OUT)/spef --level rob_bank --only spef \
	    --spef $(HANDOFF_BAD)/rob_bank_slow.spef
	@grep "^FAIL rob_bank spef_slow .*design rob_probe" $(HANDOFF_BAD_OUT)/spef/readback.txt
	@echo "handoff views: every readback failed on its bad input"
