SHELL := /bin/bash
export TMPDIR := /tmp

DESIGN := kersey_pbm

# The level that a command builds and signs off: kersey_pbm, the released
# 40-queue block, or kersey_pbm_q64, the 64-queue derivative.
LEVEL ?= kersey_pbm
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
LEVEL_DESIGN := $(if $(filter kersey_pbm,$(LEVEL)),design.json,designs/$(LEVEL).json)
LEVEL_BUILD := $(if $(filter kersey_pbm,$(LEVEL)),build,build/$(LEVEL))

.PHONY: all ci signoff signoff-run power-breakdown check-lock check-bench check-reference check-invariants check-routed check-spares check-four-state check-scan clock-wires heat-maps

all: place

include model/model.mk
include flow/flow.mk
include flow/views.mk

# design, bench, mutants and coverage
check-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

check-lock:
	signoff lock

check-reference:
	python3 -m unittest discover -s tests -p 'test_*.py' -v

# every bench test with the invariants of tb/kersey_pbm_invariants.sv bound in
check-invariants:
	python3 scripts/bench_invariants.py --jobs 2

# CI runs the bench beside the flow, at fixed thread counts, and each part
# writes its own log under build/ci. The flow takes 4 threads, the bench 2
# and the invariant runs 2. The early run waits for the flow and the bench
# and takes 5, beside check_floorplan.py's one.
ci_flow_cores := 4
ci_bench_cores := 2
ci_early_cores := 5
ci_bench_checks := lock,design,bench,mutants,coverage
ci_logs := build/ci
ci_parts := ci-reference ci-bench ci-invariants ci-flow ci-early ci-floorplan \
	ci-bench-q64 ci-flow-q64 ci-early-q64 ci-floorplan-q64

# The 64-queue derivative runs beside the block: its design and bench on 2
# threads, its flow to placement on 4, then its early run and floorplan
# check. Its mutants and coverage run in its full sign-off only.
ci_q64 := LEVEL=kersey_pbm_q64
ci_q64_checks := lock,design,bench
ci_q64_placed := build/kersey_pbm_q64/flow/3_place.odb

.PHONY: $(ci_parts)

ci:
	@rm -f $(ci_logs)/*.failed $(ci_logs)/*.passed
	@$(MAKE) --no-print-directory -k -j $(words $(ci_parts)) $(ci_parts); \
		failed=; for part in $(patsubst ci-%,%,$(ci_parts)); do \
			[ -f $(ci_logs)/$$part.passed ] || failed="$$failed$$part "; \
		done; \
		if [ -z "$$failed" ]; then echo "ci: every part passed"; \
		else echo "ci: FAILED: $$failed(logs in $(ci_logs))"; exit 1; fi

# Each part leaves a marker of its result, and ci passes only when every
# part has left a passed marker. A failed part prints the last lines of its
# log.
ci_run = mkdir -p $(ci_logs); echo "ci: $(1) started"; start=$$(date +%s); \
	if $(2) > $(ci_logs)/$(1).log 2>&1; then \
		touch $(ci_logs)/$(1).passed; \
		echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"; \
	else \
		touch $(ci_logs)/$(1).failed; \
		echo "ci: $(1) FAILED after $$(( $$(date +%s) - start )) s, last lines of $(ci_logs)/$(1).log:"; \
		tail -n 30 $(ci_logs)/$(1).log | sed 's/^/  $(1): /'; exit 1; \
	fi

ci-reference:
	@$(call ci_run,reference,$(MAKE) --no-print-directory check-reference)

ci-invariants:
	@$(call ci_run,invariants,$(MAKE) --no-print-directory check-invariants)

# the early run waits for the bench only for its threads, so it starts
# whether the bench passed or not
ci-bench:
	@( $(call ci_run,bench,signoff run $(SIGNOFF_CONFIG) -j $(ci_bench_cores) --only $(ci_bench_checks)) ) || true

ci-flow:
	@$(call ci_run,flow,$(MAKE) --no-print-directory -j 1 place_global place FLOW_CORES=$(ci_flow_cores))

ci-early: ci-flow ci-bench
	@$(call ci_run,early,signoff run $(SIGNOFF_CONFIG) -j $(ci_early_cores) --early $(FLOW_PLACED))

ci-floorplan: ci-flow
	@$(call ci_run,floorplan,$(MAKE) --no-print-directory -j 1 check-floorplan FLOW_CORES=$(ci_flow_cores))

ci-bench-q64:
	@( $(call ci_run,bench-q64,signoff run signoff/kersey_pbm_q64.toml -j $(ci_bench_cores) --only $(ci_q64_checks) --out build/ci/bench-q64) ) || true

ci-flow-q64:
	@$(call ci_run,flow-q64,$(MAKE) --no-print-directory -j 1 place_global place $(ci_q64) FLOW_CORES=$(ci_flow_cores))

ci-early-q64: ci-flow-q64 ci-bench-q64
	@$(call ci_run,early-q64,signoff run signoff/kersey_pbm_q64.toml -j $(ci_early_cores) --early $(ci_q64_placed))

ci-floorplan-q64: ci-flow-q64
	@$(call ci_run,floorplan-q64,$(MAKE) --no-print-directory -j 1 check-floorplan $(ci_q64) FLOW_CORES=$(ci_flow_cores))

# Release 1.2's pins, from its placement stage rebuilt at its own commit on
# the 12 threads of its sign-off, for the floorplan to fix
pin_release := 9eb08b8
pin_cores := 12
pin_build := build/release_1_2

.PHONY: pin-file

pin-file:
	rm -rf $(pin_build)
	mkdir -p $(pin_build)
	git archive $(pin_release) | tar -x -C $(pin_build)
	$(MAKE) --no-print-directory -C $(pin_build) place FLOW_CORES=$(pin_cores)
	python3 scripts/pin_file.py $(pin_build)/build/flow/3_place.odb flow/pins.txt --commit $(pin_release) --target pin-file

# The 64-queue derivative's pins: release 2.0's, each on its edge, layer and
# order, moved out onto the level's die of 219.780 um (798 rows of 0.270 um
# and two margins of 2.160 um).
q64_die_dbu := 219780

.PHONY: pin-file-q64

pin-file-q64:
	python3 scripts/pin_file_level.py flow/pins.txt flow/kersey_pbm_q64/pins.txt --die $(q64_die_dbu) --target pin-file-q64

# own checks on the final layout and netlist
check-routed: $(FLOW_BUILD)/6_final.odb
	python3 scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/2_floorplan.odb \
		--placed $(FLOW_PLACED) --routed $(FLOW_BUILD)/6_final.odb $(flow_layout_args) --pins $(FLOW_PINS)

# cell density of the placement and routing use of the global and detailed
# routes, by 5 um bin
heat-maps: $(FLOW_BUILD)/5_2_route.odb
	python3 scripts/density_map.py $(FLOW_BUILD)/3_place.odb --map density --output $(FLOW_BUILD)/reports/3_place_density.png
	python3 scripts/density_map.py $(FLOW_BUILD)/5_1_grt.odb --map wires --output $(FLOW_BUILD)/reports/5_1_grt_wires.png
	python3 scripts/density_map.py $(FLOW_BUILD)/5_2_route.odb --map wires --output $(FLOW_BUILD)/reports/5_2_route_wires.png

# Spare cells of each unit on the final database, at least 1% of its cells.
# Release 2.0 plans them in the four gated core_clk regions only.
spare_units := $(if $(filter kersey_pbm,$(LEVEL)),tail dram head sched,tail dram head sched cfg)

check-spares: $(FLOW_BUILD)/6_final.odb
	python3 scripts/check_spares.py $(FLOW_BUILD)/6_final.odb --units $(spare_units)

check-four-state: $(FLOW_BUILD)/6_final.odb
	python3 scripts/four_state_sim.py --rtl --design $(LEVEL_DESIGN) --build $(LEVEL_BUILD)/four_state
	python3 scripts/four_state_sim.py --netlist $(FLOW_BUILD)/6_final.v --design $(LEVEL_DESIGN) --build $(LEVEL_BUILD)/four_state

check-scan: $(FLOW_BUILD)/6_final.odb
	python3 scripts/scan_shift_sim.py --netlist $(FLOW_BUILD)/6_final.v --build $(LEVEL_BUILD)/scan_shift

# Whole sign-off from a clean checkout, outside CI: every stage to GDS, the
# signoff command in full and the own checks. Each part runs even when an
# earlier one fails, and the target fails if any did.
signoff_parts := signoff-run power-breakdown hold-buffers stage-sums trunk-report trunk-estimates worst-paths clock-wires heat-maps check-routed check-spares \
	check-four-state check-scan check-views

# The whole run takes 7 threads, so that two runs of one commit give the
# same databases and the two levels run side by side on 15 cores.
signoff_cores := 7

signoff:
	$(MAKE) --no-print-directory gds FLOW_CORES=$(signoff_cores)
	status=0; for part in $(signoff_parts); do \
		$(MAKE) --no-print-directory $$part FLOW_CORES=$(signoff_cores) || { status=1; echo "make signoff: $$part failed"; }; \
	done; exit $$status

# the same for the 64-queue derivative, in build/kersey_pbm_q64
.PHONY: signoff-q64

signoff-q64:
	$(MAKE) --no-print-directory signoff LEVEL=kersey_pbm_q64

# the whole run's figures go to runs/signoff.csv
SIGNOFF_FLAGS ?= --record

# the rebuilt check compares these views with the committed ones
signoff-run: $(FLOW_BUILD)/6_final.gds $(addprefix $(views_stem),.lef _ss.lib _ff.lib)
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_CORES) $(SIGNOFF_FLAGS)

# power at TT on the workload by group, from the signoff run
power-breakdown:
	set -o pipefail; python3 scripts/power_breakdown.py --report build/signoff/$(LEVEL)/report.json \
		--instances build/signoff/$(LEVEL)/power/instances.tsv | tee $(FLOW_BUILD)/reports/power_breakdown.txt

# width and direction of the clock nets' wide-rule pieces on M6
CLOCK_WIRES_DB ?= 6_final.odb
clock-wires: $(FLOW_BUILD)/$(CLOCK_WIRES_DB)
	python3 scripts/clock_wires.py $(FLOW_BUILD)/$(CLOCK_WIRES_DB)
