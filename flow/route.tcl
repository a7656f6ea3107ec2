# fill cells go in ahead of detailed routing, so the router sees their rails
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
