# Top wire values above M7

# Give the M8 and M9 mesh the extraction rules' resistance, which the platform
# leaves out, so that the drop analysis of the final report can run
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
