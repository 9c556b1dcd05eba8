# The Makefile does not include this file. Its rules build the metal-only revisions of releases 1.3
# to 1.5 on those releases' sources, and run at commit 62170eb.

# The metal-only fix of the LLR port, on spares of the kit-update databases. The partition's patch
# comes from the patched RTL's synthesis against its routed ECO netlist, and is taken in metal by
# flow/lib/fix.tcl. The top's layout stays that of its ECO; its fix variant places the fixed
# partition's views and layout.
FIX_PARTITION := $(BUILD)/$(PARTITION)_fix
FIX_PARTITION_LEF := $(FIX_PARTITION)/6_final.lef
fix_partition_lib = $(FIX_PARTITION)/6_final_$(1).lib
FIX_PARTITION_VIEWS := $(FIX_PARTITION_LEF) $(foreach c,$(CORNERS),$(call fix_partition_lib,$(c)))
FIX_LEFS_carrier_demod := $(ECO_LEFS_carrier_demod)
FIX_LEFS_numfor_demod := $(foreach m,$(MACROS_numfor_demod),$(call sram_lef,$(m))) $(FIX_PARTITION_LEF)
fix_libs_carrier_demod = $(call eco_libs_carrier_demod,$(1))
fix_libs_numfor_demod = $(call kit_cell_lib,$(1)) $(foreach m,$(MACROS_numfor_demod),$(call sram_lib,$(m),$(1))) $(call fix_partition_lib,$(1))
FIX_GDS_carrier_demod := $(ECO_GDS_carrier_demod)
FIX_GDS_numfor_demod := $(CELL_GDS) $(foreach m,$(MACROS_numfor_demod),$(call sram_gds,$(m))) $(FIX_PARTITION)/6_final.gds
FIX_INPUTS_carrier_demod :=
FIX_INPUTS_numfor_demod := $(FIX_PARTITION_VIEWS)

fix_env = $(call eco_env,$(1)) RESULTS=$(BUILD)/$(1)_fix START=$(BUILD)/$(1)_eco MACRO_LEFS="$(FIX_LEFS_$(1))" \
	SLOW_LIBS="$(call fix_libs_$(1),slow)" FAST_LIBS="$(call fix_libs_$(1),fast)" TYP_LIBS="$(call fix_libs_$(1),typ)"

stream_fix_gds = klayout -zz -r flow/lib/stream.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	-rd def_file=$(BUILD)/$(1)_fix/6_final.def -rd out=$(BUILD)/$(1)_fix/6_final.gds \
	-rd lefs="$(abspath $(KIT)/sg13g2_tech.lef $(CELL_LEF) $(FIX_LEFS_$(1)))" -rd gds="$(abspath $(FIX_GDS_$(1)))"

# the patch: gates whose inputs are nets of the routed ECO netlist, and the loads that move to them,
# with no net over the eight loads that sign-off allows
FIX_PATCH := $(FIX_PARTITION)/fix_patch.tcl
FIX_MAX_FANOUT := 8
# the patch takes gates of the spares' families only, from the partition's spare mix
FIX_FAMILIES := $(shell sed -n '/^set spare_mix {/,/^}/p' flow/$(PARTITION)/setup.tcl | grep -o 'sg13g2_[a-z0-9]*_[0-9]*' | grep -v sdfrbpq | sed 's/_[0-9]*$$//')

$(FIX_PARTITION)/fix_patch.stamp: $(BUILD)/$(PARTITION)_eco/6_final.odb $(FIX_PARTITION)/1_synth.v FORCE
	$(call write_stamp,$@,$(BUILD)/$(PARTITION)_eco/6_final.v $(FIX_PARTITION)/1_synth.v $(CELL_SLOW_LIB) scripts/fix_patch.py scripts/netlist.py scripts/kit.py flow/$(PARTITION)/setup.tcl,$(FIX_MAX_FANOUT) $(FIX_FAMILIES))

$(FIX_PATCH): $(FIX_PARTITION)/fix_patch.stamp FORCE
	$(call run_stage,$<,$@,python3 scripts/fix_patch.py --routed $(BUILD)/$(PARTITION)_eco/6_final.v --patched $(FIX_PARTITION)/1_synth.v \
	  --liberty $(CELL_SLOW_LIB) --max-fanout $(FIX_MAX_FANOUT) --families "$(FIX_FAMILIES)" --out $@ > $(FIX_PARTITION)/fix_patch.log 2>&1 || { tail -20 $(FIX_PARTITION)/fix_patch.log; rm -f $@; exit 1; })
	@cat $(FIX_PARTITION)/fix_patch.log

$(FIX_PARTITION)/6_final.stamp: $(FIX_PATCH) FORCE
	$(call write_stamp,$@,$(BUILD)/$(PARTITION)_eco/6_final.def $(FIX_PATCH) $(KIT)/kit_update.txt $(FLOW_LIB) flow/lib/fix.tcl flow/$(PARTITION)/setup.tcl constraints/$(PARTITION)/func.sdc tools/tools.mk,$(THREADS) $(DONT_USE))

$(FIX_PARTITION)/6_final.odb: $(FIX_PARTITION)/6_final.stamp FORCE
	$(call run_stage,$<,$@,$(call fix_env,$(PARTITION)) FIX_PATCH=$(FIX_PATCH) $(call LAYOUT_RUN,flow/lib/fix.tcl,$(FIX_PARTITION)/6_final.log) > /dev/null 2>&1 || { tail -20 $(FIX_PARTITION)/6_final.log; exit 1; })
	@cat $(FIX_PARTITION)/7_fix.txt $(FIX_PARTITION)/6_final.corners.rpt

# the top's layout and netlist are its ECO's
$(BUILD)/$(TOP)_fix/6_final.stamp: $(BUILD)/$(TOP)_eco/6_final.odb FORCE
	$(call write_stamp,$@,$(foreach f,odb def v spef,$(BUILD)/$(TOP)_eco/6_final.$(f)),)

$(BUILD)/$(TOP)_fix/6_final.odb: $(BUILD)/$(TOP)_fix/6_final.stamp FORCE
	$(call run_stage,$<,$@,mkdir -p $(BUILD)/$(TOP)_fix && $(foreach f,def v spef odb,cp $(BUILD)/$(TOP)_eco/6_final.$(f) $(BUILD)/$(TOP)_fix/6_final.$(f) &&) true)

define fix_rules
$(BUILD)/$(1)_fix/6_final.gds.stamp: $(BUILD)/$(1)_fix/6_final.odb $$(FIX_INPUTS_$(1)) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)_fix/6_final.def flow/lib/stream.py $$(filter %.gds,$$(FIX_GDS_$(1))),)

$(BUILD)/$(1)_fix/6_final.gds: $(BUILD)/$(1)_fix/6_final.gds.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call stream_fix_gds,$(1)) > $(BUILD)/$(1)_fix/6_final.gds.log 2>&1 || { tail -20 $(BUILD)/$(1)_fix/6_final.gds.log; exit 1; })

$(BUILD)/$(1)_fix/6_final_%.stamp: $(BUILD)/$(1)_fix/6_final.odb $(BUILD)/$(1)_fix/rc/$(1)_slow.spef $$(FIX_INPUTS_$(1)) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)_fix/6_final.odb $(BUILD)/$(1)_fix/rc/$(1)_$$*.spef $$(FIX_INPUTS_$(1)) flow/lib/views.tcl $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)/func.sdc tools/tools.mk,$$*)

$(BUILD)/$(1)_fix/6_final_%.lib: $(BUILD)/$(1)_fix/6_final_%.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call fix_env,$(1)) CORNER=$$* VIEW_STAGE=6_final $$(call LAYOUT_RUN,flow/lib/views.tcl,$(BUILD)/$(1)_fix/6_final_$$*.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)_fix/6_final_$$*.log; exit 1; })

$(BUILD)/$(1)_fix/6_final.lef: $(BUILD)/$(1)_fix/6_final_slow.lib

.PHONY: $(1)-fix
$(1)-fix: $(BUILD)/$(1)_fix/6_final.gds $(foreach c,$(CORNERS),$(BUILD)/$(1)_fix/6_final_$(c).lib)
endef

$(foreach level,$(LEVELS),$(eval $(call fix_rules,$(level))))
.SECONDARY: $(foreach level,$(LEVELS),$(foreach c,$(CORNERS),$(BUILD)/$(level)_fix/6_final_$(c).stamp))

.PHONY: fix
fix: $(foreach level,$(LEVELS),$(level)-fix)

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
