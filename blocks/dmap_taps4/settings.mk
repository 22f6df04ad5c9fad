# dmap_taps4 settings, by stage of the flow

# floorplan
# The core holds the first synthesis at TAPS = 4 (4,730 um2 of cells, 24,784 um2 of macros)
# at 62.3%, within half a point of the specification's 62%, and keeps the die inside its
# 49,500 um2. The standing arrangement is 640 rows high, for the standing line macros, and the
# mixed one of the first trial was the nearest 2:1 outline on the row and site grid.
MACRO_ARRANGEMENT ?= standing
export MACRO_ARRANGEMENT
ifeq ($(MACRO_ARRANGEMENT),mixed)
export CORE_WIDTH = 307.80
export CORE_HEIGHT = 153.90
export CORE_ASPECT = 2.0
else
export CORE_WIDTH = 274.104
export CORE_HEIGHT = 172.80
# The specification's 2:1 is missed: no outline with turned macros routes (run 028).
export CORE_ASPECT = 1.59
endif
export CORE_UTILIZATION = 62
export UTILIZATION_TOLERANCE = 0.5
export CORE_MARGIN = 2.16
export MACRO_HALO = 2.16
export MACRO_COUNT = 12
export MACRO_GATE_DISTANCE = 10
# channels between facing pins, before the macros move to the next grid point
export BANK_CHANNEL = 10.8
export LINE_CHANNEL = 9.72
# the band east of the line store, for matrix, detail recovery, egress and registers
export EAST_BAND = 30
# the egress and checksum regions, west of the east edge
export EGRESS_REGION_WIDTH = 10.8
export TAP_DISTANCE = 25
# Every placeable site lies within SPARE_REACH um, Manhattan, of a spare cluster's centre.
export SPARE_PITCH = 25
export SPARE_REACH = 30

# power grid
export POWER_STRAP_PITCH = 5.4
export MESH_PITCH = 21.6

# repair
# the steps that may use the kit's delay cells: all, or hold repair alone
export REPAIR_DELAY_CELLS = hold

# placement
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 16
export SCAN_SKIP = *sync.stage* spare_*
# cells that the scan enable tree replaces, tracing the loads behind them
export SCAN_ENABLE_BUFFERS = BUF* INV* HB*
# the span of a scan enable leaf's loads in um, held again after the clock tree stage
export SCAN_ENABLE_LEAF_SPAN = 40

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
# Legalizing must leave each gate within MACRO_TAP_PAIR_LIMIT um of its tap buffer, about
# twice the farthest pair that release 1.6 kept together (4.0 um).
export MACRO_TAP_PAIR_LIMIT = 8
# the buffer beside each macro's clock pin, at the end of the gated tap wire
export MACRO_PIN_CELL = BUFx4_ASAP7_75t_L
# the buffer on a scan input that an output register's kept net drives
export SCAN_BRANCH_CELL = BUFx2_ASAP7_75t_R
# cells between the clock port and the register tree's root, which the macros' taps bypass
export REGISTER_TREE_DELAY = BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L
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

