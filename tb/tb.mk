# Testbench runs: the twelve runs built as sign-off builds them, a short four-state run and a depth-12 build

TB_BUILD := build/tb
TB_SOURCES = $(wildcard rtl/memory/*.sv) $(wildcard rtl/*.sv) tb/cells/kit_cells.sv tb/scache_tb.sv
TB_CASES = $(wildcard tests/cases/*.hex)
TB_THREADS ?= 4
TB_RUNS := test=smoke test=hits test=stores test=atomics test=ordering test=misses test=sweep \
           test=resets test=errors test=backpressure test=workload test=random,seed=2
TB_FOUR_STATE_RUNS := test=smoke test=resets
TB_FAULTS := $(TB_BUILD)/faults

.PHONY: bench bench-four-state bench-cases bench-dirty-reads bench-faults bench-queue-depth

# Sign-off splits the generated C++ the same way, which is where a build problem of the bench shows.
# $(call tb_build,DIR,SOURCES)
tb_build = mkdir -p $(1)/verilator && \
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -j $(TB_THREADS) \
    --top-module scache_tb --Mdir $(1)/verilator -o scache_tb $(2) \
    > $(1)/verilator.log 2>&1 || { grep -m 20 -E "%Error|error:" $(1)/verilator.log; exit 1; }

# $(call tb_runs,BINARY,LOG_DIR)
tb_runs = \
    failed=0; total=0; \
    for run in $(TB_RUNS); do \
        log=$(2)/$${run//[=,]/_}.log; \
        start=$$(date +%s.%N); \
        $(1) +$${run//,/ +} +period_ns=1 > $$log 2>&1 || true; \
        seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
        total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { printf "%.2f", a + b }'); \
        if grep -q "^BENCH PASS$$" $$log && ! grep -q -E "BENCH FAIL|%Error|ERROR" $$log; then result=PASS; \
        else result=FAIL; failed=$$((failed + 1)); fi; \
        printf "%-24s %6.2f s  %s\n" "$$run" "$$seconds" "$$result"; \
        grep "^FIGURE" $$log | sed 's/^/    /' || true; \
    done; \
    printf "%-24s %6.2f s  %d failed\n" "all runs" "$$total" "$$failed"; \
    test $$failed -eq 0

$(TB_BUILD)/verilator/scache_tb: $(TB_SOURCES)
	$(call tb_build,$(TB_BUILD),$(TB_SOURCES))

bench: $(TB_BUILD)/verilator/scache_tb $(TB_CASES)
	@$(call tb_runs,$<,$(TB_BUILD))

# The dirty macro's read enable shows at no port, and sign-off's bench may not look inside the design, so
# this rule is checked in a build of its own that adds the monitors of tests/dirty_read_check.sv.
$(TB_BUILD)/dirty_reads/verilator/scache_tb: $(TB_SOURCES) tests/dirty_read_check.sv
	$(call tb_build,$(TB_BUILD)/dirty_reads,$(TB_SOURCES) tests/dirty_read_check.sv)

bench-dirty-reads: $(TB_BUILD)/dirty_reads/verilator/scache_tb $(TB_CASES)
	@$(call tb_runs,$<,$(TB_BUILD)/dirty_reads)

# The queue_room run needs STORE_QUEUE_DEPTH 12 in every bank, and sign-off's bench sets no parameter, so it
# has a build of its own with the defparams of tests/queue_depth_12.sv. Verilator refuses a defparam that
# reaches more than one level down, so this build goes through $(VERILATE), which takes the same options.
# The atomics run goes with it, since the rate of stores and atomics must hold at depth 12 as well as at 5.
TB_QUEUE_DEPTH := $(TB_BUILD)/queue_depth
TB_QUEUE_DEPTH_RUNS := queue_room atomics

$(TB_QUEUE_DEPTH)/build/scache_tb: $(TB_SOURCES) tests/queue_depth_12.sv
	mkdir -p $(TB_QUEUE_DEPTH)
	$(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique -j $(TB_THREADS) --top-module queue_depth_12 \
	    --Mdir $(TB_QUEUE_DEPTH)/build -o scache_tb $(TB_SOURCES) tests/queue_depth_12.sv \
	    > $(TB_QUEUE_DEPTH)/build.log 2>&1 || { grep -m 20 -E "%Error|error:" $(TB_QUEUE_DEPTH)/build.log; exit 1; }

bench-queue-depth: $(TB_QUEUE_DEPTH)/build/scache_tb $(TB_CASES)
	@failed=0; \
	for run in $(TB_QUEUE_DEPTH_RUNS); do \
	    log=$(TB_QUEUE_DEPTH)/$$run.log; \
	    $< +test=$$run +period_ns=1 > $$log 2>&1 || true; \
	    grep -E "^(queue room|atomics|stores|FIGURE)" $$log || true; \
	    if grep -q "^BENCH PASS$$" $$log && ! grep -q -E "BENCH FAIL|%Error|ERROR" $$log; then \
	        echo "test=$$run at STORE_QUEUE_DEPTH 12: PASS"; \
	    else echo "test=$$run at STORE_QUEUE_DEPTH 12: FAIL"; grep -m 5 "ERROR" $$log || true; \
	        failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# Each fault is an edit of a copy of the RTL that must fail the smoke run with its own line.
# $(call tb_fault,NAME,FILE,EXTRA_SOURCES,PATTERN)
tb_fault = \
    rm -rf $(TB_FAULTS)/$(1) && mkdir -p $(TB_FAULTS)/$(1) && cp -r rtl $(TB_FAULTS)/$(1)/ && \
    sed -i -f tests/faults/$(1).sed $(TB_FAULTS)/$(1)/rtl/$(2) && \
    if cmp -s rtl/$(2) $(TB_FAULTS)/$(1)/rtl/$(2); then echo "fault $(1): the edit found nothing"; exit 1; fi && \
    $(call tb_build,$(TB_FAULTS)/$(1),$(TB_FAULTS)/$(1)/rtl/memory/*.sv $(TB_FAULTS)/$(1)/rtl/*.sv \
        tb/cells/kit_cells.sv $(3) tb/scache_tb.sv); \
    log=$(TB_FAULTS)/$(1)/smoke.log; \
    $(TB_FAULTS)/$(1)/verilator/scache_tb +test=smoke +period_ns=1 > $$log 2>&1 || true; \
    if grep -q "^BENCH PASS$$" $$log && ! grep -q -E "BENCH FAIL|%Error|ERROR" $$log; then \
        echo "fault $(1): the run passed"; exit 1; fi; \
    if ! grep -m 1 "$(4)" $$log; then echo "fault $(1): no line '$(4)'"; tail -5 $$log; exit 1; fi; \
    echo "fault $(1): caught"

bench-faults:
	@$(call tb_fault,return_data_every_cycle,scache_return_crossbar.sv,,changed while ret._valid was low)
	@$(call tb_fault,dirty_read_always,scache_bank.sv,tests/dirty_read_check.sv,dirty macros watched)

bench-four-state: $(TB_SOURCES) $(TB_CASES)
	mkdir -p $(TB_BUILD)/four_state
	printf "%s\n" $(TB_SOURCES) > $(TB_BUILD)/four_state/files.f
	@failed=0; \
	for run in $(TB_FOUR_STATE_RUNS); do \
	    log=$(TB_BUILD)/four_state/$${run//[=,]/_}.log; \
	    if $(SIMULATE) $(TB_BUILD)/four_state/files.f scache_tb +$${run//,/ +} > $$log 2>&1 \
	        && grep -q "^BENCH PASS$$" $$log; then echo "$$run: PASS"; \
	    else echo "$$run: FAIL"; grep -m 5 ERROR $$log || true; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# The stream files are generated by the reference model and committed with it.
bench-cases:
	python3 model/scache_model.py --check
	python3 model/scache_model.py --out tests/cases
