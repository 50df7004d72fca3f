# grade: empty for the release at 1.125 GHz, 1250 for the 1.25 GHz speed
# grade, or compact for the compact derivative. Each has a design
# description, a build folder and sign-off configurations of its own; the
# speed grade's RTL differences follow the defines of its design description,
# and its constraints follow RDR_GRADE. The compact derivative is the
# release's 1.125 GHz block with the saturation-status change (the ECO's
# patched copy), laid out anew from its own floorplan settings.
GRADE ?=
FLOORPLAN_SETTINGS := flow/floorplan.json
DIE_UM := 138.24 205.2
PICTURE_WIDTH := 960
ifeq ($(GRADE),)
DESIGN_JSON := design.json
CONFIG := rdr
GRADE_BUILD := build/flow
else ifeq ($(GRADE),1250)
DESIGN_JSON := designs/rdr_1250.json
CONFIG := rdr_1250
GRADE_BUILD := build/flow_1250
else ifeq ($(GRADE),compact)
DESIGN_JSON := designs/rdr_sat.json
CONFIG := rdr_compact
GRADE_BUILD := build/flow_compact
FLOORPLAN_SETTINGS := flow/floorplan_compact.json
DIE_UM := 120.96 179.28
DERIVATIVE := compact
# the release's picture width, scaled by the die and its 6 um frame
PICTURE_WIDTH := 850
else ifeq ($(GRADE),lp)
DESIGN_JSON := designs/rdr_lp.json
CONFIG := rdr_lp
GRADE_BUILD := build/flow_lp
DERIVATIVE := lp
SPIN := lp
else
$(error unknown GRADE $(GRADE): empty, 1250, compact or lp)
endif
SPEED_GRADE := $(filter 1250,$(GRADE))
# port buffers farther than this from their pins (um) go to the pins, in
# every line since release 1.5
PORT_BUFFER_REACH := 10
# a die 0.432 um too wide, for the read-back's self-test
BAD_LEF_SIZE := $(shell echo "$(DIE_UM)" | awk '{ printf "%.3f BY %s", $$1 + 0.432, $$2 }')
FLOW_BUILD ?= $(GRADE_BUILD)
# the RTL in the order of the design description, else every file of rtl/
RTL ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null),\
	$(sort $(wildcard rtl/*.sv)))
DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))')
SDC := constraints/rdr.sdc
LANES ?=
THREADS ?= 8
CPUS ?= 0-$(shell expr $(THREADS) - 1)
PLACE_DENSITY ?= 0.65
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7
TAP_DISTANCE := 25

B := $(FLOW_BUILD)
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_LEF)/fakeram_256x64.lef
STAGE_ENV := FLOW_BUILD=$(abspath $(B)) SDC_FILE=$(abspath $(SDC)) SDC_MODE=func RDR_GRADE=$(SPEED_GRADE) THREADS=$(THREADS) \
	SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) PLACE_DENSITY=$(PLACE_DENSITY) \
	TAP_DISTANCE=$(TAP_DISTANCE)
PIN := taskset -c $(CPUS)

include tools/flow.mk

.PHONY: all synth floorplan place picture congestion equiv early check-floorplan check-port-buffers spare-study check-flow run-selftest ci lanes clean FORCE test-model test-units function own-checks signoff release
all: place picture

# a stage reruns only when the content of its inputs changes, since the
# digest file is rewritten only when the digest differs
define digest
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@echo "$(LANES) $(PLACE_DENSITY)$(if $(GRADE), grade $(GRADE) $(DEFINES))" >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

$(B)/synth.digest: $(RTL) $(SDC) tools/synth.tcl FORCE
	$(if $(RTL),,$(error no RTL: set RTL or add rtl/*.sv))
	$(digest)

$(B)/synth.v: $(B)/synth.digest
	rm -rf $(B)/synth
	$(call run_synthesis,$(RTL),$(B)/synth,$(if $(LANES),$(LANES),default))
	cp $(B)/synth/synth.v $@
	python3 scripts/count_cells.py $@ --max-slvt 0.28 --json $(B)/synth.counts.json

$(B)/floorplan.digest: $(B)/synth.v $(FLOORPLAN_SETTINGS) flow/floorplan.py flow/floorplan.tcl \
		flow/common.tcl flow/pdn.tcl flow/scan_lib.tcl flow/scan_swap.tcl flow/spares.tcl flow/checks.tcl $(SDC) FORCE
	$(digest)

$(B)/floorplan.odb: $(B)/floorplan.digest
	python3 flow/floorplan.py --netlist $(B)/synth.v --settings $(FLOORPLAN_SETTINGS) \
		--lef $(CELL_LEFS) --tcl $(B)/plan.tcl --json $(B)/plan.json
	$(call run_stage,flow/floorplan.tcl,$(B)/floorplan.log)
	! grep -E "^\[WARNING STA-[0-9]+\] .*not found" $(B)/floorplan.log

$(B)/place.digest: $(B)/floorplan.odb flow/place.tcl flow/passthru_place.tcl flow/scan_stitch.tcl flow/reports.tcl flow/checks.tcl \
		scripts/scan_order.py FORCE
	$(digest)

$(B)/place.odb: $(B)/place.digest
	$(call run_stage,flow/place.tcl,$(B)/place.log)
	! grep -E "^\[WARNING STA-[0-9]+\] .*not found" $(B)/place.log
	python3 scripts/scan_order.py --def $(B)/place.def --out $(B)/scan_order.txt
	cat $(B)/reports/place.summary.txt

$(B)/place.png: $(B)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/place.def PICTURE_PNG=$@ \
		openroad -exit flow/picture.tcl > $(B)/picture.log 2>&1 || { tail $(B)/picture.log; exit 1; }

$(B)/congestion.log: $(B)/place.odb flow/congestion.tcl
	$(call run_stage,flow/congestion.tcl,$@)
	grep -E "GRT-0096|overflow|Total" $@ | tail -12

# the global route's congestion per gcell after placement, as a picture with
# the memories in outline, and its top percentiles
$(B)/congestion_map.csv: $(B)/place.odb flow/congestion_map.tcl
	QT_QPA_PLATFORM=offscreen MAP_DEF=$(B)/place.def MAP_CSV=$@.new SIGNAL_LAYERS=$(SIGNAL_LAYERS) CLOCK_LAYERS=$(CLOCK_LAYERS) \
		$(PIN) openroad -gui -threads $(THREADS) -exit flow/congestion_map.tcl > $(B)/congestion_map.log 2>&1 \
		|| { tail $(B)/congestion_map.log; exit 1; }
	mv $@.new $@

$(B)/congestion_map.png: $(B)/congestion_map.csv scripts/congestion_map.py
	python3 scripts/congestion_map.py $< --plan $(B)/plan.json -o $@ | tee $(B)/reports/congestion_map.txt

.PHONY: congestion-map
congestion-map: $(B)/congestion_map.png

# worst setup slack at SS of the echo read, the sample broadcast to the lanes
# and the residual read, and hold at FF of the fronthaul and memory inputs,
# on the routed layout (KEY_STAGE vt for the Vt-recovered one)
KEY_BUILD := $(if $(filter vt,$(KEY_STAGE)),$(B)/vt,$(B))
.PHONY: key-paths key-paths-cts
key-paths: $(KEY_BUILD)/final.odb flow/key_paths.tcl
	KEY_PATHS_OUT=$(abspath $(KEY_BUILD))/reports/key_paths.txt KEY_BUILD=$(abspath $(KEY_BUILD)) \
		$(call run_stage,flow/key_paths.tcl,$(KEY_BUILD)/reports/key_paths.log)
	cat $(KEY_BUILD)/reports/key_paths.txt

# the same after the clock tree, before routing, on the placement estimate
key-paths-cts: $(B)/cts.odb flow/key_paths.tcl
	KEY_PATHS_OUT=$(abspath $(B))/reports/key_paths_cts.txt KEY_DB=$(abspath $(B))/cts.odb \
		$(call run_stage,flow/key_paths.tcl,$(B)/reports/key_paths_cts.log)
	cat $(B)/reports/key_paths_cts.txt

# setup slack at SS of the endpoints listed in ENDPOINTS_IN (one pin a line)
# on the layout in ENDPOINTS_BUILD, by the router's extraction and by
# sign-off's (ENDPOINTS_SPEF, the closed layout's by default, whose wires a
# Vt-recovered layout keeps)
ENDPOINTS_BUILD ?= $(B)
ENDPOINTS_SPEF ?= $(B)/views/rcx.spef
ENDPOINTS_OUT ?= $(ENDPOINTS_BUILD)/reports/endpoint_slack.txt
.PHONY: endpoint-slack
endpoint-slack: flow/endpoint_slack.tcl $(ENDPOINTS_SPEF)
	mkdir -p $(dir $(ENDPOINTS_OUT))
	$(STAGE_ENV) FLOW_BUILD=$(abspath $(ENDPOINTS_BUILD)) CORNERS=slow ENDPOINTS_IN=$(abspath $(ENDPOINTS_IN)) \
		ENDPOINTS_SPEF=$(abspath $(ENDPOINTS_SPEF)) ENDPOINTS_OUT=$(abspath $(ENDPOINTS_OUT)) \
		$(PIN) $(ROUTER) -exit flow/endpoint_slack.tcl > $(ENDPOINTS_OUT:.txt=.log) 2>&1 || { tail -20 $(ENDPOINTS_OUT:.txt=.log); exit 1; }
	cat $(ENDPOINTS_OUT)

# worst setup and hold slack of each port group and of each unit at both
# corners, with the worst path of each port group, on a stage's database
PORT_STAGE ?= final
.PHONY: port-slack
port-slack: $(B)/$(PORT_STAGE).odb flow/port_slack.tcl
	PORT_STAGE=$(PORT_STAGE) PORT_OUT=$(abspath $(B))/reports/$(PORT_STAGE).ports.txt \
		$(call run_stage,flow/port_slack.tcl,$(B)/reports/$(PORT_STAGE).ports.log)
	cat $(B)/reports/$(PORT_STAGE).ports.txt

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
place: $(B)/place.odb
picture: $(B)/place.png
congestion: $(B)/congestion.log

equiv: $(B)/place.odb
	$(call run_equivalence,$(RTL),$(B)/place.v,$(B)/synth/stages,$(B)/equiv)

early: $(B)/place.odb
	test -f signoff/$(CONFIG).toml
	/usr/bin/time -f '%e s, %M kB' -o $(B)/early.time signoff run signoff/$(CONFIG).toml --early $(B)/place.def

CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings $(FLOORPLAN_SETTINGS) --plan $(B)/plan.json \
	--def $(B)/place.def --chains $(B)/scan_chains.txt --signal-layers $(SIGNAL_LAYERS) --spares $(B)/floorplan.def
# spares and port buffers alone, on a layout after the clock tree stage
CHECK_SPARES = python3 scripts/check_floorplan.py --spares $(B)/floorplan.def --spares-only \
	--port-buffer-reach $(PORT_BUFFER_REACH) --def
# the whole check of a routed layout $(1) with chains $(2)
check_routed = python3 scripts/check_floorplan.py --settings $(FLOORPLAN_SETTINGS) --plan $(B)/plan.json \
	--signal-layers $(SIGNAL_LAYERS) --spares $(B)/floorplan.def --port-buffer-reach $(PORT_BUFFER_REACH) \
	--def $(1) --chains $(2)

check-floorplan: $(B)/place.odb
	python3 scripts/check_floorplan.py --def $(B)/floorplan.def --spares $(B)/floorplan.def --spares-only --self-test
	$(CHECK_FLOORPLAN)
	$(CHECK_FLOORPLAN) --self-test

# what a fix through one spare costs at SS, and each unit's setup slack at SS
# on a routed layout (SPARE_LAYOUT, the grade's final layout by default)
SPARE_LAYOUT ?= $(B)
SPARE_STUDY := build/spare_study$(if $(GRADE),_$(GRADE))
spare-study:
	mkdir -p $(SPARE_STUDY)/cost $(SPARE_STUDY)/units
	SPARE_PART=cost SPARE_OUT=$(abspath $(SPARE_STUDY))/cost CORNERS=slow \
		$(call run_stage,flow/spare_cost.tcl,$(SPARE_STUDY)/cost/cost.log)
	SPARE_PART=units SPARE_DB=$(abspath $(SPARE_LAYOUT))/final.odb SPARE_SPEF=$(abspath $(SPARE_LAYOUT))/final.spef \
		SPARE_OUT=$(abspath $(SPARE_STUDY))/units CORNERS=slow $(call run_stage,flow/spare_cost.tcl,$(SPARE_STUDY)/units/units.log)
	python3 scripts/spare_cost.py --cost $(CONFIG)=$(SPARE_STUDY)/cost/cost_by_kind.txt \
		--units $(CONFIG)=$(SPARE_STUDY)/units/units.txt --out $(SPARE_STUDY)/summary.txt
	cat $(SPARE_STUDY)/summary.txt

# port buffers are moved to their pins by the clock tree stage
check-port-buffers: $(B)/cts.odb
	$(CHECK_SPARES) $(B)/cts.def
	$(CHECK_SPARES) $(B)/cts.def --self-test

# the stage checks must stop the flow on a damaged design or constraint
check-flow: $(B)/place.odb
	mkdir -p $(B)/selftest
	sed -e 's/\[get_ports {desc_valid /[get_ports {no_such_port desc_valid /' \
		-e '/set_output_delay .* $$refined_out/d' $(SDC) > $(B)/selftest/damaged.sdc
	$(MAKE) --no-print-directory run-selftest SDC=$(B)/selftest/damaged.sdc
	grep -E "^\[WARNING STA-[0-9]+\] .*not found" $(B)/selftest/checks.log
	@echo "flow check self-test: a constraint that matches nothing is caught"

run-selftest:
	$(call run_stage,flow/checks_selftest.tcl,$(B)/selftest/checks.log)
	grep "flow check self-test" $(B)/selftest/checks.log

# model, cases, twiddle table and unit benches
test-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	python3 scripts/gen_twiddle_table.py --check

test-units:
	$(MAKE) --no-print-directory -f tests/core/Makefile LANES=4
	$(MAKE) --no-print-directory -C tests/periph

# pin table of the integration notes, from the LEF abstract of the released
# layout, held to the floorplan settings and the flow's pin plan; the check is
# for CI: the committed table must match, and damaged inputs must be rejected
PIN_TABLE := python3 scripts/gen_pin_table.py --lef views/rdr.lef --plan $(B)/plan.json --out doc/pins.rst
.PHONY: pin-table pin-table-check
pin-table:
	$(PIN_TABLE)

pin-table-check:
	$(PIN_TABLE) --check
	$(PIN_TABLE) --self-test

# design, bench, coverage and mutants by the sign-off command
SIGNOFF_OUT ?= build/signoff-ci
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function:
	signoff run signoff/$(CONFIG).toml --only $(FUNCTION_CHECKS) -j 4 --out $(SIGNOFF_OUT)/function$(if $(GRADE),_$(GRADE))

# CI: the release's own checks (ci-base); without a grade, beside them the
# speed grade's and the compact derivative's lock, design and bench, the flow
# through placement with its stage checks, the equivalence check and the
# early sign-off run (ci-grade), then the stop-on-saturation ECO
# configuration's and the low-power spin's lock, design and bench checks with
# the spin's memory wrapper bench. Three streams, each on a third of the
# cores with a log of its own, as the release runs; the patched copies are
# built first and not remade, so that no stream rebuilds them under another.
.PHONY: ci-base ci-grade
ci-base: test-model test-units function place check-flow check-floorplan check-port-buffers pin-table-check equiv early \
		xcheck scan-check sat-tests sat-ci stop-tests

ci_stream = $(MAKE) --no-print-directory -o $(SAT_TREE)/tree.done -o $(SAT_TREE).digest \
	-o $(STOP_TREE)/tree.done -o $(STOP_TREE).digest -o $(LP_TREE)/tree.done -o $(LP_TREE).digest GRADE=$(2) \
	CPUS=$(call RELEASE_CPUS,$(1)) SIM_CPUS=$(call RELEASE_CPUS,$(1)) $(3) > build/ci_$(4).log 2>&1

ifeq ($(GRADE),)
ci:
	$(MAKE) --no-print-directory sat-tree stop-tree lp-tree
	mkdir -p build
	status=0; \
	$(call ci_stream,0,,ci-base,base) & base=$$!; \
	$(call ci_stream,1,1250,ci-grade,1250) & speed=$$!; \
	{ third=0; $(call ci_stream,2,compact,ci-grade,compact) || third=1; \
		$(call ci_stream,2,,stop-ci,stop) || third=1; \
		$(call ci_stream,2,lp,lp-ci,lp) || third=1; exit $$third; } & third=$$!; \
	wait $$base || status=1; wait $$speed || status=1; wait $$third || status=1; \
	cat build/ci_base.log build/ci_1250.log build/ci_compact.log build/ci_stop.log build/ci_lp.log; \
	echo "make ci: $$(test $$status = 0 && echo passed || echo FAILED)"; exit $$status
else
ci: ci-base
endif

ci-grade:
	$(MAKE) --no-print-directory function FUNCTION_CHECKS=lock,design,bench
	$(MAKE) --no-print-directory place check-flow check-floorplan check-port-buffers equiv early $(if $(DERIVATIVE),,sat-ci)

# cell counts for each number of lanes, with the RTL's default kept
LANE_COUNTS := $(foreach lanes,2 3 4,$(B)/lanes/$(lanes)/counts.json)
lanes: $(LANE_COUNTS)
	python3 scripts/count_cells.py --table $(LANE_COUNTS)

$(B)/lanes/%/counts.json: $(RTL) $(SDC) tools/synth.tcl
	rm -rf $(B)/lanes/$*
	$(call run_synthesis,$(RTL),$(B)/lanes/$*,$*)
	python3 scripts/count_cells.py $(B)/lanes/$*/synth.v --json $@

clean:
	rm -rf $(B)

FORCE:

# four-state and scan shift simulations, on the grade's netlist and chains
SIM_NETLIST ?= $(B)/place.v
SIM_CHAINS ?= $(B)/scan_chains.txt
SIM_BUILD ?= build/verif$(if $(GRADE),_$(GRADE))
include tools/sim.mk

# the project's own checks of the routed design: Vt census, floorplan and
# pins, unknown control outputs and scan shift on the final netlist. Each
# check's failure on a bad input is part of its run.
FINAL_CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings $(FLOORPLAN_SETTINGS) --plan $(B)/plan.json \
	--def $(B)/final.def --chains $(B)/scan_chains.txt --signal-layers $(SIGNAL_LAYERS) \
	--spares $(B)/floorplan.def --port-buffer-reach $(PORT_BUFFER_REACH) --spare-map $(B)/reports/spares.txt

own-checks: $(B)/final.odb
	python3 scripts/count_cells.py $(B)/final.v --max-slvt 0.28 --json $(B)/final.counts.json
	! python3 scripts/count_cells.py $(B)/final.v --max-slvt 0.01 > /dev/null
	$(FINAL_CHECK_FLOORPLAN)
	$(MAKE) --no-print-directory xcheck-netlist SIM_NETLIST=$(B)/final.v
	$(MAKE) --no-print-directory scan-check SIM_NETLIST=$(B)/final.v
	$(MAKE) --no-print-directory sim-selftest SIM_NETLIST=$(B)/final.v
	python3 scripts/count_hold_cells.py $(B)/final.v | tee $(B)/reports/hold_cells.txt
ifneq ($(DERIVATIVE),)
	$(MAKE) --no-print-directory $(B)/views/rdr.lef
	python3 scripts/check_pin_order.py $(B)/views/rdr.lef --like views/rdr.lef --self-test
endif
ifneq ($(SPIN),)
	python3 scripts/check_mem_clock.py $(B)/final.v
	$(MAKE) --no-print-directory lp-cts-selftest
endif

# whole sign-off of one grade: the layout from a clean checkout, the sign-off
# command and the project's own checks, then the Vt recovery ECO and, but in
# the compact derivative, whose netlist has the change already, the
# saturation-status ECO with their sign-off, and last the metal-only
# stop-on-saturation ECO on the line's released layout; a failing sign-off
# still runs the rest
.PHONY: signoff-grade release-grade
signoff-grade: gds views
	status=0; signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory vt-signoff || status=1; \
	$(if $(SPIN),python3 scripts/check_mem_clock.py $(B)/vt/final.v || status=1;) \
	$(if $(DERIVATIVE),$(MAKE) --no-print-directory vt-sims || status=1;) \
	$(if $(DERIVATIVE),,$(MAKE) --no-print-directory sat-signoff || status=1;) \
	$(if $(DERIVATIVE),,$(MAKE) --no-print-directory sat-check || status=1;) \
	$(if $(SPIN),,$(MAKE) --no-print-directory stop-signoff || status=1;) \
	$(if $(SPIN),,$(MAKE) --no-print-directory stop-check || status=1;) exit $$status

# four-state and scan shift simulations of the Vt-recovered netlist, whose
# chains are the closed layout's
.PHONY: vt-sims
vt-sims: $(B)/vt/final.odb
	$(MAKE) --no-print-directory xcheck-netlist SIM_NETLIST=$(B)/vt/final.v SIM_BUILD=$(SIM_BUILD)_vt
	$(MAKE) --no-print-directory scan-check SIM_NETLIST=$(B)/vt/final.v SIM_BUILD=$(SIM_BUILD)_vt

# the same at the release bars, with the hand-off views built, held equal to
# the committed ones, and the views of every layout read back
release-grade:
	mkdir -p build
	status=0; /usr/bin/time -f '%e s' -o build/release$(if $(GRADE),_$(GRADE)).time \
		$(MAKE) --no-print-directory signoff-grade SIGNOFF_ARGS="--release $(SIGNOFF_ARGS)" || status=1; \
	$(MAKE) --no-print-directory read-views-closed || status=1; \
	$(MAKE) --no-print-directory read-views || status=1; \
	$(if $(DERIVATIVE),,$(MAKE) --no-print-directory sat-read-views || status=1;) \
	$(if $(SPIN),,$(MAKE) --no-print-directory stop-read-views || status=1;) \
	cat build/release$(if $(GRADE),_$(GRADE)).time; exit $$status

# Without a grade, every grade: the release and the speed grade side by side
# with the compact derivative and then the low-power spin, each stream on a
# third of the cores with a log of its own and sign-off at 5 jobs, as
# release 1.6 ran. Four streams at 4 jobs ran out of the machine's 48 GB in
# two runs of three (the kernel killed a routing check's OpenROAD). The
# patched copies are built first and not remade, so that no stream rebuilds
# them under another. Last, the spin's power is set by unit beside the
# release's, from both sign-off runs.
SIGNOFF_JOBS ?= 8
RELEASE_CPUS = $(shell cores=$$(nproc); third=$$((cores / 3)); \
	[ $$third -ge 2 ] && echo $$(($(1) * third))-$$(($(1) * third + third - 1)) || echo 0-$$((cores - 1)))
release_stream = $(MAKE) --no-print-directory -o $(SAT_TREE)/tree.done -o $(SAT_TREE).digest \
	-o $(STOP_TREE)/tree.done -o $(STOP_TREE).digest -o $(LP_TREE)/tree.done -o $(LP_TREE).digest GRADE=$(2) \
	CPUS=$(call RELEASE_CPUS,$(1)) SIM_CPUS=$(call RELEASE_CPUS,$(1)) SIGNOFF_JOBS=5 $(3)-grade \
	> build/$(3)$(if $(2),_$(2)).log 2>&1
ifeq ($(GRADE),)
signoff release:
	$(MAKE) --no-print-directory sat-tree stop-tree lp-tree
	mkdir -p build
	status=0; \
	$(call release_stream,0,,$@) & first=$$!; \
	$(call release_stream,1,1250,$@) & second=$$!; \
	{ third=0; $(call release_stream,2,compact,$@) || third=1; \
		$(call release_stream,2,lp,$@) || third=1; exit $$third; } & third=$$!; \
	wait $$first || status=1; wait $$second || status=1; wait $$third || status=1; \
	cat build/$@.log build/$@_1250.log build/$@_compact.log build/$@_lp.log; \
	$(MAKE) --no-print-directory GRADE=lp unit-power || status=1; exit $$status
else
signoff release: %: %-grade
endif

# clock tree, routing and hand-off stages, where present
-include flow/backend.mk

# Vt recovery ECO on the routed layout
-include flow/vt.mk

# saturation-status ECO on the Vt-recovered layout
-include flow/sat.mk

# metal-only ECO of release 1.6 on the released layout
-include flow/stop.mk

# low-power spin of release 1.7
-include flow/lp.mk

# the compact derivative's RTL is the ECO's patched copy
ifeq ($(GRADE),compact)
$(RTL): $(SAT_TREE)/tree.done ;
endif
