asap7 := $(FLOW_HOME)/platforms/asap7

# clock cells in SLVT, from the tree stage on
export CLOCK_VT_LEF = $(asap7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export CLOCK_VT_GDS = $(asap7)/gds/asap7sc7p5t_28_SL_220121a.gds
export CLOCK_SLOW_LIBS = $(foreach group,AO INVBUF,$(asap7)/lib/NLDM/asap7sc7p5t_$(group)_SLVT_SS_nldm_$(if $(filter AO,$(group)),211120,220122).lib.gz) \
	$(asap7)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
export CLOCK_FAST_LIBS = $(foreach group,AO INVBUF,$(asap7)/lib/NLDM/asap7sc7p5t_$(group)_SLVT_FF_nldm_$(if $(filter AO,$(group)),211120,220122).lib.gz) \
	$(asap7)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib
export CLOCK_PORT_BUFFER = BUFx4_ASAP7_75t_SL
export CLOCK_MUX_CELL = AO22x2_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL

# trunk
export TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export TRUNK_DELAY_CELL = BUFx4_ASAP7_75t_L
export TRUNK_STEP_PS = 26
export TRUNK_BALANCE_ROUNDS = 3
export TRUNK_FINE_CELL = BUFx2_ASAP7_75t_SL
export TRUNK_FINE_STEP_PS = 12

# trees below the gates, and the regions built as several trees by place
export TREE_GROUPS = dram 4
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export SPLIT_FANOUT = 10
export SPLIT_SPAN_UM = 60
export SPLIT_GROUP_SIZE = 6
export SPLIT_BUFFER = BUFx12f_ASAP7_75t_SL
export LEAF_BUFFER_SIZES = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export LEAF_TOLERANCE_PS = 12
export LEAF_BALANCE_ROUNDS = 3
export LEAF_BAND_PS = 60
export CTS_OPTIONS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
	-distance_between_buffers 80 -dont_use_dummy_load -repair_clock_nets

# hold margins on estimated wires after the tree, and on extracted ones in the ECO stage
export TREE_HOLD_MARGIN = 5
export HOLD_SLACK_MARGIN = 10
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
