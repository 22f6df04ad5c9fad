# Synthesis and the layout flow of one block, stage by stage under build/BLOCK: make BLOCK=dmap
# (the default) or make BLOCK=dmap_taps4, the TAPS = 4 derivative.

BLOCK ?= dmap
DESIGN_JSON_dmap = design.json
DESIGN_JSON_dmap_taps4 = designs/dmap_taps4.json
DESIGN_JSON ?= $(DESIGN_JSON_$(BLOCK))
ifeq ($(DESIGN_JSON),)
$(error unknown block '$(BLOCK)': dmap or dmap_taps4)
endif
export BLOCK
export BLOCK_DIR = blocks/$(BLOCK)

include flow/config.mk
include $(BLOCK_DIR)/settings.mk
include tools/tools.mk
include verify.mk
include tools/sim.mk
.DEFAULT_GOAL := all

SHELL = /bin/bash
RUN ?= build/$(BLOCK)
LOGS = $(RUN)/logs
REPORTS = $(RUN)/reports
# The sources and defines are exported to the flow's scripts. They are always taken from the
# block's design description, never from the environment, since a make that builds one block
# calls make for the other (make ci) with its own exported.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines", [])))')
export RTL_FILES RTL_DEFINES

# A stage is redone when the content of its inputs changes, not their dates: each stage
# depends on a stamp that holds a hash of its files and settings, and the stamp is written
# only when that hash moves.
define stamp
$(shell mkdir -p $(RUN) && sum="$$(cat $(2) /dev/null 2>/dev/null | sha256sum | cut -c1-32) $$(echo '$(3)' | sha256sum | cut -c1-32)" && \
	if [ "$$(cat $(RUN)/$(1).stamp 2>/dev/null)" != "$$sum" ]; then echo "$$sum" > $(RUN)/$(1).stamp; fi)$(RUN)/$(1).stamp
endef

# Runs a step with its log, and shows the end of the log when it fails.
logged = mkdir -p $(LOGS) && ( $(1) ) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }

SETUP_FILES = flow/setup.tcl $(FLOW_SDC) constraints/dmap_func.sdc $(wildcard $(LAYOUT_HOOKS)/*.tcl)
SETUP_WORDS = $(LAYOUT) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(MACRO_LIB_FILES) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(REPAIR_DELAY_CELLS)

.PHONY: all synth floorplan scan pdn place cts grt route final gds eco early check check-bad-floorplan check-route check-bad-route picture picture-spares picture-macro-clocks ci-flow views signoff growth clean
.DELETE_ON_ERROR:

all: place

# synthesis
synth: $(RUN)/synth.v
$(RUN)/synth.v: $(call stamp,synth,$(RTL_FILES) tools/synth.tcl $(SYNTH_SDC),$(SYNTHESIZE) $(SLOW_LIB_FILES) $(MACRO_LIB_FILES)$(if $(RTL_DEFINES), $(RTL_DEFINES)))
	mkdir -p $(REPORTS)/synth
	$(call logged,SYNTH_NETLIST=$@ SYNTH_REPORT_DIR=$(REPORTS)/synth $(SYNTHESIZE),synth)
	$(call synthesis_summary,$(LOGS)/synth.log)

# floorplan: outline, macros, pins and taps
floorplan: $(RUN)/2_floorplan.odb
$(RUN)/2_floorplan.odb: $(RUN)/synth.v $(call stamp,floorplan,$(SETUP_FILES) flow/floorplan.tcl $(wildcard $(BLOCK_DIR)/*.tcl) flow/spares.tcl, \
		$(SETUP_WORDS) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) $(TAP_DISTANCE) $(SPARE_PITCH) $(SPARE_REACH) \
		$(BANK_CHANNEL) $(LINE_CHANNEL) $(EGRESS_REGION_WIDTH) $(MACRO_ARRANGEMENT) $(EAST_BAND))
	$(call logged,SYNTH_NETLIST=$< OUTPUT_DB=$@ $(LAYOUT) flow/floorplan.tcl,2_floorplan)
	grep -h "^floorplan:" $(LOGS)/2_floorplan.log

# scan flops in place of plain ones
scan: $(RUN)/3_scan.odb
$(RUN)/3_scan.odb: $(RUN)/2_floorplan.odb $(call stamp,scan,$(SETUP_FILES) flow/scan.tcl,$(SETUP_WORDS) $(SCAN_SKIP))
	$(call logged,INPUT_DB=$< OUTPUT_DB=$@ SCAN_STEP=swap $(LAYOUT) flow/scan.tcl,3_scan)
	grep -h "^scan:" $(LOGS)/3_scan.log

# power grid
pdn: $(RUN)/4_pdn.odb
$(RUN)/4_pdn.odb: $(RUN)/3_scan.odb $(call stamp,pdn,$(SETUP_FILES) flow/pdn.tcl,$(SETUP_WORDS) $(POWER_STRAP_PITCH) $(MESH_PITCH))
	$(call logged,INPUT_DB=$< OUTPUT_DB=$@ $(LAYOUT) flow/pdn.tcl,4_pdn)

# placement, chain stitching and repair
place: $(RUN)/5_place.odb
$(RUN)/5_place.odb: $(RUN)/4_pdn.odb $(call stamp,place,$(SETUP_FILES) flow/place.tcl flow/scan.tcl,$(SETUP_WORDS) $(PLACE_DENSITY) $(SCAN_CHAINS) $(SCAN_ENABLE_BUFFERS) $(SCAN_ENABLE_LEAF_SPAN))
	$(call logged,INPUT_DB=$< OUTPUT_DB=$@ OUTPUT_DEF=$(RUN)/5_place.def REPORT_DIR=$(REPORTS)/place $(LAYOUT) flow/place.tcl,5_place)
	grep -h "^worst slack\|^tns\|^Design area" $(LOGS)/5_place.log

# clock tree and timing repair at both corners
cts: $(RUN)/6_cts.odb
$(RUN)/6_cts.odb: $(RUN)/5_place.odb $(call stamp,cts,$(SETUP_FILES) flow/cts.tcl flow/scan.tcl flow/macro_taps.tcl,$(SETUP_WORDS) $(HOLD_MARGIN) $(MACRO_CLOCK_LEAD) $(MACRO_CLOCK_LEAD_FAST) $(CLOCK_SKEW_LIMIT) \
		$(MACRO_GATE_DELAY) $(MACRO_TAP_WIRE_DELAY) $(MACRO_TAP_RADIUS) $(MACRO_TAP_TRIES) $(MACRO_TAP_ROUNDS) $(MACRO_TAP_CELL) \
		$(MACRO_TAP_SPLIT) $(MACRO_TAP_REACH) $(MACRO_PIN_CELL) $(SCAN_BRANCH_CELL) $(MACRO_TAP_PAIR_LIMIT) \
		$(REGISTER_TREE_DELAY) $(SCAN_ENABLE_LEAF_SPAN))
	$(call logged,INPUT_DB=$< OUTPUT_DB=$@ OUTPUT_DEF=$(RUN)/6_cts.def REPORT_DIR=$(REPORTS)/cts $(LAYOUT) flow/cts.tcl,6_cts)
	grep -h "^worst slack\|^tns\|^Design area" $(LOGS)/6_cts.log
	cat $(REPORTS)/cts/clock_tree.txt $(REPORTS)/cts/clock_lead.txt

# global routing and its repair
grt: $(RUN)/7_grt.odb
$(RUN)/7_grt.odb: $(RUN)/6_cts.odb $(call stamp,grt,$(SETUP_FILES) flow/global_route.tcl flow/macro_taps.tcl,$(SETUP_WORDS) $(HOLD_MARGIN) $(SETUP_MARGIN) $(ROUTING_ADJUSTMENT) \
		$(MACRO_TAP_PAIR_LIMIT))
	$(call logged,INPUT_DB=$< OUTPUT_DB=$@ REPORT_DIR=$(REPORTS)/grt $(LAYOUT) flow/global_route.tcl,7_grt)
	grep -h "^worst slack\|^tns\|^Design area\|overflow" $(LOGS)/7_grt.log | tail -8

# detailed routing
route: $(RUN)/8_route.odb
$(RUN)/8_route.odb: $(RUN)/7_grt.odb $(call stamp,route,$(SETUP_FILES) flow/detail_route.tcl,$(SETUP_WORDS) $(ROUTING_ADJUSTMENT))
	$(call logged,INPUT_DB=$< OUTPUT_DB=$@ REPORT_DIR=$(REPORTS)/route $(LAYOUT) flow/detail_route.tcl,8_route)
	grep -h "DRT-9[0-9]*\|violations" $(LOGS)/8_route.log | tail -4

# timing ECO on the routed database
eco: $(RUN)/9_eco.odb
$(RUN)/9_eco.odb: $(RUN)/8_route.odb $(call stamp,eco,$(SETUP_FILES) flow/eco.tcl flow/clock_balance.tcl flow/macro_taps.tcl,$(SETUP_WORDS) $(HOLD_MARGIN) $(ECO_SETUP_MARGIN) \
		$(CLOCK_BALANCE_LIMIT) $(CLOCK_BALANCE_SLEW) $(MACRO_LEAD_FLOOR) $(HOLD_RECOVERY) $(MACRO_TAP_PAIR_LIMIT))
	$(call logged,INPUT_DB=$< OUTPUT_DB=$@ OUTPUT_DEF=$(RUN)/9_eco.def REPORT_DIR=$(REPORTS)/eco $(LAYOUT) flow/eco.tcl,9_eco)
	grep -h "^eco:" $(LOGS)/9_eco.log

# fill and the final database, DEF and timing
final: $(RUN)/final.def
$(RUN)/final.def: $(RUN)/9_eco.odb $(call stamp,final,$(SETUP_FILES) flow/finish.tcl,$(SETUP_WORDS) $(FILL_CELLS))
	$(call logged,INPUT_DB=$< OUTPUT_DB=$(RUN)/final.odb OUTPUT_DEF=$@ OUTPUT_SPEF=$(RUN)/final.spef REPORT_DIR=$(REPORTS)/final $(LAYOUT) flow/finish.tcl,10_final)
	grep -h "^worst slack\|^tns\|^Design area" $(LOGS)/10_final.log

# GDS: the final DEF with the kit's cell layouts
gds: $(RUN)/final.gds
$(RUN)/final.gds: $(RUN)/final.def flow/gds.py
	$(call logged,klayout -zz -rd def_file=$< -rd gds_file=$@ -rd top=$(DESIGN_TOP) -rd tech_file=$(KLAYOUT_TECH) \
		-rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" -r flow/gds.py,11_gds)
	grep -h "^gds:" $(LOGS)/11_gds.log

# hand-off views: the routed database, GDS, LEF, Liberty at each corner, netlist, SPEF and the SDC of each mode
# The views of the final layout in folder $(1), logged in folder $(1)/logs.
define write_views
	mkdir -p $(1)/views $(1)/logs
	for kind in lef netlist spef; do \
		INPUT_DB=$(1)/final.odb VIEWS_DIR=$(1)/views VIEW_KIND=$$kind $(LAYOUT) flow/views.tcl > $(1)/logs/views_$$kind.log 2>&1 || \
			{ tail -40 $(1)/logs/views_$$kind.log; exit 1; }; \
	done
	for corner in slow fast; do \
		INPUT_DB=$(1)/final.odb VIEWS_DIR=$(1)/views VIEW_KIND=liberty VIEW_CORNER=$$corner VIEW_SDC=constraints/dmap_func.sdc \
			$(LAYOUT) flow/views.tcl > $(1)/logs/views_liberty_$$corner.log 2>&1 || \
			{ tail -40 $(1)/logs/views_liberty_$$corner.log; exit 1; }; \
	done
	cp $(1)/final.gds $(1)/views/dmap.gds
	cp $(1)/final.odb $(1)/views/dmap.odb
	cp $(1)/final.def $(1)/views/dmap.def
	cp constraints/dmap_func.sdc constraints/dmap_shift.sdc $(1)/views/
	ls -l $(1)/views
endef

views: $(RUN)/final.gds
	$(call write_views,$(RUN))

# Every level from a clean checkout to GDS, the whole sign-off command, the project's own
# measurements and the four-state bench runs on the netlists, with the views held against the
# block and the power reports added to them. A sign-off that is not a pass leaves make failing,
# after the measurements. SIGNOFF_FLAGS passes --record or --release on to the command.
SIGNOFF_FLAGS ?=
signoff: views
	signoff run signoff/$(BLOCK).toml -j 4 --out build/signoff/$(BLOCK) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory measure views-check power-views netlist-bench; measured=$$?; \
	[ $$status -eq 0 ] && [ $$measured -eq 0 ]

# cells that layout added to the synthesized netlist, by cause
growth: $(RUN)/final.def
	python3 flow/growth.py $(RUN)/final.def $(RUN)/synth.v

# sign-off's early checks on the placed layout
early: $(RUN)/5_place.odb
	signoff run signoff/$(BLOCK).toml --early $(RUN)/5_place.def

# floorplan targets held against the placed layout
check: $(RUN)/5_place.odb
	$(call logged,INPUT_DB=$< SYNTH_NETLIST=$(RUN)/synth.v $(LAYOUT) flow/check_floorplan.tcl,check_floorplan)
	grep -h "^check:" $(LOGS)/check_floorplan.log

# The check must fail on a damaged copy of the placement, for the damage it was given.
check-bad-floorplan: $(RUN)/5_place.odb
	$(call logged,INPUT_DB=$< OUTPUT_DB=$(RUN)/bad_floorplan.odb $(LAYOUT) tests/cases/bad_floorplan.tcl,bad_floorplan)
	if INPUT_DB=$(RUN)/bad_floorplan.odb SYNTH_NETLIST=$(RUN)/synth.v $(LAYOUT) flow/check_floorplan.tcl \
		> $(LOGS)/check_bad_floorplan.log 2>&1; then echo "the check passed a damaged floorplan"; exit 1; fi
	grep -h "^check: FAIL" $(LOGS)/check_bad_floorplan.log
	grep -q "^check: FAIL facing_pairs" $(LOGS)/check_bad_floorplan.log
	grep -q "^check: FAIL pin_sides" $(LOGS)/check_bad_floorplan.log
	grep -q "^check: FAIL output_registers" $(LOGS)/check_bad_floorplan.log
	grep -q "^check: FAIL macro_clock_gates" $(LOGS)/check_bad_floorplan.log

# routing and slack held against the final layout
ROUTE_REPORTS = $(REPORTS)/route/route_drc.rpt $(REPORTS)/eco/route_drc.rpt
PENDING_LIST = tb/pending
route_check = INPUT_SPEF=$(RUN)/final.spef $(LAYOUT) flow/check_route.tcl
check-route: $(RUN)/final.def
	$(call logged,INPUT_DB=$(RUN)/final.odb ROUTE_REPORTS="$(ROUTE_REPORTS)" PENDING_LIST=$(PENDING_LIST) $(route_check),check_route)
	grep -h "^check:" $(LOGS)/check_route.log

# The check must fail on a copy of the final layout that lost the wires of one net, on the
# final layout with the ECO stage's routing report removed, and with no pending list.
BAD_ROUTE_DIR = $(RUN)/bad_route
check-bad-route: $(RUN)/final.def
	rm -rf $(BAD_ROUTE_DIR) && mkdir -p $(BAD_ROUTE_DIR)/route $(BAD_ROUTE_DIR)/eco
	$(call logged,INPUT_DB=$(RUN)/final.odb OUTPUT_DB=$(BAD_ROUTE_DIR)/unrouted.odb $(LAYOUT) tests/cases/bad_route.tcl,bad_route)
	if INPUT_DB=$(BAD_ROUTE_DIR)/unrouted.odb ROUTE_REPORTS="$(ROUTE_REPORTS)" PENDING_LIST=$(PENDING_LIST) $(route_check) \
		> $(LOGS)/check_bad_route.log 2>&1; then echo "the check passed a damaged route"; exit 1; fi
	grep -h "^check: FAIL" $(LOGS)/check_bad_route.log
	grep -q "^check: FAIL unrouted" $(LOGS)/check_bad_route.log
	cp $(REPORTS)/route/route_drc.rpt $(BAD_ROUTE_DIR)/route/
	if INPUT_DB=$(RUN)/final.odb ROUTE_REPORTS="$(BAD_ROUTE_DIR)/route/route_drc.rpt $(BAD_ROUTE_DIR)/eco/route_drc.rpt" \
		PENDING_LIST=$(PENDING_LIST) $(route_check) > $(LOGS)/check_bad_route_report.log 2>&1; then \
		echo "the check passed a route with a missing report"; exit 1; fi
	grep -h "^check: FAIL" $(LOGS)/check_bad_route_report.log
	grep -q "^check: FAIL router_violations: no report $(BAD_ROUTE_DIR)/eco/route_drc.rpt" $(LOGS)/check_bad_route_report.log
	if INPUT_DB=$(RUN)/final.odb ROUTE_REPORTS="$(ROUTE_REPORTS)" PENDING_LIST=$(BAD_ROUTE_DIR)/pending $(route_check) \
		> $(LOGS)/check_bad_route_pending.log 2>&1; then echo "the check passed without a pending list"; exit 1; fi
	grep -h "^check: FAIL" $(LOGS)/check_bad_route_pending.log
	grep -q "^check: FAIL pending_list" $(LOGS)/check_bad_route_pending.log

ci-flow: early check check-bad-floorplan check-route check-bad-route

# pictures of the placed and the routed layout, before fill
picture: $(RUN)/5_place.png $(RUN)/9_eco.png
$(RUN)/5_place.png: $(RUN)/5_place.odb flow/picture.tcl
	$(call logged,INPUT_DEF=$(RUN)/5_place.def OUTPUT_PICTURE=$@ PICTURE_RESOLUTION=0.25 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl,picture)
$(RUN)/9_eco.png: $(RUN)/9_eco.odb flow/picture.tcl
	$(call logged,INPUT_DEF=$(RUN)/9_eco.def OUTPUT_PICTURE=$@ PICTURE_RESOLUTION=0.25 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl,picture_final)

# the routed layout with the spare cells highlighted
picture-spares: $(RUN)/9_eco_spares.png
$(RUN)/9_eco_spares.png: $(RUN)/9_eco.odb flow/picture.tcl
	$(call logged,INPUT_DEF=$(RUN)/9_eco.def OUTPUT_PICTURE=$@ PICTURE_RESOLUTION=0.25 PICTURE_HIGHLIGHT='spare_*' \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/picture.tcl,picture_spares)

# The routed layout with each macro's clock gate, tap buffer and pin buffer highlighted, and a
# copy 1,000 pixels wide with 64 colours in which the highlights are widened to stay visible.
picture-macro-clocks: $(RUN)/9_eco_macro_clocks.png
$(RUN)/9_eco_macro_clocks.png: $(RUN)/9_eco.odb flow/picture.tcl
	$(call logged,INPUT_DEF=$(RUN)/9_eco.def OUTPUT_PICTURE=$@ PICTURE_RESOLUTION=0.25 \
		PICTURE_HIGHLIGHT='*.u_gate.u_icg macro_tap_* macro_pin_*' \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/picture.tcl,picture_macro_clocks)
	convert $@ \( +clone -fuzz 25% -fill black +opaque "#00FF00" -morphology Dilate Square:6 \) \
		-compose Lighten -composite -resize 1000x -colors 64 $(@:.png=.small.png)

clean:
	rm -rf $(RUN)

include tools/equiv.mk

include checks/checks.mk
