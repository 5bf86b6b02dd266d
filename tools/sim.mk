# Four-state simulation: no control output unknown after reset (make xcheck)

SIM4_TOOL := poppy
XCHECK_DIR ?= build/xcheck$(LEVEL_FOLDER)
XCHECK_SEED ?= 1
XCHECK_KIT ?= $(PDK_ROOT)/sky130A/libs.ref
XCHECK_RTL ?= $(if $(RTL_FILES),$(RTL_FILES),$(wildcard rtl/*.sv))
XCHECK_BENCH := tb/witney_dan_model.sv tb/witney_dan_tb.sv

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' \
	  "-v $(XCHECK_KIT)/sky130_fd_sc_hd/verilog/primitives.v" \
	  "-v $(XCHECK_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
	  $(XCHECK_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	  $(XCHECK_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  $(XCHECK_RTL) $(XCHECK_BENCH) > $(XCHECK_DIR)/files.f
	$(SIM4_TOOL) sim -f $(XCHECK_DIR)/files.f --top witney_dan_tb --seed $(XCHECK_SEED) \
	  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -DWITNEY_DAN_LANES=$(LANES) --threads 4 \
	  +test=xcheck +seed=$(XCHECK_SEED) +period_ns=$(CORE_PERIOD_NS) > $(XCHECK_DIR)/xcheck.log 2>&1
	grep -E '^(SUMMARY|ERROR|BENCH)' $(XCHECK_DIR)/xcheck.log
	tail -n 5 $(XCHECK_DIR)/xcheck.log | grep -q '^BENCH PASS'

# One testbench run on RTL in the simulator, for checks of the project's own:
# $(call SIM_BENCH,FOLDER,SOURCES,DEFINES,PLUSARGS) leaves FOLDER/sim.log.
# The exit status is not the verdict: the caller reads the bench's last lines.
SIM_BENCH = mkdir -p $(1) && printf '%s\n' \
	  "-v $(XCHECK_KIT)/sky130_fd_sc_hd/verilog/primitives.v" \
	  "-v $(XCHECK_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
	  $(XCHECK_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	  $(XCHECK_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  $(2) > $(1)/files.f && \
	{ $(SIM4_TOOL) sim -f $(1)/files.f --top witney_dan_tb --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -DWITNEY_DAN_LANES=$(LANES) \
	  $(addprefix -D,$(3)) --threads $(THREADS) $(4) > $(1)/sim.log 2>&1 || true; }

# Table write caught by both resets at its edge, every endpoint that the request reaches
# forced to either outcome: the table as it is must pass, and the table before the reset
# mend must fail on an entry
TABLE_RESET_DIR := build/table_reset
TABLE_RESET_BENCH := tb/witney_dan_table_reset_tb.sv
TABLE_UNMENDED := tests/cases/witney_dan_table_unmended.sv
TABLE_RESET_SEED ?= 1

# $(call TABLE_RESET_SIM,FOLDER,RTL) leaves FOLDER/sim.log
TABLE_RESET_SIM = mkdir -p $(1) && printf '%s\n' \
	  "-v $(XCHECK_KIT)/sky130_fd_sc_hd/verilog/primitives.v" \
	  "-v $(XCHECK_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
	  $(XCHECK_KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	  $(XCHECK_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	  $(2) $(TABLE_RESET_BENCH) > $(1)/files.f && \
	{ $(SIM4_TOOL) sim -f $(1)/files.f --top witney_dan_table_reset_tb --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	  --threads $(THREADS) +seed=$(TABLE_RESET_SEED) > $(1)/sim.log 2>&1 || true; }

.PHONY: table-reset table-reset-fails
table-reset:
	$(call TABLE_RESET_SIM,$(TABLE_RESET_DIR)/mended,$(RTL_FILES))
	grep -E '^(NOTE .* after the edge|SUMMARY|ERROR|BENCH)' $(TABLE_RESET_DIR)/mended/sim.log
	tail -n 5 $(TABLE_RESET_DIR)/mended/sim.log | grep -q '^BENCH PASS'
	! grep -q '^BENCH FAIL' $(TABLE_RESET_DIR)/mended/sim.log

table-reset-fails:
	$(call TABLE_RESET_SIM,$(TABLE_RESET_DIR)/unmended,$(filter-out rtl/witney_dan_table.sv,$(RTL_FILES)) $(TABLE_UNMENDED))
	grep -m 1 '^ERROR .*: lane 0 entry [0-9]* reads ' $(TABLE_RESET_DIR)/unmended/sim.log
	grep -q '^BENCH FAIL' $(TABLE_RESET_DIR)/unmended/sim.log
	! grep -q '^BENCH PASS' $(TABLE_RESET_DIR)/unmended/sim.log
