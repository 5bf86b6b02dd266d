# Anti-windup ECO on the routed base database: logic edit, routing, finish, GDS, clock
# report, scan shift and equivalence with the patched RTL

ECO_START ?= $(BUILD)
ECO_BUILD ?= build/eco
ECO_LOGS ?= $(ECO_BUILD)/logs
ECO_SYNTH_V ?= $(ECO_BUILD)/synth/synth.v

ECO_START_DEF := $(ECO_BUILD)/11_start.def
ECO_EDIT_DB := $(ECO_BUILD)/12_1_edit.odb
ECO_EDIT_DEF := $(ECO_BUILD)/12_1_edit.def
ECO_RESTORED_DEF := $(ECO_BUILD)/12_2_0_restored.def
ECO_TRIM_DEF := $(ECO_BUILD)/12_2_1_trim.def
ECO_ROUTE_DEF := $(ECO_BUILD)/12_2_route.def
ECO_SCRATCH := $(ECO_BUILD)/scratch
ECO_PLAN_DIR := $(ECO_BUILD)/reports/eco
ECO_DB := $(ECO_BUILD)/12_eco.odb
ECO_DEF := $(ECO_BUILD)/12_eco.def
ECO_V := $(ECO_BUILD)/12_eco.v
ECO_GDS := $(ECO_BUILD)/$(TOP).gds
ECO_CLOCK_REPORT := $(ECO_BUILD)/reports/clock/clock_report.rpt
ECO_SCRIPTS := flow/eco_common.tcl flow/change_map.tcl flow/settings_backend.tcl $(FLOW_COMMON)

# The base's own SRAM views, so that the ECO reads the same masters as its start
ECO_SRAM_LEFS := $(addprefix $(ECO_START)/lef/,$(addsuffix .lef,$(SRAMS)))
ECO_SRAM_LIBS := $(addprefix $(ECO_START)/lib/,$(SRAM_LIB_NAMES))
ECO_ENV = BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_SYNTH=$(ECO_SYNTH_V) \
  SRAM_LEFS="$(ECO_SRAM_LEFS)" SRAM_LIBS="$(ECO_SRAM_LIBS)"

define run_eco_stage
	$(ECO_ENV) $(PNR_RUN) -log $(ECO_LOGS)/$(1).log flow/$(1).tcl > /dev/null
	python3 scripts/check_flow_log.py $(ECO_LOGS)/$(1).log
endef

.PHONY: eco eco-edit eco-route eco-finish eco-gds eco-clock-report eco-scan-shift eco-worst-paths

eco-edit: $(ECO_EDIT_DB)
eco-route: $(ECO_ROUTE_DEF)
eco-finish: $(ECO_DEF)
eco-gds: $(ECO_GDS)
eco-clock-report: $(ECO_CLOCK_REPORT)

# The sign-off configuration compares the ECO with this copy of the start.
$(ECO_START_DEF): $(ECO_START)/11_final.def
	mkdir -p $(@D) $(ECO_PLAN_DIR)
	cp $< $@
	rm -f $(ECO_PLAN_DIR)/blocked_pins.txt $(ECO_PLAN_DIR)/blocked_pins_pass.txt $(ECO_PLAN_DIR)/isolate_nets.txt $(ECO_PLAN_DIR)/guard_pins.txt

# The edit also writes its DEF, the routing plan and the nets whose wiring its repair took away.
$(ECO_EDIT_DB) $(ECO_EDIT_DEF) &: $(ECO_START)/11_final.odb $(ECO_SYNTH_V) $(ECO_START_DEF) flow/eco.tcl $(ECO_SCRIPTS) | $(ECO_LOGS)
	$(call run_eco_stage,eco)

# Routing of the changed nets alone (flow/eco_route.tcl): the repaired nets get the base's
# wiring back, the trim pass cuts back the nets with held wiring that lost pins, and the
# route pass routes the rest on met1 to met4. Each pass's wiring is spliced into the DEF before it.
$(ECO_RESTORED_DEF): $(ECO_EDIT_DEF) $(ECO_START_DEF) scripts/splice_routes.py
	python3 scripts/splice_routes.py --restore --in $(ECO_EDIT_DEF) --routed $(ECO_START_DEF) \
	  --nets $(ECO_PLAN_DIR)/restore.nets --out $@

define run_route_pass
	mkdir -p $(ECO_SCRATCH)
	ECO_ROUTE_PASS=$(1) ECO_ROUTE_IN=$(2) ECO_ROUTE_OUT=$(ECO_SCRATCH)/$(1).def \
	$(ECO_ENV) $(PNR_RUN) -log $(ECO_LOGS)/eco_route_$(1).log flow/eco_route.tcl > /dev/null
	python3 scripts/check_flow_log.py $(ECO_LOGS)/eco_route_$(1).log
	python3 scripts/splice_routes.py --in $(2) --routed $(ECO_SCRATCH)/$(1).def \
	  --nets $(ECO_SCRATCH)/$(1).def.nets --out $(3)
endef

$(ECO_TRIM_DEF): $(ECO_RESTORED_DEF) flow/eco_route.tcl scripts/splice_routes.py $(ECO_SCRIPTS)
	$(call run_route_pass,trim,$(ECO_RESTORED_DEF),$@)

# The route pass lists the pins that it found no way into, with no held net beside them to
# route again; the edit then replaces their gates by clones, and the ECO tries again, while
# each attempt adds pins to the list.
ECO_ATTEMPTS := 8
ECO_BLOCKED := $(ECO_PLAN_DIR)/blocked_pins.txt

$(ECO_ROUTE_DEF): $(ECO_TRIM_DEF) flow/eco_route.tcl scripts/splice_routes.py $(ECO_SCRIPTS)
	last=$$(cat $(ECO_BLOCKED) 2>/dev/null | sort -u | wc -l); \
	for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
	  if [ $$attempt -gt 1 ]; then $(MAKE) --no-print-directory -W flow/eco.tcl $(ECO_TRIM_DEF) || exit 1; fi; \
	  if $(MAKE) --no-print-directory eco-route-pass; then exit 0; fi; \
	  cat $(ECO_PLAN_DIR)/blocked_pins_pass.txt >> $(ECO_BLOCKED) 2>/dev/null; \
	  count=$$(cat $(ECO_BLOCKED) 2>/dev/null | sort -u | wc -l); \
	  if [ $$count -le $$last ]; then echo "ECO attempt $$attempt: the route pass failed, and no pin was added to $(ECO_BLOCKED)"; exit 1; fi; \
	  echo "ECO attempt $$attempt: $$count pins without a way in, so the edit runs again"; last=$$count; \
	done; echo "ECO: no route after $(ECO_ATTEMPTS) attempts"; exit 1

.PHONY: eco-route-pass
eco-route-pass:
	$(call run_route_pass,route,$(ECO_TRIM_DEF),$(ECO_ROUTE_DEF))

# The finish lists the nets of the base that the change loads over the slew limit on the
# extracted wires, and the pins of new nets that break the antenna rule; the edit then
# puts the gained loads of the first behind buffers and a spare diode on each pin of the
# second, and the ECO tries again, while each attempt adds to the lists.
ECO_FINISH_ATTEMPTS := 3
ECO_ISOLATED := $(ECO_PLAN_DIR)/isolate_nets.txt $(ECO_PLAN_DIR)/guard_pins.txt

$(ECO_DB) $(ECO_DEF) $(ECO_V) &: $(ECO_ROUTE_DEF) flow/eco_finish.tcl flow/reports.tcl $(ECO_SCRIPTS)
	last=$$(cat $(ECO_ISOLATED) 2>/dev/null | sort -u | wc -l); \
	for attempt in $$(seq 1 $(ECO_FINISH_ATTEMPTS)); do \
	  if [ $$attempt -gt 1 ]; then $(MAKE) --no-print-directory -W flow/eco.tcl $(ECO_ROUTE_DEF) || exit 1; fi; \
	  if $(MAKE) --no-print-directory eco-finish-pass; then exit 0; fi; \
	  cp $(ECO_LOGS)/eco_finish.log $(ECO_LOGS)/eco_finish_$$attempt.log; \
	  count=$$(cat $(ECO_ISOLATED) 2>/dev/null | sort -u | wc -l); \
	  if [ $$count -le $$last ]; then echo "ECO finish attempt $$attempt: the finish failed, and nothing was added to $(ECO_ISOLATED)"; exit 1; fi; \
	  echo "ECO finish attempt $$attempt: $$count nets of the base over the slew limit or pins of new nets over the antenna rule, so the edit runs again"; last=$$count; \
	done; echo "ECO: the finish failed after $(ECO_FINISH_ATTEMPTS) attempts"; exit 1

.PHONY: eco-finish-pass
eco-finish-pass:
	$(call run_eco_stage,eco_finish)

$(ECO_GDS): $(ECO_DEF) scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(ECO_DEF) --tech $(STREAM_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(ECO_SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS) \
	  --top $(TOP) --out $@ > $(ECO_LOGS)/gds.log 2>&1 || { cat $(ECO_LOGS)/gds.log; exit 1; }

$(ECO_CLOCK_REPORT): $(ECO_DB) scripts/clock_report.tcl
	$(ECO_ENV) CLOCK_DB=$(ECO_DB) $(PNR_RUN) -log $(ECO_LOGS)/clock_report.log scripts/clock_report.tcl > /dev/null
	grep "^Clock:\|^Slack:" $(ECO_LOGS)/clock_report.log

# Worst paths of the ECO database with the revision's own sign-off extraction, committed
# under runs/ with this target as its generator (the base's are made by worst-paths)
ECO_WORST_PATHS := runs/worst_paths_eco$(LEVEL_SUFFIX).txt
ECO_SIGNOFF_PARASITICS := build/signoff/$(TOP)_eco$(LEVEL_SUFFIX)/parasitics

eco-worst-paths: $(ECO_DB) scripts/worst_paths.tcl
	mkdir -p $(ECO_BUILD)/reports/worst_paths
	$(ECO_ENV) PATHS_DB=$(ECO_DB) PATHS_FILE=$(ECO_WORST_PATHS) PATHS_SIGNOFF_DIR=$(ECO_SIGNOFF_PARASITICS) \
	PATHS_FLOW_SPEF=$(ECO_BUILD)/12_eco \
	PATHS_LABEL="$(ECO_DB)$(if $(RUN_NAME), of $(RUN_NAME))" \
	$(PNR_RUN) -log $(ECO_BUILD)/reports/worst_paths/worst_paths.log scripts/worst_paths.tcl > /dev/null
	grep "^Parasitics:\|^Worst paths:" $(ECO_BUILD)/reports/worst_paths/worst_paths.log

# Slack of the change's paths in the revision, with its own sign-off extraction, committed
# under runs/ with this target as its generator
ECO_CHANGE_PATHS := runs/change_paths_eco$(LEVEL_SUFFIX).txt

.PHONY: eco-change-paths
eco-change-paths: $(ECO_DB) scripts/change_paths.tcl
	mkdir -p $(ECO_BUILD)/reports/worst_paths
	$(ECO_ENV) PATHS_DB=$(ECO_DB) PATHS_FILE=$(ECO_CHANGE_PATHS) PATHS_SIGNOFF_DIR=$(ECO_SIGNOFF_PARASITICS) \
	PATHS_FLOW_SPEF=$(ECO_BUILD)/12_eco PATHS_LABEL="$(ECO_DB)$(if $(RUN_NAME), of $(RUN_NAME))" \
	$(PNR_RUN) -log $(ECO_BUILD)/reports/worst_paths/change_paths.log scripts/change_paths.tcl > /dev/null
	cat $(ECO_CHANGE_PATHS)

eco-scan-shift: $(ECO_V)
	SCAN_JOBS=$(THREADS) SCAN_BUILD=$(ECO_BUILD)/scan scripts/scan_shift.sh $(ECO_V)

# eco-equiv proves ECO_NETLIST, which is the routed netlist unless given otherwise.
eco: $(ECO_GDS) $(ECO_CLOCK_REPORT) eco-scan-shift eco-equiv

# The supply wiring on every layer and the wiring of every clock net, held from the start
# (the sign-off's [frozen] layers and clock_tree keys judge via4 and met5, and the tree's
# cells, places and sinks), and the same check seen to fail on a copy with one met4 strap
# of VPWR, and on one with one clock wire, moved by a site
ECO_HELD_WIRING := $(ECO_BUILD)/reports/eco/held_wiring.txt

.PHONY: eco-held-wiring eco-held-wiring-self-test

eco-held-wiring: $(ECO_DEF) $(ECO_START_DEF)
	status=0; python3 scripts/check_held_wiring.py $(ECO_START_DEF) $(ECO_DEF) > $(ECO_HELD_WIRING) || status=1; \
	cat $(ECO_HELD_WIRING); exit $$status

eco-held-wiring-self-test: $(ECO_DEF) $(ECO_START_DEF)
	mkdir -p $(ECO_BUILD)/bad
	for kind in supply clock; do \
	  python3 scripts/move_wire.py $$kind $(ECO_DEF) $(ECO_BUILD)/bad/moved_$$kind.def || exit 1; \
	  if python3 scripts/check_held_wiring.py $(ECO_START_DEF) $(ECO_BUILD)/bad/moved_$$kind.def \
	    > $(ECO_BUILD)/bad/moved_$$kind.txt; then echo "the held wiring check passed a moved $$kind wire"; exit 1; fi; \
	  grep "^FAIL $$kind net" $(ECO_BUILD)/bad/moved_$$kind.txt || exit 1; \
	done
	rm -f $(ECO_BUILD)/bad/moved_*.def

# Masks that the revision changes: a layer-by-layer XOR of the two revisions' GDS, which
# lists every layer and datatype with its count of differing shapes and fails if any
# layer below the contact to met1 differs (a metal-only change), and the same comparison
# seen to fail on a copy of the revision's GDS with one cell moved by a site
ECO_MASKS := $(ECO_BUILD)/reports/eco/masks.txt
MASK_LAYER_NAMES := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
MASK_METAL_ONLY := mcon met1 via met2 via2 met3 via3 met4
MASK_DIFF = python3 scripts/mask_diff.py --top $(TOP) --may-differ $(MASK_METAL_ONLY) \
  --layer-names $(MASK_LAYER_NAMES) --threads $(THREADS)

.PHONY: eco-masks eco-masks-self-test

eco-masks: $(FINAL_GDS) $(ECO_GDS) scripts/mask_diff.py
	mkdir -p $(dir $(ECO_MASKS))
	status=0; $(MASK_DIFF) $(FINAL_GDS) $(ECO_GDS) > $(ECO_MASKS) || status=1; \
	cat $(ECO_MASKS); exit $$status

eco-masks-self-test: $(ECO_GDS) scripts/mask_diff.py scripts/move_cell_gds.py
	mkdir -p $(ECO_BUILD)/bad
	python3 scripts/move_cell_gds.py $(ECO_GDS) $(ECO_BUILD)/bad/moved_cell.gds --top $(TOP)
	if $(MASK_DIFF) $(ECO_GDS) $(ECO_BUILD)/bad/moved_cell.gds > $(ECO_BUILD)/bad/moved_cell.txt; then \
	  echo "the mask comparison passed a cell moved by a site"; exit 1; fi
	grep "^FAIL base layers differ" $(ECO_BUILD)/bad/moved_cell.txt
	rm -f $(ECO_BUILD)/bad/moved_cell.gds
