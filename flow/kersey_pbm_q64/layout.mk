# Settings of the 64-queue derivative that differ from the block's
# flow/layout.mk, read after it.

# Outline at 52% utilization from the trial netlist's standard-cell area at
# the floorplan, square in whole rows and sites (specification, Floorplan).
export CORE_ROWS = 798
export CORE_SITES = 3990

# Spare groups in every unit, pbm_cfg included with its flops on cfg_clk,
# and at least this share of each unit's cells.
export SPARE_REGIONS = tail dram head sched cfg
export SPARE_MIN_PCT = 1.1
