# Witney-DAN hand-off views for chip integration, from a routed revision

# The base revision by default. The anti-windup revision takes the ECO's outputs through
# a second make call that sets these variables.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_DB ?= $(FINAL_DB)
HANDOFF_NETLIST ?= $(FINAL_V)
HANDOFF_POWER_NETLIST ?= $(BUILD)/11_final_pg.v
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_ECO_BUILD ?= $(ECO_BUILD)
HANDOFF_ECO = HANDOFF_BUILD=$(HANDOFF_ECO_BUILD) HANDOFF_DB=$(HANDOFF_ECO_BUILD)/12_eco.odb \
  HANDOFF_NETLIST=$(HANDOFF_ECO_BUILD)/12_eco.v HANDOFF_POWER_NETLIST=$(HANDOFF_ECO_BUILD)/12_eco_pg.v \
  HANDOFF_GDS=$(HANDOFF_ECO_BUILD)/$(TOP).gds

# The derivative's views name the block witney_dan_lanes3, so that one chip library can
# hold both outlines. The speed grades drop into the same place and keep witney_dan.
HANDOFF_CELL := $(TOP)$(if $(filter $(TOP)_lanes3,$(LEVEL)),_lanes3)
RENAME_CELL = python3 scripts/rename_cell.py $(1) $(2) $(3) $(TOP) $(HANDOFF_CELL)

HANDOFF := $(HANDOFF_BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_BUILD)/logs
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_ABSTRACT := $(HANDOFF)/$(HANDOFF_CELL).lef $(HANDOFF)/$(HANDOFF_CELL).pins
HANDOFF_NETLISTS := $(HANDOFF)/$(HANDOFF_CELL).v $(HANDOFF)/$(HANDOFF_CELL)_pg.v
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_CELL)_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(HANDOFF_CELL)_$(mode).sdc)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_CELL)_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF_ABSTRACT) $(HANDOFF_NETLISTS) $(HANDOFF)/$(HANDOFF_CELL).gds $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBS)
export HANDOFF_CELL
HANDOFF_CHECK = python3 scripts/check_handoff.py --netlist $(HANDOFF)/$(HANDOFF_CELL).v --power-netlist $(HANDOFF)/$(HANDOFF_CELL)_pg.v \
  --floorplan-pins $(BUILD)/$(TOP).pins --cell $(HANDOFF_CELL)

# Delivered constraints without the driving cells, for the timing models
HANDOFF_MODEL_SDC := $(HANDOFF_BUILD)/handoff_sdc

# A delivered SDC read alone in the timer, from inside the hand-off folder as the chip reads it
TIMER_RUN := sta -no_init -no_splash -exit
check_sdc_alone = (cd $(HANDOFF) && CHECK_SDC=$(1) CHECK_LIB=$(SLOW_LIB) SRAM_LIBS="$(abspath $(SRAM_LIBS))" \
  CHECK_NETLIST=$(HANDOFF_CELL).v $(TIMER_RUN) $(CURDIR)/scripts/check_sdc_alone.tcl)

.PHONY: handoff handoff-revision handoff-check-fails handoff-sdc-check-fails

handoff: handoff-revision
	$(MAKE) handoff-revision $(HANDOFF_ECO)

handoff-revision: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) --lef $(HANDOFF)/$(HANDOFF_CELL).lef --pins $(HANDOFF)/$(HANDOFF_CELL).pins $(filter-out $(HANDOFF_ABSTRACT) $(HANDOFF_NETLISTS),$(HANDOFF_VIEWS))
	$(call check_sdc_alone,$(HANDOFF_CELL)_func.sdc)
	$(call check_sdc_alone,$(HANDOFF_CELL)_shift.sdc)

$(HANDOFF):
	mkdir -p $@ $(HANDOFF_LOGS)

$(HANDOFF_MODEL_SDC):
	mkdir -p $@

$(HANDOFF_ABSTRACT) &: $(HANDOFF_DB) scripts/abstract_views.tcl $(SRAM_ANTENNA_LEFS) | $(HANDOFF)
	HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(HANDOFF_DB) SRAM_LEFS="$(SRAM_ANTENNA_LEFS)" \
	$(PNR_RUN) -log $(HANDOFF_LOGS)/handoff_abstract.log scripts/abstract_views.tcl > /dev/null
	python3 scripts/check_flow_log.py $(HANDOFF_LOGS)/handoff_abstract.log
	$(call RENAME_CELL,lef,$(HANDOFF)/$(HANDOFF_CELL).lef,$(HANDOFF)/$(HANDOFF_CELL).lef)

# Parasitics, one session for each corner
$(HANDOFF)/$(HANDOFF_CELL)_%.spef: $(HANDOFF_DB) flow/handoff_spef.tcl $(SRAM_ANTENNA_LEFS) | $(HANDOFF)
	HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(HANDOFF_DB) SRAM_LEFS="$(SRAM_ANTENNA_LEFS)" \
	$(PNR_RUN) -log $(HANDOFF_LOGS)/handoff_spef_$*.log flow/handoff_spef.tcl > /dev/null
	python3 scripts/check_flow_log.py $(HANDOFF_LOGS)/handoff_spef_$*.log
	$(call RENAME_CELL,spef,$@,$@)

# Delivered constraints of each mode, with the port budgets' reference register found on
# this layout at all three corners
$(HANDOFF)/$(HANDOFF_CELL)_%.sdc: $(SDC_STEM)_%.sdc constraints/witney_dan_io.sdc flow/handoff_sdc.tcl $(HANDOFF_DB) $(HANDOFF_SPEF) $(SRAM_LIBS) | $(HANDOFF)
	MODE_SDC=$< SDC_OUT=$@ IO_SDC=constraints/witney_dan_io.sdc CELL_LIB_DIR=$(CELL_LIB_DIR) HANDOFF_DIR=$(HANDOFF) \
	HANDOFF_DB=$(HANDOFF_DB) SRAM_LEFS="$(SRAM_ANTENNA_LEFS)" \
	$(PNR_RUN) -log $(HANDOFF_LOGS)/handoff_sdc_$*.log flow/handoff_sdc.tcl > /dev/null
	python3 scripts/check_flow_log.py $(HANDOFF_LOGS)/handoff_sdc_$*.log
	grep "^Reference:" $(HANDOFF_LOGS)/handoff_sdc_$*.log

$(HANDOFF_MODEL_SDC)/%.sdc: $(HANDOFF)/%.sdc | $(HANDOFF_MODEL_SDC)
	sed '/^set_driving_cell/d' $< > $@
	! grep -n "set_driving_cell" $@

# Timing models, one session for each corner and mode
define timing_model
	HANDOFF_CORNER=$* HANDOFF_MODE=$(1) CORNER_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$*.lib \
	MODEL_SDC=$(HANDOFF_MODEL_SDC)/$(HANDOFF_CELL)_$(1).sdc HANDOFF_DIR=$(HANDOFF) HANDOFF_DB=$(HANDOFF_DB) \
	SRAM_LEFS="$(SRAM_ANTENNA_LEFS)" $(PNR_RUN) -log $(HANDOFF_LOGS)/handoff_$(1)_$*.log flow/handoff.tcl > /dev/null
	python3 scripts/check_flow_log.py $(HANDOFF_LOGS)/handoff_$(1)_$*.log
endef

$(HANDOFF)/$(HANDOFF_CELL)_func_%.lib: $(HANDOFF_DB) $(HANDOFF)/$(HANDOFF_CELL)_%.spef $(HANDOFF_MODEL_SDC)/$(HANDOFF_CELL)_func.sdc flow/handoff.tcl $(SRAM_LIBS)
	$(call timing_model,func)

$(HANDOFF)/$(HANDOFF_CELL)_shift_%.lib: $(HANDOFF_DB) $(HANDOFF)/$(HANDOFF_CELL)_%.spef $(HANDOFF_MODEL_SDC)/$(HANDOFF_CELL)_shift.sdc flow/handoff.tcl $(SRAM_LIBS)
	$(call timing_model,shift)

# Copies of the revision's own views
$(BUILD)/11_final_pg.v: $(FINAL_DB)

$(HANDOFF)/$(HANDOFF_CELL).gds: $(HANDOFF_GDS) scripts/rename_cell.py | $(HANDOFF)
	$(call RENAME_CELL,gds,$<,$@)

$(HANDOFF)/$(HANDOFF_CELL).v: $(HANDOFF_NETLIST) scripts/rename_cell.py | $(HANDOFF)
	$(call RENAME_CELL,verilog,$<,$@)

$(HANDOFF)/$(HANDOFF_CELL)_pg.v: $(HANDOFF_POWER_NETLIST) scripts/rename_cell.py | $(HANDOFF)
	$(call RENAME_CELL,verilog,$<,$@)

# The checks, seen to fail on a LEF copy without the frame_last pin, on a pin list with one
# pin moved, on a LEF copy that names another cell, and on the design's own functional SDC,
# which sources a file that the chip lacks
handoff-check-fails: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_BUILD)/bad
	sed '/^  PIN frame_last$$/,/^  END frame_last$$/d' $(HANDOFF)/$(HANDOFF_CELL).lef > $(HANDOFF_BUILD)/bad/$(HANDOFF_CELL)_no_frame_last.lef
	! $(HANDOFF_CHECK) --lef $(HANDOFF_BUILD)/bad/$(HANDOFF_CELL)_no_frame_last.lef --pins $(HANDOFF)/$(HANDOFF_CELL).pins > $(HANDOFF_LOGS)/handoff_check_bad.log
	cat $(HANDOFF_LOGS)/handoff_check_bad.log
	grep -q "^FAIL .*: port frame_last has no LEF pin" $(HANDOFF_LOGS)/handoff_check_bad.log
	sed 's/^\(south cfg_req met2\) [0-9.]*/\1 999.990/' $(HANDOFF)/$(HANDOFF_CELL).pins > $(HANDOFF_BUILD)/bad/$(HANDOFF_CELL)_moved.pins
	! $(HANDOFF_CHECK) --lef $(HANDOFF)/$(HANDOFF_CELL).lef --pins $(HANDOFF_BUILD)/bad/$(HANDOFF_CELL)_moved.pins > $(HANDOFF_LOGS)/handoff_check_bad.log
	cat $(HANDOFF_LOGS)/handoff_check_bad.log
	grep -q "^FAIL .*: south cfg_req met2 999.990 0.500, the floorplan has" $(HANDOFF_LOGS)/handoff_check_bad.log
	sed 's/^MACRO $(HANDOFF_CELL)$$/MACRO $(HANDOFF_CELL)_other/' $(HANDOFF)/$(HANDOFF_CELL).lef > $(HANDOFF_BUILD)/bad/$(HANDOFF_CELL)_renamed.lef
	! $(HANDOFF_CHECK) --lef $(HANDOFF_BUILD)/bad/$(HANDOFF_CELL)_renamed.lef --pins $(HANDOFF)/$(HANDOFF_CELL).pins > $(HANDOFF_LOGS)/handoff_check_bad.log
	cat $(HANDOFF_LOGS)/handoff_check_bad.log
	grep -q "^FAIL .*: names the block \['$(HANDOFF_CELL)_other'\], not $(HANDOFF_CELL)" $(HANDOFF_LOGS)/handoff_check_bad.log

handoff-sdc-check-fails: $(HANDOFF)/$(HANDOFF_CELL).v
	mkdir -p $(HANDOFF_BUILD)/bad
	cp $(FUNC_SDC) $(HANDOFF_BUILD)/bad/$(HANDOFF_CELL)_func_sourcing.sdc
	! $(call check_sdc_alone,$(abspath $(HANDOFF_BUILD)/bad/$(HANDOFF_CELL)_func_sourcing.sdc)) > $(HANDOFF_LOGS)/handoff_sdc_bad.log
	cat $(HANDOFF_LOGS)/handoff_sdc_bad.log
	grep -q "^FAIL .*couldn't read file \"constraints/witney_dan_io.sdc\"" $(HANDOFF_LOGS)/handoff_sdc_bad.log
