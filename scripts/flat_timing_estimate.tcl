# Wire estimate of the placed top

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach library $::env(FLAT_LIBS_SS) {
  read_liberty $library
}
read_liberty $::env(FLAT_BANK_LIB)
read_def $::env(FLAT_TOP_DEF)

# Estimate each net from its placed pins with the platform's wire values
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
write_verilog $::env(FLAT_TOP_NETLIST)
