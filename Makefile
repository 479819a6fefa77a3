SHELL := /bin/bash
export TMPDIR := /tmp

DESIGN := kersey_pbm
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: all ci signoff signoff-run check-lock check-bench check-reference check-routed check-four-state check-scan clock-wires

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

ci: check-reference check-bench place_global check-early check-floorplan

# own checks on the final layout and netlist
check-routed: $(FLOW_BUILD)/6_final.odb
	python3 scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/2_floorplan.odb \
		--placed $(FLOW_PLACED) --routed $(FLOW_BUILD)/6_final.odb --config flow/layout.mk

check-four-state: $(FLOW_BUILD)/6_final.odb
	python3 scripts/four_state_sim.py --rtl
	python3 scripts/four_state_sim.py --netlist $(FLOW_BUILD)/6_final.v

check-scan: $(FLOW_BUILD)/6_final.odb
	python3 scripts/scan_shift_sim.py --netlist $(FLOW_BUILD)/6_final.v

# Whole sign-off from a clean checkout, outside CI: every stage to GDS, the
# signoff command in full and the own checks. Each part runs even when an
# earlier one fails, and the target fails if any did.
signoff_parts := signoff-run trunk-report clock-wires check-routed check-four-state check-scan check-views

signoff: gds
	status=0; for part in $(signoff_parts); do \
		$(MAKE) --no-print-directory $$part || { status=1; echo "make signoff: $$part failed"; }; \
	done; exit $$status

# the whole run's figures go to runs/signoff.csv
SIGNOFF_FLAGS ?= --record

signoff-run: $(FLOW_BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# width and direction of the clock nets' wide-rule pieces on M6
CLOCK_WIRES_DB ?= 6_final.odb
clock-wires: $(FLOW_BUILD)/$(CLOCK_WIRES_DB)
	python3 scripts/clock_wires.py $(FLOW_BUILD)/$(CLOCK_WIRES_DB)
