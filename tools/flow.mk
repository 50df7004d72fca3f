SYNTHESIS := gatesyn
ROUTER := laypnr

# synthesis of $(1) into folder $(2) with LANES=$(3), the grade's defines and constraints
define run_synthesis
	mkdir -p $(2)
	RDR_DEFINES="$(DEFINES)" RDR_GRADE=$(SPEED_GRADE) /usr/bin/time -f '%e s, %M kB' -o $(2)/synth.time $(SYNTHESIS) tools/synth.tcl $(2) $(3) $(SDC) $(1) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -E "FLOW-040|ERROR" $(2)/synth.log
endef

# a layout stage: Tcl script $(1), log $(2)
define run_stage
	$(STAGE_ENV) $(PIN) /usr/bin/time -f '%e s, %M kB' -o $(2:.log=.time) $(ROUTER) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# equivalence of netlist $(2) with the RTL $(1), stages of synthesis $(3), in folder $(4)
define run_equivalence
	RDR_DEFINES="$(DEFINES)" /usr/bin/time -f '%e s, %M kB' -o $(4).time bash tools/equiv.sh $(4) $(2) $(3) "$(LANES)" $(1)
endef

# hold repair after routing touches only endpoints that miss; without it the
# router's repair pads about 1,600 paths that already meet hold
ROUTE_HOLD_ARGS := -hold_missed_only

# the functional ECO's netlist step
ECO_NETLIST_HOOK := $(abspath tools/eco_netlist.tcl)
