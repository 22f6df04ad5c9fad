# Simulator command lines for the bench runs and the four-state check after reset.
# The Makefile includes this file; the targets run from the project's root.

SIM_DIR ?= build/$(BLOCK)/sim
SIM_SEED ?= 1
# bench runs at once in sim-bench
SIM_JOBS ?= 1
# the design description whose sources, defines, bench and runs are simulated
DESIGN_JSON ?= design.json
SIM_MODELS = sim/asap7_icg.v sim/fakeram_256x128.v sim/fakeram7_2048x39.v
SIM_DESIGN = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))') $(SIM_MODELS)
SIM_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
SIM_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
SIM_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'
SIM_DEFINES = $(addprefix -D,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines", [])))'))

# The four-state runs turn on the macro models' check of a clock period without an edge.
SIMULATE_BENCH = poppy sim $(SIM_DEFINES) $(SIM_DESIGN) $(SIM_BENCH) --top dmap_tb --seed $(SIM_SEED) +stale_read_check
SIMULATE_XCHECK = poppy sim $(SIM_DEFINES) $(SIM_DESIGN) tb/dmap_xcheck_tb.sv --top dmap_xcheck_tb --seed $(SIM_SEED) +stale_read_check

# A run passes when the simulator exits 0 and its last line is the pass line.
passed = [ "$$(grep -v '^ *$$' $(1) | tail -1)" = "$(2)" ]

.PHONY: sim-bench sim-xcheck sim-xcheck-faults sim-stale-read sim-valid-unknown

# Every bench run of the design description, four-state, one log each, up to SIM_JOBS at
# once. Each run leaves its verdict line beside its log, and the target fails on any FAIL.
sim-bench:
	@mkdir -p $(SIM_DIR)
	@$(SIM_RUNS) | { \
	names=(); \
	while read -r plusargs; do \
		name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); names+=($$name); rm -f $(SIM_DIR)/$$name.verdict; \
		{ start=$$(date +%s); \
		if $(SIMULATE_BENCH) $$plusargs +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1 && \
				$(call passed,$(SIM_DIR)/$$name.log,BENCH PASS); then \
			echo "pass  $$name ($$(( $$(date +%s) - start )) s)"; \
		else \
			echo "FAIL  $$name ($$(( $$(date +%s) - start )) s, see $(SIM_DIR)/$$name.log)"; \
		fi | tee $(SIM_DIR)/$$name.verdict; } < /dev/null & \
		while [ $$(jobs -rp | wc -l) -ge $(SIM_JOBS) ]; do wait -n; done; \
	done; \
	wait; \
	failed=0; \
	for name in "$${names[@]}"; do grep -q "^pass" $(SIM_DIR)/$$name.verdict 2>/dev/null || failed=1; done; \
	exit $$failed; }

# no control output unknown after both resets
sim-xcheck:
	@mkdir -p $(SIM_DIR)
	$(SIMULATE_XCHECK) > $(SIM_DIR)/xcheck.log 2>&1; status=$$?; tail -3 $(SIM_DIR)/xcheck.log; \
	[ $$status -eq 0 ] && $(call passed,$(SIM_DIR)/xcheck.log,XCHECK PASS)

# the same check must fail with either reset left out
sim-xcheck-faults:
	@mkdir -p $(SIM_DIR)
	@for reset in core apb; do \
		if $(SIMULATE_XCHECK) +skip_reset=$$reset > $(SIM_DIR)/xcheck_skip_$$reset.log 2>&1; then \
			echo "FAIL  the check passed without the $$reset reset"; exit 1; \
		fi; \
		echo "pass  the check fails without the $$reset reset"; \
	done

# The macro models make read data unknown after any cycle without a read, edge or not. A
# copy of the RTL whose vertical decimator reads the line macros one cycle late must fail one
# bench run with +stale_read_check, and pass it without, where a gated macro still holds its
# word. The failing run counts only where the bench stops at the first transfer, on its
# unknown bits.
STALE_READ_DIR = $(SIM_DIR)/stale_read
STALE_READ_PATCH = tests/cases/bad_stale_read.patch
STALE_READ_RUN = +test=timeout_last_slot +period_ns=$(SIM_PERIOD_NS)
STALE_READ_MESSAGE = unknown bits in a transfer at cycle [0-9]*: .*m_axis_tdata [0-9a-fA-F]*[xX].*expected transfer is frame 0 line 0 column 0 (transfer 0)
SIMULATE_STALE_READ = poppy sim $(SIM_DEFINES) $(patsubst rtl/%,$(STALE_READ_DIR)/rtl/%,$(SIM_DESIGN)) $(SIM_BENCH) --top dmap_tb --seed $(SIM_SEED)

sim-stale-read:
	@rm -rf $(STALE_READ_DIR) && mkdir -p $(STALE_READ_DIR) && cp -r rtl $(STALE_READ_DIR)/
	@patch -p1 --batch --forward --fuzz=0 -d $(STALE_READ_DIR) < $(STALE_READ_PATCH) > $(STALE_READ_DIR)/patch.log 2>&1 || \
		{ cat $(STALE_READ_DIR)/patch.log; echo "FAIL  the damaged copy could not be made"; exit 1; }
	@if $(SIMULATE_BENCH) $(STALE_READ_RUN) > $(STALE_READ_DIR)/rtl_checked.log 2>&1 && \
			$(call passed,$(STALE_READ_DIR)/rtl_checked.log,BENCH PASS); then \
		echo "pass  the RTL passes with the check"; \
	else \
		echo "FAIL  the RTL fails with the check (see $(STALE_READ_DIR)/rtl_checked.log)"; exit 1; \
	fi
	@if $(SIMULATE_STALE_READ) $(STALE_READ_RUN) > $(STALE_READ_DIR)/damaged_plain.log 2>&1 && \
			$(call passed,$(STALE_READ_DIR)/damaged_plain.log,BENCH PASS); then \
		echo "pass  the damaged copy passes without the check"; \
	else \
		echo "FAIL  the damaged copy fails without the check (see $(STALE_READ_DIR)/damaged_plain.log)"; exit 1; \
	fi
	@if $(SIMULATE_STALE_READ) $(STALE_READ_RUN) +stale_read_check > $(STALE_READ_DIR)/damaged_checked.log 2>&1; then \
		echo "FAIL  the damaged copy passes with the check"; exit 1; \
	fi; \
	if grep -q "^BENCH FAIL" $(STALE_READ_DIR)/damaged_checked.log && \
			grep -q "^$(STALE_READ_MESSAGE)" $(STALE_READ_DIR)/damaged_checked.log; then \
		grep -m1 "^$(STALE_READ_MESSAGE)" $(STALE_READ_DIR)/damaged_checked.log; \
		echo "pass  the damaged copy fails with the check"; \
	else \
		tail -n 5 $(STALE_READ_DIR)/damaged_checked.log; \
		echo "FAIL  the damaged copy fails, but not at its first transfer (see $(STALE_READ_DIR)/damaged_checked.log)"; exit 1; \
	fi

# A copy of the RTL whose detail recovery leaves its output valid register without a reset
# must fail one bench run on an unknown m_axis_tvalid, outside a core reset.
VALID_UNKNOWN_DIR = $(SIM_DIR)/valid_unknown
VALID_UNKNOWN_PATCH = tests/cases/bad_valid_reset.patch
VALID_UNKNOWN_MESSAGE = m_axis_tvalid is [xX] at cycle [0-9]*, outside a core reset
SIMULATE_VALID_UNKNOWN = poppy sim $(SIM_DEFINES) $(patsubst rtl/%,$(VALID_UNKNOWN_DIR)/rtl/%,$(SIM_DESIGN)) $(SIM_BENCH) --top dmap_tb --seed $(SIM_SEED) +stale_read_check

sim-valid-unknown:
	@rm -rf $(VALID_UNKNOWN_DIR) && mkdir -p $(VALID_UNKNOWN_DIR) && cp -r rtl $(VALID_UNKNOWN_DIR)/
	@patch -p1 --batch --forward --fuzz=0 -d $(VALID_UNKNOWN_DIR) < $(VALID_UNKNOWN_PATCH) > $(VALID_UNKNOWN_DIR)/patch.log 2>&1 || \
		{ cat $(VALID_UNKNOWN_DIR)/patch.log; echo "FAIL  the damaged copy could not be made"; exit 1; }
	@if $(SIMULATE_VALID_UNKNOWN) $(STALE_READ_RUN) > $(VALID_UNKNOWN_DIR)/damaged.log 2>&1; then \
		echo "FAIL  the damaged copy passes"; exit 1; \
	fi; \
	if grep -q "^BENCH FAIL" $(VALID_UNKNOWN_DIR)/damaged.log && \
			grep -q "^$(VALID_UNKNOWN_MESSAGE)" $(VALID_UNKNOWN_DIR)/damaged.log; then \
		grep -m1 "^$(VALID_UNKNOWN_MESSAGE)" $(VALID_UNKNOWN_DIR)/damaged.log; \
		echo "pass  the damaged copy fails on the unknown m_axis_tvalid"; \
	else \
		tail -n 5 $(VALID_UNKNOWN_DIR)/damaged.log; \
		echo "FAIL  the damaged copy fails, but not on m_axis_tvalid (see $(VALID_UNKNOWN_DIR)/damaged.log)"; exit 1; \
	fi

