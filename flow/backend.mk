# Clock tree, routing, fill, GDS and hand-off views, from the placed database.
# The Makefile includes this file; its variables and stage macros serve here.

PORT_BUFFER := BUFx2_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
CTS_MEMORY_BUFFER := BUFx4_ASAP7_75t_L
# the spin's memory gates hang one level above the released buffers
CTS_MEMORY_LEVELS := $(if $(SPIN),3,2)
CTS_MEMORY_GATES := $(SPIN)
CTS_CLUSTER_SIZE := 24
CTS_CLUSTER_DIAMETER := 40
CTS_NDR := half
SETUP_MARGIN := 0
HOLD_MARGIN := 5
ROUTE_HOLD_MARGIN := 10
ECO_HOLD_MARGIN := 5
# options of the router's own, from the tool bindings where they are set
ROUTE_HOLD_ARGS ?=
HOLD_CELLS := HB*xp67_ASAP7_75t_*
ROUTE_ADJUSTMENT := 0.25
FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

BACKEND_SETTINGS := PORT_BUFFER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MEMORY_BUFFER CTS_MEMORY_LEVELS \
	CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_NDR SETUP_MARGIN HOLD_MARGIN ROUTE_HOLD_MARGIN ECO_HOLD_MARGIN ROUTE_HOLD_ARGS HOLD_CELLS \
	ROUTE_ADJUSTMENT FILL_CELLS
BACKEND_SETTINGS += $(if $(PORT_BUFFER_REACH),PORT_BUFFER_REACH)
BACKEND_SETTINGS += $(if $(CTS_MEMORY_GATES),CTS_MEMORY_GATES)
BACKEND_ENV := $(foreach name,$(BACKEND_SETTINGS),$(name)="$($(name))")

LAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
VIEWS := $(B)/views
ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts route eco final gds views backend

# a stage reruns when its inputs or the settings change
define backend_digest
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@echo '$(BACKEND_ENV)' >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

# stage script $(1), log $(2)
define run_backend
$(BACKEND_ENV) $(strip $(call run_stage,$(1),$(2)))
endef

$(B)/cts.digest: $(B)/place.odb flow/backend.tcl flow/cts.tcl flow/reports.tcl flow/checks.tcl $(SDC) FORCE
	$(backend_digest)

# in the spin, each memory's clock is checked in the netlist after the tree
$(B)/cts.odb: $(B)/cts.digest
	@mkdir -p $(B)/reports
	$(call run_backend,flow/cts.tcl,$(B)/cts.log)
	cat $(B)/reports/cts.summary.txt
	$(if $(CTS_MEMORY_GATES),python3 scripts/check_mem_clock.py $(B)/cts.v > $(B)/reports/memory_clock_cts.txt \
		|| { cat $(B)/reports/memory_clock_cts.txt; rm -f $@; exit 1; }; tail -1 $(B)/reports/memory_clock_cts.txt)

$(B)/route.digest: $(B)/cts.odb flow/route.tcl FORCE
	$(backend_digest)

$(B)/route.odb: $(B)/route.digest
	$(call run_backend,flow/route.tcl,$(B)/route.log)
	grep -E "^router violations 0$$" $(B)/route.log

$(B)/eco.digest: $(B)/route.odb flow/eco.tcl FORCE
	$(backend_digest)

$(B)/eco.odb: $(B)/eco.digest
	$(call run_backend,flow/eco.tcl,$(B)/eco.log)
	grep -E "^router violations 0$$" $(B)/eco.log

$(B)/final.digest: $(B)/eco.odb flow/finish.tcl FORCE
	$(backend_digest)

$(B)/final.odb: $(B)/final.digest
	$(call run_backend,flow/finish.tcl,$(B)/finish.log)
	cat $(B)/reports/final.corners.txt
	$(if $(CTS_MEMORY_GATES),python3 scripts/check_mem_clock.py $(B)/final.v > $(B)/reports/memory_clock_final.txt \
		|| { cat $(B)/reports/memory_clock_final.txt; rm -f $@; exit 1; }; tail -1 $(B)/reports/memory_clock_final.txt)

# These are written with the database. A rule that reads one also names the
# database, since make does not look at a file again that a rule without a
# recipe stands for, and would take it as unchanged when the database is remade.
$(B)/final.def $(B)/final.v $(B)/final.spef $(B)/final.sdc: $(B)/final.odb

$(B)/final.gds: $(B)/final.def $(B)/final.odb scripts/merge_gds.py
	/usr/bin/time -f '%e s, %M kB' -o $(B)/gds.time $(LAYOUT_PYTHON) scripts/merge_gds.py --def $< --top rdr -o $@ \
		--lyt $(ASAP7)/KLayout/asap7.lyt \
		--lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
		--gds $(CELL_GDS) --black-box '^fakeram_256x64$$'

# views: each timing view in a session with its corner alone
$(VIEWS):
	mkdir -p $@

$(VIEWS)/views.sdc: $(SDC) | $(VIEWS)
	grep -v set_driving_cell $< > $@

# Timing views of the layout in folder $(1), written into folder $(2) with the
# first line $(3). Each corner is timed on two extractions, the router's
# (final.spef) and sign-off's, made again by flow/rcx.tcl. On each, one session
# writes the model as the writer makes it and one times the block flat for the
# terms that the writer leaves out; each session holds one corner alone.
# scripts/adjust_model.py then folds the terms in and merges the two models
# into one that bounds both.
define timing_views
# named here, the models of the writer and the terms are kept, and a missing
# one is made again
$(2)/rdr_slow.lib: $(2)/raw/slow_router.lib $(2)/raw/slow_router.json $(2)/raw/slow_openrcx.lib $(2)/raw/slow_openrcx.json
$(2)/rdr_fast.lib: $(2)/raw/fast_router.lib $(2)/raw/fast_router.json $(2)/raw/fast_openrcx.lib $(2)/raw/fast_openrcx.json

$(2)/rcx.spef: $(1)/final.def $(1)/final.odb flow/rcx.tcl | $(2)
	RCX_DEF=$$(abspath $$<) RCX_SPEF=$$(abspath $$@).new $$(PIN) openroad -no_splash -threads 1 -exit flow/rcx.tcl \
		> $(2)/rcx.log 2>&1 || { tail -20 $(2)/rcx.log; exit 1; }
	mv $$@.new $$@

$(2)/raw/%_router.lib: $(1)/final.odb $(1)/final.spef $(VIEWS)/views.sdc flow/views.tcl
	@mkdir -p $$(dir $$@)
	$$(STAGE_ENV) FLOW_BUILD=$$(abspath $(1)) CORNERS=$$* VIEW=$$* VIEW_PART=model VIEW_SPEF=$$(abspath $(1))/final.spef \
		VIEW_SDC=$$(abspath $(VIEWS)/views.sdc) VIEWS=$$(abspath $(2)) VIEW_OUT=$$(abspath $$@) \
		$$(PIN) $$(ROUTER) -exit flow/views.tcl > $$(@:.lib=.log) 2>&1 || { tail -30 $$(@:.lib=.log); exit 1; }

$(2)/raw/%_openrcx.lib: $(1)/final.odb $(2)/rcx.spef $(VIEWS)/views.sdc flow/views.tcl
	@mkdir -p $$(dir $$@)
	$$(STAGE_ENV) FLOW_BUILD=$$(abspath $(1)) CORNERS=$$* VIEW=$$* VIEW_PART=model VIEW_SPEF=$$(abspath $(2))/rcx.spef \
		VIEW_SDC=$$(abspath $(VIEWS)/views.sdc) VIEWS=$$(abspath $(2)) VIEW_OUT=$$(abspath $$@) \
		$$(PIN) $$(ROUTER) -exit flow/views.tcl > $$(@:.lib=.log) 2>&1 || { tail -30 $$(@:.lib=.log); exit 1; }

$(2)/raw/%_router.json: $(1)/final.odb $(1)/final.spef $$(SDC) flow/views.tcl
	@mkdir -p $$(dir $$@)
	$$(STAGE_ENV) FLOW_BUILD=$$(abspath $(1)) CORNERS=$$* VIEW=$$* VIEW_PART=terms VIEW_SPEF=$$(abspath $(1))/final.spef \
		VIEWS=$$(abspath $(2)) VIEW_OUT=$$(abspath $$@) \
		$$(PIN) $$(ROUTER) -exit flow/views.tcl > $$(@:.json=.terms.log) 2>&1 || { tail -30 $$(@:.json=.terms.log); exit 1; }

$(2)/raw/%_openrcx.json: $(1)/final.odb $(2)/rcx.spef $$(SDC) flow/views.tcl
	@mkdir -p $$(dir $$@)
	$$(STAGE_ENV) FLOW_BUILD=$$(abspath $(1)) CORNERS=$$* VIEW=$$* VIEW_PART=terms VIEW_SPEF=$$(abspath $(2))/rcx.spef \
		VIEWS=$$(abspath $(2)) VIEW_OUT=$$(abspath $$@) \
		$$(PIN) $$(ROUTER) -exit flow/views.tcl > $$(@:.json=.terms.log) 2>&1 || { tail -30 $$(@:.json=.terms.log); exit 1; }

$(2)/rdr_%.lib: $(2)/raw/%_router.lib $(2)/raw/%_router.json $(2)/raw/%_openrcx.lib $(2)/raw/%_openrcx.json \
		scripts/adjust_model.py $$(SDC)
	python3 scripts/adjust_model.py --model router $(2)/raw/$$*_router.lib $(2)/raw/$$*_router.json \
		--model openrcx $(2)/raw/$$*_openrcx.lib $(2)/raw/$$*_openrcx.json --contract openrcx --sdc $$(SDC) \
		--stamp "$(3)" --report $(2)/rdr_$$*.terms.json -o $$@
endef

$(eval $(call timing_views,$(B),$(VIEWS),generated by make views from the signed-off layout; do not edit))

$(VIEWS)/rdr.lef: $(B)/final.odb flow/views.tcl | $(VIEWS)
	CORNERS=slow VIEW=abstract VIEWS=$(abspath $(VIEWS)) \
		$(call run_stage,flow/views.tcl,$(VIEWS)/abstract.log)

$(VIEWS)/rdr.gds: $(B)/final.gds | $(VIEWS)
	cp $< $@

$(VIEWS)/rdr.v: $(B)/final.v $(B)/final.odb | $(VIEWS)
	cp $< $@

# the parasitics of sign-off's extraction, which the models bound too
$(VIEWS)/rdr.spef: $(VIEWS)/rcx.spef | $(VIEWS)
	cp $< $@

$(VIEWS)/rdr.sdc: $(B)/final.sdc $(B)/final.odb | $(VIEWS)
	cp $< $@

cts: $(B)/cts.odb
route: $(B)/route.odb
eco: $(B)/eco.odb
final: $(B)/final.odb
gds: $(B)/final.gds
views: $(VIEWS)/rdr.gds $(VIEWS)/rdr.lef $(VIEWS)/rdr_slow.lib $(VIEWS)/rdr_fast.lib $(VIEWS)/rdr.v \
	$(VIEWS)/rdr.spef $(VIEWS)/rdr.sdc
backend: gds views
