# Place-and-route tool

PNR_EXE ?= /usr/local/bin/laypnr

# Router settings of its own, applied by the top's hooks from the clock tree on.
# The noise cures buffer every net over a bank against crosstalk, which no
# limit asks for: 23,000 buffers at the top's global route.
export PNR_SETTINGS ?= set_signoff_parts -noise_cures 0

# Clock tree options of the router's own. Without a skew limit its tree
# builder spends skew on timing, and clocked the banks' registers 26 to 40 ps
# after the top's.
export PNR_CTS_ARGS ?= -max_skew 40
