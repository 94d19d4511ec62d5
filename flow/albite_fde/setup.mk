# albite_fde block setup, read by the Makefile and exported to every stage

DESIGN_NAME = albite_fde
DESIGN_JSON = designs/albite_fde.json
BLOCK_DIR = flow/albite_fde

# kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
SITE = asap7sc7p5t

# LVT comes first, so flops and buffers default to it; RVT and SLVT stay available.
VT_FLAVORS = L R SL
VT_NAMES = LVT RVT SLVT
MACROS = fakeram7_128x64 fakeram7_256x32

TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_FLAVORS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

corner_libs = $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# The SRAMs have one typical view, used at every corner.
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SLOW_LIBS = $(call corner_libs,SS) $(MACRO_LIBS)
FAST_LIBS = $(call corner_libs,FF) $(MACRO_LIBS)

# DFFHQx4 has no scan twin, so synthesis keeps to DFFHQN and the floorplan swaps in SDFH.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ABC spends SLVT freely (44% of a trial netlist), so synthesis maps to LVT and RVT only and
# SLVT is left to timing repair, to keep the specification's 28% share.
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

TAP_CELL = TAPCELL_ASAP7_75t_L
TIE_HIGH = TIEHIx1_ASAP7_75t_L H
TIE_LOW = TIELOx1_ASAP7_75t_L L
ABC_DRIVER = BUFx2_ASAP7_75t_L
ABC_LOAD_FF = 3.898

# constraints
SDC_FUNC = constraints/func.sdc
SDC_SHIFT = constraints/shift.sdc

# routing
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7
MIN_CLOCK_LAYER = M4

SCHED_INSTANCE = u_sched
