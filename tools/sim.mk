# Simulator bindings: the four-state check of the control outputs and the
# scan shift check, on the RTL (with the grade's defines) and on a netlist. Run from the project's
# root, alone (make -f tools/sim.mk TARGET) or included by the Makefile.

SIMULATOR := poppy
SIM_BUILD ?= build/verif
SIM_CPUS ?= 0-3
SIM_PIN := taskset -c $(SIM_CPUS)
SIM_RUN := $(SIM_PIN) $(SIMULATOR) sim --threads 1

SIM_NETLIST ?= build/flow/place.v
SIM_CHAINS ?= build/flow/scan_chains.txt
SIM_RTL := $(sort $(wildcard rtl/*.sv))
SIM_CELLS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
XCHECK := $(SIM_BUILD)/xcheck

.PHONY: xcheck xcheck-rtl xcheck-netlist scan-check sim-selftest

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	mkdir -p $(XCHECK)
	$(SIM_RUN) --top xcheck_tb $(addprefix -D ,$(DEFINES)) $(SIM_RTL) sim/fakeram_256x64.v tb/icg_cell.v tests/xcheck/xcheck_tb.sv \
		> $(XCHECK)/rtl.log 2>&1 || { tail -20 $(XCHECK)/rtl.log; exit 1; }
	grep -x "XCHECK PASS" $(XCHECK)/rtl.log

# the kit has behavioural models of its RVT cells only, so the copy names each cell's RVT twin
xcheck-netlist:
	mkdir -p $(XCHECK)
	sed -E 's/(_ASAP7_75t_)(L|SL) /\1R /' $(SIM_NETLIST) > $(XCHECK)/netlist.v
	$(SIM_RUN) --top xcheck_tb -nospecify $(SIM_CELLS) sim/fakeram_256x64.v $(XCHECK)/netlist.v \
		tests/xcheck/xcheck_tb.sv > $(XCHECK)/netlist.log 2>&1 || { tail -20 $(XCHECK)/netlist.log; exit 1; }
	grep -x "XCHECK PASS" $(XCHECK)/netlist.log

scan-check:
	python3 scripts/scan_shift_check.py $(SIM_NETLIST) $(SIM_CHAINS) --out $(SIM_BUILD)/scan \
		--macro-model sim/fakeram_256x64.v --simulator "$(SIM_RUN) -nospecify --top scan_shift_tb -f"

# each check must fail on a bad input: RTL whose descriptor count has no
# reset, and a netlist with two links of one chain swapped
sim-selftest:
	rm -rf $(XCHECK)/bad && mkdir -p $(XCHECK)/bad
	sed "/desc_total <= 2'd0;/d" rtl/rdr_intake.sv > $(XCHECK)/bad/rdr_intake.sv
	! cmp -s rtl/rdr_intake.sv $(XCHECK)/bad/rdr_intake.sv
	! $(SIM_RUN) --top xcheck_tb $(addprefix -D ,$(DEFINES)) $(filter-out rtl/rdr_intake.sv,$(SIM_RTL)) $(XCHECK)/bad/rdr_intake.sv \
		sim/fakeram_256x64.v tb/icg_cell.v tests/xcheck/xcheck_tb.sv > $(XCHECK)/bad.log 2>&1
	grep -m1 "XCHECK FAIL.*desc_ready is x" $(XCHECK)/bad.log
	python3 scripts/scan_shift_check.py $(SIM_NETLIST) $(SIM_CHAINS) --out $(SIM_BUILD)/scan --self-test \
		--macro-model sim/fakeram_256x64.v --simulator "$(SIM_RUN) -nospecify --top scan_shift_tb -f"
