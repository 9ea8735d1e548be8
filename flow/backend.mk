backend_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# clock tree
# the cells' Liberty sets a fanout limit of 8, which binds the clock tree as well
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(backend_dir)/macro_clocks.tcl

# CLOCK_PLAN=flat is release 1.0's tree: the builder's own choice of buffer,
# which is its largest (sg13g2_buf_16) at every level, a repeater every 100 um,
# and each early leaf delayed on its own. CLOCK_PLAN=sized lets the builder
# pick among buffers of 2 to 8 drive, drops the dummy loads and the repeater
# spacing, and keeps each clock gate's leaf buffers near it. cts.tcl then
# delays whole branches, and scan_stitch.tcl orders the chains by branch.
ifeq ($(CLOCK_PLAN),sized)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -macro_clustering_size 2 -macro_clustering_max_diameter 100 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -dont_use_dummy_load
else
export CTS_BUF_DISTANCE = 100
endif
export POST_CTS_TCL = $(backend_dir)/cts.tcl

# timing repair after the tree
# the stock repair runs before the port budgets see the built tree, so cts.tcl
# reads the constraints again and repairs there
export SKIP_CTS_REPAIR_TIMING = 1
export BACKEND_SDC_FILE = $(SDC_FILE)
# The margins cover the drift from the global-route estimate to sign-off that
# remains with the fitted wire parasitics, and the clock tree's hold drift of
# 0.18 ns. Setup drifted 0.16 ns on the first sign-off's layout and 0.39 ns on
# the third's (vote lane 1, +0.330 ns at global route, -0.059 ns signed, on
# single-drive cells into 80 to 150 fF of routed wire), hence 0.5 ns
export SETUP_SLACK_MARGIN = 0.5
export HOLD_SLACK_MARGIN = 0.15
# the sized plan's tree has no skew between branches for the estimate to miss,
# and the repair on the routed layout takes what is left
ifeq ($(CLOCK_PLAN),sized)
export HOLD_SLACK_MARGIN = 0.1
endif

# global route
# the array band's hot spots clear only after some 25 rounds of rip-up
export PRE_GLOBAL_ROUTE_TCL = $(backend_dir)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(backend_dir)/congestion_image.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

# detailed route
# decap cells break the kit's Metal1 spacing rule, so only plain fill is used
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# antenna rounds after detailed routing
# each round reruns pin access and the router's first passes (about 20 minutes
# at four threads here); three rounds cleared every violation in the routes so far
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# timing repair on the routed layout
# route_repair.tcl runs in the detailed router's session after its first route:
# repair on sign-off-equivalent extracted parasitics, incremental route, then
# the antenna rounds, which ORFS would otherwise run before the hook
export POST_DETAIL_ROUTE_TCL = $(backend_dir)/route_repair.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# an input that the diode rounds leave in violation is sized up until its
# worst ratio is at most this share of the limit (route_repair.tcl)
export ANTENNA_GATE_TARGET = 0.9

# repair on the routed layout (route_repair.tcl)
# repair runs on extracted parasitics, which sign-off's timing agrees with, so
# the margins cover only the spread between the two extractions
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 0.03
export ECO_HOLD_MARGIN = 0.03
# The sized plan's repair aims at release 1.0.1's signed setup slack at slow
# (+0.113 ns) with the spread between the extractions on top. On trial H's
# routes this repair, at a margin of 0.03 ns, took setup at slow from -0.085 ns
# (vote lane 1's write_data[5]) to +0.066 ns and stopped there, at the path
# from vote lane 5's update_valid to frame_control's bist_pending. That path
# crosses the die on three single-drive cells, whose routed wires (62 to
# 121 fF) came out 1.0 ns slower than on the eleventh run's routes
ifeq ($(CLOCK_PLAN),sized)
export ECO_SETUP_MARGIN = 0.15
endif
