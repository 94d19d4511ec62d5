# ECO revision albite_fde_eco, built from a patched copy of the frozen RTL

ECO_BUILD ?= build/albite_fde_eco
ECO_DESIGN_JSON = designs/albite_fde_eco.json
ECO_PATCH = eco/albite_fde_eco.patch
ECO_SIGNOFF_CONFIG = signoff/albite_fde_eco.toml

# The design file names the copies under the default build folder.
ECO_RTL_FILES = $(patsubst build/albite_fde_eco/%,$(ECO_BUILD)/%,$(shell jq -r '.files[]' $(ECO_DESIGN_JSON)))

.PHONY: eco-rtl eco-synth eco-registers eco-patch

# A copy that is missing or incomplete is made again, whatever the stamp says.
eco-rtl: override BUILD_DIR = $(ECO_BUILD)
eco-rtl:
	@for file in $(ECO_RTL_FILES); do [ -f $$file ] || rm -f $(ECO_BUILD)/patch/patch.sha256; done
	$(call stage,patch,$(sort $(shell find rtl -type f)) $(ECO_PATCH) eco/apply_patch.sh,bash eco/apply_patch.sh $(ECO_BUILD) $(ECO_PATCH))

# the base synthesis stage on the patched copy
eco-synth: eco-rtl
	$(MAKE) synth BUILD_DIR=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON) RTL_FILES="$(ECO_RTL_FILES)"

# registers whose D-pin logic the change touches, against the base synthesis
eco-registers: eco-synth synth
	$(PYTHON_EXE) eco/register_cones.py $(BUILD_DIR)/synth/synth.v $(ECO_BUILD)/synth/synth.v --new u_sched.capture_wait --list $(ECO_BUILD)/synth/changed_registers.txt > $(ECO_BUILD)/synth/register_cones.rpt

# Netlist patch against the base synthesis, proven equivalent to the ECO synthesis. The copy in
# eco/ is the one that the physical ECO applies, so it must equal the proven one.
ECO_PATCH_DIR = $(ECO_BUILD)/netlist_patch
# Synthesis maps to LVT and RVT cells, so the proof reads both flavours' combinational libraries.
ECO_PROOF_LIBS = $(foreach lib,$(SLOW_LIBS),$(if $(findstring asap7sc7p5t_,$(lib)),$(if $(findstring _SEQ_,$(lib)),,$(if $(findstring _SLVT_,$(lib)),,$(lib)))))

eco-patch: eco-registers
	$(PYTHON_EXE) eco/compute_patch.py $(BUILD_DIR)/synth/synth.v $(ECO_BUILD)/synth/synth.v --renames $(ECO_BUILD)/synth/register_cones.rpt --out $(ECO_PATCH_DIR)
	bash eco/prove_patch.sh $(ECO_PATCH_DIR) $(ECO_PROOF_LIBS)
	cmp $(ECO_PATCH_DIR)/netlist_patch.json eco/netlist_patch.json

# Physical ECO on the base database after routing, fill and the timing ECO. The stage keeps its
# stamp under the ECO build and the script reads the base build, so the base folder is taken
# before the override.
ECO_BASE_BUILD := $(BUILD_DIR)
ECO_LAYOUT_INPUTS = $(ECO_BASE_BUILD)/eco/final.odb $(ECO_BASE_BUILD)/cts/chains.txt eco/netlist_patch.json $(BLOCK_SETUP) \
	$(LIB)/common.tcl $(LIB)/scan_stitch.tcl $(LIB)/scan_ends.tcl $(LIB)/eco_round.tcl $(LIB)/eco_route.tcl $(LIB)/eco_route.sh \
	flow/$(DESIGN)/functional_eco.tcl

.PHONY: eco-layout eco-gds

eco-layout: private override BUILD_DIR = $(ECO_BUILD)
eco-layout: eco eco-patch
	$(call stage,layout,$(ECO_LAYOUT_INPUTS),BUILD_DIR=$(ECO_BASE_BUILD) ECO_BUILD=$(ECO_BUILD) ECO_ROUTE=1 $(OPENROAD) flow/$(DESIGN)/functional_eco.tcl \
	&& bash $(LIB)/eco_route.sh $(ECO_BUILD)/layout)

# streamed again on every run, as the base GDS is
eco-gds: eco-layout
	bash $(LIB)/gds.sh $(ECO_BUILD)/layout/final.odb $(ECO_BUILD)/layout/final.gds

# hand-off views of the ECO revision, made as the base revision's are
.PHONY: eco-views eco-check eco-fourstate
eco-views: private override BUILD_DIR = $(ECO_BUILD)
eco-views: eco-gds
	$(call stage,views,$(ECO_BUILD)/layout/final.odb $(BLOCK_SETUP) $(LIB)/common.tcl $(LIB)/views.sh $(LIB)/views.tcl $(SDC_FILES),bash $(LIB)/views.sh $(ECO_BUILD)/layout/final.odb $(ECO_BUILD)/views)

# The project's layout checks on the ECO database (against the base floorplan), and what the change
# order freezes that sign-off's [frozen] table has no key for (macros, power grid, base cells).
# The ECO database has no SPEF beside it, so the clock reports read the slow SPEF of its views.
eco-check: eco-views
	@failed=0; \
	CHECK_SPEF=$(ECO_BUILD)/views/$(DESIGN_NAME)_slow.spef CHECK_STAGE=route bash flow/check/run_checks.sh $(ECO_BUILD)/layout/final.odb || failed=1; \
	ECO_DB=$(ECO_BUILD)/layout/final.odb BASE_DB=$(BUILD_DIR)/eco/final.odb \
	  $(OPENROAD) flow/check/eco_frozen.tcl 2>&1 | tee $(ECO_BUILD)/layout/eco_frozen.rpt || failed=1; \
	exit $$failed

# SRAM grant traces of the patched RTL against the model with the change order's rule
.PHONY: eco-grants
eco-grants: eco-rtl
	WORK=build/grants_eco RTL=$(ECO_BUILD)/rtl CASES=tests/cases_eco MODEL_FLAGS=--change-order bash tests/grants/run.sh

# four-state reset check on the patched RTL with the ECO revision's reset case
eco-fourstate: eco-rtl
	WORK=build/fourstate_eco CASES=tests/cases_eco ICARUS_FLAGS=-gno-assertions bash tests/fourstate/run.sh $(ECO_BUILD)/rtl/sched.sv
