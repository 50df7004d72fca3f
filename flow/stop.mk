# Metal-only ECO of release 1.6: CTRL.SAT_STOP and STATUS.SAT, on spare
# cells of each line's released layout. The Makefile includes this file after
# the saturation-status ECO's.

# the patched copy, as the saturation-status ECO's, with both changes
STOP_TREE ?= build/stop_tree
STOP_PATCHES := eco/sat_rtl.patch $(wildcard eco/sat_bench.patch) eco/stop_rtl.patch $(wildcard eco/stop_bench.patch)
STOP_RTL = $(addprefix $(STOP_TREE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# The start is the line's released layout by its absolute path, which no
# rule makes, so that this stage never remakes it. A development run on
# copies names their line folder with FLOW_BUILD, which moves the start, the
# floorplan DEF and this build folder there, and its hand-off with
# STOP_HANDOFF.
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

# Slack of the endpoints that the change reaches: HOLD's D, the read
# captures of bits 1 and 9, and the new flip-flop's D (on the start, the
# nearest spares' with the write select's path), setup at SS and hold at FF,
# by the router's extraction and by sign-off's (flow/rcx.tcl)
STOP_TIMING = $(STAGE_ENV) TIMING_SPARES=$(STOP_TIMING_SPARES) $(PIN) $(ROUTER) -exit flow/stop_timing.tcl
STOP_VIEWS := $(STOP)/views
stop_flop = $$(awk '$$1 == "flop" { print $$2 }' $(STOP)/reports/spares_used.txt)

# layout $(1) (start or eco), check $(2) (setup or hold), extraction $(3)
define stop_timing_rule
$(STOP)/reports/$(1)_$(2)_$(3).txt: $(if $(filter start,$(1)),$(STOP_START)/final.odb,$(STOP)/final.odb \
		$(if $(filter signoff,$(3)),$(STOP_VIEWS)/rcx.spef)) flow/stop_timing.tcl
	@mkdir -p $$(dir $$@)
	TIMING_DB=$(if $(filter start,$(1)),$(STOP_START),$(abspath $(STOP)))/final.odb TIMING_OUT=$$(abspath $$@) \
		TIMING_SPEF=$(if $(filter start,$(1)),$(STOP_START),$(abspath $(STOP)))/$(if $(filter router,$(3)),final.spef,views/rcx.spef) \
		CORNERS=$(if $(filter setup,$(2)),slow,fast) TIMING_SIDE=$(if $(filter setup,$(2)),max,min) \
		TIMING_FLOP=$(if $(filter eco,$(1)),$$(stop_flop)) $$(STOP_TIMING) > $$(@:.txt=.log) 2>&1 || { tail -20 $$(@:.txt=.log); exit 1; }
endef
$(foreach layout,start eco,$(foreach check,setup hold,$(foreach extraction,router signoff,\
	$(eval $(call stop_timing_rule,$(layout),$(check),$(extraction))))))

stop-timing: $(STOP)/reports/start_setup_router.txt $(STOP)/reports/start_setup_signoff.txt
	@for extraction in router signoff; do echo "== $(CONFIG), setup at SS, $$extraction extraction"; \
		cat $(STOP)/reports/start_setup_$$extraction.txt; done

# The ECO. The new logic is built over nets that the start already carries
# and written at gate level in spare masters (scripts/stop_nets.py), then
# laid on the nearest free spares and routed with every other wire held.
STOP_ROUTE_TRIES := 3
STOP_ENV := STOP_BUILD=$(abspath $(STOP)) STOP_START=$(STOP_START) STOP_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

.PHONY: stop stop-logic stop-points stop-equiv

# the start is never made here; without it the stage names what builds it
STOP_START_TARGET := $(if $(DERIVATIVE),vt,sat)
ifneq ($(STOP_START),$(if $(DERIVATIVE),$(VT),$(SAT)))
ifeq ($(wildcard $(STOP_START)/final.odb),)
$(STOP_START)/final.odb:
	@echo "stop: no start $@; build it first with make$(if $(GRADE), GRADE=$(GRADE)) $(STOP_START_TARGET)"; exit 1
endif
endif

$(STOP)/plan.txt: $(STOP)/points.txt $(STOP_START)/final.odb scripts/stop_nets.py
	@mkdir -p $(STOP)
	python3 scripts/stop_nets.py --netlist $(STOP_START)/final.v --lib-dir $(ASAP7)/lib/NLDM \
		--out-logic $(STOP)/logic.v --out-plan $@.new | tee $(STOP)/nets.txt
	mv $@.new $@

stop-logic: $(STOP)/plan.txt

# spares taken and wired, the stage's own cell check, the changed nets
$(STOP)/held.def: $(STOP)/plan.txt flow/stop_eco.tcl flow/backend.tcl flow/scan_lib.tcl
	@mkdir -p $(STOP)/reports
	$(STOP_ENV) $(call run_stage,flow/stop_eco.tcl,$(STOP)/stop_eco.log)
	grep "^spare \|delay cells\|changed nets" $(STOP)/stop_eco.log
	cat $(STOP)/reports/estimate.txt

# the changed nets, routed around all other wiring as the saturation-status
# ECO routes them (flow/sat_route.tcl)
$(STOP)/scratch.def: $(STOP)/held.def flow/sat_route.tcl
	rm -f $(STOP)/released_nets.txt $(STOP)/route_*.log
	for try in $$(seq $(STOP_ROUTE_TRIES)); do \
		SAT_BUILD=$(abspath $(STOP)) $(BACKEND_ENV) $(STAGE_ENV) $(PIN) $(ROUTER) -exit flow/sat_route.tcl > $(STOP)/route_$$try.log 2>&1 && break; \
		grep -q "router violations" $(STOP)/route_$$try.log || { tail -20 $(STOP)/route_$$try.log; exit 1; }; \
		test -s $(STOP)/blamed_nets.txt || { echo "stop route: violations with no standing net beside them"; exit 1; }; \
		test $$try -lt $(STOP_ROUTE_TRIES) || { grep "router violations" $(STOP)/route_$$try.log; exit 1; }; \
		cat $(STOP)/blamed_nets.txt >> $(STOP)/released_nets.txt; \
	done
	grep -h "router violations\|released nets" $(STOP)/route_*.log
	cat $(STOP)/changed_nets.txt $$(test -f $(STOP)/released_nets.txt && echo $(STOP)/released_nets.txt) | sort -u > $(STOP)/rerouted_nets.txt

# splice and extraction; no fill is placed, since no cell moves
$(STOP)/final.odb: $(STOP)/scratch.def scripts/def_splice.py flow/sat_finish.tcl
	python3 scripts/def_splice.py --base $(STOP)/held.def --routed $(STOP)/scratch.def \
		--nets $(STOP)/rerouted_nets.txt --out $(STOP)/spliced.def
	SAT_BUILD=$(abspath $(STOP)) FILL_CELLS= $(STAGE_ENV) $(PIN) $(ROUTER) -exit flow/sat_finish.tcl \
		> $(STOP)/finish.log 2>&1 || { tail -20 $(STOP)/finish.log; exit 1; }

$(STOP)/final.def $(STOP)/final.v $(STOP)/final.spef: $(STOP)/final.odb

stop: $(STOP)/final.odb

# The equivalence check of a layout's netlist against the patched synthesis,
# registers paired by name, with the spare that carries SAT_STOP named as
# the new register. On the start it must list exactly the compare points of
# the change, and on the ECO's netlist it must pass.
STOP_COMPARE := bash tools/stop_compare.sh
STOP_REGISTER := u_regs.sat_stop$$_DFF_P_
STOP_POINTS := u_cfg_port.read_hold[1]$$_DFFE_PP_:data u_cfg_port.read_hold[9]$$_DFFE_PP_:data \
	u_regs.hold$$_DFFE_PP_:data u_regs.sat_stop$$_DFF_P_:data

$(STOP)/points.txt: $(STOP)/synth.v $(STOP_START)/final.odb tools/stop_compare.sh
	status=0; $(STOP_COMPARE) $(STOP)/compare_start $(STOP)/synth.v $(STOP_START)/final.v '$(STOP_REGISTER)' first || status=$$?; \
		test $$status = 1 || { echo "stop points: the equivalence check ended with $$status, not with a difference"; exit 1; }
	printf '%s\n' $(foreach point,$(STOP_POINTS),'$(point)') | sort > $@.expected
	sort $(STOP)/compare_start/points.txt | diff $@.expected -
	cp $(STOP)/compare_start/points.txt $@

stop-points: $(STOP)/points.txt
	cat $<

stop-equiv: $(STOP)/final.odb $(STOP)/synth.v tools/stop_compare.sh
	$(STOP_COMPARE) $(STOP)/compare_eco $(STOP)/synth.v $(STOP)/final.v '$(STOP_REGISTER)' $(stop_flop)

# hand-off views, as those of the Vt-recovered layout (flow/vt.mk)
STOP_HANDOFF ?= build/handoff$(if $(GRADE),_$(GRADE))_stop
STOP_STAMP := generated by make stop-handoff from the metal-only ECO layout; do not edit

.PHONY: stop-gds stop-views stop-handoff stop-layers stop-check

$(STOP)/final.gds: $(STOP)/final.def $(STOP)/final.odb scripts/merge_gds.py
	/usr/bin/time -f '%e s, %M kB' -o $(STOP)/gds.time $(LAYOUT_PYTHON) scripts/merge_gds.py --def $< --top rdr -o $@ \
		--lyt $(ASAP7)/KLayout/asap7.lyt \
		--lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
		--gds $(CELL_GDS) --black-box '^fakeram_256x64$$'

$(STOP_VIEWS):
	mkdir -p $@

$(eval $(call timing_views,$(STOP),$(STOP_VIEWS),$(STOP_STAMP)))

$(STOP_VIEWS)/rdr.lef: $(STOP)/final.odb flow/views.tcl | $(STOP_VIEWS)
	$(STAGE_ENV) FLOW_BUILD=$(abspath $(STOP)) CORNERS=slow VIEW=abstract VIEWS=$(abspath $(STOP_VIEWS)) \
		$(PIN) $(ROUTER) -exit flow/views.tcl > $(STOP_VIEWS)/abstract.log 2>&1 \
		|| { tail -30 $(STOP_VIEWS)/abstract.log; exit 1; }
	sed -i '1s|generated-by: [^*]*[^ *]|$(STOP_STAMP)|' $@
	head -1 $@ | grep -q "generated by make stop-handoff from"
	python3 scripts/lef_pin_order.py $@ --like $(STOP_START)/views/rdr.lef

$(STOP_VIEWS)/rdr.gds: $(STOP)/final.gds | $(STOP_VIEWS)
	cp $< $@

$(STOP_VIEWS)/rdr.v: $(STOP)/final.v $(STOP)/final.odb | $(STOP_VIEWS)
	cp $< $@

$(STOP_VIEWS)/rdr.spef: $(STOP_VIEWS)/rcx.spef | $(STOP_VIEWS)
	cp $< $@

# constraints by mode, as the start's, whose netlist has the same ports
$(STOP_VIEWS)/rdr_%.sdc: $(STOP_START)/final_%.sdc | $(STOP_VIEWS)
	cp $< $@
	sed -i '1s|generated-by: [^*]*[^ *]|$(STOP_STAMP)|' $@

$(STOP_HANDOFF)/%: $(STOP_VIEWS)/%
	@mkdir -p $(STOP_HANDOFF)
	cp $< $@

$(STOP_HANDOFF)/vt_census.txt: $(STOP)/final.odb scripts/count_cells.py
	@mkdir -p $(STOP_HANDOFF)
	python3 scripts/count_cells.py $(STOP)/final.v --max-slvt 0.28 --min-rvt 0.35 > $@.new
	mv $@.new $@

# the spares, the used ones marked and held to their places alone
$(STOP_HANDOFF)/spare_map.txt: $(STOP)/final.odb scripts/check_floorplan.py scripts/spare_plan.py
	@mkdir -p $(STOP_HANDOFF)
	python3 scripts/check_floorplan.py --spares $(abspath $(B))/floorplan.def --spares-only \
		--port-buffer-reach $(PORT_BUFFER_REACH) --def $(STOP)/final.def \
		--used-spares $(STOP)/used_spares.txt --spare-map $@.new
	mv $@.new $@

stop-gds: $(STOP)/final.gds
stop-views: $(addprefix $(STOP_VIEWS)/,rdr.gds rdr.lef rdr_slow.lib rdr_fast.lib rdr.v rdr.spef rdr_func.sdc rdr_shift.sdc)
stop-handoff: $(addprefix $(STOP_HANDOFF)/,$(HANDOFF_FILES) vt_census.txt spare_map.txt)
	ls -l $(STOP_HANDOFF)

# Layers: only metal and via layers may differ from the start's GDS. The
# comparison must fail on a copy with one shape more on a base layer.
$(STOP)/reports/layers.txt: $(STOP)/final.gds $(STOP_START)/final.gds scripts/compare_gds_layers.py
	$(LAYOUT_PYTHON) scripts/compare_gds_layers.py --start $(STOP_START)/final.gds --after $(STOP)/final.gds \
		--lyt $(ASAP7)/KLayout/asap7.lyt --report $@.new
	mv $@.new $@

stop-layers: $(STOP)/reports/layers.txt
	$(LAYOUT_PYTHON) scripts/compare_gds_layers.py --start $(STOP_START)/final.gds --after $(STOP)/final.gds \
		--lyt $(ASAP7)/KLayout/asap7.lyt --plant $(STOP)/selftest_base.gds
	! $(LAYOUT_PYTHON) scripts/compare_gds_layers.py --start $(STOP_START)/final.gds --after $(STOP)/selftest_base.gds \
		--lyt $(ASAP7)/KLayout/asap7.lyt > $(STOP)/reports/layers_selftest.txt 2>&1
	tail -2 $(STOP)/reports/layers_selftest.txt
	rm -f $(STOP)/selftest_base.gds
	@echo "stop-layers self-test: a copy with one base layer shape more is caught"

# the spares that the ECO took, over its layout (runs/stop_eco.png)
.PHONY: stop-picture
$(STOP)/eco.png: $(STOP)/final.def $(STOP)/final.odb scripts/eco_picture.py scripts/layout_picture.py
	$(LAYOUT_PYTHON) scripts/eco_picture.py --def $(STOP)/final.def --cells $(STOP)/used_spares.txt \
		--legend "spare cells taken by the ECO" \
		$(addprefix --lef ,$(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)) -o $@

stop-picture: $(STOP)/eco.png

# cells against the start, the LEF's pins against the start's, the layers,
# the changed endpoints by both extractions at SS and FF, and the four-state
# and scan shift simulations of the ECO's netlist through the start's chains,
# which the spare flip-flop keeps
STOP_CHAINS ?= $(if $(DERIVATIVE),$(abspath $(B))/scan_chains.txt,$(STOP_START)/scan_chains.txt)
STOP_REPORTS := $(foreach layout,start eco,$(foreach check,setup hold,$(foreach extraction,router signoff,\
	$(STOP)/reports/$(layout)_$(check)_$(extraction).txt)))
stop-check: $(STOP)/final.odb $(STOP_VIEWS)/rdr.lef $(STOP_REPORTS) stop-layers $(STOP_HANDOFF)/spare_map.txt
	python3 scripts/stop_cells.py --start $(STOP_START)/final.def --after $(STOP)/final.def --self-test
	for lef in $(STOP_START)/views/rdr.lef $(STOP_VIEWS)/rdr.lef; do \
		sed -n '/^  SIZE /p; /^  PIN /,/^  END /p' $$lef > $(STOP)/reports/pins_$$(basename $$(dirname $$(dirname $$lef))).txt; done
	cmp $(STOP)/reports/pins_$(notdir $(STOP_START)).txt $(STOP)/reports/pins_$(notdir $(STOP)).txt
	sed '0,/^ *RECT /s/RECT  *\([0-9.-]*\)/RECT 1\1/' $(STOP)/reports/pins_$(notdir $(STOP)).txt > $(STOP)/reports/pins_bad.txt
	! cmp -s $(STOP)/reports/pins_$(notdir $(STOP_START)).txt $(STOP)/reports/pins_bad.txt
	@echo "stop-check: the LEF's size and pins equal the start's, and a pin moved in a copy is told apart"
	cat $(STOP)/reports/layers.txt
	for report in $(STOP_REPORTS); do echo "== $$(basename $$report .txt)"; cat $$report; done
	$(MAKE) --no-print-directory xcheck-netlist SIM_NETLIST=$(STOP)/final.v SIM_BUILD=$(STOP)/verif
	$(MAKE) --no-print-directory scan-check SIM_NETLIST=$(STOP)/final.v SIM_CHAINS=$(STOP_CHAINS) SIM_BUILD=$(STOP)/verif

# sign-off of the ECO's layout, and the read-back of its views against it
STOP_SIGNOFF_OUT ?= build/signoff/$(CONFIG)_stop
STOP_READBACK := build/readback$(if $(GRADE),_$(GRADE))_stop

.PHONY: stop-signoff stop-read-views update-stop-views
stop-signoff: stop stop-gds stop-views stop-handoff
	signoff run signoff/$(CONFIG)_stop.toml -j $(SIGNOFF_JOBS) --out $(STOP_SIGNOFF_OUT) $(SIGNOFF_ARGS)

stop-read-views: $(addprefix $(STOP_HANDOFF)/,rdr.lef rdr_slow.lib rdr_fast.lib) $(STOP)/final.odb scripts/view_wrapper.py \
		scripts/compare_views.py scripts/path_terms.py scripts/fold_credit.py flow/read_views.tcl \
		$(STOP_VIEWS)/raw/slow_router.lib $(STOP_VIEWS)/raw/fast_router.lib
	$(call read_back,$(STOP),$(STOP_VIEWS),$(STOP_HANDOFF),$(STOP_SIGNOFF_OUT),$(STOP_READBACK),$(DIE_UM))

# the ECO's models over the committed ones, after a change of its layout
update-stop-views: $(addprefix $(STOP_HANDOFF)/,rdr_slow.lib rdr_fast.lib)
	for corner in slow fast; do cp $(STOP_HANDOFF)/rdr_$$corner.lib views/$(CONFIG)_stop_$$corner.lib; done

# CI: the patched copy's unit benches, the stop's cases and planted mutants
# among them, and the ECO configuration's lock, design and bench checks,
# whose top-level bench has the stop run
.PHONY: stop-tests stop-ci
stop-tests: $(STOP_TREE)/tree.done
	$(MAKE) -C $(STOP_TREE) --no-print-directory test-units

stop-ci: $(STOP_TREE)/tree.done
	signoff run signoff/$(CONFIG)_stop.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/stop$(if $(GRADE),_$(GRADE))

# the ECO's hand-off goes with the line's; the spin has no ECO
ifeq ($(SPIN),)
handoff-grade: stop-handoff
endif
