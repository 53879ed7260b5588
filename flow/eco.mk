# ECO settings

# Repair the routed database where its extracted timing misses (1), or only
# time it and keep the routing as it is (0). Repair is off: in run r11 the
# detailed route of its 18,839 changed nets stopped in its third iteration
# on a pin without an access point (DRT-1231), and a trial on r12's routed
# database with 2,154 changed nets stopped the same way after 43 minutes,
# before the retry below existed.
export ECO_REPAIR = 0

# ECO: hold margin kept on the routed database (ps), and the slew and
# capacitance margin (%). The stage's timing of run r11's routed database came
# within 0.2 ps of sign-off's at SS and FF, so the hold margin covers only the
# typical corner, which the stage does not time. A pin at 332 ps against the
# 320 ps limit in run r10 lay on a net that global-route estimates put within
# the limit.
export ECO_HOLD_MARGIN = 4
export ECO_SLEW_MARGIN = 10

# Reach along the row on each side of a changed cell within which the
# neighbours' nets are rerouted as well (um)
export ECO_NEIGHBOUR_REACH = 1.0

# Slew limit of the cells (ps), under which the ECO keeps the margin of
# ECO_SLEW_MARGIN
export ECO_SLEW_LIMIT = 320

# Delay buffers for the endpoints that hold repair leaves: the cell, the
# rounds, and the setup slack (ps) that an endpoint must keep to get one
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_L
export ECO_HOLD_ROUNDS = 6
export ECO_HOLD_SETUP_GUARD = 60

# Detailed routes of the changed nets, each after unrouting the nets of a cell
# whose pin lost its access points
export ECO_ROUTE_ATTEMPTS = 4
