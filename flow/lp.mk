# Low-power spin of release 1.7 (GRADE=lp): the 1.125 GHz block with the
# saturation-status register, the stop on saturation and gated memory clocks,
# laid out anew. The Makefile includes this file after the metal-only ECO's.

# the patched copy: the two ECOs' patches, then the memory clock gating and
# the bench's default cases folder. With the copy's cases as its default, the
# workload run needs no folder argument, so its name is the one that the
# limits fix for the power check (test=workload).
LP_TREE := build/lp_tree
LP_PATCHES := $(STOP_PATCHES) lp/lp_rtl.patch lp/lp_bench.patch

.PHONY: lp-tree

$(LP_TREE).digest: FORCE
	@mkdir -p $(dir $@)
	@{ git ls-files -z | xargs -0 sha256sum; sha256sum $(LP_PATCHES); } | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(LP_TREE)/tree.done: $(LP_TREE).digest
	rm -rf $(LP_TREE)
	mkdir -p $(LP_TREE)
	git ls-files -z | rsync -a --from0 --files-from=- ./ $(LP_TREE)/
	for patch in $(LP_PATCHES); do patch -p1 -s -d $(LP_TREE) < $$patch || exit 1; done
	cd $(LP_TREE) && python3 model/gen_cases.py
	touch $@

lp-tree: $(LP_TREE)/tree.done

ifeq ($(GRADE),lp)
$(RTL): $(LP_TREE)/tree.done ;
endif

# The released clock tree stage on the spin's placement: it takes each macro
# pin off its gate and hangs it on the free tree, so the memory clock check
# must fail on its netlist.
LP_SELFTEST := $(B)/selftest_cts
.PHONY: lp-cts-selftest memory-clock lp-tests lp-ci

lp-cts-selftest: $(B)/place.odb scripts/check_mem_clock.py
	rm -rf $(LP_SELFTEST)
	mkdir -p $(LP_SELFTEST)/reports
	ln -s $(abspath $(B))/place.odb $(LP_SELFTEST)/place.odb
	$(BACKEND_ENV) $(STAGE_ENV) CTS_MEMORY_GATES= CTS_MEMORY_LEVELS=2 FLOW_BUILD=$(abspath $(LP_SELFTEST)) \
		$(PIN) $(ROUTER) -exit flow/cts.tcl > $(LP_SELFTEST)/cts.log 2>&1 || { tail -20 $(LP_SELFTEST)/cts.log; exit 1; }
	! python3 scripts/check_mem_clock.py $(LP_SELFTEST)/cts.v > $(LP_SELFTEST)/memory_clock.txt
	grep -c "^FAIL u_.*: clock pin reaches .*, not u_.*u_mem_gate" $(LP_SELFTEST)/memory_clock.txt | grep -qx 10
	tail -1 $(LP_SELFTEST)/memory_clock.txt
	@echo "memory clock check self-test: all ten macros off their gates after the released stage are caught"

# clock arrival and slew at the memories' clock pins, with the hold and setup
# slack into their inputs, after the clock tree (placement estimate) and on
# the routed layout (router's extraction), each corner in a session of its own
MEMORY_CLOCK_STAGE ?= cts
memory-clock: $(B)/$(MEMORY_CLOCK_STAGE).odb flow/memory_clock.tcl
	for corner in fast slow; do \
		CLOCK_DB=$(abspath $(B))/$(MEMORY_CLOCK_STAGE).odb CORNERS=$$corner \
		CLOCK_SPEF=$(if $(filter final,$(MEMORY_CLOCK_STAGE)),$(abspath $(B))/final.spef) \
		CLOCK_OUT=$(abspath $(B))/reports/memory_clock_$(MEMORY_CLOCK_STAGE)_$$corner.txt \
		$(call run_stage,flow/memory_clock.tcl,$(B)/reports/memory_clock_$(MEMORY_CLOCK_STAGE)_$$corner.log) || exit 1; \
		cat $(B)/reports/memory_clock_$(MEMORY_CLOCK_STAGE)_$$corner.txt; \
	done

# the wrapper's unit bench with its planted mutants, on the patched copy
lp-tests: $(LP_TREE)/tree.done
	$(MAKE) --no-print-directory -C tests/lp TASKSET="taskset -c $(SIM_CPUS)"

# CI: the unit bench, and the spin's lock, design and bench checks
lp-ci: lp-tests
	signoff run signoff/rdr_lp.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/lp

# Sign-off power by unit: release 1.6's 1.125 GHz layout (the stop ECO's,
# from its sign-off run) beside the spin's Vt-recovered layout, with each
# unit's idle bound, the memory clock edges per detection and the memory
# saving for a deselected edge that costs f of an access
UNIT_POWER_BASE ?= build/signoff/rdr_stop
UNIT_POWER_BASE_NETLIST ?= build/flow/stop/final.v
UNIT_POWER_SPIN ?= $(VT_SIGNOFF_OUT)
UNIT_POWER_SPIN_NETLIST ?= $(VT)/final.v
.PHONY: unit-power
unit-power: scripts/unit_power.py
	python3 scripts/unit_power.py --self-test
	python3 scripts/unit_power.py $(UNIT_POWER_BASE)/power/instances.tsv $(UNIT_POWER_BASE_NETLIST) --macro-mw 1.5 \
		--report $(UNIT_POWER_BASE)/report.json --activity $(UNIT_POWER_BASE)/activity/activity.tcl \
		--compare $(UNIT_POWER_SPIN)/power/instances.tsv --compare-netlist $(UNIT_POWER_SPIN_NETLIST) \
		--compare-report $(UNIT_POWER_SPIN)/report.json --compare-activity $(UNIT_POWER_SPIN)/activity/activity.tcl \
		--cycles $$(python3 -c "import json; print(int(json.load(open('$(UNIT_POWER_SPIN)/report.json'))['figures']['bench_cycles_per_detection']))") \
		--out $(B)/reports/unit_power.txt --json $(B)/reports/unit_power.json
