# Testbench build and runs

TB_BUILD  ?= build/tb
TB_JOBS   ?= 4
TB_TOP    := $(shell jq -r '.bench.top' design.json)
TB_RTL    := $(shell jq -r '.files[]' design.json)
TB_FILES  := $(shell jq -r '.bench.files[]' design.json)
TB_PERIOD := $(shell jq -r '.clocks[0].period_ns' design.json)
TB_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_MODELS := $(TB_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(foreach macro,$(shell jq -r '.macros[]' design.json),$(TB_SRAM)/$(macro).v) \
             tb/sg13g2_slgcp_1.v
TB_BINARY := $(TB_BUILD)/obj/V$(TB_TOP)

TB_FLAGS  := --binary --timing --timescale 1ns/1ps --top-module $(TB_TOP) \
             -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
             -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
             -Itb -Irtl -Imodel --Mdir $(TB_BUILD)/obj -j $(TB_JOBS) \
             -CFLAGS -O1

.PHONY: test bench-build

bench-build: $(TB_BINARY)

$(TB_BINARY): $(TB_RTL) $(TB_FILES) $(wildcard tb/*.svh) tb/sg13g2_slgcp_1.v design.json
	@mkdir -p $(TB_BUILD)
	@echo "building $(TB_TOP)"
	verilator $(TB_FLAGS) $(TB_MODELS) $(TB_RTL) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 || (tail -30 $(TB_BUILD)/build.log; exit 1)

# Each plusargs entry of design.json is one run, with the core period appended last.
test: $(TB_BINARY)
	@jq -r '.bench.plusargs[]' design.json | { \
	passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=+-]/_/g'); \
	  log=$(TB_BUILD)/run.$$name.log; \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) +verilator+seed+1 $$args +period_ns=$(TB_PERIOD) < /dev/null > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^FIGURE \|^- \|^$$' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	    passed=$$((passed + 1)); printf 'PASS %-22s %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL %-22s %6.1f s  %s\n' "$$name" "$$seconds" "$$(grep -m1 'ERROR\|BENCH FAIL\|%Error' $$log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]; }
