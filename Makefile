# albite_fde build

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c

DESIGN ?= albite_fde
include flow/$(DESIGN)/setup.mk

THREADS ?= 6
PYTHON_EXE ?= python3
BUILD_DIR ?= build/$(DESIGN_NAME)
RTL_FILES ?= $(shell jq -r '.files[]' $(DESIGN_JSON))

export DESIGN_NAME BLOCK_DIR BUILD_DIR RTL_FILES THREADS PLATFORM_DIR SITE
export TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS MACRO_LIBS DONT_USE SYNTH_DONT_USE
export PYTHON_EXE TAP_CELL TIE_HIGH TIE_LOW ABC_DRIVER ABC_LOAD_FF SDC_FUNC SDC_SHIFT
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER SCHED_INSTANCE

LIB = flow/lib
BLOCK_SETUP = flow/$(DESIGN)/setup.mk
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT)
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

# Each stage reruns only when the content of its inputs (and the variables it exports) changes.
# The stamp holds a sha256 of both and is written after the stage succeeds. Synthesis takes its
# file list from RTL_FILES, so the design file, which also lists the testbench runs, is no input.
# The commands run in a subshell, so that a failure of any command of a list fails the pipe into
# the log and the stage, and no stamp is written.
define stage
	@mkdir -p $(BUILD_DIR)/$(1); \
	digest=$$( (sha256sum $(2); env | grep -E '^(DESIGN_NAME|RTL_FILES|SLOW_LIBS|FAST_LIBS|DONT_USE|SYNTH_DONT_USE|TAP_CELL|SITE|.*_LAYER|SCHED_INSTANCE)=' | sort) | sha256sum | cut -d' ' -f1); \
	stamp=$(BUILD_DIR)/$(1)/$(1).sha256; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$digest" ]; then \
	  echo "$(1): inputs unchanged, keeping $(BUILD_DIR)/$(1)"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running"; \
	  ( $(3) ) 2>&1 | tee $(BUILD_DIR)/$(1)/$(1).log; \
	  echo $$digest > $$stamp; \
	fi
endef

.PHONY: synth floorplan pdn place scan cts grt congestion route eco gds views views-base image check-floorplan check-cts check-route early flow clean-flow

flow: place check-floorplan

synth:
	$(call stage,synth,$(RTL_FILES) $(BLOCK_SETUP) $(LIB)/synth.tcl $(LIB)/register_names.py $(SDC_FUNC),yosys -q -l $(BUILD_DIR)/synth/yosys.log -c $(LIB)/synth.tcl)

floorplan: synth
	$(call stage,floorplan,$(BUILD_DIR)/synth/synth.v $(BLOCK_SETUP) $(LIB)/common.tcl $(LIB)/floorplan.tcl $(LIB)/scan_swap.tcl flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pins.tcl,$(OPENROAD) $(LIB)/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(BUILD_DIR)/floorplan/floorplan.odb $(BLOCK_SETUP) $(LIB)/common.tcl $(LIB)/pdn.tcl flow/$(DESIGN)/pdn.tcl,$(OPENROAD) $(LIB)/pdn.tcl)

place: pdn
	$(call stage,place,$(BUILD_DIR)/pdn/pdn.odb $(BLOCK_SETUP) $(LIB)/common.tcl $(LIB)/place.tcl flow/$(DESIGN)/place_room.tcl flow/$(DESIGN)/place.tcl $(SDC_FILES),$(OPENROAD) $(LIB)/place.tcl)

scan: place
	$(call stage,scan,$(BUILD_DIR)/place/place.odb $(BLOCK_SETUP) $(LIB)/common.tcl $(LIB)/scan.tcl $(LIB)/scan_stitch.tcl,$(OPENROAD) $(LIB)/scan.tcl)

cts: scan
	$(call stage,cts,$(BUILD_DIR)/scan/scan.odb $(BLOCK_SETUP) $(LIB)/common.tcl $(LIB)/corners.tcl $(LIB)/cts.tcl $(LIB)/scan_stitch.tcl $(LIB)/scan_ends.tcl flow/$(DESIGN)/clock.tcl $(SDC_FILES),$(OPENROAD) $(LIB)/cts.tcl)

grt: cts
	$(call stage,grt,$(BUILD_DIR)/cts/cts.odb $(BLOCK_SETUP) $(LIB)/common.tcl $(LIB)/corners.tcl $(LIB)/grt.tcl $(LIB)/scan_stitch.tcl $(SDC_FILES),$(OPENROAD) $(LIB)/grt.tcl)

route: grt
	$(call stage,route,$(BUILD_DIR)/grt/grt.odb $(BLOCK_SETUP) $(LIB)/common.tcl $(LIB)/corners.tcl $(LIB)/route.tcl $(SDC_FILES),$(OPENROAD) $(LIB)/route.tcl)

eco: route
	$(call stage,eco,$(BUILD_DIR)/route/final.odb $(BLOCK_SETUP) $(LIB)/common.tcl $(LIB)/eco.tcl $(LIB)/eco_apply.tcl $(LIB)/eco_round.tcl $(LIB)/eco_route.tcl $(LIB)/eco_route.sh $(LIB)/eco_report.tcl flow/$(DESIGN)/eco.tcl $(SDC_FILES),$(OPENROAD) $(LIB)/eco.tcl && $(OPENROAD) $(LIB)/eco_apply.tcl \
		&& { [ ! -f $(BUILD_DIR)/eco/edited.odb ] || bash $(LIB)/eco_route.sh $(BUILD_DIR)/eco; } && $(OPENROAD) $(LIB)/eco_report.tcl)

congestion: grt
	$(OPENROAD) $(LIB)/congestion_run.tcl

# The GDS is streamed again on every run, so it always follows the database.
gds: eco
	bash $(LIB)/gds.sh $(BUILD_DIR)/eco/final.odb $(BUILD_DIR)/eco/final.gds

# views of both revisions
views: views-base eco-views

views-base: gds
	$(call stage,views,$(BUILD_DIR)/eco/final.odb $(BLOCK_SETUP) $(LIB)/common.tcl $(LIB)/views.sh $(LIB)/views.tcl $(SDC_FILES),bash $(LIB)/views.sh $(BUILD_DIR)/eco/final.odb $(BUILD_DIR)/views)

# The hand-off SDC of each mode read alone with each corner's netlist and SPEF, both revisions
.PHONY: check-views
check-views:
	@failed=0; \
	for views in $(BUILD_DIR)/views $(ECO_BUILD)/views; do for mode in func shift; do for corner in slow fast; do \
	  status=0; output=$$(VIEWS_DIR=$$views MODE=$$mode CORNER=$$corner timeout 900 sta -no_init -no_splash -exit \
	    flow/check/handoff_sdc.tcl 2>&1) || status=$$?; \
	  grep -E '^(PASS|FAIL|worst|albite)' <<< "$$output"; \
	  if [ $$status -ne 0 ]; then echo "FAIL $$views $$mode $$corner: exit $$status"; failed=1; fi; \
	done; done; done; exit $$failed

check-floorplan: place
	$(OPENROAD) flow/check/floorplan_check.tcl

check-cts: cts
	bash flow/check/run_checks.sh cts

check-route: eco
	CHECK_STAGE=route bash flow/check/run_checks.sh $(BUILD_DIR)/eco/final.odb

early: place
	signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD_DIR)/place/place.odb

clean-flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/place $(BUILD_DIR)/scan $(BUILD_DIR)/cts $(BUILD_DIR)/grt $(BUILD_DIR)/route

# layout picture of the routed database, or of IMAGE_DB
IMAGE_DB ?= $(BUILD_DIR)/eco/final.odb
IMAGE ?= runs/route.png
image:
	bash $(LIB)/image.sh $(IMAGE_DB) $(IMAGE)

# ECO revision and its testbench cases
include eco/eco.mk
include model/cases_eco.mk

# verification
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml
SIGNOFF_JOBS ?= 4

.PHONY: model cases bench mutants coverage fourstate grants scan-sim eco-scan-sim signoff ci

model:
	cd model && python3 albite_model.py selftest
	cd model && python3 albite_model.py report --output ../runs/model_report.txt

cases:
	python3 model/gen_cases.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

fourstate:
	bash tests/fourstate/run.sh

# SRAM grant traces of the RTL against the model's, every case of each revision
grants:
	bash tests/grants/run.sh

scan-sim: eco
	bash tests/scan/run.sh $(BUILD_DIR)/eco/final.v $(BUILD_DIR)/cts/chains.txt

eco-scan-sim: eco-layout
	WORK=build/scan_sim_eco bash tests/scan/run.sh $(ECO_BUILD)/layout/final.v $(ECO_BUILD)/layout/chains.txt

# Everything from a clean checkout to GDS and the views of both revisions, then the sign-off command
# on both configurations side by side and the project's own checks on both. Each of them runs even
# when one before it fails, and the target fails at the end if any did. SIGNOFF_FLAGS goes to both
# sign-off runs (--record, --release).
SIGNOFF_FLAGS ?=
signoff: gds views
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/full > build/signoff_full.log 2>&1 & base=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/eco > build/signoff_eco.log 2>&1 & eco=$$!; \
	wait $$base || failed=1; cat build/signoff_full.log; \
	wait $$eco || failed=1; cat build/signoff_eco.log; \
	CHECK_STAGE=route bash flow/check/run_checks.sh $(BUILD_DIR)/eco/final.odb || failed=1; \
	$(MAKE) --no-print-directory eco-check || failed=1; \
	WORK=build/scan_sim bash tests/scan/run.sh $(BUILD_DIR)/eco/final.v $(BUILD_DIR)/cts/chains.txt > build/scan_sim.log 2>&1 & scan=$$!; \
	WORK=build/scan_sim_eco bash tests/scan/run.sh $(ECO_BUILD)/layout/final.v $(ECO_BUILD)/layout/chains.txt > build/scan_sim_eco.log 2>&1 & scan_eco=$$!; \
	bash tests/fourstate/run.sh || failed=1; \
	$(MAKE) --no-print-directory eco-fourstate || failed=1; \
	bash tests/grants/run.sh || failed=1; \
	$(MAKE) --no-print-directory eco-grants || failed=1; \
	wait $$scan || failed=1; cat build/scan_sim.log; \
	wait $$scan_eco || failed=1; cat build/scan_sim_eco.log; \
	$(MAKE) --no-print-directory recovery-report || failed=1; \
	exit $$failed

# Power by group and unit, the cells that each stage adds, hold cells on scan links and flops by
# clock enable, for both revisions, from the stage databases and the sign-off power runs
RECOVERY_TABLES = $(BUILD_DIR)/recovery
RECOVERY_REPORT ?= build/recovery_report.txt
.PHONY: recovery-report
recovery-report:
	for stage in place scan cts grt; do \
	  RECOVERY_DB=$(BUILD_DIR)/$$stage/$$stage.odb RECOVERY_DIR=$(RECOVERY_TABLES)/$$stage $(OPENROAD) flow/report/recovery.tcl; \
	done
	RECOVERY_DB=$(BUILD_DIR)/route/final.odb RECOVERY_DIR=$(RECOVERY_TABLES)/route $(OPENROAD) flow/report/recovery.tcl
	RECOVERY_DB=$(BUILD_DIR)/eco/final.odb RECOVERY_DIR=$(RECOVERY_TABLES)/eco $(OPENROAD) flow/report/recovery.tcl
	RECOVERY_DB=$(ECO_BUILD)/layout/final.odb RECOVERY_DIR=$(RECOVERY_TABLES)/eco_revision $(OPENROAD) flow/report/recovery.tcl
	$(PYTHON_EXE) flow/report/recovery.py --build $(BUILD_DIR) --tables $(RECOVERY_TABLES) --signoff build/signoff/full \
	  --limits signoff/albite_fde.limits.toml --eco-build $(ECO_BUILD) --eco-tables $(RECOVERY_TABLES)/eco_revision \
	  --eco-signoff build/signoff/eco --output $(RECOVERY_REPORT)
	for views in $(BUILD_DIR)/views $(ECO_BUILD)/views; do \
	  VIEWS_DIR=$$views timeout 1800 sta -no_init -no_splash -exit flow/report/scan_links.tcl 2>&1 | grep -v Warning \
	    | tee -a $(RECOVERY_REPORT) | grep -q "^links without buffers" || exit 1; \
	done

# The signoff runs end with PARTIAL (exit 0) or FAIL (exit 1), so a miss stops the target.
# The checks on the RTL and the flow through placement share nothing, so they run side by side,
# at SIGNOFF_JOBS and THREADS each.
.PHONY: ci-rtl ci-flow
ci:
	$(MAKE) -j2 ci-rtl ci-flow

# The ECO revision's bench runs on the patched copy, so a base edit that the patch no longer
# applies to stops CI here instead of in make signoff.
ci-rtl:
	$(MAKE) eco-rtl
	cd model && python3 albite_model.py selftest
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_JOBS) --out build/signoff/ci
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_JOBS) --out build/signoff/ci_eco
	bash tests/fourstate/run.sh
	bash tests/grants/run.sh
	$(MAKE) eco-grants

ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early
