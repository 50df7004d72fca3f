ROOT := ../..
BUILD := $(abspath $(ROOT)/build/rtl_periph)
VERILATOR ?= verilator
SEED ?= 1
VFLAGS := --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

RTL := $(ROOT)/rtl
MODELS := $(ROOT)/sim/fakeram_256x64.v $(ROOT)/tb/icg_cell.v

BENCHES := tb_intake tb_outq tb_regs tb_passthru

intake_SRC := $(RTL)/reset_sync.sv $(RTL)/rdr_intake.sv
outq_SRC := $(RTL)/reset_sync.sv $(RTL)/clock_gate.sv $(RTL)/rdr_outq.sv
regs_SRC := $(RTL)/reset_sync.sv $(RTL)/sync_2ff.sv $(RTL)/rdr_cfg_port.sv $(RTL)/rdr_regs.sv
passthru_SRC := $(RTL)/clock_gate.sv $(RTL)/rdr_passthru.sv

.PHONY: all $(BENCHES)

all: $(BENCHES)

$(BENCHES): tb_%:
	mkdir -p $(BUILD)/$@
	$(VERILATOR) $(VFLAGS) --top-module $@ --Mdir $(BUILD)/$@ -o $@ $($*_SRC) $(MODELS) $@.sv
	$(BUILD)/$@/$@ +verilator+seed+$(SEED) | tee $(BUILD)/$@.log
	grep -qx "BENCH PASS" $(BUILD)/$@.log
