# Checks that end a placement run under PNR_CHECKS=1

# Cells and macros legal, every supply pin on the grid and every endpoint
# constrained. Hold and pulse width wait for the stages after the clock
# tree, since neither can pass on ideal clocks.
check_run {placement power_grid timed}
