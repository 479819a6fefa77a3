SHELL := /bin/bash
export TMPDIR := /tmp

DESIGN := kersey_pbm
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: all ci check-lock check-bench check-reference

all: place

include model/model.mk
include flow/flow.mk

# design, bench and mutants
check-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

check-lock:
	signoff lock

check-reference:
	python3 -m unittest discover -s tests -p 'test_*.py' -v

ci: check-reference check-bench place_global check-early check-floorplan
