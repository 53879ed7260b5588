# Clock tree and routing settings

# Clock tree: buffers, the layer whose resistance estimates clock wires, sink
# clusters (count and diameter, um) and the spacing of trunk buffers (um)
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_WIRE_LAYER = M5
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_BUFFER_DISTANCE = 60

# Margins kept by repair after the tree (ps)
export CTS_SETUP_MARGIN = 10
export CTS_HOLD_MARGIN = 5

# Global routing: capacity kept free on every routing layer for the detailed
# router, and the iterations allowed to clear overflow
export GRT_LAYER_ADJUSTMENT = 0.25
export GRT_CONGESTION_ITERATIONS = 50

# Detailed routing: signal layers and iterations
export DRT_BOTTOM_LAYER = M1
export DRT_TOP_LAYER = M7
export DRT_END_ITERATION = 64

# Fill cells, largest first
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L

# ECO: hold margin kept on the routed database (ps)
export ECO_HOLD_MARGIN = 3
