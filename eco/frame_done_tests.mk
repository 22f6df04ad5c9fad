# Release 1.5 checks on the patched copy of eco/frame_done.mk: its cases against its own
# generators, its unit testbenches, and the testbenches against copies of its RTL with one
# fault each.

.PHONY: frame-done-cases-check frame-done-bench-bad

# The copy's cases must be what its generators give, with no warning from the model.
FRAME_DONE_CASES = $(FRAME_DONE)/cases

frame-done-cases-check: $(FRAME_DONE_SRC)/applied
	rm -rf $(FRAME_DONE_CASES) && mkdir -p $(FRAME_DONE_CASES)
	cp -r $(FRAME_DONE_SRC)/tests $(FRAME_DONE_SRC)/model $(FRAME_DONE_CASES)/
	cd $(FRAME_DONE_CASES) && python3 model/make_tables.py > /dev/null
	cd $(FRAME_DONE_CASES) && python3 tests/cases/make_scenarios.py --taps $(DESIGN_TAPS) > /dev/null
	cd $(FRAME_DONE_CASES) && python3 tests/power/make_power_cases.py > /dev/null
	cd $(FRAME_DONE_CASES) && for case in tests/cases/*/; do \
		[ -f $$case/scenario.txt ] || continue; \
		python3 model/dmap_model.py --strict --taps $(DESIGN_TAPS) --registers $$case/registers.txt \
			$$case/scenario.txt > $$case/expected.hex || { echo "model: $$case differs from its scenario"; exit 1; }; \
	done
	diff -r -q $(FRAME_DONE_SRC)/tests/cases $(FRAME_DONE_CASES)/tests/cases
	cd $(FRAME_DONE_CASES) && python3 model/test_model.py

# Each fault of eco/bad_frame_done_*.patch must fail with its own message, in the top-level
# testbench's frame_done run where the ports show it, and in a unit testbench in every case.
# A fault that neither list names fails both targets.
FRAME_DONE_BAD = $(FRAME_DONE)/bad
FRAME_DONE_FAULTS = $(patsubst eco/bad_frame_done_%.patch,%,$(wildcard eco/bad_frame_done_*.patch))
FRAME_DONE_BENCH_FAULTS = core_reset write_zero cut_frame
FRAME_DONE_UNIT_FAULTS = clear_wins core_reset write_zero cut_frame
FRAME_DONE_UNCAUGHT = $(filter-out $(FRAME_DONE_BENCH_FAULTS) $(FRAME_DONE_UNIT_FAULTS),$(FRAME_DONE_FAULTS))

# messages of the top-level testbench
frame_done_bench_fault_core_reset = STATUS read: FRAME_DONE 1, expected 0 .* since the last core reset
frame_done_bench_fault_write_zero = STATUS read: FRAME_DONE 0[ ,].*last STATUS write 00000000
frame_done_bench_fault_cut_frame = STATUS read: FRAME_DONE 1, expected 0 .* since the last write of 1 to bit 16

# unit testbench and message of each fault
frame_done_unit_clear_wins = regs
frame_done_unit_fault_clear_wins = FRAME_DONE 0, expected 1 after a write of 1 in the cycle of out_update
frame_done_unit_core_reset = regs
frame_done_unit_fault_core_reset = FRAME_DONE 1, expected 0 after a core reset
frame_done_unit_write_zero = regs
frame_done_unit_fault_write_zero = FRAME_DONE 0, expected 1 after a write of 0
frame_done_unit_cut_frame = checksum
frame_done_unit_fault_cut_frame = out_update 1 in the cycle before, but OUT_FRAMES went from

define frame_done_uncaught
	@if [ -n "$(strip $(FRAME_DONE_UNCAUGHT))" ]; then echo "FAIL  no testbench is given to catch $(FRAME_DONE_UNCAUGHT)"; exit 1; fi
endef

# damaged copy of the patched RTL: $(1) fault, $(2) folder
define frame_done_damage
	@rm -rf $(2) && mkdir -p $(2) && cp -r $(FRAME_DONE_SRC)/rtl $(2)/
	@patch -p1 --batch --forward --fuzz=0 -d $(2) < eco/bad_frame_done_$(1).patch > $(2)/patch.log 2>&1 || \
		{ cat $(2)/patch.log; echo "FAIL  $(1): the damaged copy could not be made"; exit 1; }
endef

# the damaged run must fail, and its log must hold the message: $(1) fault, $(2) log, $(3) message
define frame_done_verdict
	@if grep -q "$(3)" $(2); then \
		grep -m1 "$(3)" $(2); \
		echo "pass  $(1): the damaged copy fails"; \
	else \
		tail -n 5 $(2); \
		echo "FAIL  $(1): the damaged copy fails, but not with its message (see $(2))"; exit 1; \
	fi
endef

define frame_done_fault
	$(call frame_done_damage,$(1),$(FRAME_DONE_BAD)/$(1))
	@$(VERILATOR_BUILD) --top-module dmap_tb \
		$(patsubst $(FRAME_DONE_SRC)/%,$(FRAME_DONE_BAD)/$(1)/%,$(FRAME_DONE_RTL)) $(BENCH_MODELS) $(FRAME_DONE_BENCH_FILES) \
		--Mdir $(FRAME_DONE_BAD)/$(1)/bench -o dmap_tb > $(FRAME_DONE_BAD)/$(1)/build.log 2>&1 || \
		{ tail -20 $(FRAME_DONE_BAD)/$(1)/build.log; echo "FAIL  $(1): the damaged copy does not build"; exit 1; }
	@if $(FRAME_DONE_BAD)/$(1)/bench/dmap_tb +test=frame_done +period_ns=$(BENCH_PERIOD_NS) > $(FRAME_DONE_BAD)/$(1)/run.log 2>&1; then \
		echo "FAIL  $(1): the damaged copy passes"; exit 1; \
	fi; \
	grep -q "^BENCH FAIL" $(FRAME_DONE_BAD)/$(1)/run.log || { echo "FAIL  $(1): the damaged run ends without BENCH FAIL"; exit 1; }
	$(call frame_done_verdict,$(1),$(FRAME_DONE_BAD)/$(1)/run.log,$(frame_done_bench_fault_$(1)))

endef

frame-done-bench-bad: $(FRAME_DONE_SRC)/applied
	$(frame_done_uncaught)
	$(foreach fault,$(FRAME_DONE_BENCH_FAULTS),$(call frame_done_fault,$(fault)))

# The patched copy's unit testbenches, built and judged as the unit target does on release 1.4.
.PHONY: frame-done-unit frame-done-unit-bad
FRAME_DONE_UNIT = $(FRAME_DONE)/unit

# build and run one unit testbench: $(1) unit, $(2) RTL files, $(3) folder
frame_done_unit_run = mkdir -p $(3) && \
	$(VERILATOR_BUILD) --top-module dmap_$(1)_tb $(2) $(BENCH_MODELS) $(FRAME_DONE_SRC)/tests/unit/dmap_$(1)_tb.sv \
		--Mdir $(3)/$(1) -o tb > $(3)/$(1).build.log 2>&1 && \
	$(3)/$(1)/tb > $(3)/$(1).log 2>&1

frame-done-unit: $(FRAME_DONE_SRC)/applied
	@failed=0; for unit in $(UNITS); do \
		$(call frame_done_unit_run,$${unit},$(FRAME_DONE_RTL),$(FRAME_DONE_UNIT)); status=$$?; \
		if [ $$status -eq 0 ] && grep -qE "PASS|, 0 failed" $(FRAME_DONE_UNIT)/$$unit.log && \
				! grep -qE "(^|[^A-Za-z_])FAIL" $(FRAME_DONE_UNIT)/$$unit.log; then echo "pass  $$unit"; \
		else echo "FAIL  $$unit ($(FRAME_DONE_UNIT)/$$unit.log)"; failed=1; fi; \
	done; exit $$failed

define frame_done_unit_fault
	$(call frame_done_damage,$(1),$(FRAME_DONE_BAD)/unit_$(1))
	@if $(call frame_done_unit_run,$(frame_done_unit_$(1)),$(patsubst $(FRAME_DONE_SRC)/%,$(FRAME_DONE_BAD)/unit_$(1)/%,$(FRAME_DONE_RTL)),$(FRAME_DONE_BAD)/unit_$(1)); then \
		echo "FAIL  $(1): the damaged copy passes the $(frame_done_unit_$(1)) unit testbench"; exit 1; \
	fi; \
	[ -x $(FRAME_DONE_BAD)/unit_$(1)/$(frame_done_unit_$(1))/tb ] || \
		{ tail -20 $(FRAME_DONE_BAD)/unit_$(1)/$(frame_done_unit_$(1)).build.log; echo "FAIL  $(1): the damaged copy does not build"; exit 1; }
	$(call frame_done_verdict,$(1),$(FRAME_DONE_BAD)/unit_$(1)/$(frame_done_unit_$(1)).log,$(frame_done_unit_fault_$(1)))

endef

frame-done-unit-bad: $(FRAME_DONE_SRC)/applied
	$(frame_done_uncaught)
	$(foreach fault,$(FRAME_DONE_UNIT_FAULTS),$(call frame_done_unit_fault,$(fault)))
