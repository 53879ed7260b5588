# Placement settings

# Target density of global placement over the free core
export PL_DENSITY = 0.60

# Signals and clocks route on M2 to M7; M8 and M9 carry power only
export PL_SIGNAL_LAYERS = M2-M7
export PL_CLOCK_LAYERS = M4-M7

# Constraints that drive placement and repair: the functional mode with the
# scan paths timed as well
export PL_SDC = flow/flow.sdc

# Buffer at every port
export PL_PORT_BUFFER = BUFx4_ASAP7_75t_L

# Repair: slew and capacitance margins (%), and the setup margin (ps) kept at
# placement for the clock tree and routing still to come
export PL_SLEW_MARGIN = 20
export PL_CAP_MARGIN = 20
export PL_SETUP_MARGIN = 20
export PL_MAX_UTILIZATION = 70

# Bit slices: column pitch in a channel, space kept clear of a macro's pins,
# and the largest distance a register may stand from its site (um)
export PL_SLICE_PITCH = 1.89
export PL_SLICE_CLEARANCE = 1.08
export PL_SLICE_LIMIT = 2.0

# Scan chains, stitched by location after global placement: chains 0 to 6 on
# the core clock and chain 7 on the APB clock, in bands of this height (um)
export SCAN_CHAINS = 8
export SCAN_APB_CHAINS = 1
export SCAN_BAND = 10.8
export SCAN_OUT_GATE = AND2x2_ASAP7_75t_L

# Scan order after the clock tree: the clock skew (ps) that a crossing from one
# leaf to another takes without hold repair, and the wire (um) spent to save
# each ps of skew above it. In run r15's tree, crossings that ran up to 8 ps
# late kept 99.5% of their scan inputs above the repair margin.
export SCAN_HOLD_BUDGET = 8
export SCAN_SKEW_WEIGHT = 10
