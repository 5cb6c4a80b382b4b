# Testbench of uwb_acq: Verilator build and the twelve runs

BENCH_BUILD := build/bench
BENCH_RUNS := workload stalls feedthrough reset contexts overrun rows detect small wrap sweep corners
BENCH_FILES := tb/uwb_acq_tb.sv $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/models/*.sv))
BENCH_BIN := $(BENCH_BUILD)/obj/uwb_acq_tb

.PHONY: bench cases

# Verilator makes only the last folder of -Mdir.
$(BENCH_BIN): $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -j 4 --x-assign unique --x-initial unique \
	  --top-module uwb_acq_tb -Mdir $(BENCH_BUILD)/obj -o uwb_acq_tb $(BENCH_FILES) >$(BENCH_BUILD).log 2>&1 \
	  || { tail -30 $(BENCH_BUILD).log; exit 1; }

bench: $(BENCH_BIN)
	@status=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_BIN) +verilator+quiet +test=$$run +period_ns=0.889 >$(BENCH_BUILD)/$$run.log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/$$run.log | tail -1); \
	  printf '%-12s %s %s\n' $$run "$$last" "$$(grep -h '^FIGURE' $(BENCH_BUILD)/$$run.log | tr '\n' ' ')"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# vectors from the reference model
cases:
	python3 model/gen_cases.py
