SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 6
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen

LEVELS := ldpc_core ldpc_cluster
STAGES := synth floorplan pdn scan global stitch place

# RTL
common_rtl := $(sort $(wildcard rtl/common/*.sv))
test_rtl := $(sort $(wildcard rtl/test/*.sv))
core_rtl := $(sort $(wildcard rtl/core/*.sv))
top_rtl := $(sort $(wildcard rtl/top/*.sv))

ldpc_core_rtl ?= $(common_rtl) $(test_rtl) $(core_rtl)
ldpc_cluster_rtl ?= $(common_rtl) $(test_rtl) $(core_rtl) $(top_rtl)

# LEVELS
ldpc_core_macros := fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
ldpc_core_blackboxes :=
ldpc_core_block_lefs :=
ldpc_core_block_libs :=
ldpc_core_sdc ?= constraints/ldpc_core/flow.sdc
ldpc_core_constraints := $(wildcard constraints/ldpc_core/*.sdc)
ldpc_core_floorplan := flow/floorplan_core.tcl
ldpc_core_pdn := flow/pdn_core.tcl

ldpc_cluster_macros := fakeram7_256x256 fakeram7_2048x39 fakeram_256x64
ldpc_cluster_blackboxes := ldpc_core
# The top is laid out with the abstract and timed by the views of the partition's routed database (CORE_VIEWS).
CORE_VIEWS ?= final_views
ldpc_cluster_block_lefs := build/ldpc_core/$(CORE_VIEWS)/ldpc_core.lef
ldpc_cluster_block_libs := build/ldpc_core/$(CORE_VIEWS)/ldpc_core_ss.lib
ldpc_cluster_sdc ?= constraints/ldpc_cluster/flow.sdc
ldpc_cluster_constraints := $(wildcard constraints/ldpc_cluster/*.sdc)
ldpc_cluster_floorplan := flow/floorplan_cluster.tcl
ldpc_cluster_pdn := flow/pdn_cluster.tcl
# Global placement's handling of the buffers it leaves outside fences, at the level that has fences
ldpc_core_global_scripts :=
ldpc_cluster_global_scripts := flow/fence_buffers.tcl
# Steps of the clock tree stage on the built tree, at one level only
ldpc_core_cts_scripts :=
ldpc_cluster_cts_scripts := flow/cts_cluster.tcl
# Settings that only the top's scripts read, in its environment and its stamps
ldpc_cluster_env = PAIR_CHANNEL=$(PAIR_CHANNEL)
ldpc_cluster_settings = $(PAIR_CHANNEL)

# SYNTHESIS
# Every level reads all macro views, since the partition's RTL is parsed at the top even where it stays a black box.
all_macros := $(ldpc_core_macros) $(ldpc_cluster_macros)
SYNTH_VT ?= RVT LVT
ABC_DELAY_PS ?= 700
SYNTH_KEEP_COST ?= 2000
SYNTH_KEEP_REGISTERS ?= bist_select

# FLOORPLAN
CORE_UTILIZATION ?= 0.54
MACRO_CHANNEL ?= 10.8
# The top's SRAM pairs face their pin edges across PAIR_CHANNEL. At 10.8 um the staging pair's channel held 5 of the
# fifth build's 7 router violations and all 21 of the sixth build's, at its north mouth.
PAIR_CHANNEL ?= 16.2
MACRO_HALO ?= 1.08
NARROW_CHANNEL ?= 6
PARTITION_CHANNEL ?= 10
DIE_MARGIN ?= 10

# PLACEMENT
FLOW_VT ?= RVT LVT
PLACE_DENSITY ?= 0.6
REPAIR_ITERATIONS ?= 3000
IMAGE_RESOLUTION ?= 0.25

# STAGE RECIPES
# A checkpoint depends on a stamp of its inputs' content and settings, which is rewritten only when that content
# changes, so a touched file with the same content rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

define run
	@echo "$(notdir $(@D)) $(1)"
	@/usr/bin/time -f %e -o $(@D)/$(notdir $(@D)).seconds env $(2) > $(@D)/$(notdir $(@D)).log 2>&1 \
	  || { tail -n 30 $(@D)/$(notdir $(@D)).log; exit 1; }
	@echo "$(notdir $(@D)) $(1) done in $$(cat $(@D)/$(notdir $(@D)).seconds) s"
endef

openroad_env = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(1) FLOW_VT="$(FLOW_VT)" MACROS="$($(1)_macros)" \
  BLOCK_LEFS="$($(1)_block_lefs)" BLOCK_LIBS="$($(1)_block_libs)" SDC=$($(1)_sdc) \
  CORE_UTILIZATION=$(CORE_UTILIZATION) MACRO_CHANNEL=$(MACRO_CHANNEL) MACRO_HALO=$(MACRO_HALO) \
  NARROW_CHANNEL=$(NARROW_CHANNEL) PARTITION_CHANNEL=$(PARTITION_CHANNEL) DIE_MARGIN=$(DIE_MARGIN) \
  PLACE_DENSITY=$(PLACE_DENSITY) REPAIR_ITERATIONS=$(REPAIR_ITERATIONS) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
  BUMP_LIST=build/$(1)/bumps.toml $($(1)_env)

openroad_settings = $(FLOW_VT) $($(1)_macros) $(CORE_UTILIZATION) $(MACRO_CHANNEL) $(MACRO_HALO) $(NARROW_CHANNEL) \
  $(PARTITION_CHANNEL) $(DIE_MARGIN) $(PLACE_DENSITY) $(REPAIR_ITERATIONS) $(IMAGE_RESOLUTION) $($(1)_settings)

openroad = openroad -threads $(THREADS) -no_init -exit

# LEVEL RULES
define level_rules
build/$(1)/synth/inputs.sha256: $$($(1)_rtl) flow/synth.tcl FORCE
	$$(call stamp,$(SYNTH_VT) $(ABC_DELAY_PS) $(SYNTH_KEEP_COST) $(SYNTH_KEEP_REGISTERS) $(all_macros) $($(1)_blackboxes))

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha256
	$$(call run,$(1),DESIGN=$(1) OUT_DIR=$$(@D) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT="$(SYNTH_VT)" \
	  MACROS="$(all_macros)" BLACKBOXES="$($(1)_blackboxes)" RTL_FILES="$$($(1)_rtl)" \
	  ABC_DELAY_PS=$(ABC_DELAY_PS) SYNTH_KEEP_COST=$(SYNTH_KEEP_COST) SYNTH_KEEP_REGISTERS="$(SYNTH_KEEP_REGISTERS)" \
	  yosys -c flow/synth.tcl)

build/$(1)/floorplan/inputs.sha256: build/$(1)/synth/$(1).v $($(1)_floorplan) flow/setup.tcl $($(1)_block_lefs) \
  $($(1)_block_libs) FORCE
	$$(call stamp,$$(call openroad_settings,$(1)))

build/$(1)/floorplan/$(1).odb: build/$(1)/floorplan/inputs.sha256
	$$(call run,$(1),$$(call openroad_env,$(1)) INPUT=build/$(1)/synth/$(1).v OUTPUT=$$@ $(openroad) $($(1)_floorplan))

build/$(1)/pdn/inputs.sha256: build/$(1)/floorplan/$(1).odb $($(1)_pdn) flow/setup.tcl FORCE
	$$(call stamp,$$(call openroad_settings,$(1)))

build/$(1)/pdn/$(1).odb: build/$(1)/pdn/inputs.sha256
	$$(call run,$(1),$$(call openroad_env,$(1)) INPUT=build/$(1)/floorplan/$(1).odb OUTPUT=$$@ $(openroad) $($(1)_pdn))

build/$(1)/scan/inputs.sha256: build/$(1)/pdn/$(1).odb flow/scan_swap.tcl flow/setup.tcl FORCE
	$$(call stamp,$$(call openroad_settings,$(1)))

build/$(1)/scan/$(1).odb: build/$(1)/scan/inputs.sha256
	$$(call run,$(1),$$(call openroad_env,$(1)) INPUT=build/$(1)/pdn/$(1).odb OUTPUT=$$@ $(openroad) flow/scan_swap.tcl)

build/$(1)/global/inputs.sha256: build/$(1)/scan/$(1).odb flow/global_place.tcl $($(1)_global_scripts) flow/setup.tcl \
  $$($(1)_sdc) $$($(1)_constraints) FORCE
	$$(call stamp,$$(call openroad_settings,$(1)))

build/$(1)/global/$(1).odb: build/$(1)/global/inputs.sha256
	$$(call run,$(1),$$(call openroad_env,$(1)) INPUT=build/$(1)/scan/$(1).odb OUTPUT=$$@ $(openroad) flow/global_place.tcl)

build/$(1)/stitch/inputs.sha256: build/$(1)/global/$(1).odb flow/scan_stitch.tcl flow/setup.tcl FORCE
	$$(call stamp,$$(call openroad_settings,$(1)))

build/$(1)/stitch/$(1).odb: build/$(1)/stitch/inputs.sha256
	@mkdir -p build/$(1)/scan
	$$(call run,$(1),$$(call openroad_env,$(1)) INPUT=build/$(1)/global/$(1).odb OUTPUT=$$@ CHAIN_REPORT=build/$(1)/scan/chains.txt \
	  $(openroad) flow/scan_stitch.tcl)

build/$(1)/place/inputs.sha256: build/$(1)/stitch/$(1).odb flow/place.tcl flow/setup.tcl $$($(1)_sdc) \
  $$($(1)_constraints) FORCE
	$$(call stamp,$$(call openroad_settings,$(1)))

build/$(1)/place/$(1).odb: build/$(1)/place/inputs.sha256
	$$(call run,$(1),$$(call openroad_env,$(1)) INPUT=build/$(1)/stitch/$(1).odb OUTPUT=$$@ REPORT_DIR=$$(@D) $(openroad) flow/place.tcl)

$(foreach stage,$(filter-out synth,$(STAGES)),$(1)-$(stage)): $(1)-%: build/$(1)/%/$(1).odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

ldpc_core-synth: build/ldpc_core/synth/ldpc_core.v
ldpc_cluster-synth: build/ldpc_cluster/synth/ldpc_cluster.v

# PARTITION VIEWS
# Each corner's timing model is written in a session of its own, since a session with both corners gives the fast
# view the slow clock-to-output.
build/ldpc_core/views/inputs.sha256: build/ldpc_core/place/ldpc_core.odb flow/views.tcl flow/setup.tcl \
  constraints/ldpc_core/views.sdc FORCE
	$(call stamp,$(call openroad_settings,ldpc_core))

# $(1): database, $(2): its SPEF (empty for an estimate), $(3): script. The views go beside the target.
define partition_views
	@for corner in SS TT FF; do \
	  $(call openroad_env,ldpc_core) INPUT=$(1) SDC=constraints/ldpc_core/views.sdc SPEF=$(2) \
	    CORNER=$$corner VIEW_DIR=$(@D) $(openroad) $(3) > $(@D)/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(@D)/views_$$corner.log; exit 1; }; \
	done
endef

build/ldpc_core/views/ldpc_core.lef: build/ldpc_core/views/inputs.sha256
	@echo "views ldpc_core"
	$(call partition_views,build/ldpc_core/place/ldpc_core.odb,,flow/views.tcl)

build/ldpc_core/views/ldpc_core_ss.lib build/ldpc_core/views/ldpc_core_tt.lib build/ldpc_core/views/ldpc_core_ff.lib: build/ldpc_core/views/ldpc_core.lef

ldpc_core-views: build/ldpc_core/views/ldpc_core.lef

# BACK END
# The partition's signals stay on M1 to M6 and the top's on M1 to M7, with M8 and M9 for the top's power grid.
BACKEND_STAGES := cts grt drt eco egrt edrt
CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_L
CTS_BUFFERS ?= BUFx12_ASAP7_75t_L
SRAM_CLOCK_LEAD ?= 50
HOLD_MARGIN ?= 20
REPAIR_TNS ?= 100
LAYER_ADJUSTMENT ?= M2 0.25 M3 0.05 M4 0.25 M5 0.05 M6 0.25 M7 0.25
# Hold repair at global route made no progress on the top in 12 minutes, so by default it is left out (1) and hold is
# repaired at the tree and on the extracted route. 0 also stops the stage on any overflow.
ALLOW_CONGESTION ?= 1
# Passes of the first detailed route. A level in ECO_LEVELS takes one, since that route only gives its repair the
# extracted wires and its second route the guides; the top's seventh build, without the repair, took 38.5 minutes for
# the first of its eight passes and 141 minutes in all. A level routed once takes eight.
DRT_END_ITERATION ?=
ldpc_core_drt_end_iteration = $(if $(filter ldpc_core,$(ECO_LEVELS)),1,8)
ldpc_cluster_drt_end_iteration = $(if $(filter ldpc_cluster,$(ECO_LEVELS)),1,8)
drt_end_iteration = $(if $(DRT_END_ITERATION),$(DRT_END_ITERATION),$($(1)_drt_end_iteration))
# The levels in ECO_LEVELS are repaired on their extracted first route and routed again (stages eco, egrt, edrt);
# the others go from their first route to the final stage. Both levels' fifth builds were made so.
ECO_LEVELS ?= ldpc_core ldpc_cluster
# The second route may take as many passes as the reroute stage, which routes again from the same guides and only
# adds obstructions at macro edges: markers elsewhere are left to these passes, not to a whole further route.
ECO_END_ITERATION ?= 16
# The second detailed route follows the guides of ECO_GUIDES: eco keeps the first route's global route, with only the
# nets that the repair touched routed again; egrt routes the repaired database globally from the start.
ECO_GUIDES ?= eco
route_stage = $(if $(filter $(1),$(ECO_LEVELS)),edrt,drt)
# Router markers after routing (flow/reroute.tcl): each marker's window is widened by REROUTE_BLOAT track pitches
# and obstructed while its nets are routed again, in at most REROUTE_END_ITERATION passes.
REROUTE_BLOAT ?= 2
REROUTE_END_ITERATION ?= 16
# Threshold swaps after routing (flow/fix.tcl): targets and the hold floor of the setup pass, in ps
FIX_SETUP_TARGET ?= 3
FIX_HOLD_TARGET ?= 2
FIX_HOLD_FLOOR ?= 5
FIX_ROUNDS ?= 5
MODES := func shift capture bist

ldpc_core_top_layer := M6
ldpc_core_clock_bottom := M4
ldpc_core_route_libs :=
ldpc_core_route_libs_fast :=
ldpc_cluster_top_layer := M7
ldpc_cluster_clock_bottom := M5
# CORE_VIEWS (set with the levels above) = cts_views takes the partition's views from its tree database instead of its
# routed one, so that the top can be carried through its back end while the partition is routed; the top is then
# balanced to estimated latencies.
ldpc_cluster_route_libs := build/ldpc_core/$(CORE_VIEWS)/ldpc_core_ss.lib
ldpc_cluster_route_libs_fast := build/ldpc_core/$(CORE_VIEWS)/ldpc_core_ff.lib
# The tree balances the top's registers against the partition's register latency, written beside its SS view.
ldpc_core_route_latency :=
ldpc_cluster_route_latency := build/ldpc_core/$(CORE_VIEWS)/ldpc_core_ss.latency

backend_env = $(call openroad_env,$(1)) BLOCK_LIBS="$($(1)_route_libs)" BLOCK_LIBS_FAST="$($(1)_route_libs_fast)" \
  CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS="$(CTS_BUFFERS)" SRAM_CLOCK_LEAD=$(SRAM_CLOCK_LEAD) HOLD_MARGIN=$(HOLD_MARGIN) REPAIR_TNS=$(REPAIR_TNS) \
  LAYER_ADJUSTMENT="$(LAYER_ADJUSTMENT)" ALLOW_CONGESTION=$(ALLOW_CONGESTION) DRT_END_ITERATION="$(call drt_end_iteration,$(1))" TOP_LAYER=$($(1)_top_layer) \
  CLOCK_BOTTOM=$($(1)_clock_bottom)

# Each stage's stamp holds only the settings that it reads.
cts_settings = $(call openroad_settings,$(1)) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(SRAM_CLOCK_LEAD) $(HOLD_MARGIN) $(REPAIR_TNS)
grt_settings = $(call openroad_settings,$(1)) $(HOLD_MARGIN) $(REPAIR_TNS) $(LAYER_ADJUSTMENT) $(ALLOW_CONGESTION) $($(1)_top_layer) \
  $($(1)_clock_bottom)

backend_scripts := flow/scenes.tcl

# GDS merge
# The .lyt names its LEFs relative to the DEF's folder, or the stream loses its vias. fakeram and fakeregfile have
# no GDS and stay empty cells.
gds_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$($(1)_macros),$(PLATFORM_DIR)/lef/$(macro).lef) $($(1)_block_lefs)
gds_files = $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $($(1)_block_gds)
ldpc_cluster_block_gds := build/ldpc_core/final/ldpc_core.gds
GDS_ALLOW_EMPTY := fake.*

define backend_rules
build/$(1)/cts/inputs.sha256: build/$(1)/place/$(1).odb flow/cts.tcl $($(1)_cts_scripts) $(backend_scripts) $$($(1)_sdc) \
  $$($(1)_constraints) $($(1)_route_libs) $($(1)_route_libs_fast) $($(1)_route_latency) FORCE
	$$(call stamp,$$(call cts_settings,$(1)))

build/$(1)/cts/$(1).odb: build/$(1)/cts/inputs.sha256
	$$(call run,$(1),$$(call backend_env,$(1)) CTS_SCRIPTS="$($(1)_cts_scripts)" INPUT=build/$(1)/place/$(1).odb \
	  OUTPUT=$$@ REPORT_DIR=$$(@D) $(openroad) flow/cts.tcl)

build/$(1)/grt/inputs.sha256: build/$(1)/cts/$(1).odb flow/global_route.tcl $(backend_scripts) $$($(1)_sdc) \
  $$($(1)_constraints) FORCE
	$$(call stamp,$$(call grt_settings,$(1)))

build/$(1)/grt/$(1).odb: build/$(1)/grt/inputs.sha256
	$$(call run,$(1),$$(call backend_env,$(1)) INPUT=build/$(1)/cts/$(1).odb OUTPUT=$$@ REPORT_DIR=$$(@D) \
	  $(openroad) flow/global_route.tcl)

build/$(1)/drt/inputs.sha256: build/$(1)/grt/$(1).odb flow/detail_route.tcl flow/setup.tcl FORCE
	$$(call stamp,$$(call openroad_settings,$(1)) $($(1)_top_layer) $(call drt_end_iteration,$(1)))

build/$(1)/drt/$(1).odb: build/$(1)/drt/inputs.sha256
	$$(call run,$(1),$$(call backend_env,$(1)) INPUT=build/$(1)/grt/$(1).odb OUTPUT=$$@ REPORT_DIR=$$(@D) \
	  $(openroad) flow/detail_route.tcl)

# Repair on the extracted first route; the repaired database is placed and unrouted
build/$(1)/eco/inputs.sha256: build/$(1)/drt/$(1).odb flow/eco.tcl $(backend_scripts) $$($(1)_sdc) $$($(1)_constraints) \
  $($(1)_route_libs) $($(1)_route_libs_fast) FORCE
	$$(call stamp,$$(call openroad_settings,$(1)) $(HOLD_MARGIN) $(REPAIR_TNS))

build/$(1)/eco/$(1).odb: build/$(1)/eco/inputs.sha256
	$$(call run,$(1),$$(call backend_env,$(1)) INPUT=build/$(1)/drt/$(1).odb OUTPUT=$$@ REPORT_DIR=$$(@D) \
	  $(openroad) flow/eco.tcl)

# Second global and detailed route, by the scripts and settings of the first, with ECO_END_ITERATION passes
build/$(1)/egrt/inputs.sha256: build/$(1)/eco/$(1).odb flow/global_route.tcl $(backend_scripts) $$($(1)_sdc) \
  $$($(1)_constraints) FORCE
	$$(call stamp,$$(call grt_settings,$(1)))

build/$(1)/egrt/$(1).odb: build/$(1)/egrt/inputs.sha256
	$$(call run,$(1),$$(call backend_env,$(1)) INPUT=build/$(1)/eco/$(1).odb OUTPUT=$$@ REPORT_DIR=$$(@D) \
	  $(openroad) flow/global_route.tcl)

build/$(1)/edrt/inputs.sha256: build/$(1)/$(ECO_GUIDES)/$(1).odb flow/detail_route.tcl flow/setup.tcl FORCE
	$$(call stamp,$$(call openroad_settings,$(1)) $($(1)_top_layer) $(ECO_END_ITERATION) $(ECO_GUIDES))

build/$(1)/edrt/$(1).odb: build/$(1)/edrt/inputs.sha256
	$$(call run,$(1),$$(call backend_env,$(1)) DRT_END_ITERATION="$(ECO_END_ITERATION)" \
	  INPUT=build/$(1)/$(ECO_GUIDES)/$(1).odb OUTPUT=$$@ REPORT_DIR=$$(@D) $(openroad) flow/detail_route.tcl)

# Router markers that the last route left: their nets are routed again around an obstruction over each marker
# (flow/reroute.tcl); without markers the routed database goes on unchanged.
build/$(1)/$(call route_stage,$(1))/drc.rpt: build/$(1)/$(call route_stage,$(1))/$(1).odb

build/$(1)/reroute/inputs.sha256: build/$(1)/$(call route_stage,$(1))/$(1).odb build/$(1)/$(call route_stage,$(1))/drc.rpt \
  flow/reroute.tcl flow/setup.tcl FORCE
	$$(call stamp,$$(call openroad_settings,$(1)) $($(1)_top_layer) $(REROUTE_BLOAT) $(REROUTE_END_ITERATION))

build/$(1)/reroute/$(1).odb: build/$(1)/reroute/inputs.sha256
	$$(call run,$(1),$$(call backend_env,$(1)) REROUTE_BLOAT=$(REROUTE_BLOAT) REROUTE_END_ITERATION=$(REROUTE_END_ITERATION) \
	  ROUTE_REPORT=build/$(1)/$(call route_stage,$(1))/drc.rpt INPUT=build/$(1)/$(call route_stage,$(1))/$(1).odb \
	  OUTPUT=$$@ REPORT_DIR=$$(@D) $(openroad) flow/reroute.tcl)

# Threshold swaps on the routed database for the last setup and hold misses; no route changes
build/$(1)/fix/inputs.sha256: build/$(1)/reroute/$(1).odb flow/fix.tcl flow/extract.tcl $(backend_scripts) $$($(1)_sdc) \
  $$($(1)_constraints) $($(1)_route_libs) $($(1)_route_libs_fast) FORCE
	$$(call stamp,$$(call openroad_settings,$(1)) $(FIX_SETUP_TARGET) $(FIX_HOLD_TARGET) $(FIX_HOLD_FLOOR) $(FIX_ROUNDS))

build/$(1)/fix/$(1).odb: build/$(1)/fix/inputs.sha256
	@$$(call backend_env,$(1)) INPUT=build/$(1)/reroute/$(1).odb SPEF=$$(@D)/routed.spef \
	  $(openroad) flow/extract.tcl > $$(@D)/extract.log 2>&1 || { tail -n 30 $$(@D)/extract.log; exit 1; }
	$$(call run,$(1),$$(call backend_env,$(1)) FIX_SETUP_TARGET=$(FIX_SETUP_TARGET) FIX_HOLD_TARGET=$(FIX_HOLD_TARGET) \
	  FIX_HOLD_FLOOR=$(FIX_HOLD_FLOOR) FIX_ROUNDS=$(FIX_ROUNDS) SPEF=$$(@D)/routed.spef \
	  INPUT=build/$(1)/reroute/$(1).odb OUTPUT=$$@ REPORT_DIR=$$(@D) $(openroad) flow/fix.tcl)

# Final database, netlists, parasitics and one timing report a mode
build/$(1)/final/inputs.sha256: build/$(1)/fix/$(1).odb flow/final.tcl flow/final_report.tcl $(backend_scripts) \
  $$($(1)_sdc) $$($(1)_constraints) FORCE
	$$(call stamp,$$(call openroad_settings,$(1)) $(MODES))

build/$(1)/final/$(1).odb: build/$(1)/final/inputs.sha256
	$$(call run,$(1),$$(call backend_env,$(1)) INPUT=build/$(1)/fix/$(1).odb FINAL_DIR=$$(@D) \
	  $(openroad) flow/final.tcl)
	@for mode in $(MODES); do \
	  $$(call backend_env,$(1)) INPUT=$$@ FINAL_DIR=$$(@D) MODE=$$$$mode SDC=constraints/$(1)/$$$$mode.sdc \
	    $(openroad) flow/final_report.tcl > $$(@D)/report_$$$$mode.log 2>&1 \
	    || { tail -n 30 $$(@D)/report_$$$$mode.log; exit 1; }; \
	done

build/$(1)/final/$(1).gds: build/$(1)/final/$(1).odb $$($(1)_block_gds)
	@echo "gds $(1)"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$(@D)/klayout.lyt --lef-files $$(call gds_lefs,$(1)) --reference-dir $$(@D)
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(1) -rd in_def=$$(@D)/$(1).def \
	  -rd in_files="$$(call gds_files,$(1))" -rd seal_file="" -rd out_file=$$(@D)/$(1).new.gds -rd tech_file=$$(@D)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $$(@D)/gds.log 2>&1 || { tail -n 30 $$(@D)/gds.log; exit 1; }
	@mv $$(@D)/$(1).new.gds $$@
	@echo "gds $(1) done"

$(foreach stage,$(BACKEND_STAGES) reroute fix,$(1)-$(stage)): $(1)-%: build/$(1)/%/$(1).odb
$(1)-final: build/$(1)/final/$(1).gds
endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# Partition views of the routed database
# Written from the extracted SPEF and a clock-only SDC, one corner a session, with the netlist and SPEF beside them.
build/ldpc_core/final_views/inputs.sha256: build/ldpc_core/final/ldpc_core.odb flow/final_views.tcl flow/setup.tcl \
  constraints/ldpc_core/views.sdc FORCE
	$(call stamp,$(call openroad_settings,ldpc_core))

build/ldpc_core/final_views/ldpc_core.lef: build/ldpc_core/final_views/inputs.sha256
	@echo "final views ldpc_core"
	$(call partition_views,build/ldpc_core/final/ldpc_core.odb,build/ldpc_core/final/ldpc_core.spef,flow/final_views.tcl)
	@cp build/ldpc_core/final/ldpc_core.v build/ldpc_core/final/ldpc_core.spef $(@D)/
	@echo "final views ldpc_core done"

build/ldpc_core/final_views/ldpc_core_ss.lib build/ldpc_core/final_views/ldpc_core_tt.lib \
  build/ldpc_core/final_views/ldpc_core_ff.lib build/ldpc_core/final_views/ldpc_core_ss.latency: build/ldpc_core/final_views/ldpc_core.lef

ldpc_core-final_views: build/ldpc_core/final_views/ldpc_core.lef

# Partition views of the tree database, with placement parasitics (CORE_VIEWS=cts_views)
build/ldpc_core/cts_views/inputs.sha256: build/ldpc_core/cts/ldpc_core.odb flow/final_views.tcl flow/setup.tcl \
  constraints/ldpc_core/views.sdc FORCE
	$(call stamp,$(call openroad_settings,ldpc_core))

build/ldpc_core/cts_views/ldpc_core.lef: build/ldpc_core/cts_views/inputs.sha256
	@echo "tree views ldpc_core"
	$(call partition_views,build/ldpc_core/cts/ldpc_core.odb,,flow/final_views.tcl)
	@echo "tree views ldpc_core done"

build/ldpc_core/cts_views/ldpc_core_ss.lib build/ldpc_core/cts_views/ldpc_core_tt.lib \
  build/ldpc_core/cts_views/ldpc_core_ff.lib build/ldpc_core/cts_views/ldpc_core_ss.latency: build/ldpc_core/cts_views/ldpc_core.lef

ldpc_core-cts_views: build/ldpc_core/cts_views/ldpc_core.lef

# Top views for chip integration, beside the top's final database
# Their SDC holds only the top's clocks, taken from the flow SDC, for the reason given for the partition's views.
build/ldpc_cluster/final/ldpc_cluster.lef: build/ldpc_cluster/final/ldpc_cluster.odb flow/final_views.tcl \
  constraints/ldpc_cluster/flow.sdc
	@echo "views ldpc_cluster"
	@{ echo "# Clocks of constraints/ldpc_cluster/flow.sdc, written by make for the top's timing views"; \
	  grep '^create_clock' constraints/ldpc_cluster/flow.sdc; } > $(@D)/views.sdc
	@for corner in SS TT FF; do \
	  $(call openroad_env,ldpc_cluster) BLOCK_LIBS=build/ldpc_core/final_views/ldpc_core_$$(echo $$corner | tr A-Z a-z).lib \
	    INPUT=build/ldpc_cluster/final/ldpc_cluster.odb SDC=$(@D)/views.sdc \
	    SPEF=build/ldpc_cluster/final/ldpc_cluster.spef CORNER=$$corner VIEW_DIR=$(@D) $(openroad) flow/final_views.tcl \
	    > $(@D)/views_$$corner.log 2>&1 || { tail -n 30 $(@D)/views_$$corner.log; exit 1; }; \
	done

# HAND-OFF
handoff_core := build/ldpc_core/final/ldpc_core.gds build/ldpc_core/final_views/ldpc_core.lef \
  $(foreach corner,ss tt ff,build/ldpc_core/final_views/ldpc_core_$(corner).lib) build/ldpc_core/final/ldpc_core.v \
  build/ldpc_core/final/ldpc_core_power.v build/ldpc_core/final/ldpc_core.spef \
  $(foreach mode,$(MODES),build/ldpc_core/final/ldpc_core_$(mode).sdc)
handoff_cluster := build/ldpc_cluster/final/ldpc_cluster.gds build/ldpc_cluster/final/ldpc_cluster.lef \
  $(foreach corner,ss tt ff,build/ldpc_cluster/final/ldpc_cluster_$(corner).lib) build/ldpc_cluster/final/ldpc_cluster.v \
  build/ldpc_cluster/final/ldpc_cluster_power.v build/ldpc_cluster/final/ldpc_cluster.spef \
  $(foreach mode,$(MODES),build/ldpc_cluster/final/ldpc_cluster_$(mode).sdc)

build/ldpc_cluster/final/ldpc_cluster_ss.lib build/ldpc_cluster/final/ldpc_cluster_tt.lib \
  build/ldpc_cluster/final/ldpc_cluster_ff.lib: build/ldpc_cluster/final/ldpc_cluster.lef
$(foreach mode,$(MODES),build/ldpc_core/final/ldpc_core_$(mode).sdc): build/ldpc_core/final/ldpc_core.odb
$(foreach mode,$(MODES),build/ldpc_cluster/final/ldpc_cluster_$(mode).sdc): build/ldpc_cluster/final/ldpc_cluster.odb
build/ldpc_core/final/ldpc_core.v build/ldpc_core/final/ldpc_core_power.v build/ldpc_core/final/ldpc_core.spef: \
  build/ldpc_core/final/ldpc_core.odb
build/ldpc_cluster/final/ldpc_cluster.v build/ldpc_cluster/final/ldpc_cluster_power.v \
  build/ldpc_cluster/final/ldpc_cluster.spef: build/ldpc_cluster/final/ldpc_cluster.odb

handoff: $(handoff_core) $(handoff_cluster)
	@mkdir -p build/handoff/ldpc_core build/handoff/ldpc_cluster
	cp $(handoff_core) build/handoff/ldpc_core/
	cp $(handoff_cluster) build/handoff/ldpc_cluster/

# GROUPS
synth: ldpc_core-synth ldpc_cluster-synth
place: ldpc_core-place ldpc_cluster-place
final: ldpc_core-final ldpc_cluster-final

help:
	@echo "make place                  both levels through global placement"
	@echo "make synth                  both netlists"
	@echo "make LEVEL-STAGE            one level up to one stage"
	@echo "                            LEVEL: $(LEVELS)"
	@echo "                            STAGE: $(STAGES) $(BACKEND_STAGES)"
	@echo "make ldpc_core-views        abstract LEF and SS, TT and FF timing models of the placed partition"
	@echo "make LEVEL-cts              clock tree and timing repair (also grt, drt, eco, egrt, edrt, reroute, fix)"
	@echo "make LEVEL-final            final database, DEF, netlists, SPEF, SDC per mode, timing reports and GDS"
	@echo "make final                  both levels to GDS"
	@echo "make ldpc_core-final_views  abstract LEF, SS, TT and FF timing models and clock latencies of the routed partition"
	@echo "make ldpc_core-cts_views    the same from the partition's tree database; CORE_VIEWS=cts_views lays out"
	@echo "                            and times the top with them while the partition is routed"
	@echo "make handoff                GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in build/handoff"
	@echo "make test                   the checks that gate a landing (scripts/test.sh)"
	@echo "make signoff                both levels to GDS, the sign-off command and the project checks (scripts/signoff.sh)"
	@echo "make clean                  remove both levels' build folders"
	@echo "Checkpoints are build/LEVEL/STAGE/LEVEL.odb (synthesis: .v), each with its log, run time and input stamp."
	@echo "The top is laid out with and timed by build/ldpc_core/final_views (CORE_VIEWS)."

clean:
	rm -rf build/ldpc_core build/ldpc_cluster

FORCE:

.PHONY: help clean synth place FORCE ldpc_core-views $(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(level)-$(stage)))
.PHONY: final handoff ldpc_core-final_views ldpc_core-cts_views $(foreach level,$(LEVELS),$(foreach stage,$(BACKEND_STAGES) reroute fix final,$(level)-$(stage)))
.DELETE_ON_ERROR:

# CHECKS
# The landing gate: model tests, case files, bench and mutants, the partition through placement, early sign-off of
# both levels and the floorplan check.
test:
	scripts/test.sh

# Both levels to GDS, the sign-off command on each, then the project's own checks. It takes hours.
signoff:
	THREADS=$(THREADS) scripts/signoff.sh

.PHONY: test signoff
