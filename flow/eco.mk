# ECO settings

# What the stage may change where the extracted timing of the routed database
# misses: nothing (off: it only times the database), the flavour of cells
# (flavour: LVT and SLVT cells of one function and size share their outline
# and pins, so the routing stands), or also sizes and delay buffers, whose
# nets are then routed again (full). Full repair has not yet routed clean: in
# run r11 the detailed route of its 18,839 changed nets stopped in its third
# iteration on a pin without an access point (DRT-1231), and a trial on r12's
# routed database with 2,154 changed nets stopped the same way after 43
# minutes, before the retry below existed.
export ECO_REPAIR = flavour

# Flavour swaps: the setup margin that they aim for (ps), the hold slack that
# a cell must keep through its output to become faster (ps), the setup slack
# that a cell must keep to become slower (ps), and the rounds. On r12's routed
# database, five cells on the two failing paths took setup from -0.44 ps to
# +6.94 ps. The specification asks for 2 ps of setup slack at sign-off; run
# r16's swaps stopped at +2.1 ps with this margin at 2 ps, and sign-off read
# +2.07 ps, so the margin keeps 2 ps above that target.
export ECO_SETUP_MARGIN = 4
# The flavour that only hold swaps place, beyond the flavours in use (the
# placement and every repair before this stage leave it out), so that an LVT
# cell on a hold path can be slowed without new routing. The final database,
# the stream-out, the hand-off views and the own checks read it too.
export ECO_HOLD_VT = RVT
export ECO_FLAVOUR_HOLD_GUARD = 10
export ECO_FLAVOUR_SETUP_GUARD = 20
# A register or latch takes RVT for hold only where its output and each data
# input keep this much setup slack (ps): about 24 ps of clock-to-output that
# RVT adds to an SDFHx1 at SS, and the rest for its own setup time
export ECO_FLAVOUR_REGISTER_GUARD = 40
export ECO_FLAVOUR_ROUNDS = 6

# Clock skew trim (flow/eco_clock.tcl), ahead of the flavour swaps for timing:
# the core clock's skew that it aims for at TT (ps), 2 ps inside the
# specification's 30 ps for the difference between its extraction and the
# final layout's; the clock-pin slew that a slowed leaf driver may leave at
# its registers at TT (ps), 10 ps inside the 60 ps limit; and the rounds. On
# r13's routed database, 139 swaps took the skew from 34.7 ps to 28.0 ps,
# where a target of 26 ps took 320 swaps to reach 27.9 ps, held by two leaf
# drivers at RVT that no chain of their own feeds.
export ECO_CLOCK_SKEW_TARGET = 28
export ECO_CLOCK_SLEW_GUARD = 50
export ECO_CLOCK_ROUNDS = 4

# ECO: hold margin kept on the routed database (ps), and the slew and
# capacitance margin (%). The stage's timing of run r11's routed database came
# within 0.2 ps of sign-off's at SS and FF, so the hold margin covers only the
# typical corner, which the stage does not time. A pin at 332 ps against the
# 320 ps limit in run r10 lay on a net that global-route estimates put within
# the limit. In run r15 the stage met hold +4.0 ps at a margin of 4 ps where
# sign-off's fast corner found +2.3 ps, so the margin is 5 ps, to keep 2 ps of
# hold at sign-off.
export ECO_HOLD_MARGIN = 5
export ECO_SLEW_MARGIN = 10

# Reach along the row on each side of a changed cell within which the
# neighbours' nets are rerouted as well (um)
export ECO_NEIGHBOUR_REACH = 1.0

# A neighbour's net of more pins than this, or a clock net, stays routed
export ECO_NEIGHBOUR_MAX_PINS = 8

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
