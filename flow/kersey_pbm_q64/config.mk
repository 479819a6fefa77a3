# The 64-queue derivative, level kersey_pbm_q64: the block's configuration
# with the queue count as a define, the level's pin file and its own layout
# settings after the block's.
level_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(level_dir)/../config.mk

export VERILOG_DEFINES = -DPBM_NUM_QUEUES=64
export PIN_FILE = $(level_dir)/pins.txt

include $(level_dir)/layout.mk
