ROOT := ../..
BUILD := $(abspath $(ROOT)/build/rtl_lp)
VERILATOR ?= verilator
TASKSET ?= taskset -c 8-11
SEED ?= 1
VFLAGS := --binary --timing -j 4 --assert --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD
RUNFLAGS = +verilator+seed+$(SEED) +verilator+rand+reset+2

# the low-power spin's tree, made by make lp-tree
LP_RTL ?= $(ROOT)/build/lp_tree/rtl
MODELS := $(ROOT)/sim/fakeram_256x64.v $(ROOT)/tb/icg_cell.v
SRAM_SRC := $(LP_RTL)/clock_gate.sv $(LP_RTL)/sram_256x64.sv

.PHONY: all tb_sram mutant-gate-enable-1 mutant-gate-enable-ce mutant-register-gate-enable-1

all: tb_sram mutant-gate-enable-1 mutant-gate-enable-ce mutant-register-gate-enable-1

tb_sram:
	@test -f $(LP_RTL)/sram_256x64.sv || { echo "tb_sram: no $(LP_RTL)/sram_256x64.sv, run make lp-tree"; exit 1; }
	mkdir -p $(BUILD)/$@
	$(TASKSET) $(VERILATOR) $(VFLAGS) --top-module $@ --Mdir $(BUILD)/$@ -o $@ $(SRAM_SRC) $(MODELS) $@.sv
	$(TASKSET) $(BUILD)/$@/$@ $(RUNFLAGS) | tee $(BUILD)/$@.log
	grep -qx "BENCH PASS" $(BUILD)/$@.log

# memory gate always open, planted in a copy of sram_256x64.sv: the macro is
# then clocked in every cycle; passes only if tb_sram fails on it, first at
# its edge count check
ONE_MUT := $(BUILD)/mutant-gate-enable-1

mutant-gate-enable-1:
	rm -rf $(ONE_MUT)
	mkdir -p $(ONE_MUT)
	cp $(LP_RTL)/sram_256x64.sv $(ONE_MUT)/sram_256x64.sv
	sed -i "/clock_gate u_mem_gate/,/);/s/\(\.en *\)(ce_q)/\1(1'b1)/" $(ONE_MUT)/sram_256x64.sv
	@if cmp -s $(LP_RTL)/sram_256x64.sv $(ONE_MUT)/sram_256x64.sv; then echo "mutant-gate-enable-1: the edit matched nothing"; exit 1; fi
	diff $(LP_RTL)/sram_256x64.sv $(ONE_MUT)/sram_256x64.sv | grep -c '^[<>]' | grep -qx 2
	sed -n "/clock_gate u_mem_gate/,/);/p" $(ONE_MUT)/sram_256x64.sv | grep -cx " *\.en *(1'b1)," | grep -qx 1
	diff $(LP_RTL)/sram_256x64.sv $(ONE_MUT)/sram_256x64.sv || true
	$(TASKSET) $(VERILATOR) $(VFLAGS) --top-module tb_sram --Mdir $(ONE_MUT) -o tb_sram $(LP_RTL)/clock_gate.sv $(ONE_MUT)/sram_256x64.sv $(MODELS) tb_sram.sv
	@if $(TASKSET) $(ONE_MUT)/tb_sram $(RUNFLAGS) > $(ONE_MUT).log 2>&1; then echo "mutant-gate-enable-1: tb_sram passed on the mutant"; exit 1; fi
	@if grep -qx "BENCH PASS" $(ONE_MUT).log; then echo "mutant-gate-enable-1: tb_sram printed BENCH PASS on the mutant"; exit 1; fi
	grep -m 1 "BENCH FAIL" $(ONE_MUT).log | grep "BENCH FAIL: edge count: bank . macro clocked 1 times .* expected 0 (ce_q 0, scan_en 0)"
	@echo "mutant-gate-enable-1: killed"

# memory gate enabled by ce instead of ce_q, planted in a copy of
# sram_256x64.sv: the macro is then clocked a cycle early, before the
# registers have loaded; passes only if tb_sram fails on it, first at its
# edge count or read data check
CE_MUT := $(BUILD)/mutant-gate-enable-ce

mutant-gate-enable-ce:
	rm -rf $(CE_MUT)
	mkdir -p $(CE_MUT)
	cp $(LP_RTL)/sram_256x64.sv $(CE_MUT)/sram_256x64.sv
	sed -i "/clock_gate u_mem_gate/,/);/s/\(\.en *\)(ce_q)/\1(ce)/" $(CE_MUT)/sram_256x64.sv
	@if cmp -s $(LP_RTL)/sram_256x64.sv $(CE_MUT)/sram_256x64.sv; then echo "mutant-gate-enable-ce: the edit matched nothing"; exit 1; fi
	diff $(LP_RTL)/sram_256x64.sv $(CE_MUT)/sram_256x64.sv | grep -c '^[<>]' | grep -qx 2
	sed -n "/clock_gate u_mem_gate/,/);/p" $(CE_MUT)/sram_256x64.sv | grep -cx " *\.en *(ce)," | grep -qx 1
	diff $(LP_RTL)/sram_256x64.sv $(CE_MUT)/sram_256x64.sv || true
	$(TASKSET) $(VERILATOR) $(VFLAGS) --top-module tb_sram --Mdir $(CE_MUT) -o tb_sram $(LP_RTL)/clock_gate.sv $(CE_MUT)/sram_256x64.sv $(MODELS) tb_sram.sv
	@if $(TASKSET) $(CE_MUT)/tb_sram $(RUNFLAGS) > $(CE_MUT).log 2>&1; then echo "mutant-gate-enable-ce: tb_sram passed on the mutant"; exit 1; fi
	@if grep -qx "BENCH PASS" $(CE_MUT).log; then echo "mutant-gate-enable-ce: tb_sram printed BENCH PASS on the mutant"; exit 1; fi
	grep -m 1 "BENCH FAIL" $(CE_MUT).log | grep "BENCH FAIL: \(edge count\|read data\): "
	@echo "mutant-gate-enable-ce: killed"

# register gate always open, planted in a copy of sram_256x64.sv: we_q,
# addr_q and wdata_q then load in every cycle, which the ports do not show;
# passes only if tb_sram fails on it, first at its register load check
REG_MUT := $(BUILD)/mutant-register-gate-enable-1

mutant-register-gate-enable-1:
	rm -rf $(REG_MUT)
	mkdir -p $(REG_MUT)
	cp $(LP_RTL)/sram_256x64.sv $(REG_MUT)/sram_256x64.sv
	sed -i "/clock_gate u_reg_gate/,/);/s/\(\.en *\)(ce)/\1(1'b1)/" $(REG_MUT)/sram_256x64.sv
	@if cmp -s $(LP_RTL)/sram_256x64.sv $(REG_MUT)/sram_256x64.sv; then echo "mutant-register-gate-enable-1: the edit matched nothing"; exit 1; fi
	diff $(LP_RTL)/sram_256x64.sv $(REG_MUT)/sram_256x64.sv | grep -c '^[<>]' | grep -qx 2
	sed -n "/clock_gate u_reg_gate/,/);/p" $(REG_MUT)/sram_256x64.sv | grep -cx " *\.en *(1'b1)," | grep -qx 1
	diff $(LP_RTL)/sram_256x64.sv $(REG_MUT)/sram_256x64.sv || true
	$(TASKSET) $(VERILATOR) $(VFLAGS) --top-module tb_sram --Mdir $(REG_MUT) -o tb_sram $(LP_RTL)/clock_gate.sv $(REG_MUT)/sram_256x64.sv $(MODELS) tb_sram.sv
	@if $(TASKSET) $(REG_MUT)/tb_sram $(RUNFLAGS) > $(REG_MUT).log 2>&1; then echo "mutant-register-gate-enable-1: tb_sram passed on the mutant"; exit 1; fi
	@if grep -qx "BENCH PASS" $(REG_MUT).log; then echo "mutant-register-gate-enable-1: tb_sram printed BENCH PASS on the mutant"; exit 1; fi
	grep -m 1 "BENCH FAIL" $(REG_MUT).log | grep "BENCH FAIL: register load: bank . .* (ce 0, scan_en 0), expected "
	@echo "mutant-register-gate-enable-1: killed"
