VT := $(B)/vt
VT_VIEWS := $(VT)/views
# slack thresholds of the passes, in ps, and the guards above each corner's
# worst slack that no swap may cross
VT_PASSES ?= 300 240 200 170 140 120 100 90 80 70 60 55 50
VT_SETUP_GUARD ?= 30
VT_HOLD_GUARD ?= 10
VT_ENV := VT_BUILD=$(abspath $(VT)) VT_PASSES="$(VT_PASSES)" VT_SETUP_GUARD=$(VT_SETUP_GUARD) VT_HOLD_GUARD=$(VT_HOLD_GUARD)
VT_SIGNOFF_OUT ?= build/signoff/rdr_vt

.PHONY: vt vt-gds vt-views vt-check vt-signoff

# The start goes by its absolute path, which no rule of the back end makes, so
# that this stage never remakes the signed-off layout.
VT_START := $(abspath $(B))

# on a clean checkout the start is first built by the back end's own rule
$(VT_START)/final.odb $(VT_START)/final.spef:
	$(MAKE) --no-print-directory $(B)/final.odb

$(VT)/final.odb: $(VT_START)/final.odb $(VT_START)/final.spef flow/vt_recovery.tcl
	@mkdir -p $(VT)
	$(VT_ENV) $(call run_stage,flow/vt_recovery.tcl,$(VT)/vt_recovery.log)
	cat $(VT)/reports/vt_recovery.txt

$(VT)/final.def $(VT)/final.v $(VT)/final.spef $(VT)/final.sdc: $(VT)/final.odb

$(VT)/final.gds: $(VT)/final.def scripts/merge_gds.py
	/usr/bin/time -f '%e s, %M kB' -o $(VT)/gds.time $(LAYOUT_PYTHON) scripts/merge_gds.py --def $< --top rdr -o $@ \
		--lyt $(ASAP7)/KLayout/asap7.lyt \
		--lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
		--gds $(CELL_GDS) --black-box '^fakeram_256x64$$'

# the views of the back end, from the recovered database
$(VT_VIEWS):
	mkdir -p $@

$(VT_VIEWS)/rdr_%.lib: $(VT)/final.odb $(VIEWS)/views.sdc flow/views.tcl | $(VT_VIEWS)
	$(STAGE_ENV) FLOW_BUILD=$(abspath $(VT)) CORNERS=$* VIEW=$* VIEW_SDC=$(abspath $(VIEWS)/views.sdc) \
		VIEWS=$(abspath $(VT_VIEWS)) $(PIN) $(ROUTER) -exit flow/views.tcl > $(VT_VIEWS)/$*.log 2>&1 \
		|| { tail -30 $(VT_VIEWS)/$*.log; exit 1; }

$(VT_VIEWS)/rdr.lef: $(VT)/final.odb flow/views.tcl | $(VT_VIEWS)
	$(STAGE_ENV) FLOW_BUILD=$(abspath $(VT)) CORNERS=slow VIEW=abstract VIEWS=$(abspath $(VT_VIEWS)) \
		$(PIN) $(ROUTER) -exit flow/views.tcl > $(VT_VIEWS)/abstract.log 2>&1 \
		|| { tail -30 $(VT_VIEWS)/abstract.log; exit 1; }

$(VT_VIEWS)/rdr.gds: $(VT)/final.gds | $(VT_VIEWS)
	cp $< $@

$(VT_VIEWS)/rdr.v: $(VT)/final.v | $(VT_VIEWS)
	cp $< $@

$(VT_VIEWS)/rdr.spef: $(VT)/final.spef | $(VT_VIEWS)
	cp $< $@

$(VT_VIEWS)/rdr.sdc: $(VT)/final.sdc | $(VT_VIEWS)
	cp $< $@

vt: $(VT)/final.odb
vt-gds: $(VT)/final.gds
vt-views: $(VT_VIEWS)/rdr.gds $(VT_VIEWS)/rdr.lef $(VT_VIEWS)/rdr_slow.lib $(VT_VIEWS)/rdr_fast.lib \
	$(VT_VIEWS)/rdr.v $(VT_VIEWS)/rdr.spef $(VT_VIEWS)/rdr.sdc

# census and slack against the start; the stage's own slack until sign-off
# has judged both layouts
VT_BEFORE ?= $(VT)/reports/slack_before.json
VT_AFTER ?= $(VT)/reports/slack_after.json
vt-check: $(VT)/final.odb
	python3 scripts/compare_vt.py --before-netlist $(B)/final.v --after-netlist $(VT)/final.v \
		--before $(VT_BEFORE) --after $(VT_AFTER) --min-rvt 0.35 --max-slvt 0.28
	! python3 scripts/compare_vt.py --before-netlist $(B)/final.v --after-netlist $(VT)/final.v \
		--before $(VT_BEFORE) --after $(VT_AFTER) --min-rvt 0.99 > /dev/null 2>&1

vt-signoff: vt-gds vt-views
	status=0; signoff run signoff/rdr_vt.toml -j 8 --out $(VT_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory vt-check VT_BEFORE=build/signoff/rdr/report.json \
		VT_AFTER=$(VT_SIGNOFF_OUT)/report.json || status=1; exit $$status
