# Flow library settings shared by every block: kit, macros, constraints and layers. Each
# block's own settings, stage by stage, are in blocks/BLOCK/settings.mk.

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

# constraints and layers
export FLOW_SDC = constraints/dmap_flow.sdc
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# fill
export FILL_CELLS = $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))

# GDS
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
