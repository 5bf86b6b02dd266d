# Anti-windup revision: the testbench and model patched in a copy, and the revision's function checks

ECO_SRC ?= $(ECO_BUILD)/src
ECO_TB := $(ECO_SRC)/tb
ECO_BENCH_PATCH := eco/bench.patch
ECO_BENCH_FILES := $(ECO_TB)/witney_dan_model.sv $(ECO_TB)/witney_dan_tb.sv
ECO_LAG_DIR := build/eco_bench$(LEVEL_FOLDER)

.PHONY: eco-bench eco-function eco-lag-fails eco-crossing-fails eco-toward-fails

# Fresh copy of tb/ with the revision's model and runs, refused on any reject, offset or fuzz
eco-bench:
	rm -rf $(ECO_TB)
	mkdir -p $(ECO_SRC)
	cp -r tb $(ECO_TB)
	cd $(ECO_SRC) && patch -p0 --forward --no-backup-if-mismatch --fuzz=0 < $(abspath $(ECO_BENCH_PATCH)) > tb.patch.log \
	  || { cat tb.patch.log; exit 1; }
	! grep -E 'Hunk|FAILED|reject|Reversed' $(ECO_SRC)/tb.patch.log
	test -z "$$(find $(ECO_TB) -name '*.rej' -o -name '*.orig')"

# Sign-off's function checks of the revision: lock, design description, every bench run,
# coverage and mutants, all on the patched RTL
eco-function: eco-rtl eco-bench
	signoff run $(SIGNOFF_ECO) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/eco_function$(LEVEL_SUFFIX)

# The flag must come from DAC word m - 3. A model built with a lag of 2 or 4 words has to
# fail the slot run against the patched RTL, on a DAC word, while the lag of 3 passes it.
ECO_LAG_RUN := +test=clip_slots +seed=13 +period_ns=$(CORE_PERIOD_NS)

eco-lag-fails: eco-rtl eco-bench
	$(call SIM_BENCH,$(ECO_LAG_DIR)/lag3,$(ECO_RTL_FILES) $(ECO_BENCH_FILES),,$(ECO_LAG_RUN))
	grep -q '^BENCH PASS' $(ECO_LAG_DIR)/lag3/sim.log
	! grep -q '^BENCH FAIL' $(ECO_LAG_DIR)/lag3/sim.log
	for lag in 2 4; do \
	  $(call SIM_BENCH,$(ECO_LAG_DIR)/lag$$lag,$(ECO_RTL_FILES) $(ECO_BENCH_FILES),WITNEY_DAN_FLAG_LAG=$$lag,$(ECO_LAG_RUN)); \
	  grep -m 1 '^ERROR .* DAC sample' $(ECO_LAG_DIR)/lag$$lag/sim.log || exit 1; \
	  grep -q '^BENCH FAIL' $(ECO_LAG_DIR)/lag$$lag/sim.log || exit 1; \
	  ! grep -q '^BENCH PASS' $(ECO_LAG_DIR)/lag$$lag/sim.log || exit 1; \
	  echo "lag of $$lag words: the slot run fails, as it must"; \
	done

# $(call ECO_RULE_COPY,FOLDER,PATCHES) copies the patched RTL and bench into FOLDER and applies
# PATCHES there, refused on any reject, offset or fuzz
ECO_RULE_COPY = rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_SRC)/rtl $(ECO_TB) $(1) && \
	for change in $(2); do \
	  (cd $(1) && patch -p0 --forward --no-backup-if-mismatch --fuzz=0 < $(CURDIR)/$$change) \
	    > $(1)/$$(basename $$change).log || { cat $(1)/$$(basename $$change).log; exit 1; }; \
	  ! grep -E 'Hunk|FAILED|reject|Reversed' $(1)/$$(basename $$change).log || exit 1; \
	done && \
	test -z "$$(find $(1) -name '*.rej' -o -name '*.orig')"

# A step across zero that would grow the magnitude is held while clipped. The revision's
# first hold rule took it, and with that rule in the patched RTL the crossing run has to
# fail on channel 3's AMP_I, while the present rule passes it. With the first rule in the
# model too, the model agrees with the RTL, and the bench's own checks (the hold rule
# applied to what the engine shows, the literal AMP_I of the case) have to fail instead.
ECO_CROSSING_DIR := build/eco_crossing$(LEVEL_FOLDER)
ECO_OLD_SRC := $(ECO_CROSSING_DIR)/src
ECO_OLD_RULE := tests/cases/witney_dan_integrator_old_rule.patch
ECO_OLD_MODEL := tests/cases/witney_dan_model_old_rule.patch
ECO_OLD_RTL_FILES := $(patsubst $(ECO_SRC)/%,$(ECO_OLD_SRC)/%,$(ECO_RTL_FILES))
ECO_OLD_BENCH_FILES := $(patsubst $(ECO_SRC)/%,$(ECO_OLD_SRC)/%,$(ECO_BENCH_FILES))
ECO_CROSSING_RUN := +test=clip_crossing +seed=13 +period_ns=$(CORE_PERIOD_NS)

# Random clipped runs, in which the same check has to find each bad rule on its own
ECO_CLIP_RUNS := +test=clip_slots,clip_rules +seed=13 +period_ns=$(CORE_PERIOD_NS)

# The second bad rule (below) has its own target, run first, so that both are checked wherever
# this one is.
eco-crossing-fails: eco-rtl eco-bench eco-toward-fails
	$(call ECO_RULE_COPY,$(ECO_OLD_SRC),$(ECO_OLD_RULE) $(ECO_OLD_MODEL))

	$(call SIM_BENCH,$(ECO_CROSSING_DIR)/present_rule,$(ECO_RTL_FILES) $(ECO_BENCH_FILES),,$(ECO_CROSSING_RUN))
	grep -q '^BENCH PASS' $(ECO_CROSSING_DIR)/present_rule/sim.log
	! grep -q '^BENCH FAIL' $(ECO_CROSSING_DIR)/present_rule/sim.log

	$(call SIM_BENCH,$(ECO_CROSSING_DIR)/first_rule,$(ECO_OLD_RTL_FILES) $(ECO_BENCH_FILES),,$(ECO_CROSSING_RUN))
	grep -m 1 '^ERROR .*AMP_I of channel 3 ' $(ECO_CROSSING_DIR)/first_rule/sim.log
	grep -q '^BENCH FAIL' $(ECO_CROSSING_DIR)/first_rule/sim.log
	! grep -q '^BENCH PASS' $(ECO_CROSSING_DIR)/first_rule/sim.log

	$(call SIM_BENCH,$(ECO_CROSSING_DIR)/first_rule_model,$(ECO_OLD_RTL_FILES) $(ECO_OLD_BENCH_FILES),,$(ECO_CROSSING_RUN))
	! grep -q 'expected .* (or a value held during the access)' $(ECO_CROSSING_DIR)/first_rule_model/sim.log
	grep -m 1 '^ERROR .*while clipped, which grows its magnitude' $(ECO_CROSSING_DIR)/first_rule_model/sim.log
	grep -m 1 '^ERROR .*AMP_I of channel 3 reads 0xfff0011f, the case gives 0x000000ff' $(ECO_CROSSING_DIR)/first_rule_model/sim.log
	grep -q '^BENCH FAIL' $(ECO_CROSSING_DIR)/first_rule_model/sim.log
	! grep -q '^BENCH PASS' $(ECO_CROSSING_DIR)/first_rule_model/sim.log

	$(call SIM_BENCH,$(ECO_CROSSING_DIR)/first_rule_random,$(ECO_OLD_RTL_FILES) $(ECO_OLD_BENCH_FILES),,$(ECO_CLIP_RUNS))
	grep -m 1 '^ERROR .*while clipped, which grows its magnitude' $(ECO_CROSSING_DIR)/first_rule_random/sim.log
	grep -q '^BENCH FAIL' $(ECO_CROSSING_DIR)/first_rule_random/sim.log
	! grep -q '^BENCH PASS' $(ECO_CROSSING_DIR)/first_rule_random/sim.log

# A step across zero that ends nearer zero is taken while clipped. The revision's second
# hold rule took only steps toward zero that keep the sign, so it held that step: channel 3
# stays at 524,527 (0x000800ef) where the rule gives -524,017 (0xfff8010f). With the second
# rule in the patched RTL the shrinking crossing run has to fail on channel 3's AMP_I, while
# the present rule passes it. With the second rule in the model too, the hold rule that the
# bench applies to what the engine shows and the literal AMP_I of the case have to fail.
ECO_TOWARD_DIR := build/eco_toward$(LEVEL_FOLDER)
ECO_TOWARD_SRC := $(ECO_TOWARD_DIR)/src
ECO_TOWARD_RULE := tests/cases/witney_dan_integrator_toward_rule.patch
ECO_TOWARD_MODEL := tests/cases/witney_dan_model_toward_rule.patch
ECO_TOWARD_RTL_FILES := $(patsubst $(ECO_SRC)/%,$(ECO_TOWARD_SRC)/%,$(ECO_RTL_FILES))
ECO_TOWARD_BENCH_FILES := $(patsubst $(ECO_SRC)/%,$(ECO_TOWARD_SRC)/%,$(ECO_BENCH_FILES))
ECO_SHRINKS_RUN := +test=clip_crossing_shrinks +seed=13 +period_ns=$(CORE_PERIOD_NS)

eco-toward-fails: eco-rtl eco-bench
	$(call ECO_RULE_COPY,$(ECO_TOWARD_SRC),$(ECO_TOWARD_RULE) $(ECO_TOWARD_MODEL))

	$(call SIM_BENCH,$(ECO_TOWARD_DIR)/present_rule,$(ECO_RTL_FILES) $(ECO_BENCH_FILES),,$(ECO_SHRINKS_RUN))
	grep -q '^BENCH PASS' $(ECO_TOWARD_DIR)/present_rule/sim.log
	! grep -q '^BENCH FAIL' $(ECO_TOWARD_DIR)/present_rule/sim.log

	$(call SIM_BENCH,$(ECO_TOWARD_DIR)/second_rule,$(ECO_TOWARD_RTL_FILES) $(ECO_BENCH_FILES),,$(ECO_SHRINKS_RUN))
	grep -m 1 '^ERROR .*AMP_I of channel 3 reads 524527, expected -524017' $(ECO_TOWARD_DIR)/second_rule/sim.log
	grep -m 1 '^ERROR .*AMP_I of channel 3 reads 0x000800ef, the case gives 0xfff8010f' $(ECO_TOWARD_DIR)/second_rule/sim.log
	grep -q '^BENCH FAIL' $(ECO_TOWARD_DIR)/second_rule/sim.log
	! grep -q '^BENCH PASS' $(ECO_TOWARD_DIR)/second_rule/sim.log

	$(call SIM_BENCH,$(ECO_TOWARD_DIR)/second_rule_model,$(ECO_TOWARD_RTL_FILES) $(ECO_TOWARD_BENCH_FILES),,$(ECO_SHRINKS_RUN))
	! grep -q 'expected .* (or a value held during the access)' $(ECO_TOWARD_DIR)/second_rule_model/sim.log
	grep -m 1 '^ERROR .*channel 3 I held at 524527 with error -1048544 while clipped, although the step to -524017 would not grow its magnitude' $(ECO_TOWARD_DIR)/second_rule_model/sim.log
	grep -m 1 '^ERROR .*AMP_I of channel 3 reads 0x000800ef, the case gives 0xfff8010f' $(ECO_TOWARD_DIR)/second_rule_model/sim.log
	grep -q '^BENCH FAIL' $(ECO_TOWARD_DIR)/second_rule_model/sim.log
	! grep -q '^BENCH PASS' $(ECO_TOWARD_DIR)/second_rule_model/sim.log

	$(call SIM_BENCH,$(ECO_TOWARD_DIR)/second_rule_random,$(ECO_TOWARD_RTL_FILES) $(ECO_TOWARD_BENCH_FILES),,$(ECO_CLIP_RUNS))
	grep -m 1 '^ERROR .*while clipped, although the step .* would not grow its magnitude' $(ECO_TOWARD_DIR)/second_rule_random/sim.log
	grep -q '^BENCH FAIL' $(ECO_TOWARD_DIR)/second_rule_random/sim.log
	! grep -q '^BENCH PASS' $(ECO_TOWARD_DIR)/second_rule_random/sim.log
