FLOW_HOME ?= /opt/orfs/flow
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_CORES ?= 8

# Each level holds its own settings. The released 40-queue block
# (kersey_pbm) reads flow/config.mk, flow/layout.mk and flow/pins.txt and
# builds in build/flow. Another level, such as the 64-queue derivative
# kersey_pbm_q64, adds its folder flow/LEVEL: a config.mk that includes the
# block's and sets the level's defines and pin file, a layout.mk whose
# settings come after the block's, and its pins.txt. It builds in
# build/LEVEL/flow, and the block's flow reads none of its files.
ifeq ($(LEVEL),kersey_pbm)
FLOW_BUILD ?= build/flow
flow_level :=
FLOW_PINS := flow/pins.txt
else
FLOW_BUILD ?= build/$(LEVEL)/flow
flow_level := flow/$(LEVEL)/config.mk flow/$(LEVEL)/layout.mk
FLOW_PINS := flow/$(LEVEL)/pins.txt
endif
FLOW_CONFIG := $(if $(flow_level),flow/$(LEVEL)/config.mk,flow/config.mk)
FLOW_LAYOUTS := flow/layout.mk $(filter %/layout.mk,$(flow_level))
FLOW_PLACED ?= $(FLOW_BUILD)/3_place.odb
flow_layout_args := $(addprefix --config ,$(FLOW_LAYOUTS))

flow_build := $(abspath $(FLOW_BUILD))
flow_config := flow/config.mk $(filter %/config.mk,$(flow_level)) $(FLOW_RTL)
flow_common := $(FLOW_LAYOUTS) flow/scripts/common.tcl $(wildcard constraints/*.sdc)
flow_late := $(flow_common) flow/clock.mk flow/route.mk flow/scripts/timing.tcl

include flow/clock.mk
include flow/route.mk
include flow/spares.mk

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the
# command line. DFFHQx4 is barred because it has no scan twin.
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(flow_build) RESULTS_DIR=$(flow_build) LOG_DIR=$(flow_build)/logs \
	REPORTS_DIR=$(flow_build)/reports OBJECTS_DIR=$(flow_build)/objects \
	VERILOG_FILES="$(abspath $(FLOW_RTL))" DONT_USE_CELLS="$(flow_dont_use)" \
	NUM_CORES=$(FLOW_CORES)

flow_stage = $(flow_orfs) run RUN_SCRIPT=$(abspath flow/scripts/$(1).tcl) RUN_LOG_NAME_STEM=$(2)

.PHONY: synth floorplan place_global place cts grt route eco final gds flow-inputs stage-sums trunk-report trunk-estimates check-floorplan check-early flow-image region-image worst-paths setup-causes hold-buffers hold-causes clean-flow FORCE

# A stage is redone when the content of its inputs changes: each stamp holds
# their checksums and is rewritten only when one of them differs.
flow_stamps := $(FLOW_BUILD)/stamps

define content_stamp
$(flow_stamps)/$(1).md5: FORCE
	@mkdir -p $$(dir $$@)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

flow_inputs_synth := $(flow_config) flow/scripts/synth_report.tcl
flow_inputs_floorplan := $(flow_common) flow/scripts/floorplan.tcl flow/scripts/macros.tcl flow/scripts/pins.tcl $(FLOW_PINS) flow/scripts/pdn.tcl flow/scripts/scan_swap.tcl
flow_inputs_place_global := $(flow_common) flow/spares.mk flow/scripts/place_global.tcl flow/scripts/spares.tcl flow/scripts/macros.tcl
flow_inputs_place := $(flow_common) flow/scripts/place.tcl flow/scripts/enable_tree.tcl flow/scripts/scan_stitch.tcl flow/scripts/macros.tcl
# The 40-queue level runs the tree stage in two sessions, the repairs in a
# fresh one (flow/scripts/cts_split.tcl); the derivative runs cts.tcl whole.
flow_cts_split := $(if $(filter kersey_pbm,$(LEVEL)),flow/scripts/cts_split.tcl)
flow_inputs_cts := $(flow_late) flow/scripts/cts.tcl flow/scripts/trunk.tcl flow/scripts/macros.tcl flow/scripts/scan_stitch.tcl $(flow_cts_split)
flow_inputs_grt := $(flow_late) flow/scripts/grt.tcl
flow_inputs_drt := $(flow_late) flow/scripts/drt.tcl
# A level whose layout.mk sets ECO_HOLD_REREAD = 1 runs its ECO stage through
# eco_reread.tcl, which runs eco.tcl with the hold repair reading the
# extraction again. The 40-queue level takes it from release 2.2 on, set
# here rather than in flow/layout.mk, which every stage reads.
flow_eco_level := $(if $(filter kersey_pbm,$(LEVEL)),ECO_HOLD_REREAD=1 ECO_HOLD_REREAD_PASSES=2)
flow_eco_reread := $(if $(or $(flow_eco_level),$(shell grep -hs '^export ECO_HOLD_REREAD *= *1 *$$' $(FLOW_LAYOUTS))),flow/scripts/eco_reread.tcl)
flow_eco_script := $(if $(flow_eco_reread),eco_reread,eco)
flow_inputs_eco := $(flow_late) flow/scripts/eco.tcl $(flow_eco_reread)
flow_inputs_final := $(flow_late) flow/scripts/final.tcl

$(eval $(call content_stamp,synth,$(flow_inputs_synth)))
$(eval $(call content_stamp,floorplan,$(flow_inputs_floorplan)))
$(eval $(call content_stamp,place_global,$(flow_inputs_place_global)))
$(eval $(call content_stamp,place,$(flow_inputs_place)))
$(eval $(call content_stamp,cts,$(flow_inputs_cts)))
$(eval $(call content_stamp,grt,$(flow_inputs_grt)))
$(eval $(call content_stamp,drt,$(flow_inputs_drt)))
$(eval $(call content_stamp,eco,$(flow_inputs_eco)))
$(eval $(call content_stamp,final,$(flow_inputs_final)))

# checksums of the files that each stage reads, to compare levels and commits
flow_stages := synth floorplan place_global place cts grt drt eco final

flow-inputs:
	@$(foreach stage,$(flow_stages),echo "$(stage)"; md5sum $(flow_inputs_$(stage)) | sed 's/^/  /';)

synth: $(FLOW_BUILD)/1_synth.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place_global: $(FLOW_BUILD)/3_global_place.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/1_synth.odb: $(flow_stamps)/synth.md5
	mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	$(flow_orfs) clean_synth
	start=$$(date +%s) && $(flow_orfs) synth && \
		echo "$$(( $$(date +%s) - start ))" > $(FLOW_BUILD)/reports/1_synth_elapsed.txt
	$(call flow_stage,synth_report,1_synth_report)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.odb $(flow_stamps)/floorplan.md5
	$(call flow_stage,floorplan,2_floorplan)

$(FLOW_BUILD)/3_global_place.odb: $(FLOW_BUILD)/2_floorplan.odb $(flow_stamps)/place_global.md5
	$(call flow_stage,place_global,3_global_place)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_global_place.odb $(flow_stamps)/place.md5
	$(call flow_stage,place,3_place)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb $(flow_stamps)/cts.md5
ifeq ($(flow_cts_split),)
	$(call flow_stage,cts,4_cts)
else
	$(call flow_stage,cts_split,4_cts_tree) CTS_SPLIT_PART=tree
	$(call flow_stage,cts_split,4_cts) CTS_SPLIT_PART=repair
endif

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb $(flow_stamps)/grt.md5
	$(call flow_stage,grt,5_1_grt)

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(flow_stamps)/drt.md5
	$(call flow_stage,drt,5_2_route)

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_route.odb $(flow_stamps)/eco.md5
	$(call flow_stage,$(flow_eco_script),5_3_eco) $(flow_eco_level)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_3_eco.odb $(flow_stamps)/final.md5
	$(call flow_stage,final,6_final)

# the clock cells' SLVT views join the merge
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	$(flow_orfs) do-gds ADDITIONAL_GDS=$(CLOCK_VT_GDS) \
		SC_LEF="$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(CLOCK_VT_LEF)"

# sha256 of each saved stage's DEF, to compare two runs of one commit
flow_saved_stages := 2_floorplan 3_place 4_cts 5_1_grt 5_2_route 5_3_eco 6_final

stage-sums: $(FLOW_BUILD)/6_final.odb
	set -o pipefail; cd $(FLOW_BUILD) && sha256sum $(addsuffix .def,$(flow_saved_stages)) | tee reports/stage_sums.txt

# trunk report at each corner, one a session
trunk-report: $(FLOW_BUILD)/6_final.odb
	for corner in slow fast; do \
		$(flow_orfs) run RUN_SCRIPT=$(abspath flow/scripts/trunk_report.tcl) RUN_LOG_NAME_STEM=trunk_$$corner \
			CORNERS=$$corner TRUNK_REPORT_DB=6_final.odb TRUNK_REPORT_SPEF=$(flow_build)/objects/6_final.spef \
			|| status=1; \
	done; exit $${status:-0}

# The trunk report on the tree stage's placement estimate and on the global
# routes' parasitics, each at both corners, to set beside the final
# extraction's. Their misses are listed in the reports and fail nothing.
trunk-estimates: $(FLOW_BUILD)/5_1_grt.odb
	$(flow_orfs) run RUN_SCRIPT=$(abspath flow/scripts/grt_parasitics.tcl) RUN_LOG_NAME_STEM=grt_parasitics CORNERS=slow
	for corner in slow fast; do \
		$(flow_orfs) run RUN_SCRIPT=$(abspath flow/scripts/trunk_report.tcl) RUN_LOG_NAME_STEM=trunk_4_cts_$$corner \
			CORNERS=$$corner TRUNK_REPORT_DB=4_cts.odb TRUNK_REPORT_SPEF= TRUNK_REPORT_NAME=trunk_4_cts TRUNK_REPORT_STRICT=0 \
			|| status=1; \
		$(flow_orfs) run RUN_SCRIPT=$(abspath flow/scripts/trunk_report.tcl) RUN_LOG_NAME_STEM=trunk_5_1_grt_$$corner \
			CORNERS=$$corner TRUNK_REPORT_DB=5_1_grt.odb TRUNK_REPORT_SPEF=$(flow_build)/objects/5_1_grt.spef \
			TRUNK_REPORT_NAME=trunk_5_1_grt TRUNK_REPORT_STRICT=0 || status=1; \
	done; exit $${status:-0}

# Ten worst setup and hold endpoints and the worst of each class, one
# session a mode and corner, the four side by side on a thread each. An
# empty WORST_SPEF times WORST_DB on placement estimates.
WORST_DB ?= 6_final.odb
WORST_SPEF ?= $(flow_build)/objects/6_final.spef

worst-paths: $(FLOW_BUILD)/$(WORST_DB)
	mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	pids=; for mode in func shift; do for corner in slow fast; do \
		( start=$$(date +%s); \
		$(flow_orfs) run NUM_CORES=1 RUN_SCRIPT=$(abspath flow/scripts/worst_paths.tcl) \
			RUN_LOG_NAME_STEM=worst_$${mode}_$$corner CORNERS=$$corner WORST_MODE=$$mode \
			WORST_SDC=$(abspath constraints/kersey_pbm_$$mode.sdc) WORST_DB=$(WORST_DB) WORST_SPEF=$(WORST_SPEF) \
			> /dev/null; \
		status=$$?; \
		echo "worst-paths $$mode $$corner: exit $$status after $$(( $$(date +%s) - start )) s, log $(FLOW_BUILD)/logs/worst_$${mode}_$$corner.log"; \
		exit $$status ) & \
		pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

# The worst func-mode setup paths at SS on the final database, split into
# the delays that make them up. SETUP_BASE names the flow folder of another
# run, whose final database is timed to the same endpoints beside them.
SETUP_CAUSES_PATHS ?= 20
SETUP_BASE ?=

setup_session = $(flow_orfs) run NUM_CORES=1 RUN_SCRIPT=$(abspath flow/scripts/setup_causes.tcl) \
	RUN_LOG_NAME_STEM=setup_causes_$(1) CORNERS=slow SETUP_MODE=func SETUP_DB=6_final.odb \
	SETUP_SDC=$(abspath constraints/kersey_pbm_func.sdc) SETUP_PATHS=40 SETUP_OUTPUT=$(flow_build)/objects/setup_causes_$(1)

setup-causes: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	$(call setup_session,run) SETUP_SPEF=$(flow_build)/objects/6_final.spef > /dev/null
	python3 scripts/setup_causes.py $(FLOW_BUILD)/objects/setup_causes_run.json --count $(SETUP_CAUSES_PATHS) \
		--endpoints $(FLOW_BUILD)/objects/setup_causes_endpoints.txt > /dev/null
ifneq ($(SETUP_BASE),)
	$(call setup_session,base) RESULTS_DIR=$(abspath $(SETUP_BASE)) SETUP_SPEF=$(abspath $(SETUP_BASE))/objects/6_final.spef \
		SETUP_TO=$(flow_build)/objects/setup_causes_endpoints.txt > /dev/null
endif
	set -o pipefail; python3 scripts/setup_causes.py $(FLOW_BUILD)/objects/setup_causes_run.json --count $(SETUP_CAUSES_PATHS) \
		$(if $(SETUP_BASE),--base $(FLOW_BUILD)/objects/setup_causes_base.json) | tee $(FLOW_BUILD)/reports/setup_causes.txt

# Hold buffers of the routed database by stage and by the endpoint that each
# one serves, with signoff's parasitics, one session a mode and corner, held
# to release 2.0's limit of half of release 1.2's 4,196, and at 64 queues to
# release 2.0's 1,390 scaled by the trial's cells and a quarter more.
HOLD_SPEF_DIR ?= build/signoff/$(LEVEL)/parasitics
HOLD_BUFFER_LIMIT ?= $(if $(flow_level),2200,2100)

hold-buffers: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
	pids=; for stage in 4_cts 5_1_grt; do \
		$(flow_orfs) run NUM_CORES=1 RUN_SCRIPT=$(abspath flow/scripts/hold_buffers.tcl) RUN_LOG_NAME_STEM=hold_names_$$stage \
			HOLD_TASK=names HOLD_DB=$$stage.odb HOLD_OUTPUT=$(flow_build)/objects/hold_names_$$stage.txt > /dev/null & \
		pids="$$pids $$!"; \
	done; \
	for mode in func shift; do for corner in slow fast; do \
		spef=$$([ $$corner = slow ] && echo SS || echo FF).spef; \
		$(flow_orfs) run NUM_CORES=1 RUN_SCRIPT=$(abspath flow/scripts/hold_buffers.tcl) RUN_LOG_NAME_STEM=hold_$${mode}_$$corner \
			HOLD_TASK=timing HOLD_DB=6_final.odb HOLD_MODE=$$mode CORNERS=$$corner \
			HOLD_SPEF=$(abspath $(HOLD_SPEF_DIR))/$$spef HOLD_SDC=$(abspath constraints/kersey_pbm_$$mode.sdc) \
			HOLD_OUTPUT=$(flow_build)/objects/hold_$${mode}_$$corner.txt > /dev/null & \
		pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status = 0
	set -o pipefail; python3 scripts/hold_buffers.py --tree $(FLOW_BUILD)/objects/hold_names_4_cts.txt \
		--grt $(FLOW_BUILD)/objects/hold_names_5_1_grt.txt \
		--eco-changes $(FLOW_BUILD)/objects/5_3_eco_changes.txt --eco-repair $(FLOW_BUILD)/reports/5_3_eco_repair.txt \
		$(foreach mode,func shift,$(foreach corner,slow fast,--session $(mode)_$(corner)=$(FLOW_BUILD)/objects/hold_$(mode)_$(corner).txt)) \
		--limit $(HOLD_BUFFER_LIMIT) | tee $(FLOW_BUILD)/reports/hold_buffers.txt

# Hold need by endpoint class. The tree stage's database is timed with its
# hold buffers removed, on placement estimates, in each mode and corner and
# once as the tree stage times it (func constraints, scan_en free, both
# corners in one session). The final database is timed as it stands with
# signoff's parasitics, and at FF in func mode it follows the paths that
# leave the port capture registers and the SRAMs that need delay. One
# thread a session, at most four at a time.
CAUSES_SPEF_DIR ?= build/signoff/$(LEVEL)/parasitics
CAUSES_TARGET_PS ?= 10
CAUSES_FINAL_PS ?= 60

causes_objects = $(flow_build)/objects/causes
causes_captures = $(causes_objects)_captures.txt
causes_spef = $(abspath $(CAUSES_SPEF_DIR))/$(if $(filter slow,$(1)),SS,FF).spef

# name, corners, database, mode, parasitics, strip, slack limit, registers to follow
causes_session = $(flow_orfs) run NUM_CORES=1 RUN_SCRIPT=$(abspath flow/scripts/hold_causes.tcl) \
	RUN_LOG_NAME_STEM=causes_$(1) CORNERS="$(2)" CAUSES_DB=$(3) CAUSES_MODE=$(4) \
	CAUSES_SDC=$(abspath constraints/kersey_pbm_$(if $(filter tree,$(4)),func,$(4)).sdc) \
	CAUSES_SPEF="$(5)" CAUSES_STRIP=$(6) CAUSES_SLACK_PS=$(7) CAUSES_FROM="$(8)" CAUSES_PATHS=3 \
	CAUSES_OUTPUT=$(causes_objects)_$(1) > /dev/null & pids="$$pids $$!";

causes_wait = status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status = 0

causes_stripped = $(foreach mode,func shift,$(foreach corner,fast slow, \
	--stripped $(mode)_$(corner)=$(causes_objects)_strip_$(mode)_$(corner)))

hold-causes: $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/6_final.odb
	mkdir -p $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs $(FLOW_BUILD)/objects
	pids=; $(foreach mode,func shift,$(foreach corner,fast slow,$(call causes_session,strip_$(mode)_$(corner),$(corner),4_cts.odb,$(mode),,1,$(CAUSES_TARGET_PS)))) \
	$(causes_wait)
	python3 scripts/hold_causes.py --target $(CAUSES_TARGET_PS) $(causes_stripped) --captures $(causes_captures) > /dev/null
	pids=; $(call causes_session,strip_tree,slow fast,4_cts.odb,tree,,1,$(CAUSES_TARGET_PS)) \
	$(call causes_session,final_func_fast,fast,6_final.odb,func,$(call causes_spef,fast),0,$(CAUSES_FINAL_PS),$(causes_captures)) \
	$(call causes_session,final_shift_fast,fast,6_final.odb,shift,$(call causes_spef,fast),0,$(CAUSES_FINAL_PS)) \
	$(call causes_session,final_func_slow,slow,6_final.odb,func,$(call causes_spef,slow),0,$(CAUSES_FINAL_PS)) \
	$(causes_wait)
	pids=; $(call causes_session,final_shift_slow,slow,6_final.odb,shift,$(call causes_spef,slow),0,$(CAUSES_FINAL_PS)) \
	$(causes_wait)
	set -o pipefail; python3 scripts/hold_causes.py --target $(CAUSES_TARGET_PS) $(causes_stripped) \
		--stripped tree=$(causes_objects)_strip_tree \
		$(foreach mode,func shift,$(foreach corner,fast slow,--final $(mode)_$(corner)=$(causes_objects)_final_$(mode)_$(corner))) \
		--setup $(causes_objects)_final_func_slow --hold-cells $(causes_objects)_final_func_fast \
		--from-paths $(causes_objects)_final_func_fast | tee $(FLOW_BUILD)/reports/hold_causes.txt

check-floorplan: $(FLOW_PLACED)
	python3 scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/2_floorplan.odb \
		--placed $(FLOW_PLACED) $(flow_layout_args) --pins $(FLOW_PINS)

check-early: $(FLOW_PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED)

# placed flops coloured by clock region
region-image: $(FLOW_PLACED)
	$(flow_orfs) run RUN_SCRIPT=$(abspath flow/scripts/region_image.tcl) RUN_LOG_NAME_STEM=region_image \
		FLOW_IMAGE_DB=$(abspath $(FLOW_PLACED)) FLOW_IMAGE_CSV=$(flow_build)/reports/placed_flops.csv
	python3 scripts/region_image.py $(FLOW_BUILD)/reports/placed_flops.csv $(FLOW_BUILD)/reports/placed_regions.png

flow-image: $(FLOW_PLACED)
	QT_QPA_PLATFORM=offscreen $(flow_orfs) run RUN_SCRIPT=$(abspath flow/scripts/image.tcl) RUN_LOG_NAME_STEM=image \
		FLOW_IMAGE_DB=$(abspath $(FLOW_PLACED))

clean-flow:
	rm -rf $(FLOW_BUILD)
