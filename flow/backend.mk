# Clock tree, routing, fill, GDS and hand-off views, from the placed database.
# The Makefile includes this file; its variables and stage macros serve here.

PORT_BUFFER := BUFx2_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
CTS_MEMORY_BUFFER := BUFx4_ASAP7_75t_L
CTS_MEMORY_LEVELS := 2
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

$(B)/cts.odb: $(B)/cts.digest
	@mkdir -p $(B)/reports
	$(call run_backend,flow/cts.tcl,$(B)/cts.log)
	cat $(B)/reports/cts.summary.txt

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

$(B)/final.def $(B)/final.v $(B)/final.spef $(B)/final.sdc: $(B)/final.odb

$(B)/final.gds: $(B)/final.def scripts/merge_gds.py
	/usr/bin/time -f '%e s, %M kB' -o $(B)/gds.time $(LAYOUT_PYTHON) scripts/merge_gds.py --def $< --top rdr -o $@ \
		--lyt $(ASAP7)/KLayout/asap7.lyt \
		--lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
		--gds $(CELL_GDS) --black-box '^fakeram_256x64$$'

# views: each timing view in a session with its corner alone
$(VIEWS):
	mkdir -p $@

$(VIEWS)/views.sdc: $(SDC) | $(VIEWS)
	grep -v set_driving_cell $< > $@

$(VIEWS)/rdr_%.lib: $(B)/final.odb $(VIEWS)/views.sdc flow/views.tcl | $(VIEWS)
	CORNERS=$* VIEW=$* VIEW_SDC=$(abspath $(VIEWS)/views.sdc) VIEWS=$(abspath $(VIEWS)) \
		$(call run_stage,flow/views.tcl,$(VIEWS)/$*.log)

$(VIEWS)/rdr.lef: $(B)/final.odb flow/views.tcl | $(VIEWS)
	CORNERS=slow VIEW=abstract VIEWS=$(abspath $(VIEWS)) \
		$(call run_stage,flow/views.tcl,$(VIEWS)/abstract.log)

$(VIEWS)/rdr.gds: $(B)/final.gds | $(VIEWS)
	cp $< $@

$(VIEWS)/rdr.v: $(B)/final.v | $(VIEWS)
	cp $< $@

$(VIEWS)/rdr.spef: $(B)/final.spef | $(VIEWS)
	cp $< $@

$(VIEWS)/rdr.sdc: $(B)/final.sdc | $(VIEWS)
	cp $< $@

cts: $(B)/cts.odb
route: $(B)/route.odb
eco: $(B)/eco.odb
final: $(B)/final.odb
gds: $(B)/final.gds
views: $(VIEWS)/rdr.gds $(VIEWS)/rdr.lef $(VIEWS)/rdr_slow.lib $(VIEWS)/rdr_fast.lib $(VIEWS)/rdr.v \
	$(VIEWS)/rdr.spef $(VIEWS)/rdr.sdc
backend: gds views
