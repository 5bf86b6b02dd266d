# Witney-DAN layout after placement: spares, clock tree, routing, repair on the routed wires,
# finish, GDS and clock report

# Stage databases
SPARES_DB := $(BUILD)/7_spares.odb
CTS_DB := $(BUILD)/8_cts.odb
GLOBAL_ROUTE_DB := $(BUILD)/9_global_route.odb
ROUTE_DB := $(BUILD)/10_route.odb
ROUTE_REPAIR_DB := $(BUILD)/10_1_route_repair.odb
FINAL_DB := $(BUILD)/11_final.odb
FINAL_DEF := $(BUILD)/11_final.def
FINAL_V := $(BUILD)/11_final.v
FINAL_GDS := $(BUILD)/$(TOP).gds
CLOCK_REPORT := $(BUILD)/reports/clock/clock_report.rpt

# Kit views for routing, timing and streaming
TYPICAL_LIB := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(addprefix $(KIT)/sky130_sram_macros/gds/,$(addsuffix .gds,$(SRAMS)))
STREAM_TECH := $(PLATFORM)/sky130hd.lyt

# SRAM LEFs with a gate area on every input, made at run time for the router and sign-off
SRAM_GATE_AREA := $(shell sed -n 's/^set route(sram_gate_area) //p' flow/settings_backend.tcl)
SRAM_ANTENNA_LEFS := $(addprefix $(BUILD)/lef/,$(addsuffix .lef,$(SRAMS)))

export TYPICAL_LIB RC_RULES_DIR

.PHONY: spares cts route route-repair finish gds clock-report backend worst-paths readme-picture

spares: $(SPARES_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
route-repair: $(ROUTE_REPAIR_DB)
finish: $(FINAL_DEF)
gds: $(FINAL_GDS)
clock-report: $(CLOCK_REPORT)
backend: gds clock-report

$(SRAM_ANTENNA_LEFS) &: scripts/sram_antenna_lefs.py flow/settings_backend.tcl
	python3 scripts/sram_antenna_lefs.py $(SRAM_GATE_AREA) $(BUILD)/lef $(SRAM_LEFS)

$(SPARES_DB): $(PLACED_DEF) flow/spares.tcl flow/change_map.tcl flow/settings_backend.tcl $(FLOW_COMMON) | $(LOGS)
	$(PNR_RUN) -log $(LOGS)/spares.log flow/spares.tcl > /dev/null
	python3 scripts/check_flow_log.py $(LOGS)/spares.log

$(CTS_DB): $(SPARES_DB) flow/cts.tcl flow/settings_backend.tcl $(FLOW_COMMON)
	$(PNR_RUN) -log $(LOGS)/cts.log flow/cts.tcl > /dev/null
	python3 scripts/check_flow_log.py $(LOGS)/cts.log

$(GLOBAL_ROUTE_DB) $(ROUTE_DB) &: $(CTS_DB) flow/route.tcl flow/settings_backend.tcl $(FLOW_COMMON) $(SRAM_ANTENNA_LEFS)
	SRAM_LEFS="$(SRAM_ANTENNA_LEFS)" $(PNR_RUN) -log $(LOGS)/route.log flow/route.tcl > /dev/null
	python3 scripts/check_flow_log.py $(LOGS)/route.log

$(ROUTE_REPAIR_DB): $(ROUTE_DB) flow/route_repair.tcl flow/change_map.tcl tools/repair_price.tcl flow/settings_backend.tcl $(FLOW_COMMON)
	SRAM_LEFS="$(SRAM_ANTENNA_LEFS)" $(PNR_RUN) -log $(LOGS)/route_repair.log flow/route_repair.tcl > /dev/null
	python3 scripts/check_flow_log.py $(LOGS)/route_repair.log

$(FINAL_DB) $(FINAL_DEF) $(FINAL_V) &: $(ROUTE_REPAIR_DB) flow/finish.tcl flow/settings_backend.tcl $(FLOW_COMMON)
	SRAM_LEFS="$(SRAM_ANTENNA_LEFS)" $(PNR_RUN) -log $(LOGS)/finish.log flow/finish.tcl > /dev/null
	python3 scripts/check_flow_log.py $(LOGS)/finish.log

$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(FINAL_DEF) --tech $(STREAM_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_ANTENNA_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) \
	  --top $(TOP) --out $@ > $(LOGS)/gds.log 2>&1 || { cat $(LOGS)/gds.log; exit 1; }

$(CLOCK_REPORT): $(FINAL_DB) scripts/clock_report.tcl
	CLOCK_DB=$(FINAL_DB) SRAM_LEFS="$(SRAM_ANTENNA_LEFS)" \
	$(PNR_RUN) -log $(LOGS)/clock_report.log scripts/clock_report.tcl > /dev/null
	grep "^Clock:\|^Slack:" $(LOGS)/clock_report.log

# Worst paths of the final database, committed under runs/ with this target as its generator.
# RUN_NAME, when given, names the run in the excerpt's first line.
WORST_PATHS := runs/worst_paths$(LEVEL_SUFFIX).txt
SIGNOFF_PARASITICS := build/signoff/$(TOP)$(LEVEL_SUFFIX)/parasitics
RUN_NAME ?=

worst-paths: $(FINAL_DB) scripts/worst_paths.tcl
	mkdir -p $(BUILD)/reports/worst_paths
	PATHS_DB=$(FINAL_DB) PATHS_FILE=$(WORST_PATHS) PATHS_SIGNOFF_DIR=$(SIGNOFF_PARASITICS) \
	PATHS_LABEL="$(FINAL_DB)$(if $(RUN_NAME), of $(RUN_NAME))" SRAM_LEFS="$(SRAM_ANTENNA_LEFS)" \
	$(PNR_RUN) -log $(BUILD)/reports/worst_paths/worst_paths.log scripts/worst_paths.tcl > /dev/null
	grep "^Parasitics:\|^Worst paths:" $(BUILD)/reports/worst_paths/worst_paths.log

# The sign-off configuration names the SRAM views with gate areas
early function: $(SRAM_ANTENNA_LEFS)

# The README's picture of the routed design, committed under doc/ with this target as its
# generator. At 2.6 um a pixel the rows, the wires and the macros stay apart in about 100 KB.
readme-picture: $(FINAL_DEF) scripts/layout_picture.py
	python3 scripts/layout_picture.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_ANTENNA_LEFS) \
	  --resolution 2.6 --out doc/layout$(LEVEL_SUFFIX).png
	test $$(stat -c %s doc/layout$(LEVEL_SUFFIX).png) -le 204800

# Power by unit over sign-off's power window, with the engine running: sign-off's power by
# instance, with each synthesized gate given to the units whose registers, clock gates or
# SRAMs it feeds (the netlist is flat), and the SRAMs' figures of the specification apart
POWER_UNITS := $(BUILD)/reports/power_units.tsv
SIGNOFF_POWER := build/signoff/$(LEVEL)/power/instances.tsv

.PHONY: power-units cell-growth
power-units: scripts/power_units.py
	test -s $(SIGNOFF_POWER) || { echo "no sign-off power report at $(SIGNOFF_POWER)"; exit 1; }
	python3 scripts/power_units.py --limits signoff/$(LEVEL).limits.toml $(SIGNOFF_POWER) $(FINAL_V) > $(POWER_UNITS)
	column -t -s "$$(printf '\t')" $(POWER_UNITS)

# Cells and cell area that each stage adds to the synthesis netlist, by kind
CELL_STAGES := 1_floorplan 2_scan_swap 4_global_place 5_scan_stitch 6_placed 7_spares 8_cts \
  10_1_route_repair 11_final
CELL_GROWTH := $(BUILD)/reports/cell_growth.tsv

cell-growth: $(FINAL_DB) scripts/stage_cells.tcl scripts/cell_growth.py
	mkdir -p $(BUILD)/reports/cells
	for stage in $(CELL_STAGES); do \
	  STAGE_DB=$(BUILD)/$$stage.odb CELLS_OUT=$(BUILD)/reports/cells/$$stage.tsv \
	  $(PNR_RUN) -log $(BUILD)/reports/cells/$$stage.log scripts/stage_cells.tcl > /dev/null || exit 1; \
	done
	python3 scripts/cell_growth.py $(SYNTH_V) $(foreach stage,$(CELL_STAGES),$(stage) $(BUILD)/reports/cells/$(stage).tsv) > $(CELL_GROWTH)
	column -t -s "$$(printf '\t')" $(CELL_GROWTH)

# Lengths of the loop's long nets: the net-length models on the floorplan's macros and pins
# against the routed wire, committed under runs/ with this target as its generator
NET_LENGTHS := runs/net_lengths$(LEVEL_SUFFIX).txt

.PHONY: net-lengths
net-lengths: $(PLACED_DEF) $(FINAL_DEF) scripts/net_lengths.py
	{ echo "# make net-lengths LEVEL=$(LEVEL)$(if $(RUN_NAME), ($(RUN_NAME)))"; \
	  echo "# estimates from the macros and pins of $(PLACED_DEF), mean over each class's nets"; \
	  python3 scripts/net_lengths.py estimate --def $(PLACED_DEF) --lef $(SRAM_LEFS) || exit 1; \
	  echo; echo "# routed wire of $(FINAL_DEF), each net followed through its buffers"; \
	  python3 scripts/net_lengths.py routed --def $(FINAL_DEF) || exit 1; } > $(NET_LENGTHS).new
	mv $(NET_LENGTHS).new $(NET_LENGTHS)
	column -t -s "$$(printf '\t')" $(NET_LENGTHS)
