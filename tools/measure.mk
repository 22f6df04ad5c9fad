# Command lines of the scan and power measurements; checks/checks.mk names only these variables.

MEASURE_THREADS = 4
SIMULATION_THREADS ?= 1

# layout database scripts
MEASURE_LAYOUT = laypnr -no_splash -threads $(MEASURE_THREADS) -exit

# gate-level simulation
# The kit's cell models, used in place, with their delays and timing checks off.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/, \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SIMULATE_NETLIST = poppy sim -nospecify --threads $(SIMULATION_THREADS) $(CELL_MODELS) $(MACRO_MODELS)
SIMULATE_SCAN = $(SIMULATE_NETLIST) tests/scan/dmap_scan_macro_monitor.sv tests/scan/dmap_scan_tb.sv --top dmap_scan_tb
SIMULATE_POWER = $(SIMULATE_NETLIST) $(SIM_BENCH) tests/power/dmap_power_top.sv --top dmap_power_top
SIMULATE_BENCH_NETLIST = $(SIMULATE_NETLIST) $(SIM_BENCH) --top dmap_tb --seed $(SIM_SEED) +stale_read_check

# Activity of one instance as SAIF, from a time in ps to the end of the run.
recorded_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
