# floorplan, outline fixed at RTL freeze from 52% utilization
export CORE_UTILIZATION = 52
export CORE_ROWS = 758
export CORE_SITES = 3790
export CORE_ASPECT_LIMIT = 1.2
export CORE_MARGIN = 2.16
export MACRO_HALO = 2.0
export BANK_EDGE_STRIP = 8.64
export BANK_CHANNEL = 20.0
export BANK_GAP = 0.24
export POINTER_RISE = 10.8
export PIN_CENTRE_SPAN = 24
export RESERVED_M7_PERIOD = 3
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# power mesh, each M8 strap over a pair of M6 straps
export MESH_WIDTH = 1.6
export MESH_PITCH = 10.8
export MESH_M8_OFFSET = 0.705
export MESH_M8_SPACING = 3.8
export MESH_M9_OFFSET = 2.0
export MESH_M9_SPACING = 3.8
export MESH_LANDING_STEP = 2.5

# scan, one region for each chain, stitched along strips
export SCAN_CHAIN_REGIONS = tail tail dram dram head sched sched cfg
export SCAN_STRIP = 4.32

# placement
export PLACE_DENSITY = 0.55
export SETUP_SLACK_MARGIN = 15

# design-rule repair at placement, tree and global route
export MAX_FANOUT = 32
export FANOUT_BUFFER = BUFx4f_ASAP7_75t_L
export LONG_NET_UM = 110
export LONG_NET_BUFFER = BUFx6f_ASAP7_75t_L
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export ENABLE_TREE_GROUP = 24
export ENABLE_TREE_CELLS = BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L
