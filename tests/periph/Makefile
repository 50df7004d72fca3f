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

.PHONY: all $(BENCHES) mutant-det-count mutant-cross-ack

all: $(BENCHES) mutant-det-count mutant-cross-ack

$(BENCHES): tb_%:
	mkdir -p $(BUILD)/$@
	$(VERILATOR) $(VFLAGS) --top-module $@ --Mdir $(BUILD)/$@ -o $@ $($*_SRC) $(MODELS) $@.sv
	$(BUILD)/$@/$@ +verilator+seed+$(SEED) | tee $(BUILD)/$@.log
	grep -qx "BENCH PASS" $(BUILD)/$@.log

# det_count[7] stuck at 0, planted in a copy of rdr_regs.sv (rtl/ is left
# alone): passes only if tb_regs fails on it, at its counter test, with
# bit 7 the one that differs
MUT := $(BUILD)/mutant-det-count
MUT_FROM := det_count <= det_count + {15'd0, det_done_q};
MUT_TO := det_count <= (det_count + {15'd0, det_done_q}) \& 16'hff7f;

mutant-det-count:
	rm -rf $(MUT)
	mkdir -p $(MUT)
	cp $(RTL)/rdr_regs.sv $(MUT)/rdr_regs.sv
	sed -i "s/$(MUT_FROM)/$(MUT_TO)/" $(MUT)/rdr_regs.sv
	@if cmp -s $(RTL)/rdr_regs.sv $(MUT)/rdr_regs.sv; then echo "mutant-det-count: the edit matched nothing"; exit 1; fi
	grep -c "16'hff7f" $(MUT)/rdr_regs.sv | grep -qx 1
	diff $(RTL)/rdr_regs.sv $(MUT)/rdr_regs.sv || true
	$(VERILATOR) $(VFLAGS) --top-module tb_regs --Mdir $(MUT) -o tb_regs $(filter-out %/rdr_regs.sv,$(regs_SRC)) $(MUT)/rdr_regs.sv $(MODELS) tb_regs.sv
	@if $(MUT)/tb_regs +verilator+seed+$(SEED) > $(MUT).log 2>&1; then echo "mutant-det-count: tb_regs passed on the mutant"; exit 1; fi
	@if grep -qx "BENCH PASS" $(MUT).log; then echo "mutant-det-count: tb_regs printed BENCH PASS on the mutant"; exit 1; fi
	grep "counter test: COUNT .* bits 00000080 differ" $(MUT).log
	@echo "mutant-det-count: killed"

# clear stuck at 0, planted in a copy of rdr_regs.sv (rtl/ is left alone):
# starts are then held off until the access is acknowledged instead of only
# in its two decode cycles (interface specification, Held writes); passes
# only if tb_regs fails on it at its start hold-off test
.PHONY: mutant-clear-holdoff
all: mutant-clear-holdoff

HOLDOFF_MUT := $(BUILD)/mutant-clear-holdoff
HOLDOFF_FROM := clear <= !held_write;
HOLDOFF_TO := clear <= 1'b0; \/\/ mutant: clear stuck at 0

mutant-clear-holdoff:
	rm -rf $(HOLDOFF_MUT)
	mkdir -p $(HOLDOFF_MUT)
	sha256sum $(RTL)/rdr_regs.sv > $(HOLDOFF_MUT)/rtl.sha256
	cp $(RTL)/rdr_regs.sv $(HOLDOFF_MUT)/rdr_regs.sv
	sed -i "s/$(HOLDOFF_FROM)/$(HOLDOFF_TO)/" $(HOLDOFF_MUT)/rdr_regs.sv
	@if cmp -s $(RTL)/rdr_regs.sv $(HOLDOFF_MUT)/rdr_regs.sv; then echo "mutant-clear-holdoff: the edit matched nothing"; exit 1; fi
	grep -c "mutant: clear stuck at 0" $(HOLDOFF_MUT)/rdr_regs.sv | grep -qx 1
	@if grep -q "clear <= !held_write" $(HOLDOFF_MUT)/rdr_regs.sv; then echo "mutant-clear-holdoff: clear is still driven"; exit 1; fi
	sha256sum -c --quiet $(HOLDOFF_MUT)/rtl.sha256
	diff $(RTL)/rdr_regs.sv $(HOLDOFF_MUT)/rdr_regs.sv || true
	$(VERILATOR) $(VFLAGS) --top-module tb_regs --Mdir $(HOLDOFF_MUT) -o tb_regs $(filter-out %/rdr_regs.sv,$(regs_SRC)) $(HOLDOFF_MUT)/rdr_regs.sv $(MODELS) tb_regs.sv
	@if $(HOLDOFF_MUT)/tb_regs +verilator+seed+$(SEED) > $(HOLDOFF_MUT).log 2>&1; then echo "mutant-clear-holdoff: tb_regs passed on the mutant"; exit 1; fi
	@if grep -qx "BENCH PASS" $(HOLDOFF_MUT).log; then echo "mutant-clear-holdoff: tb_regs printed BENCH PASS on the mutant"; exit 1; fi
	grep "start hold-off test: .* expected 1 (held off only in the two decode cycles" $(HOLDOFF_MUT).log
	@echo "mutant-clear-holdoff: killed"

# cross_ack stuck at 0 in acc_valid, planted in a copy of rdr_cfg_port.sv:
# passes only if tb_regs fails on it at its one-access check
ACK_MUT := $(BUILD)/mutant-cross-ack
ACK_FROM := assign acc_valid = req_seen \&\& !cross_ack;
ACK_TO := assign acc_valid = req_seen;

mutant-cross-ack:
	rm -rf $(ACK_MUT)
	mkdir -p $(ACK_MUT)
	cp $(RTL)/rdr_cfg_port.sv $(ACK_MUT)/rdr_cfg_port.sv
	sed -i "s/$(ACK_FROM)/$(ACK_TO)/" $(ACK_MUT)/rdr_cfg_port.sv
	@if cmp -s $(RTL)/rdr_cfg_port.sv $(ACK_MUT)/rdr_cfg_port.sv; then echo "mutant-cross-ack: the edit matched nothing"; exit 1; fi
	grep -cx "  $(ACK_TO)" $(ACK_MUT)/rdr_cfg_port.sv | grep -qx 1
	diff $(RTL)/rdr_cfg_port.sv $(ACK_MUT)/rdr_cfg_port.sv || true
	$(VERILATOR) $(VFLAGS) --top-module tb_regs --Mdir $(ACK_MUT) -o tb_regs $(filter-out %/rdr_cfg_port.sv,$(regs_SRC)) $(ACK_MUT)/rdr_cfg_port.sv $(MODELS) tb_regs.sv
	@if $(ACK_MUT)/tb_regs +verilator+seed+$(SEED) > $(ACK_MUT).log 2>&1; then echo "mutant-cross-ack: tb_regs passed on the mutant"; exit 1; fi
	@if grep -qx "BENCH PASS" $(ACK_MUT).log; then echo "mutant-cross-ack: tb_regs printed BENCH PASS on the mutant"; exit 1; fi
	grep "one-access check: second compute-side access" $(ACK_MUT).log
	@echo "mutant-cross-ack: killed"
