VIEWS_DIR ?= $(FLOW_BUILD)/../views

views_dir := $(abspath $(VIEWS_DIR))
views_stem := $(views_dir)/kersey_pbm
views_corner = $(if $(filter ss,$(1)),slow,fast)

.PHONY: views check-views
.SECONDARY: $(foreach mode,func shift,$(foreach corner,slow fast,$(FLOW_BUILD)/objects/views_means_$(mode)_$(corner).txt))

views: $(addprefix $(views_stem),.gds .v .lef _ss.lib _ss_early.lib _ff.lib _ff_early.lib _ss.spef _ff.spef \
	_func.sdc _shift.sdc)

$(views_stem).gds: $(FLOW_BUILD)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(views_stem).v: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_BUILD)/6_final.v $@

# the kit has one set of extraction rules, so both corners share one extraction
$(views_stem)_ss.spef: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(@D)
	cp $(FLOW_BUILD)/objects/6_final.spef $@

$(views_stem)_ff.spef: $(views_stem)_ss.spef
	ln -f $< $@

$(views_stem).lef: $(FLOW_BUILD)/6_final.odb flow/scripts/views_lef.tcl $(FLOW_LAYOUTS)
	$(flow_orfs) run RUN_SCRIPT=$(abspath flow/scripts/views_lef.tcl) RUN_LOG_NAME_STEM=views_lef \
		VIEWS_DIR=$(views_dir)

# Each mode's means come from one session a corner, the register nearest
# them from a session with both. The func session also writes the models'
# constraints and the lists of libraries it read.
$(FLOW_BUILD)/objects/views_means_%.txt: $(FLOW_BUILD)/6_final.odb flow/scripts/views_sdc.tcl $(flow_late)
	$(flow_orfs) run RUN_SCRIPT=$(abspath flow/scripts/views_sdc.tcl) RUN_LOG_NAME_STEM=views_means_$* \
		VIEWS_MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) \
		VIEWS_SDC=$(abspath constraints/kersey_pbm_$(word 1,$(subst _, ,$*)).sdc)

$(views_stem)_%.sdc: $(FLOW_BUILD)/objects/views_means_%_slow.txt $(FLOW_BUILD)/objects/views_means_%_fast.txt
	$(flow_orfs) run RUN_SCRIPT=$(abspath flow/scripts/views_sdc.tcl) RUN_LOG_NAME_STEM=views_sdc_$* \
		VIEWS_MODE=$* VIEWS_SDC=$(abspath constraints/kersey_pbm_$*.sdc) VIEWS_DIR=$(views_dir)

# each corner's model for late paths, and its twin with the early
# clock-to-output arrivals
$(views_stem)_ss.lib $(views_stem)_ff.lib: $(views_stem)_%.lib: $(views_stem)_func.sdc flow/scripts/views_model.tcl
	$(flow_orfs) run RUN_SCRIPT=$(abspath flow/scripts/views_model.tcl) RUN_LOG_NAME_STEM=views_model_$* \
		CORNERS=$(call views_corner,$*) VIEWS_LIBRARY=$(abspath $@)

$(views_stem)_ss_early.lib $(views_stem)_ff_early.lib: $(views_stem)_%_early.lib: $(views_stem)_%.lib
	test -s $@

check-views: views
	python3 scripts/check_views.py --views $(VIEWS_DIR) --routed $(FLOW_BUILD)/6_final.odb \
		$(flow_layout_args) \
		--slow-libraries $(FLOW_BUILD)/objects/views_libraries_slow.txt --fast-libraries $(FLOW_BUILD)/objects/views_libraries_fast.txt
