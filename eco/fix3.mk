# The Makefile does not include this file. Its rules build the metal-only revisions of releases 1.3
# to 1.5 on those releases' sources, and run at commit 62170eb.

# Late announcement fix: the scheduler's announcement window at the top and the announcement that
# serves a waiting hop in the partition, on spare flip-flops and gates of the hold and gap fix's
# databases. Its patches apply after the hold and gap fix's to a copy of the sources in $(FIX3_SRC).
FIX3_INPUTS = $(FIX_INPUTS) tests/top/numfor_demod_reset_tb.sv
FIX3_PATCHES = $(FIX2_PATCHES) $(sort $(wildcard eco/late_announce/*.patch))
FIX3_SRC := $(BUILD)/fix3/src

$(BUILD)/fix3/src.stamp: FORCE
	$(call write_stamp,$@,$(FIX3_PATCHES) $(FIX3_INPUTS),)

$(FIX3_SRC)/patches.txt: $(BUILD)/fix3/src.stamp FORCE
	$(call run_stage,$<,$@,rm -rf $(FIX3_SRC) && mkdir -p $(FIX3_SRC) && cp --parents $(FIX3_INPUTS) $(FIX3_SRC) && \
	  for patch in $(FIX3_PATCHES); do patch -d $(FIX3_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(BUILD)/fix3/patch.log || \
	  { cat $(BUILD)/fix3/patch.log; echo "$$patch does not apply"; rm -rf $(FIX3_SRC); exit 1; }; done && sha256sum $(FIX3_PATCHES) > $@)

.PHONY: fix3-sources fix3-model-test
fix3-sources: $(FIX3_SRC)/patches.txt

# the patched reference model's own tests, and the dwell switch and reset checks on the patched
# RTL with the patched bench
.PHONY: fix3-rtl-checks
fix3-model-test: fix3-sources
	cd $(FIX3_SRC) && python3 -m pytest -q -p no:cacheprovider model/tests

fix3-rtl-checks: fix3-sources
	printf '%s\n' $(addprefix $(FIX3_SRC)/,$(call packages_first,$(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) $(wildcard rtl/carrier/*.sv))) > $(BUILD)/fix3/rtl.f
	python3 scripts/hop_latency.py -f $(BUILD)/fix3/rtl.f --bench $(FIX3_SRC)/tb/numfor_demod_tb.sv
	python3 scripts/reset_xcheck.py -f $(BUILD)/fix3/rtl.f

# both patched levels, synthesized exactly as the frozen ones
define fix3_synth_rules
RTL_$(1)_fix3 := $$(addprefix $(FIX3_SRC)/,$$(RTL_$(1)))

$(BUILD)/$(1)_fix3/1_synth.stamp: $(FIX3_SRC)/patches.txt FORCE
	$$(call write_stamp,$$@,$$(RTL_$(1)_fix3) $(TECH_LEF) $(CELL_SLOW_LIB) $$(foreach m,$$(MACROS_$(1)),$$(call sram_slow_lib,$$(m))) \
	  tools/synth.tcl tools/tools.mk constraints/$(1)/func.sdc,$$(THREADS) $$(DONT_USE) $$(BLACKBOXES_$(1)))

$(BUILD)/$(1)_fix3/1_synth.v: $(BUILD)/$(1)_fix3/1_synth.stamp FORCE
	$$(call run_stage,$$<,$$@,rm -rf $(BUILD)/$(1)_fix3/1_synth.stages && $$(call synth_env,$(1)) STAGE_DIR=$(BUILD)/$(1)_fix3 \
	  RTL_FILES="$$(RTL_$(1)_fix3)" $$(call SYNTH_RUN,$(BUILD)/$(1)_fix3/1_synth) > $(BUILD)/$(1)_fix3/1_synth.log 2>&1 && \
	  $$(call SYNTH_SUMMARY,$(BUILD)/$(1)_fix3/1_synth) || { tail -20 $(BUILD)/$(1)_fix3/1_synth.log; exit 1; })

.PHONY: $(1)_fix3-synth
$(1)_fix3-synth: $(BUILD)/$(1)_fix3/1_synth.v
endef

$(foreach level,$(LEVELS),$(eval $(call fix3_synth_rules,$(level))))

# The layouts: each level's patch against its routed fix netlist, taken in metal by flow/lib/fix.tcl
# on the fix database. The top's fix3 places the partition's fix3 views and layout.
FIX3_PARTITION := $(BUILD)/$(PARTITION)_fix3
FIX3_PARTITION_LEF := $(FIX3_PARTITION)/6_final.lef
fix3_partition_lib = $(FIX3_PARTITION)/6_final_$(1).lib
FIX3_PARTITION_VIEWS := $(FIX3_PARTITION_LEF) $(foreach c,$(CORNERS),$(call fix3_partition_lib,$(c)))
FIX3_LEFS_carrier_demod := $(FIX2_LEFS_carrier_demod)
FIX3_LEFS_numfor_demod := $(foreach m,$(MACROS_numfor_demod),$(call sram_lef,$(m))) $(FIX3_PARTITION_LEF)
fix3_libs_carrier_demod = $(call fix2_libs_carrier_demod,$(1))
fix3_libs_numfor_demod = $(call kit_cell_lib,$(1)) $(foreach m,$(MACROS_numfor_demod),$(call sram_lib,$(m),$(1))) $(call fix3_partition_lib,$(1))
FIX3_GDS_carrier_demod := $(FIX2_GDS_carrier_demod)
FIX3_GDS_numfor_demod := $(CELL_GDS) $(foreach m,$(MACROS_numfor_demod),$(call sram_gds,$(m))) $(FIX3_PARTITION)/6_final.gds
FIX3_INPUTS_carrier_demod :=
FIX3_INPUTS_numfor_demod := $(FIX3_PARTITION_VIEWS)

fix3_env = $(call eco_env,$(1)) RESULTS=$(BUILD)/$(1)_fix3 START=$(BUILD)/$(1)_fix2 MACRO_LEFS="$(FIX3_LEFS_$(1))" \
	SLOW_LIBS="$(call fix3_libs_$(1),slow)" FAST_LIBS="$(call fix3_libs_$(1),fast)" TYP_LIBS="$(call fix3_libs_$(1),typ)"

stream_fix3_gds = klayout -zz -r flow/lib/stream.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	-rd def_file=$(BUILD)/$(1)_fix3/6_final.def -rd out=$(BUILD)/$(1)_fix3/6_final.gds \
	-rd lefs="$(abspath $(KIT)/sg13g2_tech.lef $(CELL_LEF) $(FIX3_LEFS_$(1)))" -rd gds="$(abspath $(FIX3_GDS_$(1)))"

# each level's spare families, from its spare mix, flip-flops aside
# The hold and gap fix took every inverter and OR of the top's clusters near the scheduler (2 to 5),
# and the nearest left are over a millimetre away on weak drivers' nets, so the top's patch makes
# them of NAND, NOR and AND gates, with a tied input where one is needed.
FIX3_AVOID_numfor_demod := sg13g2_inv sg13g2_or2
fix3_families = $(filter-out $(FIX3_AVOID_$(1)),$(shell sed -n '/^set spare_mix {/,/^}/p' flow/$(1)/setup.tcl | grep -o 'sg13g2_[a-z0-9]*_[0-9]*' | grep -v sdfrbpq | sed 's/_[0-9]*$$//'))

define fix3_rules
$(BUILD)/$(1)_fix3/fix_patch.stamp: $(BUILD)/$(1)_fix2/6_final.odb $(BUILD)/$(1)_fix3/1_synth.v FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)_fix2/6_final.v $(BUILD)/$(1)_fix2/7_fix_registers.txt $(BUILD)/$(1)_fix3/1_synth.v $(CELL_SLOW_LIB) scripts/fix_patch.py scripts/netlist.py scripts/kit.py flow/$(1)/setup.tcl,$(FIX_MAX_FANOUT) $$(call fix3_families,$(1)) reuse-unloaded)

$(BUILD)/$(1)_fix3/fix_patch.tcl: $(BUILD)/$(1)_fix3/fix_patch.stamp FORCE
	$$(call run_stage,$$<,$$@,python3 scripts/fix_patch.py --routed $(BUILD)/$(1)_fix2/6_final.v --patched $(BUILD)/$(1)_fix3/1_synth.v \
	  --liberty $(CELL_SLOW_LIB) --max-fanout $(FIX_MAX_FANOUT) --prefix fix3_gate --families "$$(call fix3_families,$(1))" \
	  --registers $(BUILD)/$(1)_fix2/7_fix_registers.txt --reuse-unloaded --out $$@ > $(BUILD)/$(1)_fix3/fix_patch.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)_fix3/fix_patch.log; rm -f $$@; exit 1; })
	@cat $(BUILD)/$(1)_fix3/fix_patch.log

$(BUILD)/$(1)_fix3/6_final.stamp: $(BUILD)/$(1)_fix3/fix_patch.tcl $(BUILD)/$(1)_fix2/6_final.odb $$(FIX3_INPUTS_$(1)) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)_fix2/6_final.def $(BUILD)/$(1)_fix2/6_final.spef $(BUILD)/$(1)_fix3/fix_patch.tcl $$(FIX3_INPUTS_$(1)) $(KIT)/kit_update.txt $(FLOW_LIB) flow/lib/fix.tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc tools/tools.mk,$(THREADS) $(DONT_USE) anchored)

$(BUILD)/$(1)_fix3/6_final.odb: $(BUILD)/$(1)_fix3/6_final.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call fix3_env,$(1)) FIX_PLACE=anchored FIX_PATCH=$(BUILD)/$(1)_fix3/fix_patch.tcl $$(call LAYOUT_RUN,flow/lib/fix.tcl,$(BUILD)/$(1)_fix3/6_final.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)_fix3/6_final.log; exit 1; })
	@cat $(BUILD)/$(1)_fix3/7_fix.txt $(BUILD)/$(1)_fix3/7_fix_slack.txt $(BUILD)/$(1)_fix3/6_final.corners.rpt

$(BUILD)/$(1)_fix3/6_final.gds.stamp: $(BUILD)/$(1)_fix3/6_final.odb $$(FIX3_INPUTS_$(1)) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)_fix3/6_final.def flow/lib/stream.py $$(filter %.gds,$$(FIX3_GDS_$(1))),)

$(BUILD)/$(1)_fix3/6_final.gds: $(BUILD)/$(1)_fix3/6_final.gds.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call stream_fix3_gds,$(1)) > $(BUILD)/$(1)_fix3/6_final.gds.log 2>&1 || { tail -20 $(BUILD)/$(1)_fix3/6_final.gds.log; exit 1; })

$(BUILD)/$(1)_fix3/6_final_%.stamp: $(BUILD)/$(1)_fix3/6_final.odb $(BUILD)/$(1)_fix3/rc/$(1)_slow.spef $$(FIX3_INPUTS_$(1)) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)_fix3/6_final.odb $(BUILD)/$(1)_fix3/rc/$(1)_$$*.spef $$(FIX3_INPUTS_$(1)) flow/lib/views.tcl $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)/func.sdc tools/tools.mk,$$*)

$(BUILD)/$(1)_fix3/6_final_%.lib: $(BUILD)/$(1)_fix3/6_final_%.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call fix3_env,$(1)) CORNER=$$* VIEW_STAGE=6_final $$(call LAYOUT_RUN,flow/lib/views.tcl,$(BUILD)/$(1)_fix3/6_final_$$*.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)_fix3/6_final_$$*.log; exit 1; })

$(BUILD)/$(1)_fix3/6_final.lef: $(BUILD)/$(1)_fix3/6_final_slow.lib

.PHONY: $(1)-fix3
$(1)-fix3: $(BUILD)/$(1)_fix3/6_final.gds $(foreach c,$(CORNERS),$(BUILD)/$(1)_fix3/6_final_$(c).lib)
endef

$(foreach level,$(LEVELS),$(eval $(call fix3_rules,$(level))))
.SECONDARY: $(foreach level,$(LEVELS),$(foreach c,$(CORNERS),$(BUILD)/$(level)_fix3/6_final_$(c).stamp))
$(foreach level,$(LEVELS),$(eval $(call rc_rules,$(level),$(BUILD)/$(level)_fix3,fix3_env,$(FIX3_LEFS_$(level)),$(KIT)/sg13g2_tech.lef,$(KIT)/IHP_rcx_patterns.rules)))
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level),fix3,$(BUILD)/$(level)_fix3,fix3_env,$(FIX3_LEFS_$(level)),$(call fix3_libs_$(level),slow),$(KIT)/sg13g2_tech.lef,$(KIT)/IHP_rcx_patterns.rules)))
.SECONDARY: $(foreach level,$(LEVELS),$(foreach m,$(MODES),$(BUILD)/$(level)_fix3/handoff_$(m).stamp))

.PHONY: fix3
fix3: $(foreach level,$(LEVELS),$(level)-fix3)
