# eqcheck runs: the synthesized and the latest layout netlist against the RTL

# dmap's folder is build/equiv, the derivative's build/equiv_taps4.
EQUIV_DIR ?= build/equiv$(patsubst dmap%,%,$(BLOCK))
SYNTH_STAGES = $(RUN)/synth_stages
EQUIV_ENV = SYNTH_STAGES=$(SYNTH_STAGES) EQUIV_THREADS=4 EQUIV_BUDGET_S=300 \
	EQUIV_LIBERTY="$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)" \
	EQUIV_CLOCKS="$(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))')"

# The newest database of the layout flow. A rerun of one stage leaves the later ones stale,
# so the stage number alone can name a database of older RTL. It is read as it stands and
# never rebuilt from here, because the flow may be running.
LAYOUT_DB ?= $(shell ls -t $(RUN)/*.odb 2>/dev/null | grep -E '/([0-9]+_[a-z_]+|final)\.odb$$' | head -1)
LAYOUT_NETLIST = $(EQUIV_DIR)/layout.v
LAYOUT_FUNCTIONAL = $(EQUIV_DIR)/layout_functional.v
WRITE_LAYOUT_NETLIST = INPUT_DB=$(LAYOUT_DB) OUTPUT_NETLIST=$(LAYOUT_NETLIST) OUTPUT_FUNCTIONAL=$(LAYOUT_FUNCTIONAL) \
	laypnr -no_splash -threads 4 -exit tools/equiv_netlist.tcl

.PHONY: equiv equiv-layout equiv-bad-netlist equiv-layout-bad-netlist equiv-layout-netlist

# synthesized netlist
equiv: $(RUN)/synth.v
	$(EQUIV_ENV) tools/equiv.sh $(EQUIV_DIR)/synth $<

# latest layout netlist, scan held off
equiv-layout-netlist:
	@test -n "$(LAYOUT_DB)" || { echo "equiv: no layout database under $(RUN)"; exit 1; }
	mkdir -p $(EQUIV_DIR)
	$(WRITE_LAYOUT_NETLIST) > $(EQUIV_DIR)/layout_netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/layout_netlist.log; exit 1; }
	@echo "equiv: netlist of $(LAYOUT_DB)"

equiv-layout: equiv-layout-netlist
	$(EQUIV_ENV) tools/equiv.sh --scan $(EQUIV_DIR)/layout $(LAYOUT_FUNCTIONAL)

# Each check must fail on a copy of its netlist with one gate changed. eqcheck ended those runs
# undecided (exit 2) at its five-minute budget rather than with a counterexample, and a run
# that is no proof fails the damaged copy either way, so they get one minute.
EQUIV_BAD_ENV = $(subst EQUIV_BUDGET_S=300,EQUIV_BUDGET_S=60,$(EQUIV_ENV))
equiv-bad-netlist: $(RUN)/synth.v
	mkdir -p $(EQUIV_DIR)
	python3 tests/cases/bad_netlist.py $< $(EQUIV_DIR)/bad_synth.v
	$(EQUIV_BAD_ENV) tools/equiv.sh --expect-failure $(EQUIV_DIR)/bad_synth $(EQUIV_DIR)/bad_synth.v

equiv-layout-bad-netlist: equiv-layout-netlist
	python3 tests/cases/bad_netlist.py $(LAYOUT_FUNCTIONAL) $(EQUIV_DIR)/bad_layout.v
	$(EQUIV_BAD_ENV) tools/equiv.sh --scan --expect-failure $(EQUIV_DIR)/bad_layout $(EQUIV_DIR)/bad_layout.v
