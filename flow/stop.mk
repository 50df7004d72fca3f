# Metal-only ECO of release 1.6: CTRL.SAT_STOP and STATUS.SAT, on spare
# cells of each line's released layout. The Makefile includes this file after
# the saturation-status ECO's.

# the patched copy, as the saturation-status ECO's, with both changes
STOP_TREE := build/stop_tree
STOP_PATCHES := eco/sat_rtl.patch $(wildcard eco/sat_bench.patch) eco/stop_rtl.patch $(wildcard eco/stop_bench.patch)
STOP_RTL = $(addprefix $(STOP_TREE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# The start is the line's released layout by its absolute path, which no
# rule makes, so that this stage never remakes it. Development runs point
# STOP_START at copies and STOP_BUILD at a folder of their own.
STOP_START ?= $(abspath $(if $(DERIVATIVE),$(VT),$(SAT)))
STOP_BUILD ?= $(B)/stop
STOP := $(STOP_BUILD)
STOP_TIMING_SPARES := 3

.PHONY: stop-tree stop-synth stop-timing

$(STOP_TREE).digest: FORCE
	@mkdir -p $(dir $@)
	@{ git ls-files -z | xargs -0 sha256sum; sha256sum $(STOP_PATCHES); } | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(STOP_TREE)/tree.done: $(STOP_TREE).digest
	rm -rf $(STOP_TREE)
	mkdir -p $(STOP_TREE)
	git ls-files -z | rsync -a --from0 --files-from=- ./ $(STOP_TREE)/
	for patch in $(STOP_PATCHES); do patch -p1 -s -d $(STOP_TREE) < $$patch || exit 1; done
	cd $(STOP_TREE) && python3 model/gen_cases.py
	touch $@

stop-tree: $(STOP_TREE)/tree.done

# synthesis of the patched RTL with the release's script, constraints and
# grade settings: the reference of the equivalence checks
$(STOP)/synth.digest: $(STOP_TREE)/tree.done $(SDC) tools/synth.tcl FORCE
	@mkdir -p $(dir $@)
	@cat $(STOP_RTL) $(SDC) tools/synth.tcl | sha256sum > $@.new
	@echo "$(GRADE) $(DEFINES)" >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(STOP)/synth.v: $(STOP)/synth.digest
	rm -rf $(STOP)/synth
	$(call run_synthesis,$(STOP_RTL),$(STOP)/synth,default)
	cp $(STOP)/synth/synth.v $@

stop-synth: $(STOP)/synth.v

# setup slack at SS of the endpoints that the change reaches, on the start
# by both extractions: the router's and sign-off's (flow/rcx.tcl)
STOP_TIMING = $(STAGE_ENV) CORNERS=slow TIMING_SPARES=$(STOP_TIMING_SPARES) $(PIN) $(ROUTER) -exit flow/stop_timing.tcl

$(STOP)/reports/start_timing_%.txt: $(STOP_START)/final.odb flow/stop_timing.tcl
	@mkdir -p $(dir $@)
	TIMING_DB=$(STOP_START)/final.odb TIMING_OUT=$(abspath $@) \
		TIMING_SPEF=$(if $(filter router,$*),$(STOP_START)/final.spef,$(STOP_START)/views/rcx.spef) \
		$(STOP_TIMING) > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

stop-timing: $(STOP)/reports/start_timing_router.txt $(STOP)/reports/start_timing_signoff.txt
	@for extraction in router signoff; do echo "== $(CONFIG), $$extraction extraction"; cat $(STOP)/reports/start_timing_$$extraction.txt; done
