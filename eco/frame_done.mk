# Release 1.5: STATUS.FRAME_DONE, as a metal-only ECO on release 1.4's routed database.
# The locked sources stay as they are. The patches below are applied to a copy under
# build/frame_done/src, and the bench and layout of this release read that copy.

FRAME_DONE = build/frame_done
FRAME_DONE_SRC = $(FRAME_DONE)/src
FRAME_DONE_PATCHES = eco/frame_done_rtl.patch $(wildcard eco/frame_done_bench.patch eco/frame_done_cases.patch)
FRAME_DONE_COPIED = rtl tb tests model design.json
FRAME_DONE_DESIGN = eco/frame_done_design.json
FRAME_DONE_MEASURE = $(FRAME_DONE)/measure

# Writes file $(1) only when its content $(2) changes, so that a stage is redone on content.
content_stamp = $(shell mkdir -p $(dir $(1)) && sum="$$(echo '$(2)' | sha256sum | cut -c1-32) $$(cat $(3) /dev/null 2>/dev/null | sha256sum | cut -c1-32)" && \
	if [ "$$(cat $(1) 2>/dev/null)" != "$$sum" ]; then echo "$$sum" > $(1); fi)$(1)

.PHONY: frame-done-sources frame-done-bench

# patched copy of the sources
frame-done-sources: $(FRAME_DONE_SRC)/applied
$(FRAME_DONE_SRC)/applied: $(call content_stamp,$(FRAME_DONE)/sources.stamp,$(FRAME_DONE_PATCHES),\
		$(FRAME_DONE_PATCHES) $(shell git ls-files $(FRAME_DONE_COPIED) 2>/dev/null))
	rm -rf $(FRAME_DONE_SRC) && mkdir -p $(FRAME_DONE_SRC)
	cp -r $(FRAME_DONE_COPIED) $(FRAME_DONE_SRC)/
	for patch in $(FRAME_DONE_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 -d $(FRAME_DONE_SRC) < $$patch > $(FRAME_DONE_SRC)/patch.log 2>&1 || \
			{ cat $(FRAME_DONE_SRC)/patch.log; echo "frame_done: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# every bench run of the release's design description, in Verilator
FRAME_DONE_BENCH_DIR = $(FRAME_DONE)/bench
FRAME_DONE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FRAME_DONE_DESIGN)"))["files"]))')
FRAME_DONE_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FRAME_DONE_DESIGN)"))["bench"]["files"]))')
FRAME_DONE_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(FRAME_DONE_DESIGN)"))["bench"]["plusargs"]))'

frame-done-bench: $(FRAME_DONE_SRC)/applied
	mkdir -p $(FRAME_DONE_BENCH_DIR)
	$(VERILATOR_BUILD) --top-module dmap_tb $(FRAME_DONE_RTL) $(BENCH_MODELS) $(FRAME_DONE_BENCH_FILES) \
		--Mdir $(FRAME_DONE_BENCH_DIR) -o dmap_tb > $(FRAME_DONE_BENCH_DIR)/build.log 2>&1 || { tail -20 $(FRAME_DONE_BENCH_DIR)/build.log; exit 1; }
	$(FRAME_DONE_RUNS) | { failed=0; while read -r plusargs; do \
		name=$$(echo $$plusargs | tr -d '+' | tr ' =' ',_'); \
		$(FRAME_DONE_BENCH_DIR)/dmap_tb $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $(FRAME_DONE_BENCH_DIR)/$$name.log 2>&1; \
		last=$$(grep -v '^- ' $(FRAME_DONE_BENCH_DIR)/$$name.log | grep -v '^ *$$' | tail -1); \
		if [ "$$last" = "BENCH PASS" ]; then echo "pass  $$name"; else echo "FAIL  $$name: $$last"; failed=1; fi; \
	done; exit $$failed; }

# layout
# Release 1.4's routed database is built first where it is absent, from the same checkout.
.PHONY: frame-done-layout frame-done-gds
FRAME_DONE_REPORTS = $(FRAME_DONE)/reports

# The measurements below run make again with RUN set to this folder, where the rules of
# release 1.4's stages already name these files.
ifneq ($(RUN),$(FRAME_DONE))

frame-done-layout: $(FRAME_DONE)/final.def
$(FRAME_DONE)/final.def: build/dmap/final.def $(call content_stamp,$(FRAME_DONE)/layout.stamp,$(SETUP_WORDS),$(SETUP_FILES) eco/frame_done.tcl)
	mkdir -p $(FRAME_DONE)/logs
	INPUT_DB=build/dmap/final.odb OUTPUT_DB=$(FRAME_DONE)/final.odb OUTPUT_DEF=$@.part OUTPUT_NETLIST=$(FRAME_DONE)/final.v \
		OUTPUT_SPEF=$(FRAME_DONE)/final.spef REPORT_DIR=$(FRAME_DONE_REPORTS) $(LAYOUT) eco/frame_done.tcl > $(FRAME_DONE)/logs/eco.log 2>&1 || \
		{ tail -40 $(FRAME_DONE)/logs/eco.log; exit 1; }
	mv $@.part $@
	grep -h "^frame_done:\|^worst slack\|^tns" $(FRAME_DONE)/logs/eco.log

frame-done-gds: $(FRAME_DONE)/final.gds
$(FRAME_DONE)/final.gds: $(FRAME_DONE)/final.def flow/gds.py
	$(call logged,klayout -zz -rd def_file=$< -rd gds_file=$@ -rd top=$(DESIGN_TOP) -rd tech_file=$(KLAYOUT_TECH) \
		-rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cell_gds="$(CELL_GDS)" -r flow/gds.py,frame_done_gds)
	grep -h "^gds:" $(LOGS)/frame_done_gds.log
endif

# synthesis of the patched RTL, which the sign-off command's equivalence compares with the ECO's netlist
.PHONY: frame-done-synth
frame-done-synth: $(FRAME_DONE_SRC)/applied
	$(MAKE) --no-print-directory synth RUN=$(FRAME_DONE)/synth RTL_FILES="$(FRAME_DONE_RTL)"

# routing and slack of the ECO layout
.PHONY: frame-done-check-route
frame-done-check-route: $(FRAME_DONE)/final.def
	$(call logged,INPUT_DB=$(FRAME_DONE)/final.odb INPUT_SPEF=$(FRAME_DONE)/final.spef ROUTE_REPORTS=$(FRAME_DONE_REPORTS)/route_drc.rpt \
		$(LAYOUT) flow/check_route.tcl,frame_done_check_route)
	grep -h "^check:" $(LOGS)/frame_done_check_route.log

# Equivalence of the ECO's netlist with the patched RTL, in two proofs: the synthesis of the
# patched RTL against that RTL, and the ECO's netlist against that synthesis. The ECO's netlist
# holds release 1.4's synthesis, whose names the new synthesis's hints do not know, so a
# direct proof against the RTL found no relation between the registers (run 025).
.PHONY: frame-done-equiv frame-done-equiv-bad
frame_done_equiv = $(MAKE) --no-print-directory RUN=$(FRAME_DONE)/synth LAYOUT_DB=$(FRAME_DONE)/final.odb \
	RTL_FILES="$(FRAME_DONE_RTL)" EQUIV_DIR=$(FRAME_DONE)/equiv
frame-done-equiv: $(FRAME_DONE)/final.def frame-done-synth
	$(frame_done_equiv) equiv
	$(frame_done_equiv) equiv-layout-synth

# The second proof must fail on a copy of the ECO's netlist with one XOR2 turned into an XNOR2.
frame-done-equiv-bad: $(FRAME_DONE)/final.def frame-done-synth
	$(frame_done_equiv) equiv-layout-synth-bad-netlist

# The clock tree with one more sink: register spread and macro leads of the routed layout, each
# from its own extraction, within 1 ps of release 1.4's.
.PHONY: frame-done-clock-tree frame-done-clock-tree-bad
CLOCK_FIGURES = $(FRAME_DONE_MEASURE)/clock
clock_figures = mkdir -p $(CLOCK_FIGURES) && INPUT_DB=$(1)/final.odb SPEF_FILE=$(1)/final.spef OUTPUT_FIGURES=$(2) \
	$(MEASURE_LAYOUT) checks/clock_tree.tcl > $(2:.txt=.log) 2>&1 || { tail -20 $(2:.txt=.log); exit 1; }

$(CLOCK_FIGURES)/%.txt: build/%/final.def checks/clock_tree.tcl
	$(call clock_figures,build/$*,$@)

frame-done-clock-tree frame-done-clock-tree-bad: MEASURE_DIR = $(FRAME_DONE_MEASURE)
frame-done-clock-tree: $(CLOCK_FIGURES)/dmap.txt $(CLOCK_FIGURES)/frame_done.txt
	@$(call verdict,clock_tree,clock_tree,python3 checks/clock_compare.py $^)

frame-done-clock-tree-bad: $(CLOCK_FIGURES)/dmap.txt $(CLOCK_FIGURES)/frame_done.txt
	@python3 tests/cases/bad_clock_figures.py $(CLOCK_FIGURES)/frame_done.txt $(CLOCK_FIGURES)/bad_spread.txt
	@$(call refused,clock_tree,clock_tree_bad,python3 checks/clock_compare.py $(CLOCK_FIGURES)/dmap.txt $(CLOCK_FIGURES)/bad_spread.txt,clock_tree: FAIL 1 of)

# measurements of the ECO layout, with the release's bench
# RTL_FILES is passed on too: every make reads the stamps of the stages under its RUN, and the
# synthesis stamp of the patched RTL would otherwise be written with release 1.4's files.
frame_done_make = $(MAKE) --no-print-directory RUN=$(FRAME_DONE) MEASURE_DB=$(FRAME_DONE)/final.odb \
	MEASURE_DIR=$(FRAME_DONE_MEASURE) DESIGN_JSON=$(FRAME_DONE_DESIGN) RTL_FILES="$(FRAME_DONE_RTL)"
.PHONY: frame-done-measure frame-done-netlist-bench frame-done-views frame-done-views-check frame-done-power-views

frame-done-measure: $(FRAME_DONE)/final.def frame-done-sources
	@status=0; \
	$(frame_done_make) scan-shift scan-balance clock-gating slvt-share power || status=1; \
	$(MAKE) --no-print-directory frame-done-spares frame-done-clock-tree || status=1; \
	exit $$status

frame-done-netlist-bench: $(FRAME_DONE)/final.def frame-done-synth
	@$(frame_done_make) RUN=$(FRAME_DONE)/synth netlist-bench

frame-done-views: $(FRAME_DONE)/final.gds
	$(call write_views,$(FRAME_DONE))

frame-done-views-check:
	@$(frame_done_make) views-check

frame-done-power-views:
	@$(frame_done_make) power-views

# sign-off of release 1.5, then the project's own measurements of it
frame-done-signoff: frame-done-views frame-done-synth
	signoff run signoff/dmap_frame_done.toml -j 4 --out build/signoff/dmap_frame_done $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory frame-done-measure frame-done-views-check frame-done-power-views frame-done-netlist-bench \
		frame-done-equiv; measured=$$?; \
	[ $$status -eq 0 ] && [ $$measured -eq 0 ]
