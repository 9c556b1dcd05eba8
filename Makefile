THREADS := 4
BUILD := build
PDK := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# the flow platform's LEF views, which sign-off reads too
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_GDS := $(PDK)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
sram_lef = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1).lef) $(PDK)/sg13g2_sram/lef/$(1).lef)
sram_gds = $(PDK)/sg13g2_sram/gds/$(1).gds
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
# The partition leaves out sg13g2_a22oi_1, which the late kit update bans and whose replacement
# costs its ECO the most area (specification, Late kit update), so that the ECO fits the outline.
DONT_USE_carrier_demod := $(DONT_USE) sg13g2_a22oi_1
DONT_USE_numfor_demod := $(DONT_USE)

# corners: the cells' and the SRAMs' Liberty names
CORNERS := slow typ fast
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typ := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
# Every timing step reads the cells' Liberty from the flow platform, as sign-off does. The kit's
# SRAM Liberty equals the copy that sign-off makes of the platform's, whose capacitance limit is
# written as a string.
cell_lib = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib
sram_lib = $(PDK)/sg13g2_sram/lib/$(1)_$(SRAM_CORNER_$(2)).lib
CELL_SLOW_LIB := $(call cell_lib,slow)
sram_slow_lib = $(call sram_lib,$(1),slow)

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
MACROS_numfor_demod := RM_IHPSG13_2P_256x32_c2_bm_bist

# The top places and routes against the partition's views, written from its routed database.
# VIEW_STAGE=3_place lets the top start from the placed partition.
VIEW_STAGE ?= 6_final
PARTITION_LEF := $(BUILD)/$(PARTITION)/$(VIEW_STAGE).lef
partition_lib = $(BUILD)/$(PARTITION)/$(VIEW_STAGE)_$(1).lib
PARTITION_VIEWS := $(PARTITION_LEF) $(foreach c,$(CORNERS),$(call partition_lib,$(c)))
PARTITION_GDS := $(BUILD)/$(PARTITION)/6_final.gds
LAYOUT_LEFS_carrier_demod := $(foreach m,$(MACROS_carrier_demod),$(call sram_lef,$(m)))
LAYOUT_LEFS_numfor_demod := $(foreach m,$(MACROS_numfor_demod),$(call sram_lef,$(m))) $(PARTITION_LEF)
layout_libs_carrier_demod = $(call cell_lib,$(1)) $(foreach m,$(MACROS_carrier_demod),$(call sram_lib,$(m),$(1)))
layout_libs_numfor_demod = $(call cell_lib,$(1)) $(foreach m,$(MACROS_numfor_demod),$(call sram_lib,$(m),$(1))) $(call partition_lib,$(1))
LAYOUT_LIBS_carrier_demod := $(foreach c,$(CORNERS),$(call layout_libs_carrier_demod,$(c)))
LAYOUT_LIBS_numfor_demod := $(foreach c,$(CORNERS),$(call layout_libs_numfor_demod,$(c)))
LAYOUT_GDS_carrier_demod := $(CELL_GDS) $(foreach m,$(MACROS_carrier_demod),$(call sram_gds,$(m)))
LAYOUT_GDS_numfor_demod := $(CELL_GDS) $(foreach m,$(MACROS_numfor_demod),$(call sram_gds,$(m))) $(PARTITION_GDS)
VIEW_INPUTS_numfor_demod := $(PARTITION_VIEWS)
GDS_INPUTS_numfor_demod := $(PARTITION_GDS)

FLOW_LIB := flow/lib/common.tcl flow/lib/scan.tcl flow/lib/spares.tcl $(LAYOUT_HOOKS)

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
	MACRO_LEFS="$(LAYOUT_LEFS_$(1))" SLOW_LIBS="$(call layout_libs_$(1),slow)" \
	FAST_LIBS="$(call layout_libs_$(1),fast)" TYP_LIBS="$(call layout_libs_$(1),typ)" \
	SDC=constraints/$(1)/func.sdc DONT_USE="$(DONT_USE_$(1))" LAYOUT_HOOKS=$(LAYOUT_HOOKS)

synth_env = DESIGN=$(1) STAGE_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
	SLOW_LIBS="$(CELL_SLOW_LIB) $(foreach m,$(MACROS_$(1)),$(call sram_slow_lib,$(m)))" \
	TECH_LEF=$(TECH_LEF) DONT_USE="$(DONT_USE_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
	RTL_FILES="$(RTL_$(1))" SDC=constraints/$(1)/func.sdc

# $(1) level, $(2) stage, $(3) the stage it starts from, $(4) script, $(5) the level's own scripts
define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(3).odb FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/$(3).odb $(FLOW_LIB) $$(LAYOUT_LIBS_$(1)) $(4) flow/$(1)/setup.tcl $(5) constraints/$(1)/func.sdc tools/tools.mk,$$(THREADS) $$(DONT_USE_$(1)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call layout_env,$(1)) $$(call LAYOUT_RUN,$(4),$(BUILD)/$(1)/$(2).log) > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; })
	@cat $(BUILD)/$(1)/$(2).corners.rpt
endef

# the final DEF streamed with the cells' and macros' layouts; the technology's LEF paths count
# from the DEF's folder
stream_gds = klayout -zz -r flow/lib/stream.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	-rd def_file=$(BUILD)/$(1)/6_final.def -rd out=$(BUILD)/$(1)/6_final.gds \
	-rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(LAYOUT_LEFS_$(1)))" -rd gds="$(abspath $(LAYOUT_GDS_$(1)))"

define level_rules
$(BUILD)/$(1)/1_synth.stamp: FORCE
	$$(call write_stamp,$$@,$$(RTL_$(1)) $(TECH_LEF) $(CELL_SLOW_LIB) $$(foreach m,$$(MACROS_$(1)),$$(call sram_slow_lib,$$(m))) tools/synth.tcl tools/tools.mk constraints/$(1)/func.sdc,$$(THREADS) $$(DONT_USE_$(1)) $$(BLACKBOXES_$(1)))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp FORCE
	$$(call run_stage,$$<,$$@,rm -rf $(BUILD)/$(1)/1_synth.stages && $$(call synth_env,$(1)) $$(call SYNTH_RUN,$(BUILD)/$(1)/1_synth) > $(BUILD)/$(1)/1_synth.log 2>&1 && $$(call SYNTH_SUMMARY,$(BUILD)/$(1)/1_synth) || { tail -20 $(BUILD)/$(1)/1_synth.log; exit 1; })

$(BUILD)/$(1)/2_floorplan.stamp: $(BUILD)/$(1)/1_synth.v $(FLOW_LIB) $$(VIEW_INPUTS_$(1)) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/1_synth.v $(TECH_LEF) $(CELL_LEF) $$(LAYOUT_LEFS_$(1)) $(FLOW_LIB) $$(LAYOUT_LIBS_$(1)) flow/lib/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/grid.tcl constraints/$(1)/func.sdc tools/tools.mk,$$(THREADS) $$(DONT_USE_$(1)))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call layout_env,$(1)) $$(call LAYOUT_RUN,flow/lib/floorplan.tcl,$(BUILD)/$(1)/2_floorplan.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/2_floorplan.log; exit 1; })

$(BUILD)/$(1)/3_place.stamp: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/2_floorplan.odb $(FLOW_LIB) $$(LAYOUT_LIBS_$(1)) flow/lib/place.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)/func.sdc tools/tools.mk,$$(THREADS) $$(DONT_USE_$(1)))

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call layout_env,$(1)) $$(call LAYOUT_RUN,flow/lib/place.tcl,$(BUILD)/$(1)/3_place.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/3_place.log; exit 1; })
	@cat $(BUILD)/$(1)/3_place.wns.rpt $(BUILD)/$(1)/3_place.tns.rpt $(BUILD)/$(1)/3_place.hold.rpt

$(BUILD)/$(1)/6_final.gds.stamp: $(BUILD)/$(1)/6_final.odb $$(GDS_INPUTS_$(1)) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/6_final.def flow/lib/stream.py $$(GDS_INPUTS_$(1)),)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.gds.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call stream_gds,$(1)) > $(BUILD)/$(1)/6_final.gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/6_final.gds.log; exit 1; })

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-check $(1)-equivalence $(1)-cts $(1)-route $(1)-final $(1)-gds
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-route: $(BUILD)/$(1)/5_route.odb
$(1)-final: $(BUILD)/$(1)/6_final.odb
$(1)-gds: $(BUILD)/$(1)/6_final.gds
$(1)-check: $(BUILD)/$(1)/3_place.odb
	DESIGN=$(1) DEF=$(BUILD)/$(1)/3_place.def FLOW_DIR=flow TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  MACRO_LEFS="$(LAYOUT_LEFS_$(1))" openroad -exit -no_splash scripts/check_floorplan.tcl > $(BUILD)/$(1)/check_floorplan.log 2>&1; \
	  status=$$$$?; grep -E '^(pass|FAIL|PASS)' $(BUILD)/$(1)/check_floorplan.log; \
	  grep -q '^PASS' $(BUILD)/$(1)/check_floorplan.log && exit $$$$status || { tail -3 $(BUILD)/$(1)/check_floorplan.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),4_cts,3_place,flow/lib/cts.tcl,flow/$(level)/tree.tcl)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),5_route,4_cts,flow/lib/route.tcl,)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),6_final,5_route,flow/lib/final.tcl,flow/lib/fill.tcl)))

# the last flow netlist of the partition against its RTL
LAST_NETLIST := $(BUILD)/$(PARTITION)/3_place.v

$(PARTITION)-equivalence: $(BUILD)/$(PARTITION)/3_place.odb
	$(call EQUIV_CHECK,$(PARTITION),$(LAST_NETLIST),$(BUILD)/$(PARTITION)/1_synth.stages,$(BUILD)/$(PARTITION)/equivalence,$(CELL_SLOW_LIB) $(foreach m,$(MACROS_$(PARTITION)),$(call sram_slow_lib,$(m))),$(RTL_$(PARTITION)))

# partition views for the top, each corner in a session of its own, on that corner's parasitics
# once the partition is routed
VIEW_RC := $(if $(filter 6_final,$(VIEW_STAGE)),$(BUILD)/$(PARTITION)/rc/$(PARTITION)_slow.spef)

define view_rules
$(BUILD)/$(PARTITION)/$(VIEW_STAGE)_$(1).stamp: $(BUILD)/$(PARTITION)/$(VIEW_STAGE).odb $$(VIEW_RC) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(PARTITION)/$(VIEW_STAGE).odb $$(VIEW_RC:_slow.spef=_$(1).spef) flow/lib/views.tcl $(FLOW_LIB) $$(call layout_libs_$(PARTITION),$(1)) flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/clock.tcl constraints/$(PARTITION)/func.sdc tools/tools.mk,$(1))

$(call partition_lib,$(1)): $(BUILD)/$(PARTITION)/$(VIEW_STAGE)_$(1).stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call layout_env,$(PARTITION)) CORNER=$(1) VIEW_STAGE=$(VIEW_STAGE) $$(call LAYOUT_RUN,flow/lib/views.tcl,$(BUILD)/$(PARTITION)/$(VIEW_STAGE)_$(1).log) > /dev/null 2>&1 || { tail -20 $(BUILD)/$(PARTITION)/$(VIEW_STAGE)_$(1).log; exit 1; })
endef

$(foreach c,$(CORNERS),$(eval $(call view_rules,$(c))))

# the abstract comes with the slow view
$(PARTITION_LEF): $(call partition_lib,slow)

# the top's own views for chip integration, likewise one corner in each session
top_lib = $(BUILD)/$(TOP)/6_final_$(1).lib
TOP_LEF := $(BUILD)/$(TOP)/6_final.lef
TOP_VIEWS := $(TOP_LEF) $(foreach c,$(CORNERS),$(call top_lib,$(c)))

define top_view_rules
$(BUILD)/$(TOP)/6_final_$(1).stamp: $(BUILD)/$(TOP)/6_final.odb $(BUILD)/$(TOP)/rc/$(TOP)_slow.spef FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(TOP)/6_final.odb $(BUILD)/$(TOP)/rc/$(TOP)_$(1).spef flow/lib/views.tcl $(FLOW_LIB) $$(call layout_libs_$(TOP),$(1)) flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl constraints/$(TOP)/func.sdc tools/tools.mk,$(1))

$(call top_lib,$(1)): $(BUILD)/$(TOP)/6_final_$(1).stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call layout_env,$(TOP)) CORNER=$(1) VIEW_STAGE=6_final $$(call LAYOUT_RUN,flow/lib/views.tcl,$(BUILD)/$(TOP)/6_final_$(1).log) > /dev/null 2>&1 || { tail -20 $(BUILD)/$(TOP)/6_final_$(1).log; exit 1; })
endef

$(foreach c,$(CORNERS),$(eval $(call top_view_rules,$(c))))

$(TOP_LEF): $(call top_lib,slow)

.PHONY: top-views
top-views: $(TOP_VIEWS)

# Pictures for the documents: each level's floorplan and power grid drawn from its final DEF, and
# the partition's congestion at global route drawn from the router's guides. PICTURE_RUN names the
# run in every picture, for example PICTURE_RUN="run 7, make signoff at commit 1a2b3c4".
PICTURE_RUN ?= make pictures at commit $(shell git rev-parse --short HEAD 2>/dev/null)
PICTURE_SCRIPTS := flow/lib/picture.py flow/lib/layout_draw.py
PICTURE_LEFS_carrier_demod := $(CELL_LEF) $(LAYOUT_LEFS_carrier_demod)
PICTURE_LEFS_numfor_demod := $(CELL_LEF) $(LAYOUT_LEFS_numfor_demod) $(LAYOUT_LEFS_carrier_demod)
PICTURE_WIDTH_carrier_demod := 800
PICTURE_WIDTH_numfor_demod := 1600
draw_picture = python3 flow/lib/picture.py $(BUILD)/$(1)/6_final.def --lef $(PICTURE_LEFS_$(1)) --view $(2) \
	--width $(PICTURE_WIDTH_$(1)) --title "$(PICTURE_RUN)" --out $(3) $(4)
draw_congestion = python3 flow/lib/congestion.py $(BUILD)/$(1)/5_route_global.def $(BUILD)/$(1)/5_route.guide \
	$(TECH_LEF) $(LAYOUT_LEFS_$(1)) --width $(2) --title "$(PICTURE_RUN)" --out $(3)

IMAGES := doc/images
PICTURES := $(foreach level,$(LEVELS),$(IMAGES)/$(level).png $(IMAGES)/$(level)_grid.png) \
	$(IMAGES)/$(PARTITION)_congestion.png

$(IMAGES)/$(PARTITION).png: $(BUILD)/$(PARTITION)/6_final.odb $(PICTURE_LEFS_$(PARTITION)) $(PICTURE_SCRIPTS)
	@mkdir -p $(IMAGES)
	$(call draw_picture,$(PARTITION),floorplan,$@)

$(IMAGES)/$(PARTITION)_grid.png: $(BUILD)/$(PARTITION)/6_final.odb $(PICTURE_LEFS_$(PARTITION)) $(PICTURE_SCRIPTS)
	@mkdir -p $(IMAGES)
	$(call draw_picture,$(PARTITION),grid,$@)

$(IMAGES)/$(TOP).png: $(BUILD)/$(TOP)/6_final.odb $(BUILD)/$(PARTITION)/6_final.odb $(PICTURE_LEFS_$(TOP)) \
		$(PICTURE_SCRIPTS)
	@mkdir -p $(IMAGES)
	$(call draw_picture,$(TOP),floorplan,$@,--block $(PARTITION)=$(BUILD)/$(PARTITION)/6_final.def)

$(IMAGES)/$(TOP)_grid.png: $(BUILD)/$(TOP)/6_final.odb $(PICTURE_LEFS_$(TOP)) $(PICTURE_SCRIPTS)
	@mkdir -p $(IMAGES)
	$(call draw_picture,$(TOP),grid,$@)

$(IMAGES)/$(PARTITION)_congestion.png: $(BUILD)/$(PARTITION)/5_route.odb $(LAYOUT_LEFS_$(PARTITION)) \
		flow/lib/congestion.py flow/lib/layout_draw.py
	@mkdir -p $(IMAGES)
	$(call draw_congestion,$(PARTITION),800,$@)

.PHONY: synth floorplan place cts route final gds check views equivalence pictures
synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)
cts: $(foreach level,$(LEVELS),$(level)-cts)
route: $(foreach level,$(LEVELS),$(level)-route)
final: $(foreach level,$(LEVELS),$(level)-final)
gds: $(foreach level,$(LEVELS),$(level)-gds)
check: $(foreach level,$(LEVELS),$(level)-check)
views: $(PARTITION_VIEWS)
pictures: $(PICTURES)
equivalence: $(PARTITION)-equivalence

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# Late kit update: drive-1 and-or and or-and cells and the two slowest delay cells banned, and
# Metal1 to Metal5 capacitance 10% higher, built from the installed kit into $(KIT)
KIT := $(BUILD)/kit
KIT_SOURCES := $(foreach c,$(CORNERS),$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(c)).lib) $(TECH_LEF) \
	$(PLATFORM_DIR)/setRC.tcl $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
KIT_SCRIPTS := scripts/kit.py scripts/kit_update.py scripts/kit_check.py

$(BUILD)/kit.stamp: FORCE
	$(call write_stamp,$@,$(KIT_SCRIPTS) $(KIT_SOURCES),)

$(KIT)/banned.txt: $(BUILD)/kit.stamp FORCE
	$(call run_stage,$<,$@,python3 scripts/kit_update.py --out $(KIT) > $(BUILD)/kit.log 2>&1 && python3 scripts/kit_check.py $(KIT) >> $(BUILD)/kit.log 2>&1 || { tail -20 $(BUILD)/kit.log; exit 1; })

.PHONY: kit
kit: $(KIT)/banned.txt

# The ECO of each level starts from its frozen routed database, which make rebuilds from the frozen
# RTL and scripts, and writes its results as the final stage of $(BUILD)/LEVEL_eco. The top's ECO
# places the partition's ECO views.
ECO_PARTITION := $(BUILD)/$(PARTITION)_eco
ECO_PARTITION_LEF := $(ECO_PARTITION)/6_final.lef
eco_partition_lib = $(ECO_PARTITION)/6_final_$(1).lib
ECO_PARTITION_VIEWS := $(ECO_PARTITION_LEF) $(foreach c,$(CORNERS),$(call eco_partition_lib,$(c)))
kit_cell_lib = $(KIT)/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib
ECO_LEFS_carrier_demod := $(LAYOUT_LEFS_carrier_demod)
ECO_LEFS_numfor_demod := $(foreach m,$(MACROS_numfor_demod),$(call sram_lef,$(m))) $(ECO_PARTITION_LEF)
eco_libs_carrier_demod = $(call kit_cell_lib,$(1)) $(foreach m,$(MACROS_carrier_demod),$(call sram_lib,$(m),$(1)))
eco_libs_numfor_demod = $(call kit_cell_lib,$(1)) $(foreach m,$(MACROS_numfor_demod),$(call sram_lib,$(m),$(1))) $(call eco_partition_lib,$(1))
ECO_GDS_carrier_demod := $(LAYOUT_GDS_carrier_demod)
ECO_GDS_numfor_demod := $(CELL_GDS) $(foreach m,$(MACROS_numfor_demod),$(call sram_gds,$(m))) $(ECO_PARTITION)/6_final.gds
ECO_INPUTS_carrier_demod :=
ECO_INPUTS_numfor_demod := $(ECO_PARTITION_VIEWS)

eco_env = $(call layout_env,$(1)) RESULTS=$(BUILD)/$(1)_eco FROZEN=$(BUILD)/$(1) PLATFORM_DIR=$(KIT) \
	TECH_LEF=$(KIT)/sg13g2_tech.lef MACRO_LEFS="$(ECO_LEFS_$(1))" SLOW_LIBS="$(call eco_libs_$(1),slow)" \
	FAST_LIBS="$(call eco_libs_$(1),fast)" TYP_LIBS="$(call eco_libs_$(1),typ)" \
	EXTRACTION_RULES=$(KIT)/IHP_rcx_patterns.rules BANNED_CELLS="$$(cat $(KIT)/banned.txt)" \
	DONT_USE="$(DONT_USE) $$(cat $(KIT)/banned.txt)"

stream_eco_gds = klayout -zz -r flow/lib/stream.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	-rd def_file=$(BUILD)/$(1)_eco/6_final.def -rd out=$(BUILD)/$(1)_eco/6_final.gds \
	-rd lefs="$(abspath $(KIT)/sg13g2_tech.lef $(CELL_LEF) $(ECO_LEFS_$(1)))" -rd gds="$(abspath $(ECO_GDS_$(1)))"

define eco_rules
$(BUILD)/$(1)_eco/6_final.stamp: $(BUILD)/$(1)/6_final.odb $(KIT)/banned.txt $$(ECO_INPUTS_$(1)) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/6_final.def $(KIT)/kit_update.txt $(FLOW_LIB) $$(ECO_INPUTS_$(1)) flow/lib/eco.tcl flow/lib/fill.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl constraints/$(1)/func.sdc tools/tools.mk,$$(THREADS) $$(DONT_USE_$(1)))

$(BUILD)/$(1)_eco/6_final.odb: $(BUILD)/$(1)_eco/6_final.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call eco_env,$(1)) $$(call LAYOUT_RUN,flow/lib/eco.tcl,$(BUILD)/$(1)_eco/6_final.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)_eco/6_final.log; exit 1; })
	@cat $(BUILD)/$(1)_eco/7_eco_frozen.corners.rpt $(BUILD)/$(1)_eco/6_final.corners.rpt

$(BUILD)/$(1)_eco/6_final.gds.stamp: $(BUILD)/$(1)_eco/6_final.odb $$(ECO_INPUTS_$(1)) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)_eco/6_final.def flow/lib/stream.py $$(filter %.gds,$$(ECO_GDS_$(1))),)

$(BUILD)/$(1)_eco/6_final.gds: $(BUILD)/$(1)_eco/6_final.gds.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call stream_eco_gds,$(1)) > $(BUILD)/$(1)_eco/6_final.gds.log 2>&1 || { tail -20 $(BUILD)/$(1)_eco/6_final.gds.log; exit 1; })

$(BUILD)/$(1)_eco/6_final_%.stamp: $(BUILD)/$(1)_eco/6_final.odb $(BUILD)/$(1)_eco/rc/$(1)_slow.spef FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)_eco/6_final.odb $(BUILD)/$(1)_eco/rc/$(1)_$$*.spef flow/lib/views.tcl $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1)/func.sdc tools/tools.mk,$$*)

$(BUILD)/$(1)_eco/6_final_%.lib: $(BUILD)/$(1)_eco/6_final_%.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call eco_env,$(1)) CORNER=$$* VIEW_STAGE=6_final $$(call LAYOUT_RUN,flow/lib/views.tcl,$(BUILD)/$(1)_eco/6_final_$$*.log) > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)_eco/6_final_$$*.log; exit 1; })

$(BUILD)/$(1)_eco/6_final.lef: $(BUILD)/$(1)_eco/6_final_slow.lib

.PHONY: $(1)-eco
$(1)-eco: $(BUILD)/$(1)_eco/6_final.gds $(foreach c,$(CORNERS),$(BUILD)/$(1)_eco/6_final_$(c).lib)
endef

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))
.SECONDARY: $(foreach level,$(LEVELS),$(foreach c,$(CORNERS),$(BUILD)/$(level)_eco/6_final_$(c).stamp))

# Each final layout extracted at each corner as sign-off extracts it, from the kit's nominal rules
# with capacitance times 1.12 at the slow corner and 0.88 at the fast one, and timed on those
# parasitics. The views of the final layouts read them too.
RC_EXTRACT = openroad -threads $(THREADS) -no_splash -exit -log $(1) flow/lib/handoff.tcl
FROZEN_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# $(1) level, $(2) its results, $(3) its environment, $(4) its macro LEFs, $(5) technology LEF,
# $(6) extraction rules
define rc_rules
$(2)/rc.stamp: $(2)/6_final.odb FORCE
	$$(call write_stamp,$$@,$(2)/6_final.def $(5) $(CELL_LEF) $(4) $(6) flow/lib/handoff.tcl $(FLOW_LIB),$$(THREADS))

$(2)/rc/$(1)_slow.spef: $(2)/rc.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call $(3),$(1)) TECH_LEF=$(5) EXTRACTION_RULES=$(6) HANDOFF_DIR=$(2)/rc HANDOFF_STEP=parasitics \
	  $$(call RC_EXTRACT,$(2)/rc.log) > /dev/null 2>&1 || { tail -20 $(2)/rc.log; exit 1; })

$(2)/6_final_rc.stamp: $(2)/rc/$(1)_slow.spef FORCE
	$$(call write_stamp,$$@,$(2)/6_final.odb $(foreach c,slow fast,$(2)/rc/$(1)_$(c).spef) flow/lib/corners.tcl $(FLOW_LIB) flow/$(1)/setup.tcl constraints/$(1)/func.sdc tools/tools.mk,$$(THREADS))

$(2)/6_final_rc.corners.rpt: $(2)/6_final_rc.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call $(3),$(1)) $$(call LAYOUT_RUN,flow/lib/corners.tcl,$(2)/6_final_rc.log) > /dev/null 2>&1 || { tail -20 $(2)/6_final_rc.log; exit 1; })
	@cat $$@
endef

$(foreach level,$(LEVELS),$(eval $(call rc_rules,$(level),$(BUILD)/$(level),layout_env,$(LAYOUT_LEFS_$(level)),$(TECH_LEF),$(FROZEN_RULES))))
$(foreach level,$(LEVELS),$(eval $(call rc_rules,$(level),$(BUILD)/$(level)_eco,eco_env,$(ECO_LEFS_$(level)),$(KIT)/sg13g2_tech.lef,$(KIT)/IHP_rcx_patterns.rules)))

.PHONY: rc-corners
rc-corners: $(foreach level,$(LEVELS),$(foreach variant,_ _eco,$(BUILD)/$(level)$(variant:_=)/6_final_rc.corners.rpt))

# no banned cell in either ECO netlist, and under 4% of each level's placed instances changed
# beyond the banned cells' replacements
.PHONY: eco eco-checks
eco: $(foreach level,$(LEVELS),$(level)-eco)

eco-checks: eco
	python3 scripts/kit_check.py $(KIT)
	python3 scripts/banned_cells.py --kit $(KIT) $(foreach level,$(LEVELS),$(BUILD)/$(level)_eco/6_final.v)
	$(foreach level,$(LEVELS),python3 scripts/eco_changes.py --frozen $(BUILD)/$(level)/6_final.def --eco $(BUILD)/$(level)_eco/6_final.def --limit 4.0 &&) true

# the lowest utilization that any allowed replacement of the banned cells can reach in the frozen
# partition, with 4% of its placed instances changed
.PHONY: eco-bound
eco-bound: kit $(BUILD)/$(PARTITION)/6_final.odb
	python3 scripts/eco_bound.py --def $(BUILD)/$(PARTITION)/6_final.def --netlist $(BUILD)/$(PARTITION)/6_final.v \
	  --liberty $(call kit_cell_lib,slow) --kit $(KIT) --lef $(CELL_LEF) $(foreach lef,$(LAYOUT_LEFS_$(PARTITION)),--lef $(lef)) \
	  --limit 4.0 --goal 52.0 > $(BUILD)/eco_bound.txt; status=$$?; cat $(BUILD)/eco_bound.txt; exit $$status

# Model and test cases
.PHONY: model-test cases
model-test:
	python3 -m pytest -q model/tests tests/kit

cases:
	python3 model/gen_cases.py

# the context controller alone, with configuration commits swept across a prefetch
.PHONY: context-bench
context-bench:
	python3 tests/context/context_bench.py

# the top's survivors that the command's proof left undecided, proved equal where their outputs are read
.PHONY: survivor-proof
survivor-proof:
	python3 tests/mutants/survivors.py

# the clock-gated control modules against release 1.2, register by register
.PHONY: gating-proof
gating-proof:
	python3 tests/gating/gating_proof.py

# Sign-off runs, each into a folder of its own
SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS := lock,design,bench,mutants,coverage
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(2) $(3)
# in the sign-off chains, a failing run is reported at the end by the verdict summary
signoff_chain = $(call signoff_run,$(1),$(1),$(2)) || echo "signoff: $(1) not signed off, read at the end"
# RECORD=--record writes each level's figures into runs/signoff.csv in place of comparing them
RECORD :=

.PHONY: ci ci-function ci-flow ci-early ci-checks
ci: model-test ci-function ci-flow ci-early ci-checks
	@echo "ci: every step passed"

ci-function:
	$(call signoff_run,$(PARTITION),ci_$(PARTITION)_function,--only $(FUNCTION_CHECKS))
	$(call signoff_run,$(TOP),ci_$(TOP)_function,--only $(FUNCTION_CHECKS))

# the partition through placement and its netlist against the RTL; the top placed on the placed
# partition's views, for its floorplan check
ci-flow:
	$(MAKE) VIEW_STAGE=3_place $(PARTITION)-check $(PARTITION)-equivalence $(TOP)-check

ci-early: ci-flow
	$(call signoff_run,$(PARTITION),ci_$(PARTITION)_early,--early $(BUILD)/$(PARTITION)/3_place.def)
	$(call signoff_run,$(TOP),ci_$(TOP)_early,--early $(BUILD)/$(TOP)/1_synth.v)

ci-checks: ci-flow kit
	$(MAKE) context-bench
	$(MAKE) survivor-proof
	$(MAKE) gating-proof
	python3 scripts/reset_xcheck.py
	python3 scripts/hop_latency.py
	python3 scripts/clock_gating_share.py $(BUILD)/$(PARTITION)/1_synth.v
	python3 scripts/clock_gating_share.py $(BUILD)/$(TOP)/1_synth.v $(BUILD)/$(PARTITION)/1_synth.v
	python3 scripts/scan_shift.py $(BUILD)/$(PARTITION)/3_place.v
	python3 scripts/scan_shift.py $(BUILD)/$(TOP)/3_place.v $(BUILD)/$(PARTITION)/3_place.v

# Everything from a clean checkout to GDS, then sign-off of each level and the project's own checks.
# It runs outside CI.
.PHONY: signoff own-checks
# The frozen levels and their ECOs are signed off in two chains, which 'make -j2 signoff' runs
# side by side; in each, the top follows its partition, whose report it reads.
.PHONY: signoff-frozen signoff-eco signoff-$(PARTITION) signoff-$(PARTITION)_eco
# A configuration or a check that fails does not stop the others: each chain goes on, every check
# runs, and the verdicts are read from the reports at the end. The target fails if any check failed
# or any configuration is not signed off or open.
signoff: signoff-frozen signoff-eco
	status=0; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) own-checks VARIANT=_eco || status=1; \
	$(MAKE) flat-timing VARIANT=_eco || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) correlation || status=1; \
	python3 scripts/signoff_verdicts.py $(foreach name,$(SIGNOFF_NAMES),$(BUILD)/signoff/$(name)/report.json) || status=1; \
	[ $$status = 0 ] || echo "signoff: a check above failed or a configuration is not signed off"; \
	exit $$status

# the flow's extracted slack against sign-off's, within 2% of the period
.PHONY: correlation
correlation: rc-corners
	python3 scripts/slack_correlation.py --out $(BUILD)/correlation.rst \
	  $(foreach name,$(SIGNOFF_NAMES),$(name)=$(BUILD)/$(name)/6_final_rc.corners.rpt,$(BUILD)/signoff/$(name)/report.json)

signoff-$(PARTITION): gds views
	$(call signoff_chain,$(PARTITION),$(RECORD))

signoff-frozen: signoff-$(PARTITION) top-views
	$(call signoff_chain,$(TOP),$(RECORD))

signoff-$(PARTITION)_eco: eco
	$(call signoff_chain,$(PARTITION)_eco,$(RECORD))

signoff-eco: signoff-$(PARTITION)_eco
	$(call signoff_chain,$(TOP)_eco,$(RECORD))

# The project's own checks on the frozen levels, or with VARIANT=_eco on the ECO's
VARIANT :=
own-checks:
	$(MAKE) check
	$(MAKE) context-bench
	$(MAKE) survivor-proof
	python3 scripts/reset_xcheck.py
	python3 scripts/reset_xcheck.py --netlist $(BUILD)/$(TOP)$(VARIANT)/6_final.v $(BUILD)/$(PARTITION)$(VARIANT)/6_final.v
	python3 scripts/hop_latency.py
	python3 scripts/clock_gating_share.py $(BUILD)/$(TOP)$(VARIANT)/6_final.v $(BUILD)/$(PARTITION)$(VARIANT)/6_final.v
	python3 scripts/scan_shift.py $(BUILD)/$(PARTITION)$(VARIANT)/6_final.v
	python3 scripts/scan_shift.py $(BUILD)/$(TOP)$(VARIANT)/6_final.v $(BUILD)/$(PARTITION)$(VARIANT)/6_final.v
	$(MAKE) em

# flat timing of the top with its partition copies, on both levels' sign-off outputs
FLAT_CELL_LIBS := $(if $(VARIANT),$(KIT),$(PLATFORM_DIR)/lib)
.PHONY: flat-timing
flat-timing:
	python3 scripts/flat_timing.py --top $(BUILD)/signoff/$(TOP)$(VARIANT) --partition $(BUILD)/signoff/$(PARTITION)$(VARIANT) \
	  --cell-libs $(FLAT_CELL_LIBS) --out $(BUILD)/flat$(VARIANT)

# the grid's current density against the technology LEF's DC limits, from sign-off's current reports
.PHONY: em
em:
	python3 scripts/check_em.py $(BUILD)/signoff/$(PARTITION)$(VARIANT) $(BUILD)/signoff/$(TOP)$(VARIANT) $(TECH_LEF)

# Hand-off views of both levels, frozen and after the ECO, in $(HANDOFF)/VARIANT/LEVEL. The
# netlists, each corner's parasitics and each mode's constraints are written from the level's final
# layout; GDS, DEF, LEF and Liberty are copies of what the flow and the ECO wrote.
HANDOFF := $(BUILD)/handoff
MODES := func shift
handoff_views = $(1).gds $(1).def $(1).lef $(1).v $(1)_lvs.v $(foreach c,$(CORNERS),$(1)_$(c).lib $(1)_$(c).spef) \
	$(foreach m,$(MODES),$(1)_$(m).sdc)
# Sign-off extracts with OpenROAD's extractor from the final DEF, and so do the hand-off parasitics.
HANDOFF_EXTRACT = openroad -threads $(THREADS) -no_splash -exit -log $(1) flow/lib/handoff.tcl

# $(1) level, $(2) variant, $(3) the level's results, $(4) its environment, $(5) its macro LEFs,
# $(6) its slow Liberty, $(7) technology LEF, $(8) extraction rules
define handoff_rules
$(3)/handoff_copies.stamp: $(3)/6_final.gds $(3)/6_final.lef $(foreach c,$(CORNERS),$(3)/6_final_$(c).lib) FORCE
	$$(call write_stamp,$$@,$(3)/6_final.gds $(3)/6_final.def $(3)/6_final.lef $(foreach c,$(CORNERS),$(3)/6_final_$(c).lib),)

$(HANDOFF)/$(2)/$(1)/$(1).gds: $(3)/handoff_copies.stamp FORCE
	$$(call run_stage,$$<,$$@,mkdir -p $(HANDOFF)/$(2)/$(1) && cp $(3)/6_final.gds $$@ && cp $(3)/6_final.def $(HANDOFF)/$(2)/$(1)/$(1).def && \
	  cp $(3)/6_final.lef $(HANDOFF)/$(2)/$(1)/$(1).lef $(foreach c,$(CORNERS),&& cp $(3)/6_final_$(c).lib $(HANDOFF)/$(2)/$(1)/$(1)_$(c).lib))

$(3)/handoff_netlists.stamp: $(3)/6_final.odb $(6) FORCE
	$$(call write_stamp,$$@,$(3)/6_final.odb flow/lib/handoff.tcl $(FLOW_LIB) $(6) flow/$(1)/setup.tcl tools/tools.mk,$$(THREADS))

$(HANDOFF)/$(2)/$(1)/$(1).v: $(3)/handoff_netlists.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call $(4),$(1)) HANDOFF_DIR=$(HANDOFF)/$(2)/$(1) HANDOFF_STEP=netlists \
	  $$(call LAYOUT_RUN,flow/lib/handoff.tcl,$(3)/handoff_netlists.log) > /dev/null 2>&1 || { tail -20 $(3)/handoff_netlists.log; exit 1; })
	@grep -h '^handoff:' $(3)/handoff_netlists.log

$(3)/handoff_parasitics.stamp: $(3)/6_final.odb $(5) FORCE
	$$(call write_stamp,$$@,$(3)/6_final.def $(7) $(CELL_LEF) $(5) $(8) flow/lib/handoff.tcl $(FLOW_LIB) flow/$(1)/setup.tcl,$$(THREADS))

$(HANDOFF)/$(2)/$(1)/$(1)_slow.spef: $(3)/handoff_parasitics.stamp FORCE
	$$(call run_stage,$$<,$$@,$$(call $(4),$(1)) TECH_LEF=$(7) EXTRACTION_RULES=$(8) HANDOFF_DIR=$(HANDOFF)/$(2)/$(1) HANDOFF_STEP=parasitics \
	  $$(call HANDOFF_EXTRACT,$(3)/handoff_parasitics.log) > /dev/null 2>&1 || { tail -20 $(3)/handoff_parasitics.log; exit 1; })
	@grep -h '^handoff:' $(3)/handoff_parasitics.log

# each mode's constraints checked against the netlist and written, then read back alone
$(3)/handoff_%.stamp: $(HANDOFF)/$(2)/$(1)/$(1).v $(HANDOFF)/$(2)/$(1)/$(1)_slow.spef FORCE
	$$(call write_stamp,$$@,$(HANDOFF)/$(2)/$(1)/$(1).v $(HANDOFF)/$(2)/$(1)/$(1)_slow.spef constraints/$(1)/$$*.sdc /opt/signoff/sdc.tcl \
	  $(6) flow/lib/handoff.tcl $(FLOW_LIB) flow/$(1)/setup.tcl tools/tools.mk,$$*)

$(HANDOFF)/$(2)/$(1)/$(1)_%.sdc: $(3)/handoff_%.stamp FORCE
	$$(call run_stage,$$<,$$@,for step in constraints recheck; do \
	  $$(call $(4),$(1)) HANDOFF_DIR=$(HANDOFF)/$(2)/$(1) HANDOFF_STEP=$$$$step MODE=$$* MODE_SDC=constraints/$(1)/$$*.sdc \
	  $$(call LAYOUT_RUN,flow/lib/handoff.tcl,$(3)/handoff_$$*_$$$$step.log) > /dev/null 2>&1 || { tail -20 $(3)/handoff_$$*_$$$$step.log; exit 1; }; done)
	@grep -h -E '^handoff:|^worst slack' $(3)/handoff_$$*_constraints.log $(3)/handoff_$$*_recheck.log

HANDOFF_TARGETS += $(HANDOFF)/$(2)/$(1)/$(1).gds $(HANDOFF)/$(2)/$(1)/$(1).v $(HANDOFF)/$(2)/$(1)/$(1)_slow.spef \
	$(foreach m,$(MODES),$(HANDOFF)/$(2)/$(1)/$(1)_$(m).sdc)
HANDOFF_FILES += $(addprefix $(HANDOFF)/$(2)/$(1)/,$(call handoff_views,$(1)))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level),frozen,$(BUILD)/$(level),layout_env,$(LAYOUT_LEFS_$(level)),$(call layout_libs_$(level),slow),$(TECH_LEF),$(FROZEN_RULES))))
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level),eco,$(BUILD)/$(level)_eco,eco_env,$(ECO_LEFS_$(level)),$(call eco_libs_$(level),slow),$(KIT)/sg13g2_tech.lef,$(KIT)/IHP_rcx_patterns.rules)))
.SECONDARY: $(foreach level,$(LEVELS),$(foreach m,$(MODES),$(BUILD)/$(level)/handoff_$(m).stamp $(BUILD)/$(level)_eco/handoff_$(m).stamp))

.PHONY: handoff
handoff: $(HANDOFF_TARGETS)
	@missing=0; for view in $(HANDOFF_FILES); do \
	  if [ ! -s $$view ]; then echo "handoff: missing $$view"; missing=1; fi; done; \
	  [ $$missing = 0 ] && echo "handoff: $(words $(HANDOFF_FILES)) views in $(HANDOFF)"

# clock insertion delay and skew of each level and variant at each corner, on the hand-off parasitics
CLOCK_REPORTS := $(BUILD)/clock
.PHONY: clock-report
clock-report: handoff
	@mkdir -p $(CLOCK_REPORTS)
	$(foreach level,$(LEVELS),$(foreach c,$(CORNERS),\
	  $(call layout_env,$(level)) CORNER=$(c) SPEF=$(HANDOFF)/frozen/$(level)/$(level)_$(c).spef REPORT=$(CLOCK_REPORTS)/frozen_$(level)_$(c).rpt \
	    $(call LAYOUT_RUN,scripts/clock_report.tcl,$(CLOCK_REPORTS)/frozen_$(level)_$(c).log) > /dev/null 2>&1 && \
	  $(call eco_env,$(level)) CORNER=$(c) SPEF=$(HANDOFF)/eco/$(level)/$(level)_$(c).spef REPORT=$(CLOCK_REPORTS)/eco_$(level)_$(c).rpt \
	    $(call LAYOUT_RUN,scripts/clock_report.tcl,$(CLOCK_REPORTS)/eco_$(level)_$(c).log) > /dev/null 2>&1 &&)) true
	cat $(CLOCK_REPORTS)/*.rpt

# the top's signal pins by edge, for the integration notes
.PHONY: pin-table
pin-table: $(BUILD)/$(TOP)/6_final.odb
	python3 scripts/pin_table.py $(BUILD)/$(TOP)/6_final.def --title "numfor_demod signal pins" --out doc/pins.rst

# cells and area by unit, from a synthesis that keeps every module border
UNITS := $(BUILD)/units

$(UNITS)/%/1_synth.v: FORCE
	@mkdir -p $(dir $@)
	@$(call synth_env,$*) STAGE_DIR=$(UNITS)/$* $(call SYNTH_UNITS_RUN,$(UNITS)/$*/1_synth) > $(UNITS)/$*/1_synth.log 2>&1 && $(call SYNTH_SUMMARY,$(UNITS)/$*/1_synth) || { tail -20 $(UNITS)/$*/1_synth.log; exit 1; }

.PHONY: unit-size worst-paths
unit-size: $(foreach level,$(LEVELS),$(UNITS)/$(level)/1_synth.v $(BUILD)/$(level)/1_synth.v)
	python3 scripts/unit_size.py --blackbox $(PARTITION) --out doc/unit_size.rst \
	  $(foreach level,$(LEVELS),$(UNITS)/$(level)/1_synth.v=$(BUILD)/$(level)/1_synth.v)

# the twenty worst setup paths at the slow corner and hold paths at the fast one of each sign-off
# run, by unit and cause
worst-paths:
	python3 scripts/worst_paths.py $(foreach name,$(SIGNOFF_NAMES),$(BUILD)/signoff/$(name)) --out $(BUILD)/worst_paths.rst

# Short excerpts of the four sign-off runs for runs/excerpts, from their reports
EXCERPT_FIGURES := setup_slack_ns hold_slack_ns utilisation_pct power_mw ir_drop_pct
SIGNOFF_NAMES := $(PARTITION) $(TOP) $(PARTITION)_eco $(TOP)_eco
.PHONY: excerpts
excerpts:
	@mkdir -p runs/excerpts
	$(foreach name,$(SIGNOFF_NAMES),python3 scripts/signoff_excerpt.py $(BUILD)/signoff/$(name)/report.json \
	  --title "Excerpt of the whole sign-off run of $(name), from make signoff on a clean checkout" \
	  --figures $(EXCERPT_FIGURES) $(if $(filter %_eco,$(name)),cells_added cells_removed cells_resized cells_moved nets_rerouted) \
	  > runs/excerpts/$(name)_signoff.txt &&) true

