MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 300
MODEL_THREADS := 4

# latency bound check: one active queue in a window sized for two, a fixed read
# latency of 8 cycles (the bound 2W - 6Qa), and a head cache too large to hold a
# pick back
MODEL_BOUND_EDITS := \
	-e 's/^  QUEUE_COUNT: 2;/  QUEUE_COUNT: 1;/' \
	-e 's/^  HEAD_SLOTS: .*;/  HEAD_SLOTS: 16;/' \
	-e 's/^  LATENCY_MIN: .*;/  LATENCY_MIN: 8;/' \
	-e 's/^  LATENCY_MAX: .*;/  LATENCY_MAX: 8;/' \
	-e 's/^  CHECK_NO_MISS: false;/  CHECK_NO_MISS: true;/' \
	-e '/^-- cases that the run must reach/,$$d'

.PHONY: model

model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@cp model/messages.m model/replenishment.m $(MODEL_BUILD)/
	@sed $(MODEL_BOUND_EDITS) model/replenishment.m > $(MODEL_BUILD)/replenishment_bound.m
	@test $$(grep -c -e '^  QUEUE_COUNT: 1;' -e '^  LATENCY_MAX: 8;' -e '^  CHECK_NO_MISS: true;' $(MODEL_BUILD)/replenishment_bound.m) -eq 3 \
		|| { echo "model: constants of replenishment.m no longer match the bound edits" >&2; exit 1; }
	@for name in messages replenishment replenishment_bound; do \
		rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
		cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
		echo "model: checking $$name"; \
		timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
		status=$$?; \
		grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$$name.log; \
		if [ $$status -eq 124 ]; then echo "model: $$name ran past $(MODEL_TIME_LIMIT) s" >&2; exit 1; fi; \
		if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
			echo "model: $$name failed, see $(MODEL_BUILD)/$$name.log" >&2; exit 1; \
		fi; \
	done
	@echo "model: all models pass"
