# Top fill before detailed route

# Fill the rows with decap and filler cells now, so that the router sees them
# and no cell added later can break spacing to a wire
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
