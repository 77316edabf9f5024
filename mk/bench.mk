BENCH_DIR := build/bench
BENCH_TOP := palisade_vrf_tb
BENCH_SOURCES := model/vrf_model_pkg.sv tb/palisade_vrf_tb.sv
BENCH_INCLUDES := tb/vrf_tb_tests.sv
BENCH_MODELS := tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
BENCH_SEED ?= 1
BENCH_PERIOD_NS := 1.25
BENCH_RUNS := workload latency reset_clk+write_reset reset_axi read_phases back_to_back sparse \
	done_backpressure misuse+counters source_reads+overlap+empty_writes cases credits+completion+priority
VERILATOR_BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal \
	--x-initial unique --x-assign unique
DEPTH ?= 16

# the package goes first, then every other module of the directory; the shell
# lists them, since bench-depth writes the copy within the same recipe
bench_rtl = $$(ls $(1)/vrf_pkg.sv 2>/dev/null) $$(ls $(1)/*.sv | grep -v /vrf_pkg.sv)

# $(1) work directory, $(2) RTL directory
define bench_build_and_run
	@mkdir -p $(1)/logs
	verilator $(VERILATOR_BENCH_FLAGS) -j 0 --top-module $(BENCH_TOP) -Itb -Mdir $(1)/obj \
		-o V$(BENCH_TOP) $(call bench_rtl,$(2)) $(BENCH_MODELS) $(BENCH_SOURCES) \
		> $(1)/build.log 2>&1 || { grep -A3 '%Error' $(1)/build.log | head -40; exit 1; }
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		timeout 300 $(1)/obj/V$(BENCH_TOP) +test=$$run +verilator+seed+$(BENCH_SEED) \
			+period_ns=$(BENCH_PERIOD_NS) > $(1)/logs/$$run.log 2>&1; \
		status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		verdict=$$(grep -v '^- ' $(1)/logs/$$run.log | tail -n 1); \
		if [ "$$verdict" = "BENCH PASS" ] && [ $$status -eq 0 ]; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-24s %s %6.2f s\n' "$$run" "$$result" "$$seconds"; \
		grep '^FIGURE' $(1)/logs/$$run.log | sed 's/^/    /'; \
		grep -m 5 '^ERROR' $(1)/logs/$$run.log | sed 's/^/    /'; \
	done; \
	printf 'all runs: %.2f s, %d failed\n' "$$total" "$$failed"; \
	test $$failed -eq 0
endef

.PHONY: bench bench-depth sim-x

BENCH_RTL ?= rtl

bench:
	$(call bench_build_and_run,$(BENCH_DIR)/default,$(BENCH_RTL))

# the queue depth changed in a copy of the RTL
bench-depth:
	rm -rf $(BENCH_DIR)/depth$(DEPTH)
	mkdir -p $(BENCH_DIR)/depth$(DEPTH)/rtl
	cp rtl/*.sv $(BENCH_DIR)/depth$(DEPTH)/rtl/
	sed -i 's/\(WRITE_QUEUE_DEPTH *= *\)[0-9][0-9]*/\1$(DEPTH)/' $(BENCH_DIR)/depth$(DEPTH)/rtl/vrf_pkg.sv
	grep -q 'WRITE_QUEUE_DEPTH *= *$(DEPTH);' $(BENCH_DIR)/depth$(DEPTH)/rtl/vrf_pkg.sv
	$(call bench_build_and_run,$(BENCH_DIR)/depth$(DEPTH),$(BENCH_DIR)/depth$(DEPTH)/rtl)

# four-state run: no control output is X or Z once reset has acted
SIM_X_RTL ?= rtl
SIM_X_DIR ?= $(BENCH_DIR)/sim-x

sim-x:
	@mkdir -p $(SIM_X_DIR)
	printf '`timescale 1ns/1ps\n' > $(SIM_X_DIR)/timescale.v
	iverilog -g2012 -gsupported-assertions -o $(SIM_X_DIR)/xcheck.vvp -s palisade_vrf_xcheck_tb \
		$(SIM_X_DIR)/timescale.v $(call bench_rtl,$(SIM_X_RTL)) $(BENCH_MODELS) tb/vrf_tb_xcheck.sv \
		> $(SIM_X_DIR)/build.log 2>&1 || { grep -v warning $(SIM_X_DIR)/build.log | head -20; exit 1; }
	vvp -n $(SIM_X_DIR)/xcheck.vvp > $(SIM_X_DIR)/xcheck.log 2>&1; grep -v 'finish called' $(SIM_X_DIR)/xcheck.log | tail -n 12
	test "$$(grep -v 'finish called' $(SIM_X_DIR)/xcheck.log | tail -n 1)" = "SIM-X PASS"
