# Clock tree settings

# Clock tree: buffers, the layer whose resistance estimates clock wires, sink
# clusters (count and diameter, um) and the spacing of trunk buffers (um)
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
export CTS_WIRE_LAYER = M5
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_BUFFER_DISTANCE = 60

# Balancing arrival: the weight of the slow corner's late arrival against the
# fast corner's early arrival. At 0.36 it follows the typical corner within
# 1 ps across the registers of the core tree.
export CTS_BALANCE_WEIGHT = 0.36

# Split of slow tree nets: the slew that starts a split (ps, slow corner), loads
# per group, the buffer of the added stage, and how far ahead of the tree's
# latest register an ungated net's registers must be to get one (ps)
#
# The split starts well below the 60 ps target because this estimate misses
# most on slow nets. In run r11, no clock pin under 45 ps here reached 55 ps at
# the typical corner on extracted wires, while 4 of the 58 pins at 50 to 60 ps
# reached 60 ps and the wire delay to them moved by up to 10 ps.
export CTS_SPLIT_SLEW = 45
export CTS_SPLIT_GROUP = 4
export CTS_SPLIT_BUFFER = BUFx8_ASAP7_75t_SL
export CTS_SPLIT_MARGIN = 15

# Repeaters on slow nets with few loads: the least distance from the driver to
# a load that gets one (um)
export CTS_REPEAT_DISTANCE = 20

# SRAM branches: tree levels above the registers where the tap is taken, the
# tap buffer and the buffer that drives the clock pin
export CTS_SRAM_LEVEL = 3
export CTS_SRAM_TAP_BUFFER = BUFx12_ASAP7_75t_SL
export CTS_SRAM_BUFFER = BUFx12_ASAP7_75t_SL

# Delay of early leaves: the window below the latest register (ps), the delay
# cells in front of a leaf with first guesses of their delays (ps), the buffer
# in front of some registers of a leaf with a first guess of its delay, the
# first guess of the delay that the slower flavour of a leaf buffer adds (ps),
# and the rounds
#
# The window is far inside the 30 ps skew target. At one corner the early and
# late arrivals differ by about 7 ps, because the early one takes the low end of
# each pin's capacitance range. Extracted wires widened the spread by 15 ps in
# run r11, about half of it on nets that the split now catches.
#
# The delay cells are the kit's hold cells in LVT, which give two to three
# times the delay of an SLVT buffer in less area and at a fraction of its
# internal power. In run r15 the rounds put in 1,949 BUFx4 SLVT buffers of
# about 15 ps each, which drew 3.5 mW of the 29.4 mW outside the SRAMs.
export CTS_SKEW_WINDOW = 8
export CTS_DELAY_CELLS = HB4xp67_ASAP7_75t_L 45 HB3xp67_ASAP7_75t_L 35 HB2xp67_ASAP7_75t_L 26 HB1xp67_ASAP7_75t_L 15 BUFx2_ASAP7_75t_SL 9
export CTS_DELAY_LEAF_BUFFER = BUFx8_ASAP7_75t_SL
export CTS_DELAY_STEP = 15
export CTS_SLOW_STEP = 5
export CTS_DELAY_ROUNDS = 5

# Tie nets: loads farther than this from every tie cell of their net get a
# tie cell of their own at the repair step (um), so that each TIELOx1
# drives only pins near it.
export CTS_TIE_RADIUS = 20

# Margins kept by repair after the tree (ps)
export CTS_SETUP_MARGIN = 10
export CTS_HOLD_MARGIN = 5
