# release 1.2: the metal-only change on release 1.1's routed database
ECO_CONFIG := signoff/kersey_pbm_eco1.toml
ECO_SPEF ?= build/signoff/kersey_pbm/parasitics/SS.spef

eco_build = $(abspath $(ECO_BUILD))
eco_rtl = $(patsubst rtl/%,$(ECO_BUILD)/src/rtl/%,$(FLOW_RTL))
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(eco_build) RESULTS_DIR=$(eco_build) LOG_DIR=$(eco_build)/logs \
	REPORTS_DIR=$(eco_build)/reports OBJECTS_DIR=$(eco_build)/objects \
	DONT_USE_CELLS="$(flow_dont_use)" NUM_CORES=$(FLOW_CORES)

.PHONY: eco-synth eco-layout eco-gds eco-paths eco-layers eco-image eco-views eco-signoff-run \
	eco-check-scan eco-check-four-state

$(eval $(call content_stamp,eco1,$(flow_late) eco/saturating_counters.tcl))

# the patched RTL through the flow's synthesis, for equivalence
eco-synth: eco-src
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_BUILD)/flow FLOW_RTL="$(eco_rtl)"

eco-layout: $(ECO_BUILD)/6_final.odb
eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.odb $(flow_stamps)/eco1.md5
	rm -f $@
	$(eco_orfs) run RUN_SCRIPT=$(abspath eco/saturating_counters.tcl) RUN_LOG_NAME_STEM=eco1 \
		CORNERS=slow ECO_START_DB=$(abspath $(FLOW_BUILD)/6_final.odb) \
		ECO_SPEF=$(abspath $(ECO_SPEF)) ECO_SDC=$(abspath constraints/kersey_pbm_func.sdc)
	test -s $@

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb
	$(eco_orfs) do-gds ADDITIONAL_GDS=$(CLOCK_VT_GDS) \
		SC_LEF="$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(CLOCK_VT_LEF)"

# paths through the new nets, one session a mode and corner on a thread each
eco-paths: $(ECO_BUILD)/6_final.odb
	pids=; for mode in func shift; do for corner in slow fast; do \
		$(eco_orfs) run NUM_CORES=1 RUN_SCRIPT=$(abspath eco/paths.tcl) RUN_LOG_NAME_STEM=eco1_paths_$${mode}_$$corner \
			CORNERS=$$corner ECO_MODE=$$mode ECO_SDC=$(abspath constraints/kersey_pbm_$$mode.sdc) > /dev/null & \
		pids="$$pids $$!"; \
	done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status = 0
	cat $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_BUILD)/reports/eco1_paths_$(mode)_$(corner).txt))

# routing layers that the change touched, against release 1.1
eco-layers: $(ECO_BUILD)/6_final.odb
	set -o pipefail; python3 eco/layers.py $(FLOW_BUILD)/6_final.def $(ECO_BUILD)/6_final.def \
		--nets $(ECO_BUILD)/reports/eco1_changed_nets.txt | tee $(ECO_BUILD)/reports/eco1_layers.txt

# hand-off views of release 1.2; the ECO's database is taken as built
eco-views: $(ECO_BUILD)/6_final.gds
	$(MAKE) --no-print-directory check-views FLOW_BUILD=$(ECO_BUILD) VIEWS_DIR=$(ECO_BUILD)/views \
		-o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/6_final.gds

eco-signoff-run: $(ECO_BUILD)/6_final.gds eco-synth
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS)

# two spare flops now take functional data and the read path has new gates
eco-check-scan: $(ECO_BUILD)/6_final.odb
	python3 scripts/scan_shift_sim.py --netlist $(ECO_BUILD)/6_final.v

eco-check-four-state: $(ECO_BUILD)/6_final.odb
	python3 scripts/four_state_sim.py --netlist $(ECO_BUILD)/6_final.v

# the change's nets and spares on the block
eco-image: eco-layers
	python3 eco/eco_image.py $(ECO_BUILD)/6_final.def $(ECO_BUILD)/reports/eco1_changed_nets.txt \
		$(ECO_BUILD)/reports/eco1_spares.txt $(ECO_BUILD)/reports/eco1_map.png
