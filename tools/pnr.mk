# Place-and-route tool

PNR_EXE ?= /usr/local/bin/laypnr
