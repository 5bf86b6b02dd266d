# Anti-windup revision: the base RTL patched in a copy, its synthesis and equivalence

ECO_BUILD ?= build/eco
# The routed base that the ECO starts from (also set in flow/eco.mk)
ECO_START ?= $(BUILD)
ECO_SRC := $(ECO_BUILD)/src
ECO_LOGS := $(ECO_BUILD)/logs
ECO_PATCH := eco/rtl.patch
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_DIGEST := $(ECO_SRC)/inputs.sha256
ECO_APPLIED := $(ECO_SRC)/rtl.applied
ECO_SYNTH_V := $(ECO_BUILD)/synth/synth.v
ECO_NETLIST ?= $(ECO_BUILD)/12_eco.v

.PHONY: eco-rtl eco-synth eco-equiv eco-inputs

eco-rtl: $(ECO_APPLIED)
eco-synth: $(ECO_SYNTH_V)

$(ECO_LOGS):
	mkdir -p $@

# The digest is rewritten only when the base RTL or the patch changes, so the
# copy below is redone on a change of content and not on a change of date alone.
$(ECO_DIGEST): eco-inputs
	@mkdir -p $(@D)
	@sha256sum rtl/*.sv $(ECO_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patched copy of the base RTL, refused on any reject, offset or fuzz
$(ECO_APPLIED): $(ECO_DIGEST)
	rm -rf $(ECO_SRC)/rtl $@
	cp -r rtl $(ECO_SRC)/rtl
	cd $(ECO_SRC) && patch -p1 --forward --no-backup-if-mismatch --fuzz=0 < $(abspath $(ECO_PATCH)) > patch.log \
	  || { cat patch.log; exit 1; }
	cat $(ECO_SRC)/patch.log
	! grep -E 'Hunk|FAILED|reject|Reversed' $(ECO_SRC)/patch.log
	test -z "$$(find $(ECO_SRC)/rtl -name '*.rej' -o -name '*.orig')"
	touch $@

# The base's synthesis run again with the same settings, writing its record of how each
# operator was built. Its netlist must equal the one that the start database was built
# from, or the record would describe another netlist.
ECO_CHOICES := $(ECO_BUILD)/base_synth/choices.txt

$(ECO_CHOICES): $(ECO_START)/synth/synth.v $(RTL_FILES) $(SDC_FILES) tools/eco_synth.tcl $(SRAM_LIBS) | $(ECO_LOGS)
	SYNTH_DIR=$(ECO_BUILD)/base_synth SYNTH_TOP=$(TOP) SYNTH_PARAMS="LANES=$(LANES)" SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" CELL_LEFS="$(CELL_LEF) $(SRAM_LEFS)" \
	SYNTH_CHOICES_OUT=$@.new $(ECO_SYNTH_RUN) > $(ECO_LOGS)/base_synth.log 2>&1 || { tail -20 $(ECO_LOGS)/base_synth.log; exit 1; }
	cmp $(ECO_BUILD)/base_synth/synth.v $(ECO_START)/synth/synth.v \
	  || { echo "the base's synthesis, run again, differs from $(ECO_START)/synth/synth.v"; exit 1; }
	mv $@.new $@

# Patched RTL, with the base revision's synthesis settings, built like the base wherever
# the patch leaves an operator as it was, so that the untouched logic keeps the structure
# of the routed base and sign-off's equivalence can pair it with the ECO netlist
$(ECO_SYNTH_V): $(ECO_APPLIED) $(ECO_CHOICES) $(SDC_FILES) tools/eco_synth.tcl $(SRAM_LIBS) | $(ECO_LOGS)
	SYNTH_DIR=$(ECO_BUILD)/synth SYNTH_TOP=$(TOP) SYNTH_PARAMS="LANES=$(LANES)" SYNTH_FILES="$(ECO_RTL_FILES)" \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" CELL_LEFS="$(CELL_LEF) $(SRAM_LEFS)" \
	SYNTH_LIKE=$(ECO_CHOICES) SYNTH_BORDERS=$(ECO_BUILD)/base_synth/borders.txt \
	$(ECO_SYNTH_RUN) > $(ECO_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	python3 scripts/count_cells.py $@ | tee $(ECO_BUILD)/synth/count.txt

# A netlist of the revision against the patched RTL
eco-equiv: $(ECO_NETLIST) $(ECO_SYNTH_V)
	LANES=$(LANES) SLOW_LIB=$(SLOW_LIB) SRAM_LIBS="$(SRAM_LIBS)" THREADS=$(THREADS) \
	$(EQUIV_SCRIPT) $(ECO_BUILD)/equiv $(TOP) $(ECO_NETLIST) $(ECO_BUILD)/synth/stages $(ECO_RTL_FILES)
