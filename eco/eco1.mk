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

# Function checks of the patched top
function-eco1: eco1-sources
	$(SIGNOFF) run signoff/$(ECO1).toml --only $(FUNCTION_CHECKS) --out build/ci/function_eco1
