# run from the project's root: make -f tb/Makefile [run] [RUNS="..."] [GRADE=1250]
# GRADE=1250 builds the RTL with the speed grade's define and runs clk at its
# period, as the grade's sign-off run does
GRADE ?=
ifeq ($(GRADE),)
PERIOD ?= 0.889
DEFINES :=
else ifeq ($(GRADE),1250)
PERIOD ?= 0.8
DEFINES := RDR_1250
else
$(error unknown GRADE $(GRADE): empty or 1250)
endif
BUILD ?= build/tb/verilator$(if $(GRADE),_$(GRADE))
SOURCES = $(wildcard rtl/*.sv) sim/fakeram_256x64.v tb/icg_cell.v tb/rdr_tb.sv

RUNS ?= \
	"+test=workload" \
	"+test=stalls +seed=1" \
	"+test=stalls +seed=2" \
	"+test=held +seed=3" \
	"+test=reset_compute +seed=4" \
	"+test=reset_config +seed=5" \
	"+test=reset_sweep +seed=6 +verilator+rand+reset+2 +verilator+seed+6" \
	"+test=registers +seed=7 +verilator+rand+reset+2 +verilator+seed+7" \
	"+test=cases +cases=fractional,edge,nyquist,floor +seed=8" \
	"+test=cases +cases=tie,overflow,none,threshold +seed=9 +desc_late"

# the same switches as the sign-off build
$(BUILD)/obj/bench: $(SOURCES)
	mkdir -p $(BUILD)/obj
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --top-module rdr_tb -o bench \
	  --x-initial unique --x-assign unique $(addprefix -D,$(DEFINES)) --Mdir $(BUILD)/obj $(SOURCES) > $(BUILD).log
	$(MAKE) -s -C $(BUILD)/obj -f Vrdr_tb.mk -j4 OPT_FAST=-O1 OPT_GLOBAL=-O1

run: $(BUILD)/obj/bench
	@for args in $(RUNS); do \
	  start=$$(date +%s.%N); $(BUILD)/obj/bench +verilator+seed+1 $$args +period_ns=$(PERIOD) > $(BUILD).run.log 2>&1; \
	  verdict=$$(grep -m1 -o 'BENCH FAIL.*\|BENCH PASS' $(BUILD).run.log); \
	  cpu=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  echo "$$args: $$verdict ($$cpu s)"; \
	done

.PHONY: run
