# LLR fix: the absent symbol of an odd payload sent as 00000 in each field. The frozen sources
# stay as they are; the patches apply to a copy of them in $(FIX_SRC), which the fix's design
# files, bench and synthesis read.
FIX_PATCHES := $(sort $(wildcard eco/llr_absent_zero/*.patch))
FIX_SRC := $(BUILD)/fix/src
FIX_INPUTS := $(sort $(shell find rtl model tests/cases -type f -not -path '*/__pycache__/*' -not -path '*/.pytest_cache/*')) \
	tb/numfor_demod_tb.sv

$(BUILD)/fix/src.stamp: FORCE
	$(call write_stamp,$@,$(FIX_PATCHES) $(FIX_INPUTS),)

# patch with no fuzz, so that a hunk that does not match exactly stops the copy
$(FIX_SRC)/patches.txt: $(BUILD)/fix/src.stamp FORCE
	$(call run_stage,$<,$@,rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC) && cp --parents $(FIX_INPUTS) $(FIX_SRC) && \
	  for patch in $(FIX_PATCHES); do patch -d $(FIX_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(BUILD)/fix/patch.log || \
	  { cat $(BUILD)/fix/patch.log; echo "$$patch does not apply"; rm -rf $(FIX_SRC); exit 1; }; done && sha256sum $(FIX_PATCHES) > $@)

.PHONY: fix-sources
fix-sources: $(FIX_SRC)/patches.txt

# the patched partition, synthesized exactly as the frozen one
RTL_$(PARTITION)_fix := $(addprefix $(FIX_SRC)/,$(RTL_$(PARTITION)))
FIX_SYNTH := $(BUILD)/$(PARTITION)_fix

$(FIX_SYNTH)/1_synth.stamp: $(FIX_SRC)/patches.txt FORCE
	$(call write_stamp,$@,$(RTL_$(PARTITION)_fix) $(TECH_LEF) $(CELL_SLOW_LIB) $(foreach m,$(MACROS_$(PARTITION)),$(call sram_slow_lib,$(m))) \
	  tools/synth.tcl tools/tools.mk constraints/$(PARTITION)/func.sdc,$(THREADS) $(DONT_USE) $(BLACKBOXES_$(PARTITION)))

$(FIX_SYNTH)/1_synth.v: $(FIX_SYNTH)/1_synth.stamp FORCE
	$(call run_stage,$<,$@,rm -rf $(FIX_SYNTH)/1_synth.stages && $(call synth_env,$(PARTITION)) STAGE_DIR=$(FIX_SYNTH) \
	  RTL_FILES="$(RTL_$(PARTITION)_fix)" $(call SYNTH_RUN,$(FIX_SYNTH)/1_synth) > $(FIX_SYNTH)/1_synth.log 2>&1 && \
	  $(call SYNTH_SUMMARY,$(FIX_SYNTH)/1_synth) || { tail -20 $(FIX_SYNTH)/1_synth.log; exit 1; })

.PHONY: $(PARTITION)_fix-synth
$(PARTITION)_fix-synth: $(FIX_SYNTH)/1_synth.v
