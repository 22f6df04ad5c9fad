# Verification targets: test cases from the model, the bench in Verilator,
# the unit testbenches, formal proofs and the sign-off command's function checks.
# The Makefile includes this file; the targets run from the project's root.

# TAPS of a design description: its DMAP_TAPS define, or the RTL's default
design_taps = $(shell python3 -c 'import json, re; defines = json.load(open("$(1)")).get("defines", []); \
	given = [text.split("=", 1)[1] for text in defines if text.startswith("DMAP_TAPS=")]; \
	print(given[0] if given else re.search(r"define DMAP_TAPS (\d+)", open("rtl/dmap.sv").read())[1])')

# The bench reads its cases from tests/cases beside the folder that holds tb/dmap_tb.sv, as
# named in the design description.
case_root = $(shell python3 -c 'import json; files = json.load(open("$(1)"))["bench"]["files"]; \
	print(next(name[:-len("tb/dmap_tb.sv")] for name in files if name.endswith("tb/dmap_tb.sv")) + "tests/cases")')

DESIGN_TAPS := $(call design_taps,$(DESIGN_JSON))

# Without a BLOCK on the command line, cases and cases-check take both case sets. The choice
# is passed on to sub-makes, which see BLOCK in their environment.
ifeq ($(origin CASE_BLOCKS),undefined)
CASE_BLOCKS := $(if $(filter file,$(origin BLOCK)),dmap dmap_taps4,$(BLOCK))
endif
export CASE_BLOCKS

BENCH_DIR = build/$(BLOCK)/bench
BENCH_MODELS = sim/asap7_icg.v sim/fakeram_256x128.v sim/fakeram7_2048x39.v
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
BENCH_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'
BENCH_DEFINES = $(addprefix -D,$(RTL_DEFINES))
VERILATOR_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4

.PHONY: cases cases-check model-test bench bench-wrong-taps unit signoff-function signoff-lock

# One case set, generated in folder $(1): $(2) design description. A case set other than
# dmap's takes the model's smoke scenario from dmap's, since its coefficient writes fit every TAPS.
define generate_cases
	cd $(1) && python3 model/make_tables.py --output $(call case_root,$(2))/tables > /dev/null
	cd $(1) && python3 tests/cases/make_scenarios.py --taps $(call design_taps,$(2)) --output $(call case_root,$(2))
	$(if $(filter-out tests/cases,$(call case_root,$(2))),mkdir -p $(1)/$(call case_root,$(2))/model_smoke && \
		cp $(1)/tests/cases/model_smoke/scenario.txt $(1)/$(call case_root,$(2))/model_smoke/)
	cd $(1) && python3 tests/power/make_power_cases.py --cases $(call case_root,$(2)) > /dev/null
	cd $(1) && for case in $(call case_root,$(2))/*/; do \
		[ -f $$case/scenario.txt ] || continue; \
		python3 model/dmap_model.py --taps $(call design_taps,$(2)) --registers $$case/registers.txt \
			$$case/scenario.txt > $$case/expected.hex.tmp && \
		mv $$case/expected.hex.tmp $$case/expected.hex || exit 1; \
	done
	@echo "$(2): cases in $(call case_root,$(2)) at TAPS = $(call design_taps,$(2))"

endef

# tables, scenarios and expected outputs, all generated
cases:
	$(foreach block,$(CASE_BLOCKS),$(call generate_cases,.,$(DESIGN_JSON_$(block))))

# The committed cases must be what the generators give today. A case set other than dmap's
# is generated into an empty folder, so that a file that the generators no longer write
# shows in the comparison as well.
cases-check:
	rm -rf build/cases && mkdir -p build/cases && cp -r tests model tb build/cases/
	rm -rf $(foreach block,$(filter-out dmap,$(CASE_BLOCKS)),build/cases/$(call case_root,$(DESIGN_JSON_$(block))))
	$(foreach block,$(CASE_BLOCKS),$(call generate_cases,build/cases,$(DESIGN_JSON_$(block))))
	diff -r -q tests/cases build/cases/tests/cases

# the model's self-test at its own TAPS of 8 and at the block's
model-test:
	python3 model/test_model.py
	python3 model/test_model.py --taps $(DESIGN_TAPS)

# every bench run of the design description in Verilator, as the sign-off command builds it
bench:
	mkdir -p $(BENCH_DIR)
	$(VERILATOR_BUILD) $(BENCH_DEFINES) --top-module dmap_tb $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) \
		--Mdir $(BENCH_DIR) -o dmap_tb > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }
	$(BENCH_RUNS) | { failed=0; while read -r plusargs; do \
		name=$$(echo $$plusargs | tr -d '+' | tr ' =' ',_'); start=$$(date +%s.%N); \
		$(BENCH_DIR)/dmap_tb $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
		seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
		last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | grep -v '^ *$$' | tail -1); \
		if [ "$$last" = "BENCH PASS" ]; then echo "pass  $$name ($$seconds s)"; else echo "FAIL  $$name: $$last"; failed=1; fi; \
	done; exit $$failed; }
	grep -h "^FIGURE" $(BENCH_DIR)/test_workload.log

# The TAPS = 4 runs must fail on a bench built at the RTL's default TAPS: every run of the
# derivative's design description, each with BENCH FAIL and its reason.
WRONG_TAPS_JSON = designs/dmap_taps4.json
WRONG_TAPS_DIR = build/dmap_taps4/bench_wrong_taps
WRONG_TAPS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(WRONG_TAPS_JSON)"))["files"]))')
WRONG_TAPS_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(WRONG_TAPS_JSON)"))["bench"]["files"]))')
WRONG_TAPS_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(WRONG_TAPS_JSON)"))["bench"]["plusargs"]))'

bench-wrong-taps:
	mkdir -p $(WRONG_TAPS_DIR)
	$(VERILATOR_BUILD) --top-module dmap_tb $(WRONG_TAPS_RTL) $(BENCH_MODELS) $(WRONG_TAPS_BENCH) \
		--Mdir $(WRONG_TAPS_DIR) -o dmap_tb > $(WRONG_TAPS_DIR)/build.log 2>&1 || { tail -20 $(WRONG_TAPS_DIR)/build.log; exit 1; }
	$(WRONG_TAPS_RUNS) | { failed=0; while read -r plusargs; do \
		name=$$(echo $$plusargs | tr -d '+' | tr ' =' ',_'); log=$(WRONG_TAPS_DIR)/$$name.log; \
		if $(WRONG_TAPS_DIR)/dmap_tb $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; then \
			echo "FAIL  $$name: the run passes at the default TAPS"; failed=1; \
		elif grep -q "^BENCH FAIL" $$log; then \
			echo "pass  $$name fails: $$(grep -m1 -B2 '^BENCH FAIL' $$log | head -1)"; \
		else \
			echo "FAIL  $$name: the run ends without BENCH FAIL (see $$log)"; failed=1; \
		fi; \
	done; exit $$failed; }

# Unit testbenches, each against the specification's formulas. Those of the units that take
# TAPS run at their own default of 8 and again at the block's TAPS.
UNITS = gamut hdec vdec matrix detail egress ingress regs checksum
TAPS_UNITS = hdec vdec ingress regs
UNIT_DIR = build/unit

# build and run one unit testbench and judge its log: $(1) unit, $(2) name of the run, $(3) build options
define unit_check
	$(VERILATOR_BUILD) $(3) --top-module dmap_$(1)_tb $(RTL_FILES) $(BENCH_MODELS) tests/unit/dmap_$(1)_tb.sv \
		--Mdir $(UNIT_DIR)/$(2) -o tb > $(UNIT_DIR)/$(2).build.log 2>&1 && \
	$(UNIT_DIR)/$(2)/tb > $(UNIT_DIR)/$(2).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -qE "PASS|, 0 failed" $(UNIT_DIR)/$(2).log && \
			! grep -qE "(^|[^A-Za-z_])FAIL" $(UNIT_DIR)/$(2).log; then echo "pass  $(2)"; \
	else echo "FAIL  $(2) ($(UNIT_DIR)/$(2).log)"; failed=1; fi
endef

unit:
	mkdir -p $(UNIT_DIR)
	failed=0; for unit in $(UNITS); do \
		$(call unit_check,$${unit},$${unit}); \
	done; \
	for unit in $(TAPS_UNITS); do \
		$(call unit_check,$${unit},$${unit}_taps$(DESIGN_TAPS),-GTAPS=$(DESIGN_TAPS)); \
	done; exit $$failed

# Proof that detail recovery without the second line register gives release 1.2's
# outputs. The release's unit comes out of git under its own module name, and the
# bad target runs the same proof on a broken unit, which must fail.
FORMAL_DIR = build/formal
DETAIL_RELEASE = efaa7a2
FORMAL_DETAIL_FILES = rtl/dmap_pkg.sv rtl/dmap_clock_gate.sv sim/asap7_icg.v \
	formal/detail_second_line.sv formal/detail_second_line.sby

define stage_formal_detail
	mkdir -p $(1)
	git show $(DETAIL_RELEASE):rtl/dmap_detail.sv | \
		sed 's/^module dmap_detail$$/module dmap_detail_release/' > $(1)/dmap_detail_release.sv
	grep -q '^module dmap_detail_release$$' $(1)/dmap_detail_release.sv
	cp $(FORMAL_DETAIL_FILES) rtl/dmap_detail.sv $(1)/
endef

.PHONY: formal-detail formal-detail-bad

# passes only on a proof, not on a time-out or an undecided run
formal-detail:
	$(call stage_formal_detail,$(FORMAL_DIR))
	cd $(FORMAL_DIR) && { sby -f detail_second_line.sby > detail_second_line.log 2>&1; status=$$?; \
		grep -h "summary:\|DONE" detail_second_line.log; \
		[ $$status -eq 0 ] && grep -q "^PASS" detail_second_line/status; }

# passes only when the proof fails with a counterexample
formal-detail-bad:
	$(call stage_formal_detail,$(FORMAL_DIR)/bad)
	patch -s $(FORMAL_DIR)/bad/dmap_detail.sv tests/cases/bad_detail_second_line.patch
	cd $(FORMAL_DIR)/bad && { sby -f detail_second_line.sby > detail_second_line.log 2>&1; status=$$?; \
		grep -h "summary:\|DONE" detail_second_line.log; \
		[ $$status -eq 2 ] && grep -q "^FAIL" detail_second_line/status && \
		[ -s detail_second_line/engine_0/trace.vcd ]; }

# the sign-off command's function group, for the block's configuration
SIGNOFF_FUNCTION_DIR = build/$(BLOCK)/signoff-function
signoff-function:
	@mkdir -p build/$(BLOCK)
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_FUNCTION_DIR) \
		> $(SIGNOFF_FUNCTION_DIR).log 2>&1; status=$$?; cat $(SIGNOFF_FUNCTION_DIR).log; exit $$status

signoff-lock:
	signoff run signoff/dmap.toml --only lock --out build/signoff-lock

# Each fault of tests/cases/bad_frame_done_*.patch must fail with its own message, in the
# top-level testbench's frame_done run where the ports show it, and in a unit testbench in
# every case. A fault that neither list names fails both targets.
.PHONY: bench-faults unit-faults
FAULT_DIR = build/faults
FAULTS = $(patsubst tests/cases/bad_frame_done_%.patch,%,$(wildcard tests/cases/bad_frame_done_*.patch))
BENCH_FAULTS = core_reset write_zero cut_frame
UNIT_FAULTS = clear_wins core_reset write_zero cut_frame
UNCAUGHT_FAULTS = $(filter-out $(BENCH_FAULTS) $(UNIT_FAULTS),$(FAULTS))

# messages of the top-level testbench
bench_fault_core_reset = STATUS read: FRAME_DONE 1, expected 0 .* since the last core reset
bench_fault_write_zero = STATUS read: FRAME_DONE 0[ ,].*last STATUS write 00000000
bench_fault_cut_frame = STATUS read: FRAME_DONE 1, expected 0 .* since the last write of 1 to bit 16

# unit testbench and message of each fault
unit_clear_wins = regs
unit_fault_clear_wins = FRAME_DONE 0, expected 1 after a write of 1 in the cycle of out_update
unit_core_reset = regs
unit_fault_core_reset = FRAME_DONE 1, expected 0 after a core reset
unit_write_zero = regs
unit_fault_write_zero = FRAME_DONE 0, expected 1 after a write of 0
unit_cut_frame = checksum
unit_fault_cut_frame = out_update 1 in the cycle before, but OUT_FRAMES went from

define uncaught_faults
	@if [ -n "$(strip $(UNCAUGHT_FAULTS))" ]; then echo "FAIL  no testbench is given to catch $(UNCAUGHT_FAULTS)"; exit 1; fi
endef

# damaged copy of the RTL: $(1) fault, $(2) folder
define damage
	@rm -rf $(2) && mkdir -p $(2) && cp -r rtl $(2)/
	@patch -p1 --batch --forward --fuzz=0 -d $(2) < tests/cases/bad_frame_done_$(1).patch > $(2)/patch.log 2>&1 || \
		{ cat $(2)/patch.log; echo "FAIL  $(1): the damaged copy could not be made"; exit 1; }
endef

# the damaged run must fail, and its log must hold the message: $(1) fault, $(2) log, $(3) message
define fault_verdict
	@if grep -q "$(3)" $(2); then \
		grep -m1 "$(3)" $(2); \
		echo "pass  $(1): the damaged copy fails"; \
	else \
		tail -n 5 $(2); \
		echo "FAIL  $(1): the damaged copy fails, but not with its message (see $(2))"; exit 1; \
	fi
endef

define bench_fault
	$(call damage,$(1),$(FAULT_DIR)/$(1))
	@$(VERILATOR_BUILD) $(BENCH_DEFINES) --top-module dmap_tb $(addprefix $(FAULT_DIR)/$(1)/,$(RTL_FILES)) $(BENCH_MODELS) $(BENCH_FILES) \
		--Mdir $(FAULT_DIR)/$(1)/bench -o dmap_tb > $(FAULT_DIR)/$(1)/build.log 2>&1 || \
		{ tail -20 $(FAULT_DIR)/$(1)/build.log; echo "FAIL  $(1): the damaged copy does not build"; exit 1; }
	@if $(FAULT_DIR)/$(1)/bench/dmap_tb +test=frame_done +period_ns=$(BENCH_PERIOD_NS) > $(FAULT_DIR)/$(1)/run.log 2>&1; then \
		echo "FAIL  $(1): the damaged copy passes"; exit 1; \
	fi; \
	grep -q "^BENCH FAIL" $(FAULT_DIR)/$(1)/run.log || { echo "FAIL  $(1): the damaged run ends without BENCH FAIL"; exit 1; }
	$(call fault_verdict,$(1),$(FAULT_DIR)/$(1)/run.log,$(bench_fault_$(1)))

endef

bench-faults:
	$(uncaught_faults)
	$(foreach fault,$(BENCH_FAULTS),$(call bench_fault,$(fault)))

# build and run one unit testbench: $(1) unit, $(2) RTL files, $(3) folder
unit_run = mkdir -p $(3) && \
	$(VERILATOR_BUILD) --top-module dmap_$(1)_tb $(2) $(BENCH_MODELS) tests/unit/dmap_$(1)_tb.sv \
		--Mdir $(3)/$(1) -o tb > $(3)/$(1).build.log 2>&1 && \
	$(3)/$(1)/tb > $(3)/$(1).log 2>&1

define unit_fault
	$(call damage,$(1),$(FAULT_DIR)/unit_$(1))
	@if $(call unit_run,$(unit_$(1)),$(addprefix $(FAULT_DIR)/unit_$(1)/,$(RTL_FILES)),$(FAULT_DIR)/unit_$(1)); then \
		echo "FAIL  $(1): the damaged copy passes the $(unit_$(1)) unit testbench"; exit 1; \
	fi; \
	[ -x $(FAULT_DIR)/unit_$(1)/$(unit_$(1))/tb ] || \
		{ tail -20 $(FAULT_DIR)/unit_$(1)/$(unit_$(1)).build.log; echo "FAIL  $(1): the damaged copy does not build"; exit 1; }
	$(call fault_verdict,$(1),$(FAULT_DIR)/unit_$(1)/$(unit_$(1)).log,$(unit_fault_$(1)))

endef

unit-faults:
	$(uncaught_faults)
	$(foreach fault,$(UNIT_FAULTS),$(call unit_fault,$(fault)))

# The test command: every target below runs even when an earlier one fails, and the
# closing line counts them. The case sets, the wrong-TAPS runs and the fault patches of the
# unit benches (which take no TAPS) are checked once, both layouts are built side by side at
# their pinned thread counts, the sign-off command's function checks of both blocks run side
# by side, and then every block's other targets run, which find their layout built.
CI_SHARED_TARGETS = cases-check bench-wrong-taps unit-faults power-parasitics-bad drc-short-edges-bad ci-layouts ci-function
CI_TARGETS = model-test bench bench-faults unit sim-bench sim-xcheck sim-xcheck-faults sim-stale-read sim-valid-unknown \
	synth place early check check-bad-floorplan gds check-route check-bad-route drc-short-edges macro-taps macro-taps-bad \
	spares spares-bad scan-shift scan-shift-bad scan-shift-bad-reset scan-shift-bad-macro netlist-bench netlist-bench-bad \
	equiv equiv-bad-netlist equiv-layout equiv-layout-bad-netlist
CI_BLOCKS = dmap dmap_taps4

# the sign-off command's function checks of both blocks at once, each with its log
.PHONY: ci-function
ci-function:
	@mkdir -p build
	@for block in $(CI_BLOCKS); do \
		$(MAKE) --no-print-directory BLOCK=$$block signoff-function > build/ci-function-$$block.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for block in $(CI_BLOCKS); do echo "-- $$block"; grep -h "^PASS\|^FAIL\|^ERROR\|SIGNOFF" build/ci-function-$$block.log; done; \
	exit $$failed

# both blocks to GDS at once, each with its log
.PHONY: ci-layouts
ci-layouts:
	@mkdir -p build
	@for block in $(CI_BLOCKS); do \
		$(MAKE) --no-print-directory BLOCK=$$block gds > build/ci-layout-$$block.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for block in $(CI_BLOCKS); do echo "-- $$block"; tail -4 build/ci-layout-$$block.log; done; \
	exit $$failed

.PHONY: ci
ci:
	@passed=0; failed=0; failures=""; \
	run() { \
		echo "== make $$*"; start=$$(date +%s); \
		if $(MAKE) --no-print-directory "$$@"; then passed=$$((passed + 1)); result=pass; \
		else failed=$$((failed + 1)); failures="$$failures $$*"; result=FAIL; fi; \
		echo "== $$result make $$* ($$(( $$(date +%s) - start )) s)"; \
	}; \
	for target in $(CI_SHARED_TARGETS); do run $$target; done; \
	for block in $(CI_BLOCKS); do \
		for target in $(CI_TARGETS); do run BLOCK=$$block $$target; done; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
