BUILD := build/flow

# the kit's platform and the kits, where the machine keeps them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
THREADS := 4
EARLY_OUT ?= build/signoff/early
export THREADS

include tools/tools.mk

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL),)
RTL := $(sort $(wildcard rtl/*.sv))
endif
FUNC_SDC := constraints/func.sdc constraints/drivers.sdc
SHIFT_SDC := constraints/shift.sdc constraints/drivers.sdc
CAPTURE_SDC := constraints/capture.sdc constraints/drivers.sdc
# the stages from the tree on repair in all three modes
MODE_SDC := $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)
MODE_ENV := FLOW_SDC="$(FUNC_SDC)" FLOW_SHIFT_SDC="$(SHIFT_SDC)" FLOW_CAPTURE_SDC="$(CAPTURE_SDC)"
FLOW_TCL := flow/settings.tcl flow/libraries.tcl flow/setup.tcl flow/checks.tcl flow/scan.tcl flow/corners.tcl
TOOLS := tools/tools.mk tools/hooks/layout.tcl

.PHONY: ci synth synth-units floorplan place cts clock-report test-clock-report global-route clock-report-grt \
	congestion-map test-route-stop detail-route eco test-eco gds clock-report-final views port-arcs check-views test-check-views signoff \
	capture-paths macro-paths test-clock-tree-paths \
	netsim-scan netsim-scan-rejects netsim-xcheck netsim-xcheck-rejects netsim-scan-final netsim-xcheck-final check-final \
	macro-clocks macro-clocks-rejects macro-clocks-final capture-test capture-rejects capture-final \
	early equivalence picture picture-final pin-table check-floorplan test-check-floorplan ci-flow clean-flow FORCE \
	test-port-arcs port-arcs-tile-derates eco-correlation test-eco-correlation \
	atpg-binaries stuck-at replay-final replay-rejects fault-free-final atpg-ci planted-final planted-rejects \
	redundant-proofs

# a stage runs again only when the sha256 of its inputs changes, because its stamp is
# rewritten only then and make compares the stamp's date with the stage's outputs;
# the scratch file carries the shell's pid, since checks in ci run make side by side
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo "$(2)"; } > $@.new.$$$$; if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# synthesis
$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) tools/synth.tcl $(TOOLS),threads $(THREADS))

$(BUILD)/synth/sge.v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	$(call synthesize,$(BUILD)/synth,$(subst $() ,$(comma),$(FUNC_SDC)),$(RTL))

synth: $(BUILD)/synth/sge.v

# cells by unit, from a run that keeps the units apart
# clock_reset stays flat, because the constraints name a pin inside it by its flat name
UNITS := particle_queue spline_weights stencil_sequencer grid_store bank_crossbar gather_lane \
	x_reduce yz_apply force_finish result_queue axil_regs
synth-units: $(BUILD)/synth/inputs.sha256
	mkdir -p $(BUILD)/units
	SYNTH_KEEP="$(UNITS)" $(call synthesize,$(BUILD)/units,$(subst $() ,$(comma),$(FUNC_SDC)),$(RTL))
	python3 tools/unit_cells.py $(BUILD)/units/cells.txt

# floorplan, power grid and scan flops
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/sge.v FORCE
	$(call stamp,$< $(FUNC_SDC) $(FLOW_TCL) flow/floorplan.tcl flow/power.tcl flow/release_1.2_pins.def $(TOOLS),threads $(THREADS))

$(BUILD)/floorplan/2_scan.odb: $(BUILD)/floorplan/inputs.sha256
	FLOW_OUT=$(@D) FLOW_NETLIST=$(BUILD)/synth/sge.v FLOW_SDC="$(FUNC_SDC)" \
	$(call layout,flow/floorplan.tcl,$(@D)/floorplan.log)
	$(call check_layout_log,$(@D)/floorplan.log)

floorplan: $(BUILD)/floorplan/2_scan.odb

# placement and scan chains
$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/2_scan.odb FORCE
	$(call stamp,$< $(FUNC_SDC) $(FLOW_TCL) flow/place.tcl $(TOOLS),threads $(THREADS))

$(BUILD)/place/3_place.def: $(BUILD)/place/inputs.sha256
	FLOW_OUT=$(@D) FLOW_DB=$(BUILD)/floorplan/2_scan.odb FLOW_SDC="$(FUNC_SDC)" \
	$(call layout,flow/place.tcl,$(@D)/place.log)
	$(call check_layout_log,$(@D)/place.log)

place: $(BUILD)/place/3_place.def

# clock tree and post-tree repair
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/3_place.def FORCE
	$(call stamp,$(BUILD)/place/3_place.odb $(MODE_SDC) $(FLOW_TCL) flow/cts.tcl tools/hooks/cts.tcl $(TOOLS),threads $(THREADS))

$(BUILD)/cts/4_cts.def: $(BUILD)/cts/inputs.sha256
	FLOW_OUT=$(@D) FLOW_DB=$(BUILD)/place/3_place.odb $(MODE_ENV) FLOW_STAGE_HOOK=tools/hooks/cts.tcl \
	$(call layout,flow/cts.tcl,$(@D)/cts.log)
	$(call check_layout_log,$(@D)/cts.log)

cts: $(BUILD)/cts/4_cts.def

# insertion, skew and the offset of the two clocks' means, one corner a session
$(BUILD)/cts/clock_%.txt: $(BUILD)/cts/4_cts.def flow/clock_report.tcl flow/clock_sources.tcl flow/libraries.tcl
	CLOCK_CORNER=$* CLOCK_DB=$(BUILD)/cts/4_cts.odb CLOCK_REPORT=$@.new FLOW_SDC="$(FUNC_SDC)" \
	$(call layout,flow/clock_report.tcl,$(@D)/clock_$*.log)
	mv $@.new $@

clock-report: $(BUILD)/cts/clock_SS.txt $(BUILD)/cts/clock_TT.txt $(BUILD)/cts/clock_FF.txt

# the clock report must fail on a skew limit below the measured skew, and on one SRAM clock
# pin made late by an extra constraint, with the skew limit lifted so that only the pin fails
test-clock-report: $(BUILD)/cts/4_cts.def
	! CLOCK_LIMIT_SKEW=10 CLOCK_CORNER=SS CLOCK_DB=$(BUILD)/cts/4_cts.odb CLOCK_REPORT=$(BUILD)/cts/clock_tight.txt \
	FLOW_SDC="$(FUNC_SDC)" $(call layout,flow/clock_report.tcl,$(BUILD)/cts/clock_tight.log)
	grep -q "^fault: skew .* over 10.0 ps" $(BUILD)/cts/clock_tight.txt
	grep -q "^FAIL: clock tree at SS" $(BUILD)/cts/clock_tight.txt
	@echo "clock_report.tcl fails on a skew limit of 10 ps, as it must"
	! CLOCK_LIMIT_SKEW=1000 CLOCK_CORNER=SS CLOCK_DB=$(BUILD)/cts/4_cts.odb CLOCK_REPORT=$(BUILD)/cts/clock_sram_late.txt \
	FLOW_SDC="$(FUNC_SDC) tests/clock_report/sram_late.sdc" $(call layout,flow/clock_report.tcl,$(BUILD)/cts/clock_sram_late.log)
	grep -q "^fault: sram insertion .* over the clk limit of 350.0 ps" $(BUILD)/cts/clock_sram_late.txt
	test "$$(grep -c "^fault:" $(BUILD)/cts/clock_sram_late.txt)" = 1
	grep -q "^FAIL: clock tree at SS" $(BUILD)/cts/clock_sram_late.txt
	@echo "clock_report.tcl fails on an SRAM clock pin over the clk limit, as it must"

# global route
$(BUILD)/route/inputs.sha256: $(BUILD)/cts/4_cts.def FORCE
	$(call stamp,$(BUILD)/cts/4_cts.odb $(MODE_SDC) $(FLOW_TCL) flow/route.tcl flow/net_layers.tcl tools/hooks/cts.tcl $(TOOLS),threads $(THREADS))

$(BUILD)/route/5_1_grt.def: $(BUILD)/route/inputs.sha256
	FLOW_OUT=$(@D) FLOW_DB=$(BUILD)/cts/4_cts.odb $(MODE_ENV) FLOW_STAGE_HOOK=tools/hooks/cts.tcl \
	$(call layout,flow/route.tcl,$(@D)/route.log)
	$(call check_layout_log,$(@D)/route.log)

global-route: $(BUILD)/route/5_1_grt.def

# edge tables of the route stage's two global routes, and pictures of m6 usage by gcell with the
# edges over the adjusted capacity marked; CONGESTION_FROM names another route folder, such as
# that of test-route-stop, whose database is 5_1_grt_stopped
CONGESTION_FROM ?= $(BUILD)/route
CONGESTION_DEF ?= $(CONGESTION_FROM)/5_1_grt.def
congestion-map: flow/congestion_map.py
	test -s $(CONGESTION_DEF)
	python3 flow/congestion_map.py $(CONGESTION_FROM)/congestion.txt $(CONGESTION_FROM)/5_1_grt_first_segments.txt.gz \
		$(CONGESTION_DEF) --table $(CONGESTION_FROM)/edges_first.txt --png $(CONGESTION_FROM)/m6_first.png
	python3 flow/congestion_map.py $(CONGESTION_FROM)/congestion_repaired.txt $(CONGESTION_FROM)/5_1_grt_segments.txt.gz \
		$(CONGESTION_DEF) --table $(CONGESTION_FROM)/edges_repaired.txt --png $(CONGESTION_FROM)/m6_repaired.png

# the route stage must stop before detailed routing where its global route leaves gcell edges
# over the adjusted capacity: with the net layer classes set aside it routes as release 1.3 did
test-route-stop: $(BUILD)/cts/4_cts.def
	rm -rf $(BUILD)/route-stop
	mkdir -p $(BUILD)/route-stop
	! ROUTE_NET_LAYERS=none FLOW_OUT=$(BUILD)/route-stop FLOW_DB=$(BUILD)/cts/4_cts.odb $(MODE_ENV) \
	FLOW_STAGE_HOOK=tools/hooks/cts.tcl $(call layout,flow/route.tcl,$(BUILD)/route-stop/route.log)
	grep -q "^net layers: set aside" $(BUILD)/route-stop/route.log
	grep -q "route: stopped, [1-9][0-9]* gcell edges over the adjusted capacity after the repair" $(BUILD)/route-stop/route.log
	test ! -e $(BUILD)/route-stop/5_1_grt.odb
	test ! -e $(BUILD)/route-stop/5_1_grt.def
	@echo "the route stage stops before detailed routing on a global route with edges over the adjusted capacity, as it must"

$(BUILD)/route/clock_%.txt: $(BUILD)/route/5_1_grt.def flow/clock_report.tcl flow/clock_sources.tcl flow/libraries.tcl
	CLOCK_CORNER=$* CLOCK_DB=$(BUILD)/route/5_1_grt.odb CLOCK_REPORT=$@.new CLOCK_PARASITICS=global_routing \
	FLOW_SDC="$(FUNC_SDC)" $(call layout,flow/clock_report.tcl,$(@D)/clock_$*.log)
	mv $@.new $@

clock-report-grt: $(BUILD)/route/clock_SS.txt $(BUILD)/route/clock_TT.txt $(BUILD)/route/clock_FF.txt

# detailed route, antennas, fill and the routed database
ROUTE_THREADS := 8

$(BUILD)/route/final.sha256: $(BUILD)/route/5_1_grt.def FORCE
	$(call stamp,$(BUILD)/route/5_1_grt.odb $(MODE_SDC) $(FLOW_TCL) flow/detail_route.tcl $(TOOLS),threads $(ROUTE_THREADS))

$(BUILD)/route/5_3_fill.def: $(BUILD)/route/final.sha256
	FLOW_OUT=$(@D) FLOW_DB=$(BUILD)/route/5_1_grt.odb $(MODE_ENV) \
	THREADS=$(ROUTE_THREADS) $(call layout,flow/detail_route.tcl,$(@D)/detail_route.log)
	$(call check_layout_log,$(@D)/detail_route.log)

detail-route: $(BUILD)/route/5_3_fill.def

# parasitics of a routed layout as the sign-off extracts them, by openroad from the DEF
PARASITICS_TCL := flow/parasitics.tcl flow/read_def.tcl
signoff_parasitics = PARASITICS_DEF=$(1) PARASITICS_SPEF=$(2).new openroad -no_splash -threads 1 -exit flow/parasitics.tcl \
	> $(3) 2>&1 || { tail -5 $(3); exit 1; }; mv $(2).new $(2)

# each mode at each corner in a session of its own, as the sign-off times them, side by side on a
# thread each: the worst setup and hold, the ends under the eco's aims, and the constraints as
# resolved at that corner; arguments: folder, spef, database
SCENES := func_SS func_TT func_FF shift_SS shift_TT shift_FF capture_SS capture_TT capture_FF
scene_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),$(if $(filter shift,$(1)),$(SHIFT_SDC),$(CAPTURE_SDC)))
define scene_timing
	pids=""; $(foreach scene,$(SCENES),\
	( SCENE_MODE=$(word 1,$(subst _, ,$(scene))) SCENE_CORNER=$(word 2,$(subst _, ,$(scene))) SCENE_OUT=$(1) \
	SCENE_SPEF=$(2) FLOW_DB=$(3) FLOW_SDC="$(call scene_sdc,$(word 1,$(subst _, ,$(scene))))" THREADS=1 \
	SCENE_SETUP_AIM=$(ECO_SETUP_AIM) SCENE_HOLD_AIM=$(ECO_HOLD_AIM) \
	$(call layout,flow/scene_timing.tcl,$(1)/$(scene).log) && $(call check_layout_log,$(1)/$(scene).log) ) & pids="$$pids $$!";) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status = 0
	cat $(foreach scene,$(SCENES),$(1)/$(scene).txt) > $(1)/timing.txt
endef
ECO_SETUP_AIM := $(shell sed -n 's/^set eco_setup_margin //p' flow/settings.tcl)
ECO_HOLD_AIM := $(shell sed -n 's/^set eco_hold_margin //p' flow/settings.tcl)
SCENE_TCL := flow/settings.tcl flow/libraries.tcl flow/scene_timing.tcl $(TOOLS)

# eco on the routed database: the input timed as the sign-off times it, then rounds of repair on
# the sign-off's parasitics in both modes at SS and FF, routing only their changes, and the final
# database, netlist and layout stream timed again
ECO_DB := $(BUILD)/route/5_3_fill
ECO_IN := $(BUILD)/eco/input

$(ECO_IN)/inputs.sha256: $(ECO_DB).def FORCE
	$(call stamp,$(ECO_DB).def $(MODE_SDC) $(PARASITICS_TCL) $(SCENE_TCL),aims $(ECO_SETUP_AIM) $(ECO_HOLD_AIM))

$(ECO_IN)/timing.txt: $(ECO_IN)/inputs.sha256
	$(call signoff_parasitics,$(ECO_DB).def,$(@D)/sge.spef,$(@D)/parasitics.log)
	$(call scene_timing,$(@D),$(@D)/sge.spef,$(ECO_DB).odb)

$(BUILD)/eco/inputs.sha256: $(ECO_IN)/timing.txt FORCE
	$(call stamp,$(ECO_DB).odb $(ECO_IN)/sge.spef $(foreach scene,$(SCENES),$(ECO_IN)/$(scene).sdc) $(FLOW_TCL) \
		flow/eco.tcl $(PARASITICS_TCL) flow/net_layers.tcl tools/hooks/route.tcl $(TOOLS),threads $(ROUTE_THREADS))

$(BUILD)/eco/6_final.def: $(BUILD)/eco/inputs.sha256
	FLOW_OUT=$(@D) FLOW_DB=$(ECO_DB).odb FLOW_SDC=$(ECO_IN)/func_SS.sdc ECO_SCENES=$(ECO_IN) ECO_SPEF=$(ECO_IN)/sge.spef \
	FLOW_STAGE_HOOK=tools/hooks/route.tcl THREADS=$(ROUTE_THREADS) $(call layout,flow/eco.tcl,$(@D)/eco.log)
	$(call check_layout_log,$(@D)/eco.log)
	@cat $(@D)/reports/eco.txt

FINAL := $(BUILD)/eco/6_final

# the final layout's parasitics, which the eco's figures, the views and the port paths read
$(FINAL).spef: $(FINAL).def $(PARASITICS_TCL)
	$(call signoff_parasitics,$<,$@,$(@D)/parasitics.log)

$(BUILD)/eco/final/timing.txt: $(FINAL).spef $(MODE_SDC) $(SCENE_TCL)
	mkdir -p $(@D)
	$(call scene_timing,$(@D),$(FINAL).spef,$(FINAL).odb)

eco: $(BUILD)/eco/final/timing.txt
	@cat $(ECO_IN)/timing.txt $<

# the eco must leave a layout with nothing to repair at zero margins as it came
test-eco: $(BUILD)/eco/final/timing.txt
	rm -rf $(BUILD)/eco-unchanged
	mkdir -p $(BUILD)/eco-unchanged
	ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 FLOW_OUT=$(BUILD)/eco-unchanged FLOW_DB=$(FINAL).odb \
	FLOW_SDC=$(BUILD)/eco/final/func_SS.sdc ECO_SCENES=$(BUILD)/eco/final ECO_SPEF=$(FINAL).spef \
	FLOW_STAGE_HOOK=tools/hooks/route.tcl THREADS=$(ROUTE_THREADS) \
	$(call layout,flow/eco.tcl,$(BUILD)/eco-unchanged/eco.log)
	grep -q "^nothing to repair" $(BUILD)/eco-unchanged/reports/eco.txt
	cmp $(FINAL).def $(BUILD)/eco-unchanged/6_final.def
	@echo "the eco leaves the final layout as it came, with nothing to repair at zero margins"

# the eco's worst setup and hold by scene against the sign-off's on the same layout: within 1 ps,
# or worse; it reads the report of the last make signoff
SIGNOFF_REPORT ?= build/signoff/sge/report.json
eco-correlation: $(BUILD)/eco/final/timing.txt
	python3 flow/eco_correlation.py $< $(SIGNOFF_REPORT) > $(BUILD)/eco/correlation.txt || { cat $(BUILD)/eco/correlation.txt; exit 1; }
	@cat $(BUILD)/eco/correlation.txt

# the comparison must fail where the eco reads the functional hold at FF 4.1 ps better, as the
# two-corner eco on the router's own parasitics read release 1.6's layout
test-eco-correlation: $(BUILD)/eco/final/timing.txt
	mkdir -p $(BUILD)/eco/rejects
	awk '$$1 == "func" && $$2 == "FF" { $$6 = sprintf("%.2f", $$6 + 4.1) } { print }' $< > $(BUILD)/eco/rejects/timing.txt
	! python3 flow/eco_correlation.py $(BUILD)/eco/rejects/timing.txt $(SIGNOFF_REPORT) > $(BUILD)/eco/rejects/correlation.txt
	grep -q "^func  *FF .*FAIL: the eco reads better" $(BUILD)/eco/rejects/correlation.txt
	@echo "eco_correlation.py fails on an eco that reads the functional hold at FF 4.1 ps better, as it must"

# worst capture-mode paths by domain and from the reset ports, one corner a session
capture-paths: $(FINAL).def $(FINAL).spef flow/capture_paths.tcl flow/extracted.tcl flow/libraries.tcl $(CAPTURE_SDC)
	for corner in SS FF; do \
		PATHS_CORNER=$$corner PATHS_REPORT=$(dir $<)capture_paths_$$corner.txt FLOW_DB=$(FINAL).odb PATHS_SPEF=$(FINAL).spef \
		FLOW_SDC="$(CAPTURE_SDC)" $(call layout,flow/capture_paths.tcl,$(dir $<)capture_paths_$$corner.log); \
	done

# macro enable, read data and clock gate enable paths, one corner a session
# MACRO_PATHS_FROM names another layout, such as an earlier release's
MACRO_PATHS_FROM ?= $(FINAL)
macro-paths: $(MACRO_PATHS_FROM).def flow/macro_paths.tcl flow/extracted.tcl flow/libraries.tcl $(FUNC_SDC)
	for corner in SS FF; do \
		PATHS_CORNER=$$corner PATHS_REPORT=$(dir $<)macro_paths_$$corner.txt FLOW_DB=$(MACRO_PATHS_FROM).odb \
		PATHS_SPEF=$(MACRO_PATHS_FROM).spef \
		FLOW_SDC="$(FUNC_SDC)" $(call layout,flow/macro_paths.tcl,$(dir $<)macro_paths_$$corner.log); \
	done

# layout streams for the decks
$(FINAL).gds: %.gds: %.def flow/stream.py
	python3 flow/stream.py $< $@ > $(@D)/stream.log 2>&1 || { tail -5 $(@D)/stream.log; exit 1; }

gds: $(FINAL).gds

# insertion, skew and offset on a final layout's parasitics as the sign-off extracts them, one
# corner a session
clock_report_final = CLOCK_CORNER=$(1) CLOCK_DB=$(2).odb CLOCK_REPORT=$@.new CLOCK_PARASITICS=signoff CLOCK_SPEF=$(2).spef \
	FLOW_SDC="$(FUNC_SDC)" $(call layout,flow/clock_report.tcl,$(@D)/clock_$(1).log) && mv $@.new $@

$(BUILD)/eco/clock_%.txt: $(FINAL).def $(FINAL).spef flow/clock_report.tcl flow/clock_sources.tcl flow/libraries.tcl
	$(call clock_report_final,$*,$(FINAL))

clock-report-final: $(BUILD)/eco/clock_SS.txt $(BUILD)/eco/clock_TT.txt $(BUILD)/eco/clock_FF.txt

# the delivered layout, which the views, the sign-off and the own checks read
DELIVERED := $(FINAL)

# views for the tile owner, from the delivered database
VIEWS := $(BUILD)/views
# the timing models are written without the port drivers, because a model may count the clock driver into every arc
VIEWS_SDC := constraints/func.sdc

$(VIEWS)/inputs.sha256: $(DELIVERED).def $(DELIVERED).spef FORCE
	$(call stamp,$(DELIVERED).odb $(DELIVERED).spef $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) flow/settings.tcl flow/libraries.tcl \
		flow/views.tcl flow/clock_sources.tcl flow/clock_tree_paths.py flow/model_margins.py $(TOOLS),threads $(THREADS))

# lef, netlist and sdc, on the slow corner's spef
$(VIEWS)/sge.lef: $(VIEWS)/sge_ss.lib
	VIEWS_STEP=common FLOW_OUT=$(@D) FLOW_DB=$(DELIVERED).odb FLOW_SDC="$(FUNC_SDC)" \
	$(call layout,flow/views.tcl,$(@D)/common.log)
	$(call check_layout_log,$(@D)/common.log)

# one corner a session, with its spef beside its liberty; the clock-to-output arcs get the
# derates and the margins of flow/model_margins.py
$(VIEWS)/sge_%.lib: $(VIEWS)/inputs.sha256
	VIEWS_STEP=$* FLOW_OUT=$(@D) FLOW_DB=$(DELIVERED).odb FLOW_SDC="$(VIEWS_SDC)" VIEWS_SPEF=$(DELIVERED).spef \
	$(call layout,flow/views.tcl,$(@D)/$*.log)
	$(call check_layout_log,$(@D)/$*.log)

# the shift mode's constraints, on the slow corner's spef
$(VIEWS)/sge_shift.sdc: $(VIEWS)/sge_ss.lib
	VIEWS_STEP=shift FLOW_OUT=$(@D) FLOW_DB=$(DELIVERED).odb FLOW_SDC="$(SHIFT_SDC)" \
	$(call layout,flow/views.tcl,$(@D)/shift.log)
	$(call check_layout_log,$(@D)/shift.log)

# the capture mode's constraints, on the slow corner's spef
$(VIEWS)/sge_capture.sdc: $(VIEWS)/sge_ss.lib
	VIEWS_STEP=capture FLOW_OUT=$(@D) FLOW_DB=$(DELIVERED).odb FLOW_SDC="$(CAPTURE_SDC)" \
	$(call layout,flow/views.tcl,$(@D)/capture.log)
	$(call check_layout_log,$(@D)/capture.log)

# the scan test protocol, from the netlist view
STIL_WRITER := flow/stil_view.py tests/netlist/scan_chains.py tests/netlist/netlist.py

$(VIEWS)/sge.stil: $(VIEWS)/sge.lef $(STIL_WRITER)
	python3 flow/stil_view.py $(VIEWS)/sge.v $@.new > $(@D)/stil.log 2>&1 || { cat $(@D)/stil.log; exit 1; }
	mv $@.new $@

views: $(VIEWS)/sge.lef $(VIEWS)/sge_ss.lib $(VIEWS)/sge_ff.lib $(VIEWS)/sge_shift.sdc $(VIEWS)/sge_capture.sdc $(VIEWS)/sge.stil \
	$(VIEWS)/sge_patterns.stil $(DELIVERED).gds

# port paths of the timing models against the routed block, one corner a session: every bit of
# every interface, the block with the sign-off's derates and the model with none, as a tile uses
# it; it fails on an optimistic arc and on one over 5 ps pessimistic
$(VIEWS)/arcs_%.txt: $(VIEWS)/sge_%.lib flow/port_arcs.tcl flow/libraries.tcl constraints/arcs.sdc
	ARCS_VIEW=block ARCS_CORNER=$* FLOW_OUT=$(@D) FLOW_DB=$(DELIVERED).odb \
	$(call layout,flow/port_arcs.tcl,$(@D)/arcs_$*_block.log)
	$(call check_layout_log,$(@D)/arcs_$*_block.log)
	ARCS_VIEW=model ARCS_CORNER=$* FLOW_OUT=$(@D) \
	$(call layout,flow/port_arcs.tcl,$(@D)/arcs_$*_model.log)
	$(call check_layout_log,$(@D)/arcs_$*_model.log)

port-arcs: $(VIEWS)/arcs_ss.txt $(VIEWS)/arcs_ff.txt
	@for corner in ss ff; do sed -n '/interface check/,$$p' $(VIEWS)/arcs_$$corner.txt; done

# the pessimism that a tile adds where it derates the model's instance too, against the rule of use
port-arcs-tile-derates: $(VIEWS)/arcs_ss.txt $(VIEWS)/arcs_ff.txt
	rm -rf $(VIEWS)/tile_derates
	mkdir -p $(VIEWS)/tile_derates
	for corner in ss ff; do \
		cp $(VIEWS)/arcs_$${corner}_block.txt $(VIEWS)/sge_$$corner.lib $(VIEWS)/tile_derates/ && \
		ARCS_TILE_DERATES=1 ARCS_VIEW=model ARCS_CORNER=$$corner FLOW_OUT=$(VIEWS)/tile_derates \
		$(call layout,flow/port_arcs.tcl,$(VIEWS)/tile_derates/arcs_$${corner}_model.log) || exit 1; \
		sed -n '/interface check/,$$p' $(VIEWS)/tile_derates/arcs_$$corner.txt; done

# the comparison must fail on the slow model as the writer left it, with the tree's tables
# measured but without the derates on its clock-to-output arcs and without the margins
test-port-arcs: $(VIEWS)/arcs_ss.txt
	rm -rf $(VIEWS)/rejects/arcs
	mkdir -p $(VIEWS)/rejects/arcs
	cp $(VIEWS)/arcs_ss_block.txt $(VIEWS)/rejects/arcs/
	! ARCS_LIB=$(VIEWS)/sge_ss_tree.lib ARCS_VIEW=model ARCS_CORNER=ss FLOW_OUT=$(VIEWS)/rejects/arcs \
		$(call layout,flow/port_arcs.tcl,$(VIEWS)/rejects/arcs/arcs_ss_model.log)
	grep -q "^FAIL: .* arcs of the model are optimistic" $(VIEWS)/rejects/arcs/arcs_ss_compare.txt
	grep -Eq "^SS +axil +s_axil_araddr\[[0-9]\] +setup .* optimistic" $(VIEWS)/rejects/arcs/arcs_ss_compare.txt
	grep -Eq "^SS +force +output max +[0-9]+ +[0-9]+\.[0-9]+ " $(VIEWS)/rejects/arcs/arcs_ss_compare.txt
	test ! -e $(VIEWS)/rejects/arcs/arcs_ss.txt
	@echo "port_arcs.tcl fails on the slow model without its derates and margins, as it must"

$(VIEWS)/check.txt: $(VIEWS)/sge.lef $(VIEWS)/sge_ss.lib $(VIEWS)/sge_ff.lib $(VIEWS)/sge_shift.sdc $(VIEWS)/sge_capture.sdc \
		$(VIEWS)/sge.stil $(VIEWS)/sge_patterns.stil flow/check_views.py $(STIL_WRITER) design.json $(RTL)
	python3 flow/check_views.py $(VIEWS) $(DELIVERED).def --view sge_patterns.stil > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

check-views: $(VIEWS)/check.txt
	@cat $<

# the check must fail on a lef without the pin scan_out[3], on a fast view that holds the slow timing,
# on capture constraints that hold scan_en high, and on a scan view with two neighbouring cells swapped
test-check-views: $(VIEWS)/check.txt
	rm -rf $(VIEWS)/rejects
	mkdir -p $(VIEWS)/rejects/pin $(VIEWS)/rejects/corner $(VIEWS)/rejects/capture $(VIEWS)/rejects/chain \
		$(VIEWS)/rejects/patterns
	for view in sge.lef sge.v sge_func.sdc sge_shift.sdc sge_capture.sdc sge_ss.lib sge_ff.lib sge_ss.spef sge_ff.spef \
		sge.stil; do for reject in pin corner capture chain patterns; do ln -s ../../$$view $(VIEWS)/rejects/$$reject/$$view; done; done
	rm $(VIEWS)/rejects/pin/sge.lef $(VIEWS)/rejects/corner/sge_ff.lib $(VIEWS)/rejects/capture/sge_capture.sdc \
		$(VIEWS)/rejects/chain/sge.stil
	python3 tests/capture/break_stil.py swap $(VIEWS)/sge.stil $(VIEWS)/rejects/chain/sge.stil
	python3 atpg/stil_patterns.py reverse $(VIEWS)/sge_patterns.stil $(VIEWS)/rejects/patterns/sge_patterns.stil --chain chain_5
	cp $(VIEWS)/sge_shift.sdc $(VIEWS)/rejects/capture/sge_capture.sdc
	sed '/^  PIN scan_out\[3\]$$/,/^  END scan_out\[3\]$$/d' $(VIEWS)/sge.lef > $(VIEWS)/rejects/pin/sge.lef
	sed 's/^library (sge_ss)/library (sge_ff)/' $(VIEWS)/sge_ss.lib > $(VIEWS)/rejects/corner/sge_ff.lib
	! python3 flow/check_views.py $(VIEWS)/rejects/pin $(DELIVERED).def > $(VIEWS)/rejects/pin.txt
	grep -q "^FAIL: lef pins have the direction and width of the ports, scan_out is output \[7:0\] without bits \[3\]" $(VIEWS)/rejects/pin.txt
	! python3 flow/check_views.py $(VIEWS)/rejects/corner $(DELIVERED).def > $(VIEWS)/rejects/corner.txt
	grep -q "^FAIL: ff clock to output is at most" $(VIEWS)/rejects/corner.txt
	grep -q "^FAIL: ff minimum period of clk" $(VIEWS)/rejects/corner.txt
	! python3 flow/check_views.py $(VIEWS)/rejects/capture $(DELIVERED).def > $(VIEWS)/rejects/capture.txt
	grep -q "^FAIL: capture sdc holds scan_en at 1" $(VIEWS)/rejects/capture.txt
	! python3 flow/check_views.py $(VIEWS)/rejects/chain $(DELIVERED).def > $(VIEWS)/rejects/chain.txt
	grep -q "^FAIL: stil chain 5 lists the traced flops in shift order" $(VIEWS)/rejects/chain.txt
	! python3 flow/check_views.py $(VIEWS)/rejects/patterns $(DELIVERED).def --view sge_patterns.stil > $(VIEWS)/rejects/patterns.txt
	grep -q "^FAIL: pattern stil chain 5 lists the traced flops in shift order" $(VIEWS)/rejects/patterns.txt
	@echo "check_views.py fails on a lef without scan_out[3], on an ff view with the ss timing, on capture constraints with scan_en high, on a scan view with two cells swapped and on a pattern view with chain 5 reversed, as it must"

# the clock tree paths must not be written over a model whose tables the measure does not reproduce
test-clock-tree-paths: $(VIEWS)/sge_ss.lib $(VIEWS)/sge_ff.lib
	rm -rf $(VIEWS)/rejects/tree
	mkdir -p $(VIEWS)/rejects/tree
	! python3 flow/clock_tree_paths.py $(VIEWS)/sge_ss_written.lib $(VIEWS)/sge_ff_tree.txt \
		$(VIEWS)/rejects/tree/sge_ss.lib > $(VIEWS)/rejects/tree.txt
	grep -q "^FAIL: written min_clock_tree_path rise of clk equals the measure" $(VIEWS)/rejects/tree.txt
	test ! -e $(VIEWS)/rejects/tree/sge_ss.lib
	@echo "clock_tree_paths.py refuses the ss model with the ff measure, as it must"

# the whole sign-off on the final layout, then the project's own checks; one run at a time
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
# releases 1.0 to 1.2 sign off from their release commits
signoff: $(DELIVERED).gds
	status=0; \
	signoff run signoff/sge.toml -j 8 --out build/signoff/sge $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k clock-report-final test-clock-report netsim-scan-final netsim-xcheck-final macro-clocks-final capture-final check-final \
		check-views port-arcs test-port-arcs eco-correlation test-eco-correlation \
		|| status=1; \
	$(MAKE) -k -j 4 stuck-at replay-final replay-rejects fault-free-final planted-final redundant-proofs || status=1; \
	$(MAKE) -k planted-rejects || status=1; \
	exit $$status

# netlist simulations of the placed design: a flush of every scan chain, and outputs known after reset
netsim-scan: $(BUILD)/place/3_place.def
	tools/scan_shift.sh $(BUILD)/place/3_place.v

netsim-scan-rejects: $(BUILD)/place/3_place.def
	tools/scan_shift.sh --rejects $(BUILD)/place/3_place.v

netsim-xcheck: $(BUILD)/place/3_place.def
	tools/xcheck.sh both $(BUILD)/place/3_place.v

netsim-xcheck-rejects: $(BUILD)/place/3_place.def
	tools/xcheck.sh --rejects $(BUILD)/place/3_place.v

# clock edges at the sram macros against their enables, in the workload and backpressure runs
macro-clocks:
	tools/macro_clocks.sh rtl

macro-clocks-rejects:
	tools/macro_clocks.sh --rejects

macro-clocks-final: $(DELIVERED).def
	MACRO_CLOCKS_OUT=build/macro_clocks/final tools/macro_clocks.sh netlist $(DELIVERED).v

# capture pattern test: loads through the chains by the scan view, one or two capture edges, unloads
# held to the synthesized netlist set by name; the placed design's with a scan view of its own in ci.
# 256 patterns left two weight output bits unchanged by chance, so ci runs 512, and the broken
# copies 256
CAPTURE_PATTERNS_CI := 512
CAPTURE_PATTERNS_REJECTS := 256
CAPTURE_PATTERNS_FINAL := 1024

$(BUILD)/place/sge.stil: $(BUILD)/place/3_place.def $(STIL_WRITER)
	python3 flow/stil_view.py $(BUILD)/place/3_place.v $@.new > $(@D)/stil.log 2>&1 || { cat $(@D)/stil.log; exit 1; }
	mv $@.new $@

capture-test: $(BUILD)/place/sge.stil $(BUILD)/synth/sge.v
	CAPTURE_OUT=build/capture/place CAPTURE_PATTERNS=$(CAPTURE_PATTERNS_CI) \
		tools/capture_test.sh $(BUILD)/place/3_place.v $(BUILD)/place/sge.stil

# the test must fail on a scan view with two cells swapped or an inversion mark dropped, and on
# netlist copies whose test clock mux selects on scan_en, whose bank 0 clock gate never opens or
# whose weight unit input gate never opens
capture-rejects: $(BUILD)/place/sge.stil $(BUILD)/synth/sge.v
	CAPTURE_OUT=build/capture/rejects CAPTURE_PATTERNS=$(CAPTURE_PATTERNS_REJECTS) tools/capture_test.sh --rejects $(BUILD)/place/3_place.v $(BUILD)/place/sge.stil

capture-final: $(VIEWS)/sge.stil $(BUILD)/synth/sge.v
	CAPTURE_OUT=build/capture/final CAPTURE_PATTERNS=$(CAPTURE_PATTERNS_FINAL) \
		tools/capture_test.sh $(VIEWS)/sge.v $(VIEWS)/sge.stil

# stuck-at coverage of the capture mode: the project's own fault simulator and test generator
# (atpg/), run on the delivered netlist; the pattern set becomes the view sge_patterns.stil
ATPG := build/atpg
ATPG_BIN := $(ATPG)/bin
ATPG_FINAL := $(ATPG)/final
ATPG_THREADS := 8
ATPG_SCRIPTS := atpg/flow.py atpg/circuit.py atpg/capture_patterns.py atpg/classes.py atpg/stil_patterns.py \
	tests/capture/patterns.py tests/capture/conditions.txt $(STIL_WRITER)

$(ATPG_BIN)/faultsim: atpg/faultsim.cpp
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -o $@ $<

$(ATPG_BIN)/generate: atpg/generate.cpp atpg/generate_circuit.cpp atpg/generate_frame.cpp atpg/generate_sram.cpp \
		atpg/generate_circuit.h atpg/generate_frame.h atpg/generate_run.h atpg/build.sh
	atpg/build.sh

atpg-binaries: $(ATPG_BIN)/faultsim $(ATPG_BIN)/generate

$(ATPG_FINAL)/inputs.sha256: $(VIEWS)/sge.stil FORCE
	$(call stamp,$(VIEWS)/sge.v $(VIEWS)/sge.stil $(ATPG_SCRIPTS) atpg/faultsim.cpp $(wildcard atpg/generate*),threads $(ATPG_THREADS))

# the capture test's 1,024 patterns from its seed, then generated ones, proofs and the view read back
$(ATPG_FINAL)/classes.txt: $(ATPG_FINAL)/inputs.sha256 $(ATPG_BIN)/faultsim $(ATPG_BIN)/generate
	rm -rf $(ATPG_FINAL)/capture_data
	python3 tests/capture/patterns.py --stil $(VIEWS)/sge.stil --layout $(VIEWS)/sge.v --reference $(BUILD)/synth/sge.v \
		--conditions tests/capture/conditions.txt --out $(ATPG_FINAL)/capture_data --patterns $(CAPTURE_PATTERNS_FINAL) \
		--seed 1450 > $(ATPG_FINAL)/capture_data.log
	python3 atpg/flow.py $(VIEWS)/sge.v $(VIEWS)/sge.stil $(ATPG_FINAL) --capture-data $(ATPG_FINAL)/capture_data \
		--threads $(ATPG_THREADS) > $(ATPG_FINAL)/flow.log 2>&1; status=$$?; cat $(ATPG_FINAL)/flow.log; \
		test $$status -eq 0 -o $$status -eq 2 || exit 1
	touch $@

# the coverage figure of the file as read back; fails below the aim of 98% test coverage
stuck-at: $(ATPG_FINAL)/classes.txt
	python3 atpg/classes.py $(ATPG_FINAL) $(ATPG_FINAL)/coverage/detected.txt $(ATPG_FINAL)/proofs.txt \
		$(ATPG_FINAL)/classes_check.txt

$(VIEWS)/sge_patterns.stil: $(ATPG_FINAL)/classes.txt
	cp $(ATPG_FINAL)/sge_patterns.stil $@

# the view replayed on the delivered netlist by its pins alone, and failing on a flipped bit and a reversed chain
replay-final: $(VIEWS)/sge_patterns.stil
	tools/replay.sh $(DELIVERED).v $(VIEWS)/sge_patterns.stil $(ATPG)/replay

# the bad copies are made of the view's first 32 patterns and its chain test, to keep the runs short
$(ATPG)/rejects/patterns.stil: $(VIEWS)/sge_patterns.stil atpg/subset.py
	mkdir -p $(@D)
	: > $(@D)/none.txt
	python3 atpg/subset.py $(ATPG_FINAL)/final/kept.txt $(ATPG_FINAL)/final/kept_responses.txt \
		$(ATPG_FINAL)/coverage/detected.txt $(@D)/none.txt $(@D) --first 32
	python3 atpg/stil_patterns.py write $(VIEWS)/sge.stil $(@D)/patterns.txt $(@D)/responses.txt $@ > $(@D)/write.log

replay-rejects: $(ATPG)/rejects/patterns.stil
	tools/replay.sh --rejects $(DELIVERED).v $< $(ATPG)/replay_rejects

# the fault simulator's fault-free responses against the capture test's trace of the delivered
# netlist, and failing with one cell's function inverted
# (make capture-final writes the trace)
fault-free-final: $(ATPG_FINAL)/classes.txt
	test -f build/capture/final/netlist/layout.trace || { echo "no trace of the capture test, run make capture-final"; exit 1; }
	python3 atpg/trace_agreement.py $(ATPG_FINAL)/random/responses.txt build/capture/final/netlist/layout.trace
	$(ATPG_BIN)/faultsim --circuit $(ATPG_FINAL) --patterns $(ATPG_FINAL)/capture.txt --out $(ATPG)/broken_cell \
		--faults $(ATPG_FINAL)/faults.txt --threads 4 --break-cell AO21x1_ASAP7_75t_L > $(ATPG)/broken_cell.log
	! python3 atpg/trace_agreement.py $(ATPG)/broken_cell/responses.txt build/capture/final/netlist/layout.trace \
		> $(ATPG)/broken_cell.txt
	@echo "trace agreement fails with AO21x1_ASAP7_75t_L inverted in the fault simulator, as it must: $$(head -1 $(ATPG)/broken_cell.txt)"

# netlist copies with planted faults whose cones do not meet, covering every class and cell type,
# simulated on the first 128 patterns and those that first detect a planted fault, against the fault
# simulator; and failing where the simulator observes a macro input
PLANTED := $(ATPG)/planted
$(PLANTED)/selection.txt: $(ATPG_FINAL)/classes.txt atpg/plant.py
	mkdir -p $(@D)
	python3 atpg/plant.py select $(VIEWS)/sge.v $(ATPG_FINAL)/faults.txt $(ATPG_FINAL)/classes.txt $@.new \
		--stil $(VIEWS)/sge.stil --seed 1 > $(@D)/select.log 2>&1 || { tail -5 $(@D)/select.log; exit 1; }
	mv $@.new $@

$(PLANTED)/subset/patterns.stil: $(PLANTED)/selection.txt atpg/subset.py
	python3 atpg/subset.py $(ATPG_FINAL)/final/kept.txt $(ATPG_FINAL)/final/kept_responses.txt \
		$(ATPG_FINAL)/coverage/detected.txt $< $(@D) --first 128
	python3 atpg/stil_patterns.py write $(VIEWS)/sge.stil $(@D)/patterns.txt $(@D)/responses.txt $@ > $(@D)/write.log

# three runs side by side, each with a third of the copies
planted-final: $(PLANTED)/selection.txt $(PLANTED)/subset/patterns.stil
	copies=$$(awk '$$1 == "copy" {print $$2}' $<); runs=; \
	for part in 0 1 2; do \
		list=$$(echo $$copies | tr ' ' '\n' | awk -v part=$$part 'NR % 3 == part' | paste -sd,); \
		python3 atpg/planted.py run --netlist $(VIEWS)/sge.v --circuit $(ATPG_FINAL) --classes $(ATPG_FINAL)/classes.txt \
			--selection $< --patterns $(PLANTED)/subset/patterns.txt --stil $(PLANTED)/subset/patterns.stil \
			--out $(PLANTED)/run_$$part --copies $$list --threads 4 > $(PLANTED)/run_$$part.log 2>&1 & \
		runs="$$runs $$!"; \
	done; status=0; for run in $$runs; do wait $$run || status=1; done; \
	cat $(PLANTED)/run_0.log $(PLANTED)/run_1.log $(PLANTED)/run_2.log | grep -E "^ *[0-9]+ +[0-9]+ (pass|FAIL|error)"; \
	tail -n 2 $(PLANTED)/run_0.log $(PLANTED)/run_1.log $(PLANTED)/run_2.log; exit $$status

# a copy with one undetected fault on an sram input pin, which a simulator that observes macro
# inputs credits, must fail the check
planted-rejects: $(PLANTED)/subset/patterns.stil
	awk 'FNR == NR && $$1 == "class" && $$3 == "undetected" {undetected[$$2] = 1; next} \
		$$1 == "fault" && ($$2 in undetected) && $$3 ~ /u_macro\/(wd_in|addr_in)\[/ {print "copy 0", $$2; exit}' \
		$(ATPG_FINAL)/classes.txt $(ATPG_FINAL)/faults.txt > $(PLANTED)/macro_input.txt
	test -s $(PLANTED)/macro_input.txt
	! python3 atpg/planted.py run --netlist $(VIEWS)/sge.v --circuit $(ATPG_FINAL) --classes $(ATPG_FINAL)/classes.txt \
		--selection $(PLANTED)/macro_input.txt --patterns $(PLANTED)/subset/patterns.txt \
		--stil $(PLANTED)/subset/patterns.stil --out $(PLANTED)/macro_inputs \
		--faultsim-option=--observe-macro-inputs --threads 4 > $(PLANTED)/macro_inputs.log 2>&1
	grep -q "the fault simulator's run of this copy credits it" $(PLANTED)/macro_inputs/copy_0/compare.txt
	@echo "the planted check fails on fault $$(cut -d' ' -f3 $(PLANTED)/macro_input.txt) where the fault simulator observes macro inputs, as it must: $$(grep -m 1 DISAGREE $(PLANTED)/macro_inputs/copy_0/compare.txt)"

# the equivalence checker on a seeded sample of the faults proven redundant, each copy under the
# capture frame's constants, and failing on a detected fault listed as redundant
redundant-proofs: $(ATPG_FINAL)/classes.txt
	awk '$$3 == "redundant" {print $$2}' $(ATPG_FINAL)/classes.txt > $(ATPG)/redundant_ids.txt
	tools/redundant_proof.sh --sample 132 --seed 1 --per-proof 8 --proof-wall 300 --total-wall 3600 \
		$(VIEWS)/sge.v $(ATPG_FINAL)/faults.txt $(ATPG)/redundant_ids.txt $(ATPG)/proofs > $(ATPG)/proofs.log 2>&1; \
		status=$$?; tail -4 $(ATPG)/proofs.log; exit $$status
	id=$$(awk '$$3 == "capture" {print $$2; exit}' $(ATPG_FINAL)/classes.txt); \
	! tools/redundant_proof.sh $(VIEWS)/sge.v $(ATPG_FINAL)/faults.txt $$id $(ATPG)/proofs_wrong > $(ATPG)/proofs_wrong.log 2>&1; \
	grep -q " testable " $(ATPG)/proofs_wrong/proofs.txt; \
	echo "the equivalence proof fails on detected fault $$id listed as redundant, as it must: $$(head -1 $(ATPG)/proofs_wrong/proofs.txt)"

# in ci, on the placed netlist after the capture test: its first 64 patterns against the test's
# trace, and one netlist copy with one planted fault of each class against the fault simulator
atpg-ci: $(ATPG_BIN)/faultsim $(ATPG_BIN)/generate $(BUILD)/place/sge.stil
	python3 atpg/ci.py $(BUILD)/place/3_place.v $(BUILD)/place/sge.stil build/capture/place/netlist $(ATPG)/ci \
		--threads $(THREADS)

# the same simulations and the floorplan, scan and threshold checks on the routed netlist
# the chains' lengths, as the placement stage stitched and logged them
netsim-scan-final: $(DELIVERED).def
	NETSIM_OUT=build/netsim/scan-final SCAN_RECORD=$(BUILD)/place/place.log tools/scan_shift.sh $(DELIVERED).v

netsim-xcheck-final: $(DELIVERED).def
	NETSIM_OUT=build/netsim/xcheck-final tools/xcheck.sh netlist $(DELIVERED).v

check-final: $(DELIVERED).def
	python3 flow/check_floorplan.py $(BUILD)/floorplan/2_floorplan.def $< flow/settings.tcl

# checks on the placed design
equivalence: $(BUILD)/place/3_place.def
	$(call equivalence,$(BUILD)/place/3_place.v,$(BUILD)/synth/stages,$(BUILD)/equivalence,$(RTL))

early: $(BUILD)/place/3_place.def
	signoff run signoff/sge.toml --early $< --out $(EARLY_OUT) -j $(THREADS)

picture: $(BUILD)/place/3_place.def
	PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/place/3_place.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1

# the integration notes' pin table, generated from the final layout
pin-table: $(DELIVERED).def flow/pin_table.py
	python3 flow/pin_table.py $(DELIVERED).def doc/pins.rst

# a small picture of the routed macro for the readme
$(DELIVERED).png: $(DELIVERED).def flow/picture.py
	python3 flow/picture.py $< $@ > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }

picture-final: $(DELIVERED).png

check-floorplan: $(BUILD)/place/3_place.def
	python3 flow/check_floorplan.py $(BUILD)/floorplan/2_floorplan.def $< flow/settings.tcl

# the check must fail on a placed design whose bank 5 was moved into the middle of the core
test-check-floorplan: $(BUILD)/floorplan/2_scan.odb
	! python3 flow/check_floorplan.py $(BUILD)/floorplan/2_floorplan.def \
		tests/cases/floorplan/bank_moved.def.gz flow/settings.tcl > $(BUILD)/bank_moved.txt
	grep -q "^FAIL: .*bank_5.* halo hold no standard cell" $(BUILD)/bank_moved.txt
	@echo "check_floorplan.py fails on tests/cases/floorplan/bank_moved.def.gz, as it must"

ci-flow: place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) test-check-floorplan

clean-flow:
	rm -rf $(BUILD)

comma := ,

# continuous integration: every check, ending with an "N passed, N failed" line
ci:
	THREADS=$(THREADS) tests/ci.sh
