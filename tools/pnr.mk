# Place-and-route tool

PNR_EXE ?= /usr/local/bin/laypnr

# Router settings of its own, applied by the top's hooks from the clock tree on.
# The noise cures buffer every net over a bank against crosstalk, which no
# limit asks for: 23,000 buffers at the top's global route.
export PNR_SETTINGS ?= set_signoff_parts -noise_cures 0
