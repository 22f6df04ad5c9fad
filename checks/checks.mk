# Measurements of the layout that the sign-off command leaves to the project

include tools/measure.mk

# Each block has a measure folder and a spare list of its own, and takes its power workloads
# from its own case set.
MEASURE_DIR_dmap = build/measure
MEASURE_DIR_dmap_taps4 = build/measure_taps4
MEASURE_DIR = $(MEASURE_DIR_$(BLOCK))
SPARE_LIST_dmap = doc/spare_cells.csv
SPARE_LIST_dmap_taps4 = doc/spare_cells_taps4.csv
ifeq ($(and $(MEASURE_DIR_$(BLOCK)),$(SPARE_LIST_$(BLOCK))),)
$(error checks/checks.mk has no measure folder or spare list for block '$(BLOCK)')
endif
CASE_ROOT := $(call case_root,$(DESIGN_JSON))

# The newest layout database from placement on: the final one once the flow has written it
# last, and otherwise the stage that a rerun has reached.
ifndef MEASURE_DB
MEASURE_DB := $(shell ls -t $(RUN)/final.odb $(RUN)/[5-9]_*.odb 2>/dev/null | head -1)
endif
MACRO_MODELS = sim/fakeram_256x128.v sim/fakeram7_2048x39.v
SCAN_TIMEOUT = 600
POWER_TIMEOUT = 5400

# Runs a check into its log and prints its verdict. It fails unless the check exits 0 and
# prints a PASS line, so a crash, a time-out or a missing file never passes.
verdict = mkdir -p $(MEASURE_DIR) && { ( $(3) ) > $(MEASURE_DIR)/$(2).log 2>&1; status=$$?; \
	grep -h "^$(1)\w*: " $(MEASURE_DIR)/$(2).log || echo "$(1): FAIL no verdict (exit $$status), see $(MEASURE_DIR)/$(2).log"; \
	[ $$status -eq 0 ] && grep -q "^$(1)\w*: PASS" $(MEASURE_DIR)/$(2).log && ! grep -q "^$(1)\w*: FAIL" $(MEASURE_DIR)/$(2).log; }

# The same check on a bad input must fail, for the reason that the input was made for.
refused = if $(call verdict,$(1),$(2),$(3)); then echo "$(1) passed a bad input"; exit 1; fi; \
	grep -q "^$(4)" $(MEASURE_DIR)/$(2).log && echo "$(1) fails on the bad input, as it must"

# A damaged copy of the database, from a script under tests/cases.
damaged = mkdir -p $(MEASURE_DIR) && INPUT_DB=$(MEASURE_DB) OUTPUT_DB=$(2) $(MEASURE_LAYOUT) $(1) > $(2:.odb=.log) 2>&1 || \
	{ tail -20 $(2:.odb=.log); exit 1; }

.PHONY: measure-database measure scan-shift scan-balance clock-gating slvt-share spares spare-list power power-cases power-views
.PHONY: netlist-bench netlist-bench-bad
.PHONY: scan-shift-bad scan-shift-bad-macro scan-shift-bad-reset scan-balance-bad clock-gating-bad slvt-share-bad spares-bad power-bad power-macros-bad power-parasitics-bad measure-bad
.PHONY: views-check views-timing views-lef views-check-bad views-timing-bad views-lef-bad

measure: scan-shift scan-balance clock-gating slvt-share spares clock-tree macro-taps hold-buffers drc-short-edges power
measure-bad: clock-tree-bad macro-taps-bad drc-short-edges-bad scan-shift-bad scan-shift-bad-macro scan-shift-bad-reset scan-balance-bad clock-gating-bad slvt-share-bad spares-bad power-bad power-macros-bad power-parasitics-bad

# database checks
scan-balance:
	@$(call verdict,scan_balance,scan_balance,MEASURE_DB=$(MEASURE_DB) $(MEASURE_LAYOUT) checks/scan_balance.tcl)

clock-gating:
	@$(call verdict,clock_gating,clock_gating,MEASURE_DB=$(MEASURE_DB) $(MEASURE_LAYOUT) checks/clock_gating.tcl)

slvt-share:
	@$(call verdict,slvt_share,slvt_share,MEASURE_DB=$(MEASURE_DB) $(MEASURE_LAYOUT) checks/slvt_share.tcl)

spares:
	@$(call verdict,spares,spares,MEASURE_DB=$(MEASURE_DB) $(MEASURE_LAYOUT) checks/spares.tcl)

scan-balance-bad:
	@$(call damaged,tests/cases/bad_scan_chains.tcl,$(MEASURE_DIR)/bad_scan_chains.odb)
	@$(call refused,scan_balance,scan_balance_bad,MEASURE_DB=$(MEASURE_DIR)/bad_scan_chains.odb \
		$(MEASURE_LAYOUT) checks/scan_balance.tcl,scan_balance: FAIL.*spread)

clock-gating-bad:
	@$(call damaged,tests/cases/bad_clock_gating.tcl,$(MEASURE_DIR)/bad_clock_gating.odb)
	@$(call refused,clock_gating,clock_gating_bad,MEASURE_DB=$(MEASURE_DIR)/bad_clock_gating.odb \
		$(MEASURE_LAYOUT) checks/clock_gating.tcl,clock_gating: FAIL.*of flops gated)

slvt-share-bad:
	@$(call damaged,tests/cases/bad_slvt_share.tcl,$(MEASURE_DIR)/bad_slvt_share.odb)
	@$(call refused,slvt_share,slvt_share_bad,MEASURE_DB=$(MEASURE_DIR)/bad_slvt_share.odb \
		$(MEASURE_LAYOUT) checks/slvt_share.tcl,slvt_share: FAIL.*SLVT)

spares-bad:
	@$(call damaged,tests/cases/bad_spares_cluster.tcl,$(MEASURE_DIR)/bad_spares_cluster.odb)
	@$(call refused,spares,spares_bad_cluster,MEASURE_DB=$(MEASURE_DIR)/bad_spares_cluster.odb \
		$(MEASURE_LAYOUT) checks/spares.tcl,spares: FAIL reach)
	@$(call damaged,tests/cases/bad_spares_input.tcl,$(MEASURE_DIR)/bad_spares_input.odb)
	@$(call refused,spares,spares_bad_input,MEASURE_DB=$(MEASURE_DIR)/bad_spares_input.odb \
		$(MEASURE_LAYOUT) checks/spares.tcl,spares: FAIL input .*/B is unconnected)

# clock arrivals of the routed layout with its own extraction
.PHONY: clock-tree clock-tree-bad
CLOCK_FIGURES = $(MEASURE_DIR)/clock_tree.txt
$(CLOCK_FIGURES): $(MEASURE_DIR)/database.stamp checks/clock_tree.tcl
	@test -f $(RUN)/final.spef || { echo "clock_tree: FAIL no extraction '$(RUN)/final.spef'"; exit 1; }
	@INPUT_DB=$(MEASURE_DB) SPEF_FILE=$(RUN)/final.spef OUTPUT_FIGURES=$@.part $(MEASURE_LAYOUT) checks/clock_tree.tcl \
		> $(MEASURE_DIR)/clock_tree_figures.log 2>&1 || { tail -20 $(MEASURE_DIR)/clock_tree_figures.log; exit 1; }
	@mv $@.part $@

clock-tree: $(CLOCK_FIGURES)
	@$(call verdict,clock_tree,clock_tree,python3 checks/clock_targets.py $<)

clock-tree-bad: $(CLOCK_FIGURES)
	@python3 tests/cases/bad_clock_figures.py $< $(MEASURE_DIR)/bad_clock_figures.txt
	@$(call refused,clock_tree,clock_tree_bad,python3 checks/clock_targets.py $(MEASURE_DIR)/bad_clock_figures.txt,clock_tree: FAIL 1 figures)

# each macro's gate beside its tap buffer
.PHONY: macro-taps macro-taps-bad
macro-taps:
	@$(call verdict,macro_taps,macro_taps,MEASURE_DB=$(MEASURE_DB) $(MEASURE_LAYOUT) checks/macro_taps.tcl)

macro-taps-bad:
	@$(call damaged,tests/cases/bad_macro_taps.tcl,$(MEASURE_DIR)/bad_macro_taps.odb)
	@$(call refused,macro_taps,macro_taps_bad,MEASURE_DB=$(MEASURE_DIR)/bad_macro_taps.odb \
		$(MEASURE_LAYOUT) checks/macro_taps.tcl,macro_taps: FAIL macro taps: layout: 1 gates)

# hold repair buffers by endpoint class, a report without a verdict
.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(MEASURE_DIR) && INPUT_DB=$(MEASURE_DB) $(MEASURE_LAYOUT) checks/hold_buffers.tcl > $(MEASURE_DIR)/hold_buffers.log 2>&1 || \
		{ tail -20 $(MEASURE_DIR)/hold_buffers.log; exit 1; }
	@grep -h "^hold_buffers:" $(MEASURE_DIR)/hold_buffers.log

# hand-off list of the spare cells
# The list names the database it was written from, with a hash of its content, so that it
# can be committed beside its generator after the release layout.
SPARE_LIST = $(SPARE_LIST_$(BLOCK))
spare-list:
	@test -f "$(MEASURE_DB)" || { echo "spare-list: no layout database '$(MEASURE_DB)'"; exit 1; }
	@mkdir -p $(MEASURE_DIR) && MEASURE_DB=$(MEASURE_DB) MEASURE_DB_HASH=$$(sha256sum < $(MEASURE_DB) | cut -d" " -f1) \
		OUTPUT_LIST=$(SPARE_LIST).part $(MEASURE_LAYOUT) checks/spare_list.tcl > $(MEASURE_DIR)/spare_list.log 2>&1 || \
		{ tail -20 $(MEASURE_DIR)/spare_list.log; rm -f $(SPARE_LIST).part; exit 1; }
	@mv $(SPARE_LIST).part $(SPARE_LIST)
	@echo "$$(grep -h '^spare_list:' $(MEASURE_DIR)/spare_list.log), in $(SPARE_LIST)"

# The database's path and a hash of its content, rewritten only when either changes. It
# stands in for the database in the rules below, which must never start the layout flow.
$(MEASURE_DIR)/database.stamp: measure-database
	@test -f "$(MEASURE_DB)" || { echo "no layout database: '$(MEASURE_DB)'"; exit 1; }
	@mkdir -p $(MEASURE_DIR) && echo "$(MEASURE_DB) $$(sha256sum < $(MEASURE_DB) | cut -c1-32)" > $@.part && \
		if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi

# netlists for simulation
# The kit has cell models for RVT only. Every threshold of a cell has the same function, so
# the simulated copy of a netlist names the RVT cells.
$(MEASURE_DIR)/%.v: $(MEASURE_DIR)/%.layout.v
	sed -e 's/_ASAP7_75t_S\?L /_ASAP7_75t_R /' $< > $@

$(MEASURE_DIR)/dmap.layout.v: $(MEASURE_DIR)/database.stamp checks/write_netlist.tcl
	MEASURE_DB=$(MEASURE_DB) OUTPUT_NETLIST=$@ $(MEASURE_LAYOUT) checks/write_netlist.tcl > $(MEASURE_DIR)/netlist.log 2>&1 || \
		{ tail -20 $(MEASURE_DIR)/netlist.log; exit 1; }

$(MEASURE_DIR)/bad_scan_shift.layout.v $(MEASURE_DIR)/bad_macro_shift.layout.v: \
		$(MEASURE_DIR)/bad_%.layout.v: $(MEASURE_DIR)/database.stamp checks/write_netlist.tcl tests/cases/bad_%.tcl
	@$(call damaged,tests/cases/bad_$*.tcl,$(MEASURE_DIR)/bad_$*.odb)
	MEASURE_DB=$(MEASURE_DIR)/bad_$*.odb OUTPUT_NETLIST=$@ $(MEASURE_LAYOUT) checks/write_netlist.tcl \
		> $(MEASURE_DIR)/bad_$*_netlist.log 2>&1 || { tail -20 $(MEASURE_DIR)/bad_$*_netlist.log; exit 1; }

# scan shift
# The harness shifts for the longest chain that the database can hold plus its compared bits,
# and must find the block's MACRO_COUNT macros.
scan_shift = timeout $(SCAN_TIMEOUT) $(SIMULATE_SCAN) $(1) \
	+scan_flops=$$(grep -c '^ *SDF[HL]x[0-9]*_ASAP7' $(1)) +longest=$$(( $$(grep -c '^ *SDF[HL]x[0-9]*_ASAP7' $(1)) / 8 + 64 )) \
	+macros=$(MACRO_COUNT)

SCAN_BENCH = tests/scan/dmap_scan_tb.sv tests/scan/dmap_scan_macro_monitor.sv

scan-shift: $(MEASURE_DIR)/dmap.v $(SCAN_BENCH)
	@$(call verdict,scan_shift,scan_shift,$(call scan_shift,$<))

scan-shift-bad: $(MEASURE_DIR)/bad_scan_shift.v $(SCAN_BENCH)
	@$(call refused,scan_shift,scan_shift_bad,$(call scan_shift,$<),scan_shift: FAIL chain 5)

# The bank that bad_macro_shift.tcl frees must show both clock edges and enabled cycles.
SCAN_SHIFT_BAD_MACRO = scan_shift: FAIL.* macro u_gamut\.u_bank2\.u_ram: [1-9][0-9]* clock edges, [1-9][0-9]* enabled cycles

scan-shift-bad-macro: $(MEASURE_DIR)/bad_macro_shift.v $(SCAN_BENCH)
	@$(call refused,scan_shift,scan_shift_bad_macro,$(call scan_shift,$<),$(SCAN_SHIFT_BAD_MACRO))

# Without the resets after the test the channel keeps the shifted state, which the check must
# refuse.
scan-shift-bad-reset: $(MEASURE_DIR)/dmap.v $(SCAN_BENCH)
	@$(call refused,scan_shift,scan_shift_bad_reset,$(call scan_shift,$<) +no_reset_after_test,scan_shift: FAIL.*after the test)

# bench runs on the netlists
# Every bench run of the design description, four-state from power-up unknowns, on the
# synthesized netlist as it stands in $(RUN) and on the routed one of the measured database.
NETLIST_BENCH_DIR = $(MEASURE_DIR)/bench
NETLIST_BENCH_TIMEOUT = 600
netlist_copy = test -f $(RUN)/synth.v || { echo "netlist_bench: FAIL no synthesized netlist '$(RUN)/synth.v'"; exit 1; }; \
	mkdir -p $(NETLIST_BENCH_DIR) && sed -e 's/_ASAP7_75t_S\?L /_ASAP7_75t_R /' $(RUN)/synth.v > $(NETLIST_BENCH_DIR)/synth.v
netlist_run = timeout $(NETLIST_BENCH_TIMEOUT) $(SIMULATE_BENCH_NETLIST) $(1) $(2) +period_ns=$(SIM_PERIOD_NS) > $(3) 2>&1

netlist-bench: $(MEASURE_DIR)/dmap.v
	@$(netlist_copy)
	@cp $< $(NETLIST_BENCH_DIR)/routed.v
	@sha256sum $(RUN)/synth.v $(MEASURE_DB) | sed 's/^/netlist_bench: input /'
	@failed=0; count=0; for netlist in synth routed; do \
		for plusargs in $$($(SIM_RUNS) | tr ' ' '@'); do \
			plusargs=$$(echo $$plusargs | tr '@' ' '); \
			name=$$netlist-$$(echo $$plusargs | tr -d '+' | tr ' =' ',_'); \
			start=$$(date +%s); count=$$((count + 1)); \
			if $(call netlist_run,$(NETLIST_BENCH_DIR)/$$netlist.v,$$plusargs,$(NETLIST_BENCH_DIR)/$$name.log) && \
					$(call passed,$(NETLIST_BENCH_DIR)/$$name.log,BENCH PASS); then \
				echo "pass  $$name ($$(( $$(date +%s) - start )) s)"; \
			else \
				echo "FAIL  $$name ($$(( $$(date +%s) - start )) s, see $(NETLIST_BENCH_DIR)/$$name.log)"; failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "netlist_bench: PASS $$count of $$count runs"; \
	else echo "netlist_bench: FAIL $$failed of $$count runs"; exit 1; fi

# The same runs must fail on a synthesized netlist with one XOR2 gate turned into an XNOR2.
netlist-bench-bad:
	@$(netlist_copy)
	@python3 tests/cases/bad_netlist.py $(NETLIST_BENCH_DIR)/synth.v $(NETLIST_BENCH_DIR)/bad_synth.v
	@if $(call netlist_run,$(NETLIST_BENCH_DIR)/bad_synth.v,+test=workload,$(NETLIST_BENCH_DIR)/bad_synth.log); then \
		echo "netlist_bench passed a bad input"; exit 1; \
	fi; \
	grep -q "^BENCH FAIL" $(NETLIST_BENCH_DIR)/bad_synth.log || \
		{ tail -n 5 $(NETLIST_BENCH_DIR)/bad_synth.log; echo "netlist_bench: the bad input's run ends without the bench's verdict"; exit 1; }; \
	grep -m1 -B2 "^BENCH FAIL" $(NETLIST_BENCH_DIR)/bad_synth.log | head -1; \
	echo "netlist_bench fails on the bad input, as it must"

# power
# Each workload runs twice on the netlist: once to find its window in the testbench's log,
# and once more recording activity over that window alone.
POWER_DIR = $(MEASURE_DIR)/power
POWER_CASES ?= tests/power/cases.txt
POWER_SCOPE = dmap_power_top.bench.dut
# idle window: 50,000 cycles at 0.740 ns
POWER_IDLE_NS = 37000
TYPICAL_LIB_FILES = $(call kit_libs,TT)
power_case = $(word 2,$(shell grep '^$(1) ' $(2)))
power_reports = $(foreach workload,idle 60p 120p,$(POWER_DIR)/$(call power_case,$(workload),$(1)).rpt)
power_arguments = --idle $(word 1,$(1)) --p60 $(word 2,$(1)) --p120 $(word 3,$(1))

# Every step takes minutes, so make must keep what it built on the way.
.PRECIOUS: $(POWER_DIR)/%.run.log $(POWER_DIR)/%.net.saif $(POWER_DIR)/%.pin.saif $(POWER_DIR)/%.rpt

power-cases:
	python3 tests/power/make_power_cases.py --cases $(CASE_ROOT)

$(POWER_DIR)/%.run.log: $(MEASURE_DIR)/dmap.v $(CASE_ROOT)/%/scenario.txt tests/power/dmap_power_top.sv
	mkdir -p $(POWER_DIR)
	timeout $(POWER_TIMEOUT) $(SIMULATE_POWER) $< +test=$* +period_ns=$(SIM_PERIOD_NS) > $@.part 2>&1 || \
		{ tail -20 $@.part; exit 1; }
	mv $@.part $@

$(POWER_DIR)/%.net.saif: $(POWER_DIR)/%.run.log
	window=($$(python3 checks/power_window.py --idle-ns $(POWER_IDLE_NS) $<)) && \
	timeout $(POWER_TIMEOUT) $(SIMULATE_POWER) $(MEASURE_DIR)/dmap.v +test=$* +period_ns=$(SIM_PERIOD_NS) \
		+power_to_ps=$${window[1]} $(call recorded_activity,$@.part,$(POWER_SCOPE),$${window[0]}) \
		> $(POWER_DIR)/$*.activity.log 2>&1 || { tail -20 $(POWER_DIR)/$*.activity.log; exit 1; }
	grep -q "^POWER window_end_ns" $(POWER_DIR)/$*.activity.log
	mv $@.part $@

$(POWER_DIR)/%.pin.saif: $(POWER_DIR)/%.net.saif checks/saif_pins.py
	python3 checks/saif_pins.py --scope $(subst .,/,$(POWER_SCOPE)) --netlist $(MEASURE_DIR)/dmap.v $< $@.part
	mv $@.part $@

# The parasitics in use, rewritten only when they change, as when sign-off has run since: the
# sign-off command's typical SPEF from a run that read this layout's DEF, or else none, and
# the power report then estimates from the placement and says so.
$(POWER_DIR)/parasitics.stamp: measure-database
	@mkdir -p $(POWER_DIR) && python3 checks/signoff_spef.py $(MEASURE_DB) > $@.part && \
		if cmp -s $@.part $@; then rm $@.part; else mv $@.part $@; fi

# The power report of activity $(1), over the window found in the testbench log $(2), into $(3).
power_report = window=$$(python3 checks/power_window.py --idle-ns $(POWER_IDLE_NS) $(2)) && \
	MEASURE_DB=$(MEASURE_DB) TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" SPEF_FILE="$$(cat $(POWER_DIR)/parasitics.stamp)" \
		ACTIVITY_SCOPE=$(subst .,/,$(POWER_SCOPE)) ACTIVITY_FILE=$(1) ACTIVITY_WINDOW="$$window" \
		$(MEASURE_LAYOUT) checks/power.tcl > $(3).part 2>&1 || { tail -20 $(3).part; exit 1; }; \
	mv $(3).part $(3)

$(POWER_DIR)/%.rpt: $(POWER_DIR)/%.pin.saif $(MEASURE_DIR)/database.stamp $(POWER_DIR)/parasitics.stamp checks/power.tcl
	$(call power_report,$<,$(POWER_DIR)/$*.run.log,$@)

# The summary quotes the clock gating check on the same database. Its own verdict stays with
# the clock-gating target, so a failing share is quoted here and does not stop the table.
$(POWER_DIR)/clock_gating.log: $(MEASURE_DIR)/database.stamp checks/clock_gating.tcl
	mkdir -p $(POWER_DIR)
	MEASURE_DB=$(MEASURE_DB) $(MEASURE_LAYOUT) checks/clock_gating.tcl > $@ 2>&1 || true

POWER_SUMMARY = $(POWER_DIR)/summary.txt
power: $(call power_reports,$(POWER_CASES)) $(POWER_DIR)/clock_gating.log
	@rm -f $(POWER_SUMMARY)
	@$(call verdict,power,power,python3 checks/power.py $(call power_arguments,$(call power_reports,$(POWER_CASES))) \
		--block $(BLOCK) --summary $(POWER_SUMMARY) --clock-gating $(POWER_DIR)/clock_gating.log)

# The activity, reports and summary of the last power run go out with the hand-off views. The
# summary must name the database of this run, so that no older figures are sent.
POWER_VIEWS = $(RUN)/views/power
power_view_files = $(call power_reports,$(POWER_CASES)) $(patsubst %.rpt,%.pin.saif,$(call power_reports,$(POWER_CASES))) \
	$(POWER_SUMMARY)

power-views:
	@for file in $(power_view_files); do \
		test -f $$file || { echo "power-views: no $$file, make power writes it"; exit 1; }; \
	done
	@grep -qxF "Database: $(MEASURE_DB)" $(POWER_SUMMARY) || \
		{ echo "power-views: $(POWER_SUMMARY) is not of $(MEASURE_DB)"; exit 1; }
	mkdir -p $(POWER_VIEWS)
	cp $(power_view_files) $(POWER_VIEWS)/
	ls -l $(POWER_VIEWS)

power-bad: $(call power_reports,tests/cases/bad_power_cases.txt)
	@$(call refused,power,power_bad,python3 checks/power.py --block $(BLOCK) \
		$(call power_arguments,$(call power_reports,tests/cases/bad_power_cases.txt)),power_idle: FAIL)

# The parasitics lookup must stop on a database without its DEF and on a sign-off report that
# cannot be read, rather than leave the power report to estimate.
PARASITICS_BAD_DIR = $(POWER_DIR)/bad_parasitics
power-parasitics-bad:
	@rm -rf $(PARASITICS_BAD_DIR) && mkdir -p $(PARASITICS_BAD_DIR)/runs/signoff-damaged
	@if python3 checks/signoff_spef.py --runs $(PARASITICS_BAD_DIR)/runs $(PARASITICS_BAD_DIR)/missing.odb \
		2> $(PARASITICS_BAD_DIR)/missing.log; then echo "signoff_spef passed a missing DEF"; exit 1; fi
	@grep -q "^signoff_spef: no DEF" $(PARASITICS_BAD_DIR)/missing.log
	@echo "VERSION 5.8 ;" > $(PARASITICS_BAD_DIR)/layout.def
	@echo '{"inputs": {' > $(PARASITICS_BAD_DIR)/runs/signoff-damaged/report.json
	@if python3 checks/signoff_spef.py --runs $(PARASITICS_BAD_DIR)/runs $(PARASITICS_BAD_DIR)/layout.odb \
		2> $(PARASITICS_BAD_DIR)/damaged.log; then echo "signoff_spef passed a damaged report"; exit 1; fi
	@grep -q "^signoff_spef: cannot read .*signoff-damaged/report.json" $(PARASITICS_BAD_DIR)/damaged.log
	@echo "signoff_spef fails on a missing DEF and on a damaged report, as it must"

# The 120p activity again without the clock pin of one vertical decimator line, written at
# each run.
POWER_BAD_DIR = $(POWER_DIR)/bad
POWER_BAD_MACRO_dmap = u_vdec.g_line[4].u_line.u_ram
POWER_BAD_MACRO_dmap_taps4 = u_vdec.g_line[2].u_line.u_ram
POWER_P120 = $(call power_case,120p,$(POWER_CASES))
power_macros_bad_reports = $(wordlist 1,2,$(call power_reports,$(POWER_CASES))) $(POWER_BAD_DIR)/no_macro_clock.rpt

power-macros-bad: $(call power_reports,$(POWER_CASES))
	@mkdir -p $(POWER_BAD_DIR)
	@python3 tests/cases/bad_power_saif.py --macro '$(POWER_BAD_MACRO_$(BLOCK))' \
		$(POWER_DIR)/$(POWER_P120).pin.saif $(POWER_BAD_DIR)/no_macro_clock.pin.saif
	@$(call power_report,$(POWER_BAD_DIR)/no_macro_clock.pin.saif,$(POWER_DIR)/$(POWER_P120).run.log,$(POWER_BAD_DIR)/no_macro_clock.rpt)
	@$(call refused,power,power_macros_bad,python3 checks/power.py --block $(BLOCK) \
		$(call power_arguments,$(power_macros_bad_reports)),power_macros: FAIL.*no activity on .*/clk in)

# hand-off views
# The Liberty view at each corner is timed as one instance in a wrapper, and the block from its
# database with the parasitics written beside it, each corner in sessions of its own.
HANDOFF_VIEWS = $(RUN)/views
VIEWS_CHECK_DIR = $(MEASURE_DIR)/views
VIEWS_SPEF = $(MEASURE_DB:.odb=.spef)
VIEW_CORNERS = slow fast

# The sessions of one corner: the Liberty view in folder $(2) and the database, logged to folder $(1).
view_sessions = VIEW_CORNER=$(3) VIEW_SDC=constraints/dmap_func.sdc VIEW_WORK=$(1) VIEW_LEF=$(HANDOFF_VIEWS)/dmap.lef \
	VIEW_LIBERTY=$(2)/dmap_$(3).lib MEASURE_DB=$(MEASURE_DB) SPEF_FILE=$(VIEWS_SPEF) VIEW_READING=liberty \
	$(MEASURE_LAYOUT) checks/views_timing.tcl > $(1)/$(3)_liberty.log 2>&1 && \
	VIEW_CORNER=$(3) VIEW_SDC=constraints/dmap_func.sdc VIEW_WORK=$(1) MEASURE_DB=$(MEASURE_DB) SPEF_FILE=$(VIEWS_SPEF) \
	VIEW_READING=database $(MEASURE_LAYOUT) checks/views_timing.tcl > $(1)/$(3)_database.log 2>&1
views_timing = mkdir -p $(1) && $(foreach corner,$(VIEW_CORNERS),$(call view_sessions,$(1),$(2),$(corner)) && ) \
	python3 checks/views_timing.py --logs $(1) $(VIEW_CORNERS)

views-check: views-timing views-lef
views-check-bad: views-timing-bad views-lef-bad

views-timing:
	@$(call verdict,views_timing,views_timing,$(call views_timing,$(VIEWS_CHECK_DIR),$(HANDOFF_VIEWS)))

views-lef:
	@$(call verdict,views_lef,views_lef,MEASURE_DB=$(MEASURE_DB) VIEW_LEF=$(HANDOFF_VIEWS)/dmap.lef \
		$(MEASURE_LAYOUT) checks/views_lef.tcl)

# Damaged copies of the real views, written at each run: the slow Liberty view with one hold
# arc 50 ps longer, the fast one without its late clock tree paths, and the LEF with one video
# input on the east edge.
VIEWS_BAD_DIR = $(VIEWS_CHECK_DIR)/bad
VIEWS_TIMING_BAD = views_timing: FAIL.*slow hold s_axis_tdata\[0\] rise +[45][0-9]\.

views-timing-bad:
	@mkdir -p $(VIEWS_BAD_DIR)
	@python3 tests/cases/bad_views_liberty.py $(HANDOFF_VIEWS)/dmap_slow.lib $(VIEWS_BAD_DIR)/dmap_slow.lib
	@sed -e 's/timing_type : max_clock_tree_path;/timing_type : min_clock_tree_path;/' \
		$(HANDOFF_VIEWS)/dmap_fast.lib > $(VIEWS_BAD_DIR)/dmap_fast.lib
	@$(call refused,views_timing,views_timing_bad,$(call views_timing,$(VIEWS_BAD_DIR),$(VIEWS_BAD_DIR)),$(VIEWS_TIMING_BAD))
	@grep -q "^views_timing: FAIL.*fast latency_max clk rise not given by the view" $(MEASURE_DIR)/views_timing_bad.log && \
		echo "views_timing fails on a view without its clock tree paths, as it must"

views-lef-bad:
	@mkdir -p $(VIEWS_BAD_DIR)
	@python3 tests/cases/bad_views_lef.py $(HANDOFF_VIEWS)/dmap.lef $(VIEWS_BAD_DIR)/dmap.lef
	@$(call refused,views_lef,views_lef_bad,MEASURE_DB=$(MEASURE_DB) VIEW_LEF=$(VIEWS_BAD_DIR)/dmap.lef \
		$(MEASURE_LAYOUT) checks/views_lef.tcl,views_lef: FAIL.*s_axis_tdata\[0\] on the east)

# Spacing at short edges over the whole die, which the sign-off command's deck does not measure
.PHONY: drc-short-edges drc-short-edges-bad
SHORT_EDGE_RULES = $(foreach layer,M1 M2 M3,$(foreach rule,1 2 3 4 5,$(layer).S.$(rule))) M8.S.2 M9.S.2
short_edges = klayout -b -zz -r checks/short_edges.drc -rd threads=4 -rd input=$(abspath $(1)) -rd report=$(abspath $(2)) && \
	python3 checks/drc_markers.py --name short_edges --rules "$(SHORT_EDGE_RULES)" $(2)

drc-short-edges: $(RUN)/final.gds
	@$(call verdict,short_edges,short_edges,$(call short_edges,$(RUN)/final.gds,$(MEASURE_DIR)/short_edges.lyrdb))

# A small layout drawn for the check, with one gap too small for each of five rules and the
# legal gap beside each
SHORT_EDGES_BAD_DIR = $(MEASURE_DIR)/short_edges_bad
SHORT_EDGES_BAD_FAULTS = short_edges: FAIL 5 markers: M1.S.1 1, M2.S.2 1, M2.S.5 1, M3.S.2 1, M8.S.2 1$$
drc-short-edges-bad:
	@rm -rf $(SHORT_EDGES_BAD_DIR) && mkdir -p $(SHORT_EDGES_BAD_DIR)
	@klayout -b -zz -r tests/cases/bad_short_edges.py -rd output=$(abspath $(SHORT_EDGES_BAD_DIR))/bad.gds > $(SHORT_EDGES_BAD_DIR)/layout.log 2>&1 || \
		{ cat $(SHORT_EDGES_BAD_DIR)/layout.log; exit 1; }
	@$(call refused,short_edges,short_edges_bad,$(call short_edges,$(SHORT_EDGES_BAD_DIR)/bad.gds,$(SHORT_EDGES_BAD_DIR)/bad.lyrdb),$(SHORT_EDGES_BAD_FAULTS))
