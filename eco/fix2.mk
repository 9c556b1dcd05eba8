# The Makefile does not include this file. Its rules build the metal-only revisions of releases 1.3
# to 1.5 on those releases' sources, and run at commit 62170eb.

# Hold and gap fix: the plan hold at the top and the gap erasure in the partition, on spare
# flip-flops and gates of the LLR fix's databases. Its patches apply after the LLR fix's to a copy
# of the frozen sources in $(FIX2_SRC), which both levels' fix2 design files, bench and synthesis read.
FIX2_PATCHES = $(FIX_PATCHES) $(sort $(wildcard eco/plan_hold_gap/*.patch))
FIX2_SRC := $(BUILD)/fix2/src

$(BUILD)/fix2/src.stamp: FORCE
	$(call write_stamp,$@,$(FIX2_PATCHES) $(FIX_INPUTS),)

$(FIX2_SRC)/patches.txt: $(BUILD)/fix2/src.stamp FORCE
	$(call run_stage,$<,$@,rm -rf $(FIX2_SRC) && mkdir -p $(FIX2_SRC) && cp --parents $(FIX_INPUTS) $(FIX2_SRC) && \
	  for patch in $(FIX2_PATCHES); do patch -d $(FIX2_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(BUILD)/fix2/patch.log || \
	  { cat $(BUILD)/fix2/patch.log; echo "$$patch does not apply"; rm -rf $(FIX2_SRC); exit 1; }; done && sha256sum $(FIX2_PATCHES) > $@)

.PHONY: fix2-sources fix2-model-test
fix2-sources: $(FIX2_SRC)/patches.txt

# the patched reference model's own tests, and the dwell switch and reset checks on the patched
# RTL with the patched bench
.PHONY: fix2-rtl-checks
fix2-model-test: fix2-sources
	cd $(FIX2_SRC) && python3 -m pytest -q -p no:cacheprovider model/tests

fix2-rtl-checks: fix2-sources
	printf '%s\n' $(addprefix $(FIX2_SRC)/,$(call packages_first,$(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) $(wildcard rtl/carrier/*.sv))) > $(BUILD)/fix2/rtl.f
	python3 scripts/hop_latency.py -f $(BUILD)/fix2/rtl.f --bench $(FIX2_SRC)/tb/numfor_demod_tb.sv
	python3 scripts/reset_xcheck.py -f $(BUILD)/fix2/rtl.f

# both patched levels, synthesized exactly as the frozen ones
define fix2_synth_rules
RTL_$(1)_fix2 := $$(addprefix $(FIX2_SRC)/,$$(RTL_$(1)))

$(BUILD)/$(1)_fix2/1_synth.stamp: $(FIX2_SRC)/patches.txt FORCE
	$$(call write_stamp,$$@,$$(RTL_$(1)_fix2) $(TECH_LEF) $(CELL_SLOW_LIB) $$(foreach m,$$(MACROS_$(1)),$$(call sram_slow_lib,$$(m))) \
	  tools/synth.tcl tools/tools.mk constraints/$(1)/func.sdc,$$(THREADS) $$(DONT_USE) $$(BLACKBOXES_$(1)))

$(BUILD)/$(1)_fix2/1_synth.v: $(BUILD)/$(1)_fix2/1_synth.stamp FORCE
	$$(call run_stage,$$<,$$@,rm -rf $(BUILD)/$(1)_fix2/1_synth.stages && $$(call synth_env,$(1)) STAGE_DIR=$(BUILD)/$(1)_fix2 \
	  RTL_FILES="$$(RTL_$(1)_fix2)" $$(call SYNTH_RUN,$(BUILD)/$(1)_fix2/1_synth) > $(BUILD)/$(1)_fix2/1_synth.log 2>&1 && \
	  $$(call SYNTH_SUMMARY,$(BUILD)/$(1)_fix2/1_synth) || { tail -20 $(BUILD)/$(1)_fix2/1_synth.log; exit 1; })

.PHONY: $(1)_fix2-synth
$(1)_fix2-synth: $(BUILD)/$(1)_fix2/1_synth.v
endef

$(foreach level,$(LEVELS),$(eval $(call fix2_synth_rules,$(level))))

# The layouts: each level's patch against its routed fix netlist, taken in metal by flow/lib/fix.tcl
# on the fix database. The top's fix2 places the partition's fix2 views and layout.
FIX2_PARTITION := $(BUILD)/$(PARTITION)_fix2
FIX2_PARTITION_LEF := $(FIX2_PARTITION)/6_final.lef
fix2_partition_lib = $(FIX2_PARTITION)/6_final_$(1).lib
FIX2_PARTITION_VIEWS := $(FIX2_PARTITION_LEF) $(foreach c,$(CORNERS),$(call fix2_partition_lib,$(c)))
FIX2_LEFS_carrier_demod := $(FIX_LEFS_carrier_demod)
FIX2_LEFS_numfor_demod := $(foreach m,$(MACROS_numfor_demod),$(call sram_lef,$(m))) $(FIX2_PARTITION_LEF)
fix2_libs_carrier_demod = $(call fix_libs_carrier_demod,$(1))
fix2_libs_numfor_demod = $(call kit_cell_lib,$(1)) $(foreach m,$(MACROS_numfor_demod),$(call sram_lib,$(m),$(1))) $(call fix2_partition_lib,$(1))
FIX2_GDS_carrier_demod := $(FIX_GDS_carrier_demod)
FIX2_GDS_numfor_demod := $(CELL_GDS) $(foreach m,$(MACROS_numfor_demod),$(call sram_gds,$(m))) $(FIX2_PARTITION)/6_final.gds
FIX2_INPUTS_carrier_demod :=
FIX2_INPUTS_numfor_demod := $(FIX2_PARTITION_VIEWS)

fix2_env = $(call eco_env,$(1)) RESULTS=$(BUILD)/$(1)_fix2 START=$(BUILD)/$(1)_fix MACRO_LEFS="$(FIX2_LEFS_$(1))" \
	SLOW_LIBS="$(call fix2_libs_$(1),slow)" FAST_LIBS="$(call fix2_libs_$(1),fast)" TYP_LIBS="$(call fix2_libs_$(1),typ)"

stream_fix2_gds = klayout -zz -r flow/lib/stream.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	-rd def_file=$(BUILD)/$(1)_fix2/6_final.def -rd out=$(BUILD)/$(1)_fix2/6_final.gds \
	-rd lefs="$(abspath $(KIT)/sg13g2_tech.lef $(CELL_LEF) $(FIX2_LEFS_$(1)))" -rd gds="$(abspath $(FIX2_GDS_$(1)))"

# each level's spare families, from its spare mix, flip-flops aside
fix2_families = $(shell sed -n '/^set spare_mix {/,/^}/p' flow/$(1)/setup.tcl | grep -o 'sg13g2_[a-z0-9]*_[0-9]*' | grep -v sdfrbpq | sed 's/_[0-9]*$$//')

define fix2_rules
$(BUILD)/$(1)_fix2/fix_patch.stamp: $(BUILD)/$(1)_fix/6_final.odb $(BUILD)/$(1)_fix2/1_synth.v FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)_fix/6_final.v $(BUILD)/$(1)_fix2/1_synth.v $(CELL_SLOW_LIB) scripts/fix_patch.py scripts/netlist.py scripts/kit.py flow/$(1)/setup.tcl,$(FIX_MAX_FANOUT) $$(call fix2_families,$(1)))

$(BUILD)/$(1)_fix2/fix_patch.tcl: $(BUILD)/$(1)_fix2/fix_patch.stamp FORCE
	$$(call run_stage,$$<,$$@,python3 scripts/fix_patch.py --routed $(BUILD)/$(1)_fix/6_final.v --patched $(BUILD)/$(1)_fix2/1_synth.v \
	  --liberty $(CELL_SLOW_LIB) --max-fanout $(FIX_MAX_FANOUT) --prefix fix2_gate --families "$$(call fix2_families,$(1))" --out $$@ > $(BUILD)/$(1)_fix2/fix_patch.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)_fix2/fix_patch.log; rm -f $$@; exit 1; })
	@cat $(BUILD)/$(1)_fix2/fix_patch.log

$(BUILD)/$(1)_fix2/6_final.stamp: $(BUILD)/$(1)_fix2/fix_patch.tcl $(BUILD)/$(1)_fix/6_final.odb $$(FIX2_INPUTS_$(1)) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)_fix/6_final.def $(BUILD)/$(1)_fix/6_final.spef $(BUILD)/$(1)_fix2/fix_patch.tcl $$(FIX2_INPUTS_$(1)) $(KIT)/kit_update.txt $(FLOW_LIB) flow/lib/fix.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc tools/tools.mk,$(THREADS) $(DONT_USE))

$(BUILD)/$(1)_fix2/6_final.odb: $(BUILD)/$(1)_fix2/6_final.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call fix2_env,$(1)) FIX_PATCH=$(BUILD)/$(1)_fix2/fix_patch.tcl $$(call LAYOUT_RUN,flow/lib/fix.tcl,$(BUILD)/$(1)_fix2/6_final.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)_fix2/6_final.log; exit 1; })
	@cat $(BUILD)/$(1)_fix2/7_fix.txt $(BUILD)/$(1)_fix2/7_fix_slack.txt $(BUILD)/$(1)_fix2/6_final.corners.rpt

$(BUILD)/$(1)_fix2/6_final.gds.stamp: $(BUILD)/$(1)_fix2/6_final.odb $$(FIX2_INPUTS_$(1)) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)_fix2/6_final.def flow/lib/stream.py $$(filter %.gds,$$(FIX2_GDS_$(1))),)

$(BUILD)/$(1)_fix2/6_final.gds: $(BUILD)/$(1)_fix2/6_final.gds.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call stream_fix2_gds,$(1)) > $(BUILD)/$(1)_fix2/6_final.gds.log 2>&1 || { tail -20 $(BUILD)/$(1)_fix2/6_final.gds.log; exit 1; })

$(BUILD)/$(1)_fix2/6_final_%.stamp: $(BUILD)/$(1)_fix2/6_final.odb $(BUILD)/$(1)_fix2/rc/$(1)_slow.spef $$(FIX2_INPUTS_$(1)) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)_fix2/6_final.odb $(BUILD)/$(1)_fix2/rc/$(1)_$$*.spef $$(FIX2_INPUTS_$(1)) flow/lib/views.tcl $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)/func.sdc tools/tools.mk,$$*)

$(BUILD)/$(1)_fix2/6_final_%.lib: $(BUILD)/$(1)_fix2/6_final_%.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call fix2_env,$(1)) CORNER=$$* VIEW_STAGE=6_final $$(call LAYOUT_RUN,flow/lib/views.tcl,$(BUILD)/$(1)_fix2/6_final_$$*.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)_fix2/6_final_$$*.log; exit 1; })

$(BUILD)/$(1)_fix2/6_final.lef: $(BUILD)/$(1)_fix2/6_final_slow.lib

.PHONY: $(1)-fix2
$(1)-fix2: $(BUILD)/$(1)_fix2/6_final.gds $(foreach c,$(CORNERS),$(BUILD)/$(1)_fix2/6_final_$(c).lib)
endef

$(foreach level,$(LEVELS),$(eval $(call fix2_rules,$(level))))
.SECONDARY: $(foreach level,$(LEVELS),$(foreach c,$(CORNERS),$(BUILD)/$(level)_fix2/6_final_$(c).stamp))
$(foreach level,$(LEVELS),$(eval $(call rc_rules,$(level),$(BUILD)/$(level)_fix2,fix2_env,$(FIX2_LEFS_$(level)),$(KIT)/sg13g2_tech.lef,$(KIT)/IHP_rcx_patterns.rules)))
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level),fix2,$(BUILD)/$(level)_fix2,fix2_env,$(FIX2_LEFS_$(level)),$(call fix2_libs_$(level),slow),$(KIT)/sg13g2_tech.lef,$(KIT)/IHP_rcx_patterns.rules)))
.SECONDARY: $(foreach level,$(LEVELS),$(foreach m,$(MODES),$(BUILD)/$(level)_fix2/handoff_$(m).stamp))

.PHONY: fix2
fix2: $(foreach level,$(LEVELS),$(level)-fix2)
