# eco1 sources, release 1.1 with the patches of eco/
ECO_BUILD ?= build/eco1
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco-src check-eco-wrapping

# A hunk that needs fuzz fails too, because the patches must land on the released RTL as written.
eco-src:
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r rtl tb $(ECO_BUILD)/src/
	for patch in $(ECO_PATCHES); do \
		echo "eco-src: $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD)/src < $$patch || exit 1; \
	done

# error_counters on the released RTL, which must fail on the error counters
ECO_WRAP ?= $(ECO_BUILD)/wrapping
ECO_WRAP_PATCHES ?= eco/tb.patch
ECO_WRAP_TEST ?= +test=error_counters
ECO_WRAP_SECONDS ?= 300
eco_design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
eco_period_ns = $(shell python3 -c 'import json; print(json.load(open("eco/design_eco1.json"))["clocks"][0]["period_ns"])')

# The Verilator flags and the run's plusargs are those of the sign-off bench. The C++ is compiled at
# -O0, because at -O1 the bench took over ten minutes to compile.
check-eco-wrapping:
	rm -rf $(ECO_WRAP)
	mkdir -p $(ECO_WRAP)/src
	cp -r rtl tb $(ECO_WRAP)/src/
	for patch in $(ECO_WRAP_PATCHES); do \
		echo "check-eco-wrapping: $$patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_WRAP)/src < $$patch || exit 1; \
	done
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(ECO_WRAP)/obj --cc --main --exe \
		--prefix Vbench --top-module kersey_pbm_tb -o bench --x-initial unique --x-assign unique \
		--output-groups 2 --output-split-cfuncs 1000 -I$(ECO_WRAP)/src/tb -I$(ECO_WRAP)/src/rtl \
		model/macros/*.v tb/kit_cells.sv $(addprefix $(ECO_WRAP)/src/,$(eco_design_files)) \
		$(ECO_WRAP)/src/tb/kersey_pbm_tb.sv > $(ECO_WRAP)/build.log 2>&1 \
		|| { echo "check-eco-wrapping: FAIL, the bench does not build, see $(ECO_WRAP)/build.log"; exit 1; }
	$(MAKE) -s -C $(ECO_WRAP)/obj -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE= \
		> $(ECO_WRAP)/compile.log 2>&1 \
		|| { echo "check-eco-wrapping: FAIL, the bench does not compile, see $(ECO_WRAP)/compile.log"; exit 1; }
	@log=$(ECO_WRAP)/run.log; status=0; \
	timeout $(ECO_WRAP_SECONDS) $(ECO_WRAP)/obj/bench +verilator+seed+1 $(ECO_WRAP_TEST) +period_ns=$(eco_period_ns) \
		> $$log 2>&1 || status=$$?; \
	first="$$(grep -m1 'BENCH FAIL cycle' $$log)"; \
	grep -m 4 '^BENCH FAIL cycle' $$log; grep '^BENCH PASS\|^BENCH FAIL:' $$log; \
	if [ $$status -ne 0 ]; then \
		echo "check-eco-wrapping: FAIL, the run ended with status $$status, see $$log"; exit 1; \
	elif grep -q '^BENCH PASS' $$log; then \
		echo "check-eco-wrapping: FAIL, $(ECO_WRAP_TEST) passes with $(ECO_WRAP_PATCHES)"; exit 1; \
	elif ! grep -q '^BENCH FAIL: [0-9]* errors in test ' $$log; then \
		echo "check-eco-wrapping: FAIL, the run gave no verdict, see $$log"; exit 1; \
	elif ! echo "$$first" | grep -q ': error counter COUNTER_[34] '; then \
		echo "check-eco-wrapping: FAIL, the first failure is not on an error counter, see $$log"; exit 1; \
	fi; \
	echo "check-eco-wrapping: PASS, $(ECO_WRAP_TEST) fails on the error counters with $(ECO_WRAP_PATCHES)"
