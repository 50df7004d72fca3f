# Functional ECO of release 1.3: the saturation-status register SAT, on the
# Vt-recovered layout of each grade. The Makefile includes this file after
# the Vt recovery's.

# the patched copy of the checkout: the RTL, model, generator and tests of
# the change are patches applied to a copy, and its cases are generated there,
# so the checkout's own sources and cases stay as released
SAT_TREE := build/sat_tree
SAT_PATCHES := eco/sat_rtl.patch $(wildcard eco/sat_bench.patch)
SAT_DESIGN := designs/$(CONFIG)_sat.json
SAT_RTL = $(addprefix $(SAT_TREE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))'))
SAT := $(B)/sat

.PHONY: sat-tree sat-synth

# remade when the content of a tracked file or of a patch changes
$(SAT_TREE).digest: FORCE
	@mkdir -p $(dir $@)
	@{ git ls-files -z | xargs -0 sha256sum; sha256sum $(SAT_PATCHES); } | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(SAT_TREE)/tree.done: $(SAT_TREE).digest
	rm -rf $(SAT_TREE)
	mkdir -p $(SAT_TREE)
	git ls-files -z | rsync -a --from0 --files-from=- ./ $(SAT_TREE)/
	for patch in $(SAT_PATCHES); do patch -p1 -s -d $(SAT_TREE) < $$patch || exit 1; done
	cd $(SAT_TREE) && python3 model/gen_cases.py
	touch $@

sat-tree: $(SAT_TREE)/tree.done

# synthesis of the patched RTL with the release's script, constraints and
# grade settings
$(SAT)/synth.digest: $(SAT_TREE)/tree.done $(SDC) tools/synth.tcl FORCE
	@mkdir -p $(dir $@)
	@cat $(SAT_RTL) $(SDC) tools/synth.tcl | sha256sum > $@.new
	@echo "$(GRADE) $(DEFINES)" >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(SAT)/synth.v: $(SAT)/synth.digest
	rm -rf $(SAT)/synth
	$(call run_synthesis,$(SAT_RTL),$(SAT)/synth,default)
	cp $(SAT)/synth/synth.v $@
	python3 scripts/count_cells.py $@ --max-slvt 0.28 --json $(SAT)/synth.counts.json

sat-synth: $(SAT)/synth.v

# the ECO stages, on the grade's Vt-recovered layout; the stage scripts name
# it by its absolute path
SAT_START := $(abspath $(VT))
SAT_VIEWS := $(SAT)/views
SAT_HANDOFF := build/handoff$(if $(GRADE),_$(GRADE))_sat
SAT_SIGNOFF_OUT ?= build/signoff/$(CONFIG)_sat
SAT_READBACK := build/readback$(if $(GRADE),_$(GRADE))_sat
# setup slack in ps under which a standing net's new loads get a buffer
SAT_TIGHT_PS := 40
SAT_ROUTE_TRIES := 3
SAT_ENV := SAT_BUILD=$(abspath $(SAT)) SAT_START=$(SAT_START) SAT_TARGET=$(abspath $(SAT))/target.v \
	SAT_NEW_FLOPS=$(abspath $(SAT))/new_flops.txt SAT_TIGHT_PS=$(SAT_TIGHT_PS) SAT_NETLIST_HOOK=$(ECO_NETLIST_HOOK)

.PHONY: sat sat-gds sat-views sat-handoff sat-check sat-signoff sat-read-views sat-picture

# chain order of the start, and the netlist that the update brings it to
$(SAT)/start_order.txt: $(VT)/final.odb scripts/scan_order.py
	@mkdir -p $(SAT)
	python3 scripts/scan_order.py --def $(SAT_START)/final.def --out $@

$(SAT)/target.v: $(SAT)/synth.v $(SAT)/start_order.txt scripts/eco_target.py
	python3 scripts/eco_target.py --synth $(SAT)/synth.v --layout $(SAT_START)/final.v --order $(SAT)/start_order.txt \
		--out $@ --new-flops $(SAT)/new_flops.txt

# the ECO reruns when the content of its netlist, its scripts or its settings
# changes, not their dates
$(SAT)/eco.digest: $(SAT)/target.v $(VT)/final.odb flow/sat_eco.tcl flow/sat_route.tcl flow/sat_finish.tcl \
		flow/backend.tcl flow/scan_lib.tcl tools/eco_netlist.tcl scripts/def_splice.py FORCE
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@echo '$(BACKEND_ENV) $(SAT_TIGHT_PS) $(SAT_ROUTE_TRIES)' >> $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# netlist update, placement, clock leaves, scan and the nets to route
$(SAT)/patched.odb: $(SAT)/eco.digest
	@mkdir -p $(SAT)/reports
	$(SAT_ENV) $(call run_backend,flow/sat_eco.tcl,$(SAT)/sat_eco.log)
	cat $(SAT)/reports/eco_counts.txt

# the start's wires back on the nets that kept their pins, then the changed
# nets routed around all other wiring; a try that leaves violations releases
# the standing nets beside them for the next
$(SAT)/scratch.def: $(SAT)/patched.odb
	python3 scripts/def_splice.py --base $(SAT)/patched.def --routed $(SAT_START)/final.def \
		--nets $(SAT)/restored_nets.txt --out $(SAT)/held.def
	rm -f $(SAT)/released_nets.txt $(SAT)/route_*.log
	for try in $$(seq $(SAT_ROUTE_TRIES)); do \
		$(SAT_ENV) $(BACKEND_ENV) $(STAGE_ENV) $(PIN) $(ROUTER) -exit flow/sat_route.tcl > $(SAT)/route_$$try.log 2>&1 && break; \
		grep -q "router violations" $(SAT)/route_$$try.log || { tail -20 $(SAT)/route_$$try.log; exit 1; }; \
		test -s $(SAT)/blamed_nets.txt || { echo "sat route: violations with no standing net beside them"; exit 1; }; \
		test $$try -lt $(SAT_ROUTE_TRIES) || { grep "router violations" $(SAT)/route_$$try.log; exit 1; }; \
		cat $(SAT)/blamed_nets.txt >> $(SAT)/released_nets.txt; \
	done
	grep -h "router violations\|released nets" $(SAT)/route_*.log
	cat $(SAT)/changed_nets.txt $$(test -f $(SAT)/released_nets.txt && echo $(SAT)/released_nets.txt) | sort -u > $(SAT)/rerouted_nets.txt

# splice, fill and extraction
$(SAT)/final.odb: $(SAT)/scratch.def
	python3 scripts/def_splice.py --base $(SAT)/held.def --routed $(SAT)/scratch.def \
		--nets $(SAT)/rerouted_nets.txt --out $(SAT)/spliced.def
	$(SAT_ENV) $(call run_backend,flow/sat_finish.tcl,$(SAT)/finish.log)

$(SAT)/final.def $(SAT)/final.v $(SAT)/final.spef: $(SAT)/final.odb

# slack of every endpoint in both modes at SS, TT and FF, before and after;
# the start is read from its DEF and extracted as the ECO's layout is, so that
# both sides see the same extraction
SAT_TIMING = $(STAGE_ENV) SAT_BUILD=$(abspath $(SAT)) $(PIN) $(ROUTER) -exit flow/sat_timing.tcl

$(SAT)/start/final.spef: $(VT)/final.odb flow/sat_finish.tcl
	@mkdir -p $(SAT)/start
	cp $(SAT_START)/final.def $(SAT)/start/spliced.def
	SAT_BUILD=$(abspath $(SAT))/start FILL_CELLS= $(STAGE_ENV) $(PIN) $(ROUTER) -exit flow/sat_finish.tcl \
		> $(SAT)/start/finish.log 2>&1 || { tail -20 $(SAT)/start/finish.log; exit 1; }

$(SAT)/reports/endpoints_before.txt: $(SAT)/start/final.spef flow/sat_timing.tcl
	TIMING_DB=$(abspath $(SAT))/start/final.odb TIMING_SPEF=$(abspath $(SAT))/start/final.spef TIMING_OUT=$(abspath $@) \
		TIMING_SUMMARY=$(abspath $(SAT))/reports/timing_before.txt $(SAT_TIMING) > $(SAT)/timing_before.log 2>&1 \
		|| { tail -20 $(SAT)/timing_before.log; exit 1; }

# nets whose pins and wires stand but whose capacitance the new wires changed
$(SAT)/reports/coupled_nets.txt: $(SAT)/final.odb $(SAT)/start/final.spef scripts/spef_changed.py
	python3 scripts/spef_changed.py --before $(SAT)/start/final.spef --after $(SAT)/final.spef \
		--skip $(SAT)/rerouted_nets.txt --out $@

$(SAT)/reports/endpoints_after.txt $(SAT)/reports/joined.txt $(SAT)/final.sdc $(SAT)/final_func.sdc $(SAT)/final_shift.sdc: \
		$(SAT)/final.odb $(SAT)/reports/coupled_nets.txt flow/sat_timing.tcl
	TIMING_DB=$(abspath $(SAT))/final.odb TIMING_SPEF=$(abspath $(SAT))/final.spef \
		TIMING_OUT=$(abspath $(SAT))/reports/endpoints_after.txt TIMING_SUMMARY=$(abspath $(SAT))/reports/timing_after.txt \
		TIMING_SDC=$(abspath $(SAT)) TIMING_JOINED=$(abspath $(SAT))/reports/joined.txt \
		TIMING_COUPLED=$(abspath $(SAT))/reports/coupled_nets.txt TIMING_BESIDE=$(abspath $(SAT))/reports/beside.txt $(SAT_TIMING) > $(SAT)/timing_after.log 2>&1 || { tail -20 $(SAT)/timing_after.log; exit 1; }

# the chains of the ECO's layout
$(SAT)/scan_order.txt: $(SAT)/final.odb scripts/scan_order.py
	python3 scripts/scan_order.py --def $(SAT)/final.def --out $@ --chains $(SAT)/scan_chains.txt --domains $(B)/scan_chains.txt

$(SAT)/final.gds: $(SAT)/final.def $(SAT)/final.odb scripts/merge_gds.py
	/usr/bin/time -f '%e s, %M kB' -o $(SAT)/gds.time $(LAYOUT_PYTHON) scripts/merge_gds.py --def $< --top rdr -o $@ \
		--lyt $(ASAP7)/KLayout/asap7.lyt \
		--lef $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
		--gds $(CELL_GDS) --black-box '^fakeram_256x64$$'

$(SAT_VIEWS):
	mkdir -p $@

$(eval $(call timing_views,$(SAT),$(SAT_VIEWS),generated by make sat-handoff from the saturation-status ECO layout; do not edit))

$(SAT_VIEWS)/rdr.lef: $(SAT)/final.odb flow/views.tcl | $(SAT_VIEWS)
	$(STAGE_ENV) FLOW_BUILD=$(abspath $(SAT)) CORNERS=slow VIEW=abstract VIEWS=$(abspath $(SAT_VIEWS)) \
		$(PIN) $(ROUTER) -exit flow/views.tcl > $(SAT_VIEWS)/abstract.log 2>&1 \
		|| { tail -30 $(SAT_VIEWS)/abstract.log; exit 1; }
	sed -i '1s|generated-by: [^*]*[^ *]|generated by make sat-handoff from the saturation-status ECO layout; do not edit|' $@
	head -1 $@ | grep -q "generated by make sat-handoff from"
	python3 scripts/lef_pin_order.py $@ --like views/rdr.lef

$(SAT_VIEWS)/rdr.gds: $(SAT)/final.gds | $(SAT_VIEWS)
	cp $< $@

$(SAT_VIEWS)/rdr.v: $(SAT)/final.v $(SAT)/final.odb | $(SAT_VIEWS)
	cp $< $@

$(SAT_VIEWS)/rdr.spef: $(SAT_VIEWS)/rcx.spef | $(SAT_VIEWS)
	cp $< $@

$(SAT_VIEWS)/rdr_%.sdc: $(SAT)/final_%.sdc $(SAT)/final.odb | $(SAT_VIEWS)
	cp $< $@
	sed -i '1s|generated-by: [^*]*[^ *]|generated by make sat-handoff from the saturation-status ECO layout; do not edit|' $@

$(SAT_HANDOFF)/%: $(SAT_VIEWS)/%
	@mkdir -p $(SAT_HANDOFF)
	cp $< $@

$(SAT_HANDOFF)/scan_order.txt: $(SAT)/scan_order.txt
	@mkdir -p $(SAT_HANDOFF)
	cp $< $@

$(SAT_HANDOFF)/vt_census.txt: $(SAT)/final.odb scripts/count_cells.py
	@mkdir -p $(SAT_HANDOFF)
	python3 scripts/count_cells.py $(SAT)/final.v --max-slvt 0.28 --min-rvt 0.35 > $@.new
	mv $@.new $@

sat: $(SAT)/final.odb $(SAT)/reports/endpoints_after.txt $(SAT)/scan_order.txt
sat-gds: $(SAT)/final.gds
sat-views: $(addprefix $(SAT_VIEWS)/,rdr.gds rdr.lef rdr_slow.lib rdr_fast.lib rdr.v rdr.spef rdr_func.sdc rdr_shift.sdc)
$(SAT_HANDOFF)/spare_map.txt: $(SAT)/final.odb $(B)/floorplan.def scripts/check_floorplan.py scripts/spare_plan.py
	@mkdir -p $(SAT_HANDOFF)
	$(CHECK_SPARES) $(SAT)/final.def --spare-map $@.new
	mv $@.new $@

sat-handoff: $(addprefix $(SAT_HANDOFF)/,$(HANDOFF_FILES) scan_order.txt vt_census.txt spare_map.txt)
	ls -l $(SAT_HANDOFF)

# census, slack against the start, and the scan shift and four-state
# simulations of the ECO's netlist through its chains
sat-check: sat $(SAT)/reports/endpoints_before.txt $(SAT_HANDOFF)/rdr.lef
	$(call check_routed,$(SAT)/final.def,$(SAT)/scan_chains.txt) --chain-spread 8
	tail -n +2 $(SAT_HANDOFF)/rdr.lef > $(SAT)/reports/lef_body.txt
	tail -n +2 views/rdr.lef | cmp - $(SAT)/reports/lef_body.txt
	sed 's/SIZE 138.24 /SIZE 138.672 /' $(SAT)/reports/lef_body.txt > $(SAT)/reports/lef_body_bad.txt
	! tail -n +2 views/rdr.lef | cmp -s - $(SAT)/reports/lef_body_bad.txt
	@echo "sat-check: the ECO layout's LEF equals views/rdr.lef but for its first line, and a LEF of another size is told apart"
	python3 scripts/count_cells.py $(SAT)/final.v --max-slvt 0.28 --min-rvt 0.35 --json $(SAT)/final.counts.json
	! python3 scripts/count_cells.py $(SAT)/final.v --max-slvt 0.01 > /dev/null
	python3 scripts/eco_slack.py --before $(SAT)/reports/endpoints_before.txt --after $(SAT)/reports/endpoints_after.txt \
		--joined $(SAT)/reports/joined.txt --beside $(SAT)/reports/beside.txt --out $(SAT)/reports/slack_lost.txt
	: > $(SAT)/reports/beside_none.txt
	! python3 scripts/eco_slack.py --before $(SAT)/reports/endpoints_before.txt --after $(SAT)/reports/endpoints_after.txt \
		--joined $(SAT)/reports/joined.txt --beside $(SAT)/reports/beside_none.txt --out $(SAT)/reports/slack_lost_selftest.txt \
		> /dev/null
	@echo "sat-check self-test: with nothing beside the new wires, the endpoints that lost slack there are caught"
	for side in before after; do \
		awk -v side=$$side '$$1 == "func_fast" && $$2 == "min" && $$5 ~ /^fh_in_/ && (worst == "" || $$4 < worst) { worst = $$4; end = $$3 } \
			END { if (worst == "") exit 1; printf "fh_in hold at FF %s the ECO: %.2f ps at %s\n", side, worst, end }' \
			$(SAT)/reports/endpoints_$$side.txt || exit 1; \
	done | tee $(SAT)/reports/fh_in_hold.txt
	$(MAKE) --no-print-directory xcheck-netlist SIM_NETLIST=$(SAT)/final.v SIM_BUILD=build/verif$(if $(GRADE),_$(GRADE))_sat
	$(MAKE) --no-print-directory scan-check SIM_NETLIST=$(SAT)/final.v SIM_CHAINS=$(SAT)/scan_chains.txt \
		SIM_BUILD=build/verif$(if $(GRADE),_$(GRADE))_sat

sat-signoff: sat sat-gds sat-views sat-handoff
	signoff run signoff/$(CONFIG)_sat.toml -j $(SIGNOFF_JOBS) --out $(SAT_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# read-back of the ECO layout's hand-off views, as for the Vt-recovered
# layout's (flow/vt.mk), against this layout's flat timing and its sign-off
# run
SAT_REPORT ?= $(SAT_SIGNOFF_OUT)/report.json
SAT_READ_VIEWS = $(STAGE_ENV) FLOW_BUILD=$(abspath $(SAT)) $(PIN) $(ROUTER) -exit flow/read_views.tcl
# the mean arrival of clock $(1) at corner $(2) in sign-off's report
sat_signoff_arrival = $$(python3 -c "import json; print(round(1000*json.load(open('$(SAT_REPORT)'))['figures']['clock_arrival_$(1)_func_$(2)_ns'],2))")

sat-read-views: $(addprefix $(SAT_HANDOFF)/,rdr.lef rdr_slow.lib rdr_fast.lib) $(SAT)/final.odb scripts/view_wrapper.py \
		scripts/compare_views.py scripts/path_terms.py scripts/fold_credit.py flow/read_views.tcl \
		$(SAT_VIEWS)/raw/slow_router.lib $(SAT_VIEWS)/raw/fast_router.lib
	$(call read_back,$(SAT),$(SAT_VIEWS),$(SAT_HANDOFF),$(SAT_SIGNOFF_OUT),$(SAT_READBACK),$(DIE_UM))

# the ECO's hand-off goes with the grade's
ifeq ($(DERIVATIVE),)
handoff-grade: sat-handoff
endif

# CI: the patched copy's model, case and unit checks, the equivalence of the
# patched RTL's synthesis with the patched RTL, and the ECO configuration's
# lock, design and bench checks
.PHONY: sat-tests sat-equiv sat-ci
sat-tests: $(SAT_TREE)/tree.done
	$(MAKE) -C $(SAT_TREE) --no-print-directory test-model test-units

sat-equiv: $(SAT)/synth.v
	$(call run_equivalence,$(SAT_RTL),$(SAT)/synth.v,$(SAT)/synth/stages,$(SAT)/equiv)

sat-ci: sat-equiv
	signoff run signoff/$(CONFIG)_sat.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/sat$(if $(GRADE),_$(GRADE))

# the ECO's added cells over the released layout (runs/sat_eco.png)
$(SAT)/eco.png: $(SAT)/final.def $(SAT)/final.odb scripts/eco_picture.py scripts/layout_picture.py
	$(LAYOUT_PYTHON) scripts/eco_picture.py --def $(SAT)/final.def --cells $(SAT)/new_cells.txt \
		$(addprefix --lef ,$(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)) -o $@

# the ECO layout as the README shows it, drawn as the release's layout picture
$(SAT)/layout.png: $(SAT)/final.def $(SAT)/final.odb scripts/layout_picture.py
	$(LAYOUT_PYTHON) scripts/layout_picture.py --def $< $(addprefix --lef ,$(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)) \
		--width $(PICTURE_WIDTH) -o $@

sat-picture: $(SAT)/eco.png $(SAT)/layout.png

# Credit study (not part of the release): the outputs' common-path credit to
# the constraints' reference register, which flat timing takes and the models
# leave out. Each corner and extraction is timed flat twice, with the credit
# and without it (a parent's view: no register of the parent shares the
# block's clock path below the pin), and the credit of each output's worst
# path is written. scripts/fold_credit.py folds that credit into a copy of the
# hand-off model. Both models are then compared with both flat timings by the
# read-back's comparison; the four tables and their verdicts go to
# $(SAT_STUDY)/study.txt. A run that stops fails the target; a table that
# fails its bound does not, since finding which do is the study.
SAT_STUDY := build/credit_study$(if $(GRADE),_$(GRADE))
.PHONY: sat-credit-study
sat-credit-study: $(addprefix $(SAT_HANDOFF)/,rdr.lef rdr_slow.lib rdr_fast.lib) $(SAT)/final.odb scripts/view_wrapper.py \
		scripts/compare_views.py scripts/fold_credit.py flow/read_views.tcl
	rm -rf $(SAT_STUDY)
	mkdir -p $(SAT_STUDY)
	python3 scripts/view_wrapper.py $(SAT_HANDOFF)/rdr_slow.lib -o $(SAT_STUDY)/parent.v
	for corner in slow fast; do \
		tag=$$(echo $$corner | sed 's/slow/SS/; s/fast/FF/'); \
		signoff_spef=$(abspath $(SAT_SIGNOFF_OUT))/parasitics/$$tag.spef; \
		test -f $$signoff_spef || { echo "credit study: no sign-off extraction $$signoff_spef"; exit 1; }; \
		test -f $(SAT_REPORT) || { echo "credit study: no sign-off report $(SAT_REPORT)"; exit 1; }; \
		for extraction in router signoff; do \
			spef=$$([ $$extraction = router ] && echo $(abspath $(SAT))/final.spef || echo $$signoff_spef); \
			for crpr in on off; do \
				name=$$([ $$crpr = on ] && echo flat || echo parent)_$${extraction}_$$corner; \
				VIEW_MODE=flat VIEW_CORNER=$$corner VIEW_SPEF=$$spef VIEW_CRPR=$$crpr VIEW_OUT=$(abspath $(SAT_STUDY))/$$name.json \
					VIEW_CREDIT=$$([ $$crpr = on ] && echo $(abspath $(SAT_STUDY))/credit_$${extraction}_$$corner.json) \
					$(SAT_READ_VIEWS) > $(SAT_STUDY)/$$name.log 2>&1 || { tail $(SAT_STUDY)/$$name.log; exit 1; }; \
			done; \
		done; \
		python3 scripts/fold_credit.py $(SAT_HANDOFF)/rdr_$$corner.lib --credit $(SAT_STUDY)/credit_router_$$corner.json \
			--credit $(SAT_STUDY)/credit_signoff_$$corner.json -o $(SAT_STUDY)/folded_$$corner.lib \
			--stamp "credit study of make sat-credit-study: not a hand-off view" || exit 1; \
		for model in model folded; do \
			lib=$$([ $$model = model ] && echo $(abspath $(SAT_HANDOFF))/rdr_$$corner.lib || echo $(abspath $(SAT_STUDY))/folded_$$corner.lib); \
			VIEW_MODE=model VIEW_CORNER=$$corner VIEW_OUT=$(abspath $(SAT_STUDY))/$${model}_$$corner.json \
				VIEW_LIB=$$lib VIEW_PARENT=$(abspath $(SAT_STUDY))/parent.v \
				VIEW_ARRIVAL_CLK=$(call sat_signoff_arrival,clk,$${tag}) VIEW_ARRIVAL_CFG=$(call sat_signoff_arrival,cfg_clk,$${tag}) \
				$(SAT_READ_VIEWS) > $(SAT_STUDY)/$${model}_$$corner.log 2>&1 || { tail $(SAT_STUDY)/$${model}_$$corner.log; exit 1; }; \
		done; \
	done
	for model in model folded; do \
		for flat in flat parent; do \
			python3 scripts/compare_views.py --die 138.24 205.2 --supply-layer M9 --above-ps 1 --below-ps 20 \
				--liberty $(SAT_HANDOFF)/rdr_slow.lib --liberty $(SAT_HANDOFF)/rdr_fast.lib --lef $(SAT_HANDOFF)/rdr.lef \
				--pair SS $(SAT_STUDY)/$${model}_slow.json $(SAT_STUDY)/$${flat}_router_slow.json $(SAT_STUDY)/$${flat}_signoff_slow.json \
				--pair FF $(SAT_STUDY)/$${model}_fast.json $(SAT_STUDY)/$${flat}_router_fast.json $(SAT_STUDY)/$${flat}_signoff_fast.json \
				> $(SAT_STUDY)/$${model}_against_$$flat.txt 2>&1; status=$$?; \
			grep -q "^model less flat" $(SAT_STUDY)/$${model}_against_$$flat.txt \
				|| { cat $(SAT_STUDY)/$${model}_against_$$flat.txt; echo "credit study: comparison did not run"; exit 1; }; \
			echo "=== $$([ $$model = model ] && echo "hand-off model" || echo "model with the credit folded in")" \
				"against flat timing $$([ $$flat = flat ] && echo "with" || echo "without") the common-path credit:" \
				"$$([ $$status = 0 ] && echo "within" || echo "outside") the bound"; \
			sed -n '/^SS:/,$$p' $(SAT_STUDY)/$${model}_against_$$flat.txt; \
		done; \
	done > $(SAT_STUDY)/study.txt
	cat $(SAT_STUDY)/study.txt
