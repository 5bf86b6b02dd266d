# Witney-DAN implementation flow

TOP := witney_dan

# Level: the four-lane engine at 80 MHz (the default) or at 100 MHz (GRADE=100), or the
# three-lane derivative at 80 MHz (LEVEL=witney_dan_lanes3). Each level is built in its own
# folders from the same RTL, and its design description sets the lane count, the clock
# and the constraints.
GRADE ?= 80
ifeq ($(GRADE),80)
LEVEL ?= $(TOP)
else ifeq ($(GRADE),100)
LEVEL ?= $(TOP)_100
else
$(error GRADE must be 80 or 100)
endif
ifeq ($(LEVEL),$(TOP))
LEVEL_FOLDER :=
else ifeq ($(LEVEL),$(TOP)_100)
LEVEL_FOLDER := 100
else ifeq ($(LEVEL),$(TOP)_lanes3)
LEVEL_FOLDER := _lanes3
else
$(error LEVEL must be $(TOP), $(TOP)_100 or $(TOP)_lanes3)
endif
LEVEL_SUFFIX := $(patsubst $(TOP)%,%,$(LEVEL))
DESIGN_JSON := design$(LEVEL_SUFFIX).json
LANES := $(shell python3 scripts/design_level.py $(DESIGN_JSON) lanes)
CORE_PERIOD_NS := $(shell python3 scripts/design_level.py $(DESIGN_JSON) period)
BUILD := build/flow$(LEVEL_FOLDER)
ECO_BUILD := build/eco$(LEVEL_FOLDER)
SIGNOFF_BASE := signoff/$(LEVEL).toml
SIGNOFF_ECO := signoff/$(TOP)_eco$(LEVEL_SUFFIX).toml
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

include tools/tools.mk
include tools/sim.mk

# Kit views
KIT := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(KIT)/sky130_fd_sc_hd/lib
SLOW_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIB_NAMES := $(addsuffix _TT_1p8V_25C.lib,$(SRAMS))
SRAM_LIBS := $(addprefix $(BUILD)/lib/,$(SRAM_LIB_NAMES))
SRAM_LEFS := $(addprefix $(KIT)/sky130_sram_macros/lef/,$(addsuffix .lef,$(SRAMS)))

# Design
RTL_FILES ?= $(shell python3 scripts/rtl_files.py $(DESIGN_JSON) rtl)
FUNC_SDC := $(shell python3 scripts/design_level.py $(DESIGN_JSON) sdc func)
SHIFT_SDC := $(shell python3 scripts/design_level.py $(DESIGN_JSON) sdc shift)
SDC_STEM := $(patsubst %_func.sdc,%,$(FUNC_SDC))
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/witney_dan_io.sdc

export TOP LEVEL LANES BUILD THREADS PLATFORM SLOW_LIB FAST_LIB TECH_LEF CELL_LEF SRAM_LIBS SRAM_LEFS FUNC_SDC SHIFT_SDC

# Stage databases
SYNTH_V := $(BUILD)/synth/synth.v
FLOORPLAN_DB := $(BUILD)/1_floorplan.odb
SWAP_DB := $(BUILD)/2_scan_swap.odb
PDN_DB := $(BUILD)/3_pdn.odb
GLOBAL_DB := $(BUILD)/4_global_place.odb
STITCH_DB := $(BUILD)/5_scan_stitch.odb
PLACED_DEF := $(BUILD)/6_placed.def
LOGS := $(BUILD)/logs
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(SDC_FILES)

# One stage: the script reads the previous database and writes its own, and its log
# may show no constraint that matches nothing and no unconstrained endpoint.
define run_stage
	$(PNR_RUN) -log $(LOGS)/$(1).log flow/$(1).tcl > /dev/null
	python3 scripts/check_flow_log.py $(LOGS)/$(1).log
endef

.PHONY: all synth floorplan scan-swap pdn place scan repair placed check-floorplan check-floorplan-fails \
        picture equiv early ci-flow ci clean-flow versions function scan-shift scan-self-test

all: placed

synth: $(SYNTH_V)
floorplan: $(FLOORPLAN_DB)
scan-swap: $(SWAP_DB)
pdn: $(PDN_DB)
place: $(GLOBAL_DB)
scan: $(STITCH_DB)
repair placed: $(PLACED_DEF)

$(LOGS):
	mkdir -p $@

$(SRAM_LIBS) &:
	python3 scripts/sram_views.py $(KIT)/sky130_sram_macros/lib $(BUILD)/lib $(SRAM_LIB_NAMES)

$(SYNTH_V): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SRAM_LIBS) | $(LOGS)
	SYNTH_DIR=$(BUILD)/synth SYNTH_TOP=$(TOP) SYNTH_PARAMS="LANES=$(LANES)" SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" CELL_LEFS="$(CELL_LEF) $(SRAM_LEFS)" \
	$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	python3 scripts/count_cells.py $(SYNTH_V) | tee $(BUILD)/synth/count.txt

$(FLOORPLAN_DB): $(SYNTH_V) flow/floorplan.tcl flow/pin_order.tcl $(FLOW_COMMON)
	$(call run_stage,floorplan)

$(SWAP_DB): $(FLOORPLAN_DB) flow/scan_swap.tcl $(FLOW_COMMON)
	$(call run_stage,scan_swap)

$(PDN_DB): $(SWAP_DB) flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,pdn)

$(GLOBAL_DB): $(PDN_DB) flow/place.tcl $(FLOW_COMMON)
	$(call run_stage,place)

$(STITCH_DB): $(GLOBAL_DB) flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_stage,scan_stitch)

$(PLACED_DEF): $(STITCH_DB) flow/repair.tcl flow/reports.tcl $(FLOW_COMMON)
	$(call run_stage,repair)

# Floorplan and scan targets, also seen to fail on a copy with one table turned
check-floorplan: $(PLACED_DEF)
	$(PNR_RUN) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null

check-floorplan-fails: $(PLACED_DEF)
	python3 scripts/rotate_macro.py $(PLACED_DEF) $(BUILD)/bad/rotated.def
	! CHECK_DEF=$(BUILD)/bad/rotated.def $(PNR_RUN) -log $(LOGS)/check_floorplan_bad.log scripts/check_floorplan.tcl > /dev/null
	grep -q "^FAIL north row orientation" $(LOGS)/check_floorplan_bad.log

picture: $(PLACED_DEF)
	$(VIEW_RUN) scripts/picture.tcl > $(LOGS)/picture.log 2>&1

# Placed netlist against the RTL
equiv: $(PLACED_DEF)
	LANES=$(LANES) SLOW_LIB=$(SLOW_LIB) SRAM_LIBS="$(SRAM_LIBS)" THREADS=$(THREADS) \
	$(EQUIV_SCRIPT) $(BUILD)/equiv $(TOP) $(BUILD)/6_placed.v $(BUILD)/synth/stages $(RTL_FILES)

# Sign-off's early checks on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_BASE) --early $(PLACED_DEF)

ci-flow: $(PLACED_DEF) check-floorplan check-floorplan-fails

# Sign-off's function checks on the RTL: the lock, the design description, every
# testbench run, coverage (from RTL freeze on) and the mutants
function:
	signoff run $(SIGNOFF_BASE) --only lock,design,bench,coverage,mutants --out build/signoff/function$(LEVEL_SUFFIX)

# Scan shift through every chain of the placed netlist, and the same check seen to fail
scan-shift: $(PLACED_DEF)
	SCAN_BUILD=$(BUILD)/scan scripts/scan_shift.sh $(BUILD)/6_placed.v

scan-self-test: $(PLACED_DEF)
	SCAN_BUILD=$(BUILD)/scan scripts/scan_shift.sh --self-test $(BUILD)/6_placed.v

# Continuous integration, in the order of .ci/run
# The 100 MHz grade's flow through placement and its early checks, from their own folders
.PHONY: ci-flow-100 early-100
ci-flow-100:
	$(MAKE) ci-flow LEVEL=$(TOP)_100

early-100:
	$(MAKE) early LEVEL=$(TOP)_100

# The three-lane derivative's function checks, its flow through placement with the floorplan
# and scan targets, its proof of equivalence and its early checks, from its own folders
.PHONY: function-lanes3 ci-flow-lanes3 equiv-lanes3 early-lanes3
function-lanes3 ci-flow-lanes3 equiv-lanes3 early-lanes3:
	$(MAKE) $(patsubst %-lanes3,%,$@) LEVEL=$(TOP)_lanes3

CI_STEPS := function eco-function table-reset table-reset-fails eco-crossing-fails ci-flow equiv early xcheck \
  ci-flow-100 early-100 \
  function-lanes3 ci-flow-lanes3 equiv-lanes3 early-lanes3

ci: $(CI_STEPS)

clean-flow:
	rm -rf $(BUILD)

versions:
	@$(TOOL_VERSIONS)

# Layout after placement
include flow/backend.mk

# The whole sign-off of the routed design, then the project's own checks: the scan shift
# through every chain of the final netlist, the four-state reset check, the floorplan and
# scan targets on the final layout, and the clock report (skew and insertion delay).
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
.PHONY: signoff
signoff: $(FINAL_GDS) $(CLOCK_REPORT)
	status=0; \
	signoff run $(SIGNOFF_BASE) $(SIGNOFF_FLAGS) || status=1; \
	SCAN_BUILD=$(BUILD)/scan scripts/scan_shift.sh $(FINAL_V) || status=1; \
	$(MAKE) xcheck || status=1; \
	CHECK_DEF=$(FINAL_DEF) $(PNR_RUN) -log $(LOGS)/check_floorplan_final.log scripts/check_floorplan.tcl > /dev/null || status=1; \
	cat $(CLOCK_REPORT); \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

# The anti-windup revision: the ECO on the routed base with its scan shift and equivalence,
# then its whole sign-off, the four-state check on the patched sources, the floorplan
# and scan targets on its layout, and the supply and clock wiring held from the base, with
# that check also seen to fail on a moved strap and on a moved clock wire
.PHONY: signoff-eco
signoff-eco:
	status=0; \
	$(MAKE) eco eco-rtl eco-bench || exit 1; \
	signoff run $(SIGNOFF_ECO) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) xcheck XCHECK_DIR=$(ECO_BUILD)/xcheck XCHECK_RTL="$(ECO_RTL_FILES)" XCHECK_BENCH="$(ECO_TB)/witney_dan_model.sv $(ECO_TB)/witney_dan_tb.sv" || status=1; \
	CHECK_DEF=$(ECO_DEF) BUILD=$(ECO_START) $(PNR_RUN) -log $(ECO_LOGS)/check_floorplan_final.log scripts/check_floorplan.tcl > /dev/null || status=1; \
	$(MAKE) eco-held-wiring || status=1; \
	$(MAKE) eco-held-wiring-self-test || status=1; \
	$(MAKE) eco-masks || status=1; \
	$(MAKE) eco-masks-self-test || status=1; \
	cat $(ECO_CLOCK_REPORT); \
	exit $$status

# Hand-off views
include flow/handoff.mk

# Anti-windup revision: patched sources, their synthesis and equivalence, the bench,
# and the ECO on the routed base database
include eco/source.mk
include eco/bench.mk
include flow/eco.mk
