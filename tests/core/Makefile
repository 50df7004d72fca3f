# run from the project's root: make -f tests/core/Makefile [LANES=2] [CASES="tie none"] [STALL=30]
.DEFAULT_GOAL := run
BUILD ?= build/rtl_core/bench
LANES ?= 2
STALL ?= 30
CASES ?= workload stalls held fractional edge nyquist floor tie overflow none threshold

RTL := $(addprefix rtl/,rdr_core.sv rdr_seq.sv rdr_zoom.sv rdr_lane.sv rdr_twiddle.sv \
	rdr_twiddle_table.sv rdr_clean.sv rdr_cfar.sv clock_gate.sv)
MODELS := tb/icg_cell.v
OBJ := $(BUILD)/lanes$(LANES)

$(OBJ)/tb_core: $(RTL) $(MODELS) tests/core/tb_core.sv
	mkdir -p $(OBJ)
	verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -GLANES=$(LANES) --top-module tb_core --Mdir $(OBJ) -o tb_core $^ > $(OBJ).log

run: $(OBJ)/tb_core
	@passed=0; failed=0; \
	for name in $(CASES); do \
	  $(OBJ)/tb_core +case=tests/cases/$$name +stall=$(STALL) > $(OBJ).$$name.log 2>&1; \
	  if grep -qx "BENCH PASS" $(OBJ).$$name.log; then passed=$$((passed + 1)); verdict=pass; \
	  else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  echo "LANES=$(LANES) $$name: $$verdict $$(grep -o 'cycles_per_detection [0-9]*' $(OBJ).$$name.log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: run
