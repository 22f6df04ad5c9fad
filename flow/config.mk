# dmap flow settings, by stage

export DESIGN_TOP = dmap
export PLATFORM = asap7
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# kit views
# LVT is listed first: flops and clock buffers are LVT, and its files set the units.
VT_TAGS = L R SL
VT_NAMES = LVT RVT SLVT
kit_libs = $(foreach vt,$(VT_NAMES), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export SLOW_LIB_FILES = $(call kit_libs,SS)
export FAST_LIB_FILES = $(call kit_libs,FF)
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# macros
# Only typical views exist; they serve every corner under a wider derate.
export MACRO_NAMES = fakeram_256x128 fakeram7_2048x39
export MACRO_LIB_FILES = $(foreach name,$(MACRO_NAMES),$(LIB_DIR)/$(name).lib)
export MACRO_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)

# synthesis
export SYNTH_SDC = constraints/dmap_func.sdc

# floorplan
# The core was sized at RTL freeze for 62% utilization at the floorplan and is frozen since:
# later releases keep it, and their utilization follows their cells.
export CORE_WIDTH = 412.56
export CORE_HEIGHT = 205.20
export CORE_UTILIZATION = 62
export CORE_ASPECT = 2.0
export CORE_MARGIN = 2.16
export MACRO_HALO = 2.16
export MACRO_GATE_DISTANCE = 10
export TAP_DISTANCE = 25
# Every placeable site lies within SPARE_REACH um, Manhattan, of a spare cluster's centre.
export SPARE_PITCH = 25
export SPARE_REACH = 30

# power grid
export POWER_STRAP_PITCH = 5.4
export MESH_PITCH = 21.6

# placement
export FLOW_SDC = constraints/dmap_flow.sdc
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 16
export SCAN_SKIP = *sync.stage* spare_*
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
# Timing aims at sign-off's own reading, so the hold margin is what the block keeps for flat
# timing at the chip, which reads a block's internal hold 4 to 6 ps worse than the block alone.
export HOLD_MARGIN = 7
# ECO stage: a hold buffer is removed where its ends keep this much hold slack without it, the
# margin above and 5 ps for what the routing of the changed nets may take.
export HOLD_RECOVERY = 12
# The macros' lead is aimed at the slow corner, and comes out a little under half of it at the
# fast corner, where their input hold binds and the plan asks for 60 ps. A tap that keeps a
# macro MACRO_CLOCK_LEAD_FAST ahead at the fast corner is preferred to one nearer the slow aim.
export MACRO_CLOCK_LEAD = 130
export MACRO_CLOCK_LEAD_FAST = 65
# Each macro's gate is fed by a buffer tapped from the tree. The guess of the delay from a
# tap to the macro pin (about 70 to 120 ps in trial u4, in ps and ps per um) only orders the
# taps that are tried.
export MACRO_GATE_DELAY = 80
export MACRO_TAP_WIRE_DELAY = 0.15
export MACRO_TAP_RADIUS = 450
export MACRO_TAP_TRIES = 12
export MACRO_TAP_ROUNDS = 4
# The tap buffers and the tree buffers' copies drive long wires to the gates, where BUFx16f
# kept banks 0 and 1 some 10 ps further ahead at the fast corner than BUFx12.
export MACRO_TAP_CELL = BUFx16f_ASAP7_75t_L
# A tap buffer stands this share of the way from its source to the gate. Wire delay is the same
# at both corners, so a long wire after the tap buffer leaves the macro late at the fast corner;
# further out, the wire to the buffer loads a source that several taps share.
export MACRO_TAP_SPLIT = 0.3
# The tap buffer also stands within MACRO_TAP_REACH um of its gate: repair_clock_nets buffers
# clock wires over 174 um, which would delay the macro after its tap was chosen.
export MACRO_TAP_REACH = 160
export MACRO_GATE_CELL = ICGx5_ASAP7_75t_L
# the buffer beside each macro's clock pin, at the end of the gated tap wire
export MACRO_PIN_CELL = BUFx4_ASAP7_75t_L
# the buffer on a scan input that an output register's kept net drives
export SCAN_BRANCH_CELL = BUFx2_ASAP7_75t_R
# The tree builder keeps part of the limit back for what legalizing and routing add.
export CLOCK_SKEW_LIMIT = 25
# ECO stage: clock leaves further than this from the mean arrival at SS are resized, without a
# sink slew over CLOCK_BALANCE_SLEW; macros that lead by less than MACRO_LEAD_FLOOR at FF get
# faster clock cells.
export CLOCK_BALANCE_LIMIT = 8
export CLOCK_BALANCE_SLEW = 55
export MACRO_LEAD_FLOOR = 62

# routing
export ROUTING_ADJUSTMENT = 0.25
# Repair on the global routes and on the routed database aims this far past zero setup slack:
# detailed routing took 9 ps from the global routes' worst slack in a first release 1.2 run.
export SETUP_MARGIN = 10
# The ECO stage times the extraction as sign-off does, so it aims further, at the setup slack
# that the release targets keep (run 026).
export ECO_SETUP_MARGIN = 35
export FILL_CELLS = $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# GDS
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
