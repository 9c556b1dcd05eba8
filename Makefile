THREADS := 4
BUILD := build
PDK := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

TECH_LEF := $(PDK)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(PDK)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB := $(PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lef = $(PDK)/sg13g2_sram/lef/$(1).lef
sram_slow_lib = $(PDK)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

include tools/tools.mk

packages_first = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))

# levels
PARTITION := carrier_demod
TOP := numfor_demod
LEVELS := $(PARTITION) $(TOP)

RTL_carrier_demod ?= $(call packages_first,$(wildcard rtl/common/*.sv) $(wildcard rtl/carrier/*.sv))
RTL_numfor_demod ?= $(call packages_first,$(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)) rtl/carrier/carrier_demod.sv
BLACKBOXES_carrier_demod :=
BLACKBOXES_numfor_demod := $(PARTITION)
MACROS_carrier_demod := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
MACROS_numfor_demod := RM_IHPSG13_1P_256x32_c2_bm_bist

# the top places the partition by its own views, written from the partition's placement
PARTITION_VIEWS := $(BUILD)/$(PARTITION)/3_place.lef $(BUILD)/$(PARTITION)/3_place_slow.lib
LAYOUT_LEFS_carrier_demod := $(foreach m,$(MACROS_carrier_demod),$(call sram_lef,$(m)))
LAYOUT_LEFS_numfor_demod := $(foreach m,$(MACROS_numfor_demod),$(call sram_lef,$(m))) $(BUILD)/$(PARTITION)/3_place.lef
LAYOUT_LIBS_carrier_demod := $(CELL_SLOW_LIB) $(foreach m,$(MACROS_carrier_demod),$(call sram_slow_lib,$(m)))
LAYOUT_LIBS_numfor_demod := $(CELL_SLOW_LIB) $(foreach m,$(MACROS_numfor_demod),$(call sram_slow_lib,$(m))) $(BUILD)/$(PARTITION)/3_place_slow.lib
VIEW_INPUTS_numfor_demod := $(PARTITION_VIEWS)

FLOW_LIB := flow/lib/common.tcl flow/lib/scan.tcl

# A stamp holds the hashes of a stage's inputs and its settings. A stage runs when its stamp
# differs from the copy kept at its last good run, so it follows content and never dates.
define write_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(strip $(3))'; sha256sum $(2); } > $(1)
endef

# $(1) stamp, $(2) the stage's main output, $(3) command
define run_stage
	@if [ -f $(2) ] && cmp -s $(1) $(1:.stamp=.done); then echo "$(notdir $(2)) is up to date"; else \
	  rm -f $(1:.stamp=.done); echo "running $(notdir $(basename $(1)))"; \
	  $(3) && cp $(1) $(1:.stamp=.done); fi
endef

layout_env = DESIGN=$(1) RESULTS=$(BUILD)/$(1) FLOW_DIR=flow THREADS=$(THREADS) \
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LEFS="$(LAYOUT_LEFS_$(1))" SLOW_LIBS="$(LAYOUT_LIBS_$(1))" \
	SDC=constraints/$(1)/func.sdc DONT_USE="$(DONT_USE)"

synth_env = DESIGN=$(1) STAGE_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
	SLOW_LIBS="$(CELL_SLOW_LIB) $(foreach m,$(MACROS_$(1)),$(call sram_slow_lib,$(m)))" \
	TECH_LEF=$(TECH_LEF) DONT_USE="$(DONT_USE)" BLACKBOXES="$(BLACKBOXES_$(1))" \
	RTL_FILES="$(RTL_$(1))" SDC=constraints/$(1)/func.sdc

define level_rules
$(BUILD)/$(1)/1_synth.stamp: FORCE
	$$(call write_stamp,$$@,$$(RTL_$(1)) tools/synth.tcl tools/tools.mk constraints/$(1)/func.sdc,$$(THREADS) $$(DONT_USE) $$(BLACKBOXES_$(1)))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp FORCE
	$$(call run_stage,$$<,$$@,rm -rf $(BUILD)/$(1)/1_synth.stages && $$(call synth_env,$(1)) $$(call SYNTH_RUN,$(BUILD)/$(1)/1_synth) > $(BUILD)/$(1)/1_synth.log 2>&1 && $$(call SYNTH_SUMMARY,$(BUILD)/$(1)/1_synth) || { tail -20 $(BUILD)/$(1)/1_synth.log; exit 1; })

$(BUILD)/$(1)/2_floorplan.stamp: $(BUILD)/$(1)/1_synth.v $(FLOW_LIB) $$(VIEW_INPUTS_$(1)) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/1_synth.v $(FLOW_LIB) $$(VIEW_INPUTS_$(1)) flow/lib/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/grid.tcl constraints/$(1)/func.sdc tools/tools.mk,$$(THREADS) $$(DONT_USE))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call layout_env,$(1)) $$(call LAYOUT_RUN,flow/lib/floorplan.tcl,$(BUILD)/$(1)/2_floorplan.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/2_floorplan.log; exit 1; })

$(BUILD)/$(1)/3_place.stamp: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/2_floorplan.odb $(FLOW_LIB) $$(VIEW_INPUTS_$(1)) flow/lib/place.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)/func.sdc tools/tools.mk,$$(THREADS) $$(DONT_USE))

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call layout_env,$(1)) $$(call LAYOUT_RUN,flow/lib/place.tcl,$(BUILD)/$(1)/3_place.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/3_place.log; exit 1; })
	@cat $(BUILD)/$(1)/3_place.wns.rpt $(BUILD)/$(1)/3_place.tns.rpt $(BUILD)/$(1)/3_place.hold.rpt

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-check $(1)-equivalence
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb
$(1)-check: $(BUILD)/$(1)/3_place.odb
	DESIGN=$(1) DEF=$(BUILD)/$(1)/3_place.def FLOW_DIR=flow TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  MACRO_LEFS="$(LAYOUT_LEFS_$(1))" openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/$(1)/check_floorplan.log 2>&1; \
	  status=$$$$?; grep -E '^(pass|FAIL|PASS)' $(BUILD)/$(1)/check_floorplan.log; \
	  grep -q '^PASS' $(BUILD)/$(1)/check_floorplan.log && exit $$$$status || { tail -3 $(BUILD)/$(1)/check_floorplan.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# the last flow netlist of the partition against its RTL
LAST_NETLIST := $(BUILD)/$(PARTITION)/3_place.v

$(PARTITION)-equivalence: $(BUILD)/$(PARTITION)/3_place.odb
	$(call EQUIV_CHECK,$(PARTITION),$(LAST_NETLIST),$(BUILD)/$(PARTITION)/1_synth.stages,$(BUILD)/$(PARTITION)/equivalence,$(CELL_SLOW_LIB) $(foreach m,$(MACROS_$(PARTITION)),$(call sram_slow_lib,$(m))),$(RTL_$(PARTITION)))

# partition views for the top
$(BUILD)/$(PARTITION)/views.stamp: $(BUILD)/$(PARTITION)/3_place.odb FORCE
	$(call write_stamp,$@,$(BUILD)/$(PARTITION)/3_place.odb flow/lib/views.tcl $(FLOW_LIB) flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/clock.tcl constraints/$(PARTITION)/func.sdc tools/tools.mk,$(THREADS))

$(PARTITION_VIEWS) &: $(BUILD)/$(PARTITION)/views.stamp FORCE
	$(call run_stage,$<,$(firstword $(PARTITION_VIEWS)),$(call layout_env,$(PARTITION)) $(call LAYOUT_RUN,flow/lib/views.tcl,$(BUILD)/$(PARTITION)/views.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/$(PARTITION)/views.log; exit 1; })

.PHONY: synth floorplan place check views equivalence
synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)
check: $(foreach level,$(LEVELS),$(level)-check)
views: $(PARTITION_VIEWS)
equivalence: $(PARTITION)-equivalence

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:
