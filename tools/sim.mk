# Simulator command lines for the bench runs and the four-state check after reset.
# The Makefile includes this file; the targets run from the project's root.

SIM_DIR ?= build/sim
SIM_SEED ?= 1
SIM_MODELS = sim/asap7_icg.v sim/fakeram_256x128.v sim/fakeram7_2048x39.v
SIM_DESIGN = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $(SIM_MODELS)
SIM_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_RUNS = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

SIMULATE_BENCH = poppy sim $(SIM_DESIGN) $(SIM_BENCH) --top dmap_tb --seed $(SIM_SEED)
SIMULATE_XCHECK = poppy sim $(SIM_DESIGN) tb/dmap_xcheck_tb.sv --top dmap_xcheck_tb --seed $(SIM_SEED)

# A run passes when the simulator exits 0 and its last line is the pass line.
passed = [ "$$(grep -v '^ *$$' $(1) | tail -1)" = "$(2)" ]

.PHONY: sim-bench sim-xcheck sim-xcheck-faults

# every bench run of design.json, four-state, one log each
sim-bench:
	@mkdir -p $(SIM_DIR)
	@$(SIM_RUNS) | { \
	failed=0; \
	while read -r plusargs; do \
		name=$$(echo $$plusargs | tr -d '+' | tr ' ' ','); \
		if $(SIMULATE_BENCH) $$plusargs +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1 && \
				$(call passed,$(SIM_DIR)/$$name.log,BENCH PASS); then \
			echo "pass  $$name"; \
		else \
			echo "FAIL  $$name (see $(SIM_DIR)/$$name.log)"; failed=1; \
		fi; \
	done; \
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
