BENCH_BUILD := build/bench
BENCH_BINARY := $(BENCH_BUILD)/Vframe_builder_tb
BENCH_PERIOD_NS := 1.0

# the package goes first because every unit imports it
BENCH_RTL := rtl/frame_builder_pkg.sv $(filter-out rtl/frame_builder_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := model/fb_model_pkg.sv $(BENCH_RTL) \
  sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeram7_256x256.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tb/frame_builder_tb.sv

# a colon separates the plusargs of one run
BENCH_RUNS := +test=power_up +test=workload +test=interleaved +test=interleaved:+seed=2 \
  +test=segments +test=tone_maps +test=tables +test=requests +test=reset_segment \
  +test=reset_apb_write +test=reset_credits +test=reset_apb

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module frame_builder_tb -Mdir $(BENCH_BUILD)/obj -o ../Vframe_builder_tb \
	  $(BENCH_SOURCES) > $(BENCH_BUILD)/verilate.log 2>&1 || (tail -n 40 $(BENCH_BUILD)/verilate.log; exit 1)

# a run passes when its last line, Verilator's report aside, is BENCH PASS
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ':' ','); \
	  log=$(BENCH_BUILD)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$(echo $$run | tr ':' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    printf '%-28s pass %6.1f s\n' $$name $$seconds; \
	  else \
	    printf '%-28s FAIL %6.1f s  %s\n' $$name $$seconds "$$(grep -m 1 'BENCH FAIL' $$log)"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE ' $$log | sed 's/^/    /'; \
	done; \
	exit $$failed
