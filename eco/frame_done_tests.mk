# Release 1.5 checks on the patched copy of eco/frame_done.mk: its cases against its own
# generators, and the bench against copies of its RTL with one fault each.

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

# Each fault must fail the frame_done run with its own message. The cut_frame copy is built
# without the bench's check on internal signals, so that the ports alone must catch it.
FRAME_DONE_BAD = $(FRAME_DONE)/bad
FRAME_DONE_FAULTS = clear_wins core_reset write_zero cut_frame
frame_done_fault_clear_wins = the write of 1 in the store's cycle cleared it, but the set must win
frame_done_fault_core_reset = FRAME_DONE (u_regs.frame_done_q) still 1 in cycle [0-9]*, after a cycle of core reset
frame_done_fault_write_zero = STATUS read: FRAME_DONE 0, expected 1
frame_done_fault_cut_frame = STATUS read: FRAME_DONE 1, expected 0
frame_done_defines_cut_frame = -DDMAP_TB_PORTS_ONLY

define frame_done_fault
	@rm -rf $(FRAME_DONE_BAD)/$(1) && mkdir -p $(FRAME_DONE_BAD)/$(1) && cp -r $(FRAME_DONE_SRC)/rtl $(FRAME_DONE_BAD)/$(1)/
	@patch -p1 --batch --forward --fuzz=0 -d $(FRAME_DONE_BAD)/$(1) < eco/bad_frame_done_$(1).patch > $(FRAME_DONE_BAD)/$(1)/patch.log 2>&1 || \
		{ cat $(FRAME_DONE_BAD)/$(1)/patch.log; echo "FAIL  $(1): the damaged copy could not be made"; exit 1; }
	@$(VERILATOR_BUILD) $(frame_done_defines_$(1)) --top-module dmap_tb \
		$(patsubst $(FRAME_DONE_SRC)/%,$(FRAME_DONE_BAD)/$(1)/%,$(FRAME_DONE_RTL)) $(BENCH_MODELS) $(FRAME_DONE_BENCH_FILES) \
		--Mdir $(FRAME_DONE_BAD)/$(1)/bench -o dmap_tb > $(FRAME_DONE_BAD)/$(1)/build.log 2>&1 || \
		{ tail -20 $(FRAME_DONE_BAD)/$(1)/build.log; echo "FAIL  $(1): the damaged copy does not build"; exit 1; }
	@if $(FRAME_DONE_BAD)/$(1)/bench/dmap_tb +test=frame_done +period_ns=$(BENCH_PERIOD_NS) > $(FRAME_DONE_BAD)/$(1)/run.log 2>&1; then \
		echo "FAIL  $(1): the damaged copy passes"; exit 1; \
	fi; \
	if grep -q "^BENCH FAIL" $(FRAME_DONE_BAD)/$(1)/run.log && grep -q "$(frame_done_fault_$(1))" $(FRAME_DONE_BAD)/$(1)/run.log; then \
		grep -m1 "$(frame_done_fault_$(1))" $(FRAME_DONE_BAD)/$(1)/run.log; \
		echo "pass  $(1): the damaged copy fails"; \
	else \
		tail -n 5 $(FRAME_DONE_BAD)/$(1)/run.log; \
		echo "FAIL  $(1): the damaged copy fails, but not with its message (see $(FRAME_DONE_BAD)/$(1)/run.log)"; exit 1; \
	fi

endef

frame-done-bench-bad: $(FRAME_DONE_SRC)/applied
	$(foreach fault,$(FRAME_DONE_FAULTS),$(call frame_done_fault,$(fault)))
