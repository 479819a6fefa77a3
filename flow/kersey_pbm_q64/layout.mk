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

# The dram region as five trees and the head region as two, so that the
# pointer files and the head slot memory hang on trees of their own side of
# the region (trials q64_tree_groups and q64_tree_grt).
export TREE_GROUPS = dram 5 head 2

# The ECO stage's hold repair reads the extraction again after it has run,
# so that a net left on a placement estimate by a backed-out hold buffer is
# timed on its wires, and repairs again, up to this many times
# (flow/scripts/eco_reread.tcl, runs/eco_hold_restore.rst). Release 2.0's
# recipe runs without it.
export ECO_HOLD_REREAD = 1
export ECO_HOLD_REREAD_PASSES = 2
