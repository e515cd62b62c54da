SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all ci-flow synth-pipe floorplan-pipe place-pipe check-floorplan-pipe image-pipe synth-top FORCE pipe-tcl

include tools/tools.mk

BUILD ?= build
THREADS ?= 8
export THREADS

# Release 2.2's block, or with PRODUCT=wide the derivative for the 300 x 216 um slot, whose levels,
# outlines, pins, memory plan and grid have settings of their own (flow/wide.mk).
export PRODUCT ?= block
LEVEL_SUFFIX =
ifeq ($(PRODUCT),wide)
include flow/wide.mk
else ifneq ($(PRODUCT),block)
$(error PRODUCT is block or wide, not $(PRODUCT))
endif
PIPE_LEVEL = eic_pipe$(LEVEL_SUFFIX)
TOP_LEVEL = eic_top$(LEVEL_SUFFIX)

# platform
export PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
VT_TAGS = R L
corner_libs = $(foreach vt,$(VT_TAGS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
	AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz))
export SLOW_LIBS = $(call corner_libs,SS)
export FAST_LIBS = $(call corner_libs,FF)
export TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
export PLACE_SITE = asap7sc7p5t
export SITE_WIDTH = 0.054
export TAP_CELL = TAPCELL_ASAP7_75t_R
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR*

# partition
PIPE = $(BUILD)/$(PIPE_LEVEL)
PIPE_MACROS = fakeram_256x64 fakeregfile_128x64
PIPE_RTL = $(sort $(wildcard rtl/pipe/*.sv)) rtl/common/ctx_ram.sv rtl/common/cnt_ram.sv rtl/common/clock_gate.sv
PIPE_SDC = constraints/eic_pipe.sdc
PIPE_PARAMETERS ?=

pipe_env = DESIGN=eic_pipe RESULTS_DIR=$(PIPE) SDC_FILE=$(PIPE_SDC) BLACKBOXES="$(PIPE_MACROS)" \
	MACRO_LIBS="$(foreach m,$(PIPE_MACROS),$(LIB_DIR)/$(m).lib)" \
	CELL_LEFS="$(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach m,$(PIPE_MACROS),$(LEF_DIR)/$(m).lef)"

# floorplan, pins and memories of the partition
# The core was sized for the 52% target at RTL freeze and is fixed since.
export CORE_UTILIZATION = 0.52
export CORE_SIZE ?= 48.816 125.28
export PIPE_AREA_LIMIT ?=
export COLUMN_GAP ?=
export CORE_MARGIN = 1.08 2.16
export INNER_PIN_PITCH = 0.096
export PIN_GAP_MARGIN = 1.08
export MACRO_CHANNEL = 8.64
export MACRO_HALO_X = 1.08
export MACRO_HALO_Y = 0.54
export HOLD_ROOM = 2.16
export TAP_DISTANCE = 25
export M6_STRAP_PERIOD = 10
export M5_STRAP_OFFSET ?= 0.876

# placement
export PLACE_DENSITY = 0.60

# The floorplan check projects the final utilization from the placed partition with the area that the
# clock tree, hold repair and sizing added after placement on release 1.2's closing build (about 4.2
# points). The plan's first estimate of five hold buffers on every memory input came to 171 um2.
export PLACED_GROWTH = 152
export SCAN_CHAINS = 8

# spare cell clusters, at both levels: the grid pitch, and the farthest that a free row point may lie
# from a cluster's centre, in um
export SPARE_PITCH = 20
export SPARE_REACH = 15

all: place-pipe

# content keys: a step is redone when the contents of its inputs change
KEY = flow/content_key.sh
SETTINGS = $(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE) $(CORE_UTILIZATION) $(CORE_SIZE) $(CORE_MARGIN) $(INNER_PIN_PITCH) \
	$(PIN_GAP_MARGIN) $(MACRO_CHANNEL) $(MACRO_HALO_X) $(MACRO_HALO_Y) $(HOLD_ROOM) $(TAP_DISTANCE) \
	$(M6_STRAP_PERIOD) $(PLACE_DENSITY) $(SCAN_CHAINS) $(SPARE_PITCH) $(SPARE_REACH) $(PRODUCT) $(PIPE_AREA_LIMIT) $(COLUMN_GAP) $(M5_STRAP_OFFSET)

$(PIPE) $(PIPE)/logs:
	mkdir -p $@

# a layout step: $(1) script, $(2) database written
define layout_step
	@start=$$(date +%s); \
	if env $(pipe_env) $(PNR) flow/$(1).tcl > $(PIPE)/logs/$(2).log 2>&1; then status=0; else status=$$?; fi; \
	echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(PIPE)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(PIPE)/logs/$(2).log; exit $$status; fi
endef

# synthesis
$(PIPE)/1_synth.key: FORCE | $(PIPE) $(PIPE)/logs
	@$(KEY) $@ $(PIPE_RTL) $(sort $(PIPE_SDC) constraints/eic_pipe.sdc) /opt/signoff/sdc.tcl tools/synth.tcl tools/tools.mk -- $(SETTINGS) $(PIPE_PARAMETERS)

$(PIPE)/1_synth.v: $(PIPE)/1_synth.key
	@start=$$(date +%s); \
	if env $(pipe_env) SYNTH_OUT=$(PIPE) RTL_FILES="$(PIPE_RTL)" SYNTH_PARAMETERS="$(PIPE_PARAMETERS)" \
		$(call SYNTH,$(PIPE)) > $(PIPE)/logs/1_synth.log 2>&1; then status=0; else status=$$?; fi; \
	echo "1_synth: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(PIPE)/logs/times.txt; \
	grep -E 'FLOW-040|SDC-002' $(PIPE)/logs/1_synth.log || true; \
	if [ $$status -ne 0 ]; then tail -20 $(PIPE)/logs/1_synth.log; exit $$status; fi
	@if grep -q 'SDC-002' $(PIPE)/logs/1_synth.log; then echo "synthesis: a constraint failed"; exit 1; fi

synth-pipe: $(PIPE)/1_synth.v

# layout stages, each from the one before: database, script, input
FLOW_COMMON = flow/setup.tcl flow/plan.tcl $(sort $(PIPE_SDC) constraints/eic_pipe.sdc) tools/tools.mk

define stage_rules
$(PIPE)/$(1).key: $(PIPE)/$(3) FORCE | $(PIPE)/logs
	@$(KEY) $$@ $(PIPE)/$(3) flow/$(2).tcl $(4) $(FLOW_COMMON) -- $(SETTINGS)

$(PIPE)/$(1).odb: $(PIPE)/$(1).key
	$$(call layout_step,$(2),$(1))
endef

$(eval $(call stage_rules,2_1_floorplan,floorplan,1_synth.v,flow/scan_swap.tcl))
$(eval $(call stage_rules,2_2_pins,pins,2_1_floorplan.odb,flow/header_pins.tcl))
$(eval $(call stage_rules,2_3_macros,macros,2_2_pins.odb))
$(eval $(call stage_rules,2_4_tapcell,tapcell,2_3_macros.odb))
$(eval $(call stage_rules,2_5_pdn,pdn,2_4_tapcell.odb))
$(eval $(call stage_rules,3_1_place_gp_skip_scan,place_first,2_5_pdn.odb))
$(eval $(call stage_rules,3_2_scan,scan_stitch,3_1_place_gp_skip_scan.odb))
$(eval $(call stage_rules,3_3_place_gp,place_global,3_2_scan.odb))
$(eval $(call stage_rules,3_3_spares,place_spares,3_3_place_gp.odb,flow/spares.tcl))
$(eval $(call stage_rules,3_4_place_resized,place_resize,3_3_spares.odb))
$(eval $(call stage_rules,3_5_place_dp,place_detail,3_4_place_resized.odb))


floorplan-pipe: $(PIPE)/2_5_pdn.odb
place-pipe: $(PIPE)/3_5_place_dp.odb

# constraints and legality of the placed partition, then the netlist against the RTL
$(PIPE)/ci_checks.key: $(PIPE)/3_3_place_gp.odb FORCE
	@$(KEY) $@ $(PIPE)/3_3_place_gp.odb flow/ci_checks.tcl $(FLOW_COMMON) -- $(SETTINGS)

# The timer only warns of a name in the constraints that matches nothing, so its log is read too.
$(PIPE)/ci_checks.done: $(PIPE)/ci_checks.key
	$(call layout_step,ci_checks,ci_checks)
	@if grep -E '\[WARNING STA-[0-9]+\] .* not found' $(PIPE)/logs/ci_checks.log; then \
		echo "ci checks: a constraint matches nothing"; exit 1; fi
	touch $@

PIPE_REFERENCE = $(PIPE_RTL) $(foreach m,$(PIPE_MACROS),models/$(m).sv)

$(PIPE)/equivalence.key: $(PIPE)/ci_checks.done FORCE
	@$(KEY) $@ $(PIPE_REFERENCE) $(PIPE)/3_3_place_gp.v tools/tools.mk tools/strip_ports.py -- $(SLOW_LIBS)

$(PIPE)/equivalence.done: $(PIPE)/equivalence.key
	$(call equivalence_check,$(PIPE),eic_pipe,$(PIPE_MACROS),$(PIPE_REFERENCE),$(PIPE)/3_3_place_gp.v,$(SLOW_LIBS))
	touch $@

ci-flow: $(PIPE)/equivalence.done

# floorplan and scan targets on the placed partition
check-floorplan-pipe: $(PIPE)/3_5_place_dp.odb
	$(call layout_step,check_floorplan,check_floorplan)

# picture of the placement
doc/images/$(PIPE_LEVEL)_place.png: $(PIPE)/3_5_place_dp.odb flow/image.tcl
	mkdir -p doc/images
	env $(pipe_env) IMAGE=$@ DEF_FILE=$(PIPE)/3_5_place_dp.def QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/image.tcl > $(PIPE)/logs/image.log 2>&1

image-pipe: doc/images/$(PIPE_LEVEL)_place.png

FORCE:

# any layout script in the partition's settings, for a look at a stage's database
pipe-tcl:
	env $(pipe_env) $(PNR) $(SCRIPT)

# partition: clock tree to GDS
.PHONY: route-pipe gds-pipe views-pipe

# clock tree and repair
# The tree builder's settings (PIPE_CTS_ARGS) are in the tool layer. Memories are clocked from
# buffers of their own, sized from this list to match the registers beside them.
export CTS_ARGS = $(PIPE_CTS_ARGS)
export MEMORY_CLOCK_BUFFERS = BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R

# Flat timing at the top reads hold a few picoseconds worse than the partition alone, hence the margin.
# Hold repair may use the kit's delay cells, which the synthesis list bars with the other weak cells,
# because they give the same delay as buffers in less area.
export HOLD_MARGIN = 12
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# After the tree, repair on the routes mends only the ends under the margin, as at the top. Without it
# each routing stage also padded about 450 ends that met the margin narrowly.
export ROUTE_HOLD_ARGS

# routing
# clock trunks are held to M5 and M6 by the tool layer's command
export TRUNK_LAYERS_COMMAND = $(PIPE_TRUNK_LAYERS_COMMAND)

# fill and stream
export FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export GDS_ALLOW_EMPTY = fake.*
PIPE_CELL_LEFS = $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach m,$(PIPE_MACROS),$(LEF_DIR)/$(m).lef)
CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

ROUTE_SETTINGS = $(SETTINGS) $(CTS_ARGS) $(MEMORY_CLOCK_BUFFERS) $(HOLD_MARGIN) $(HOLD_CELLS) $(ROUTE_HOLD_ARGS) $(TRUNK_LAYERS_COMMAND) $(FILL_CELLS)

define route_stage_rules
$(PIPE)/$(1).key: $(PIPE)/$(3) FORCE | $(PIPE)/logs
	@$(KEY) $$@ $(PIPE)/$(3) flow/$(2).tcl $(4) $(FLOW_COMMON) -- $(ROUTE_SETTINGS)

$(PIPE)/$(1).odb: $(PIPE)/$(1).key
	$$(call layout_step,$(2),$(1))
endef

$(eval $(call route_stage_rules,4_1_cts,cts,3_5_place_dp.odb,flow/clock_tree.tcl flow/scan_restitch.tcl))
$(eval $(call route_stage_rules,5_1_grt,route_global,4_1_cts.odb))
$(eval $(call route_stage_rules,5_2_route,route_detail,5_1_grt.odb))
$(eval $(call route_stage_rules,5_3_fill,antenna_fill,5_2_route.odb))
$(eval $(call route_stage_rules,6_final,final,5_3_fill.odb))

$(PIPE)/6_final.def $(PIPE)/6_final.v: $(PIPE)/6_final.odb ;

route-pipe: $(PIPE)/6_final.odb

# GDS, with the memories left empty, since the kit has no layout of them
$(PIPE)/6_final.gds: $(PIPE)/6_final.def flow/stream.py
	@start=$$(date +%s); \
	if klayout -zz -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(PIPE_CELL_LEFS)" \
		-rd cells="$(CELL_GDS)" -rd def_file=$< -rd top=eic_pipe -rd out=$@ -r flow/stream.py \
		> $(PIPE)/logs/6_gds.log 2>&1; then status=0; else status=$$?; fi; \
	echo "6_gds: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(PIPE)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(PIPE)/logs/6_gds.log; exit $$status; fi

gds-pipe: $(PIPE)/6_final.gds

# views for the top: abstract, netlist, and parasitics and timing for each corner
VIEWS = $(PIPE)/views
VIEW_CORNERS = slow typical fast

# the clock slew at the partition's clock pin that the top must deliver, at every corner
VIEW_CLOCK_SLEW = 60
view_libs_slow = $(SLOW_LIBS)
view_libs_typical = $(call corner_libs,TT)
view_libs_fast = $(FAST_LIBS)

# a step that writes a view: $(1) script, $(2) log, $(3) environment
define view_step
	@start=$$(date +%s); \
	if env $(pipe_env) VIEW_DIR=$(VIEWS) VIEW_DB=$(PIPE)/6_final.odb $(3) $(PNR) flow/$(1).tcl > $(PIPE)/logs/$(2).log 2>&1; then status=0; else status=$$?; fi; \
	echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(PIPE)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(PIPE)/logs/$(2).log; exit $$status; fi
endef

$(VIEWS):
	mkdir -p $@

$(VIEWS)/eic_pipe.lef: $(PIPE)/6_final.odb flow/abstract.tcl | $(VIEWS)
	$(call view_step,abstract,6_view_abstract)

$(VIEWS)/eic_pipe.v: $(PIPE)/6_final.v | $(VIEWS)
	cp $< $@

# The views' constraints leave the driving cell out, which write_timing_model would count into every arc.
$(VIEWS)/eic_pipe_view.sdc: $(PIPE_SDC) | $(VIEWS)
	grep -v 'set_driving_cell' $< > $@

$(VIEWS)/eic_pipe_%.spef: $(PIPE)/6_final.odb flow/parasitics.tcl | $(VIEWS)
	$(call view_step,parasitics,6_view_spef_$*,VIEW_FILE=$@)

$(VIEWS)/eic_pipe_%.lib: $(PIPE)/6_final.odb $(VIEWS)/eic_pipe_%.spef $(VIEWS)/eic_pipe_view.sdc flow/timing_view.tcl
	$(call view_step,timing_view,6_view_lib_$*,VIEW_CORNER=$* VIEW_LIBS="$(view_libs_$*) $(foreach m,$(PIPE_MACROS),$(LIB_DIR)/$(m).lib)" \
		VIEW_SDC=$(VIEWS)/eic_pipe_view.sdc VIEW_SPEF=$(VIEWS)/eic_pipe_$*.spef VIEW_FILE=$@ VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW))

views-pipe: $(VIEWS)/eic_pipe.lef $(VIEWS)/eic_pipe.v $(foreach c,$(VIEW_CORNERS),$(VIEWS)/eic_pipe_$(c).lib $(VIEWS)/eic_pipe_$(c).spef)

# The flow's extraction against the sign-off's on the final layouts of both levels: endpoint setup slack
# at SS with each, from the sign-off runs under build/signoff.
.PHONY: extraction_compare
extraction_compare:
	env $(pipe_env) COMPARE_LEVEL=pipe FLOW_SPEF=$(PIPE)/6_final.spef SIGNOFF_SPEF=$(BUILD)/signoff/eic_pipe/parasitics/SS.spef \
		$(PNR) flow/extraction_compare.tcl > $(PIPE)/logs/extraction_compare.log 2>&1
	grep '^extraction' $(PIPE)/logs/extraction_compare.log
	env $(top_env) COMPARE_LEVEL=top FLOW_SPEF=$(TOP)/6_final.spef SIGNOFF_SPEF=$(BUILD)/signoff/eic_top/parasitics/SS.spef \
		$(PNR) flow/extraction_compare.tcl > $(TOP)/logs/extraction_compare.log 2>&1
	grep '^extraction' $(TOP)/logs/extraction_compare.log

# the checks of every landing
ci:
	bash tests/ci.sh

# every level of both products from the RTL to GDS, the sign-off command on each, partition first, then
# the own checks; the products run side by side once the memories' views are written
signoff: sram-views
	$(MAKE) -j 2 signoff-block signoff-wide

signoff-block signoff-wide: signoff-%:
	$(MAKE) PRODUCT=$* signoff-product

signoff-product: gds-pipe views-pipe gds-top views-top
	signoff run signoff/$(PIPE_LEVEL).toml -j 7
	signoff run signoff/$(TOP_LEVEL).toml -j 7
	$(MAKE) checks

# hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF, SDC, chain and rule reports and the
# idle-power figure, and a list of them with the database that each comes from
HANDOFF = $(BUILD)/handoff
corner_name_slow = SS
corner_name_typical = TT
corner_name_fast = FF

# a view copied into its level's folder and listed: $(1) release folder, $(2) source, $(3) level, $(4) file,
# $(5) corner or mode, $(6) database, $(7) what it models
handoff_view = cp $(2) $(1)/$(3)/$(4); printf '%s\t%s\t%s\t%s\t%s\n' '$(3)/$(4)' '$(3)' '$(5)' '$(6)' '$(7)' >> $(1)/views.txt

# every view of one release: $(1) release folder, $(2) partition database, $(3) partition GDS, $(4) partition
# views, $(5) partition netlist, $(6) top database, $(7) top GDS, $(8) top views, $(9) top netlist, $(10) and
# $(11) the chain reports of the partition and the top, $(12) the checks' folder
define handoff_release
	rm -rf $(1)
	mkdir -p $(1)/eic_pipe $(1)/eic_top
	printf 'file\tlevel\tcorner or mode\tdatabase\tmodels\n' > $(1)/views.txt
	$(call handoff_view,$(1),$(3),eic_pipe,eic_pipe.gds,all,$(2),layout of the partition with the memories left empty)
	$(call handoff_view,$(1),$(4)/eic_pipe.lef,eic_pipe,eic_pipe.lef,all,$(2),abstract: pins as placed and M1 to M6 closed but for the reserved M6 tracks and M6 supply pins)
	$(foreach c,$(VIEW_CORNERS),$(call handoff_view,$(1),$(4)/eic_pipe_$(c).lib,eic_pipe,eic_pipe_$(c).lib,$(corner_name_$(c)),$(2),timing of the ports and the clock pin without a port driver);)
	$(call handoff_view,$(1),$(5),eic_pipe,eic_pipe.v,all,$(2),gate-level netlist without fill)
	$(foreach c,$(VIEW_CORNERS),$(call handoff_view,$(1),$(4)/eic_pipe_$(c).spef,eic_pipe,eic_pipe_$(c).spef,$(corner_name_$(c)),$(2),extracted parasitics from the one set of extraction rules of the kit);)
	$(call handoff_view,$(1),constraints/eic_pipe.sdc,eic_pipe,eic_pipe.sdc,flow,$(2),constraints of the layout flow and the body of both modes)
	$(foreach m,func shift,$(call handoff_view,$(1),constraints/eic_pipe_$(m).sdc,eic_pipe,eic_pipe_$(m).sdc,$(m),$(2),constraints of the $(m) mode);)
	$(call handoff_view,$(1),$(10),eic_pipe,eic_pipe_scan_chains.txt,shift,$(2),scan chains as chain and instance in shift order from scan_in)
	$(call handoff_view,$(1),$(7),eic_top,eic_top.gds,all,$(6),layout of the block with the partitions merged and the memories left empty)
	$(call handoff_view,$(1),$(8)/eic_top.lef,eic_top,eic_top.lef,all,$(6),abstract: pins as placed and M1 to M7 closed but for the reserved M7 tracks and the reserved M6 tracks over the partitions and M8 and M9 supply pins)
	$(foreach c,$(VIEW_CORNERS),$(call handoff_view,$(1),$(8)/eic_top_$(c).lib,eic_top,eic_top_$(c).lib,$(corner_name_$(c)),$(6),timing of the ports and both clock pins without a port driver and with the partitions as their own views);)
	$(call handoff_view,$(1),$(9),eic_top,eic_top.v,all,$(6),gate-level netlist of the top without fill and with the partitions as eic_pipe instances)
	$(foreach c,$(VIEW_CORNERS),$(call handoff_view,$(1),$(8)/eic_top_$(c).spef,eic_top,eic_top_$(c).spef,$(corner_name_$(c)),$(6),extracted parasitics of the top alone from the one set of extraction rules of the kit);)
	$(call handoff_view,$(1),constraints/eic_top.sdc,eic_top,eic_top.sdc,flow,$(6),constraints of the layout flow and the body of both modes)
	$(foreach m,func shift,$(call handoff_view,$(1),constraints/eic_top_$(m).sdc,eic_top,eic_top_$(m).sdc,$(m),$(6),constraints of the $(m) mode);)
	$(call handoff_view,$(1),$(11),eic_top,eic_top_scan_chains.txt,shift,$(6),scan chains 32 to 35 of the top itself as chain and instance in shift order from scan_in)
	$(foreach level,eic_pipe eic_top,$(call handoff_view,$(1),$(12)/rules_summary_$(level).txt,$(level),$(level)_rules.txt,all,$(if $(filter eic_pipe,$(level)),$(2),$(6)),rule report: the manufacturability rules checked and their exceptions);)
	$(call handoff_view,$(1),$(12)/idle_power.txt,eic_top,eic_top_idle_power.txt,TT,$(6),idle and full-load standard-cell power of the block from the workload run)
	@echo "handoff: $$(( $$(wc -l < $(1)/views.txt) - 1 )) views in $(1)"
endef

RELEASE ?= 2.2

.PHONY: ci signoff signoff-block signoff-wide signoff-product handoff handoff-product handoff-eco

include flow/top.mk
include flow/sram_views.mk
include checks/checks.mk
include flow/eco.mk
include flow/hold_check.mk

# The rule reports and the idle-power figure come from make checks on the same layouts.
$(CHECKS)/rules_summary_%.txt: $(CHECKS)/check_rules_%.log
	awk '/^check_rules: /{shown = 1} shown' $< > $@
	grep -q '^PASS check_rules' $@

$(CHECKS)/idle_power.txt:
	@echo "handoff: no idle-power figure, run make checks first"; exit 1

# both products' views, release 2.2's and the derivative's
handoff:
	$(MAKE) PRODUCT=block handoff-product
	$(MAKE) PRODUCT=wide handoff-product

handoff-product: gds-pipe views-pipe gds-top views-top $(CHECKS)/rules_summary_eic_pipe.txt $(CHECKS)/rules_summary_eic_top.txt $(CHECKS)/idle_power.txt
	$(call handoff_release,$(HANDOFF)/release-$(RELEASE),$(PIPE)/6_final.odb,$(PIPE)/6_final.gds,$(VIEWS),$(VIEWS)/eic_pipe.v,$(TOP)/6_final.odb,$(TOP)/6_final.gds,$(TOP_VIEWS),$(TOP)/6_final.v,$(PIPE)/4_1_scan_chains.txt,$(TOP)/4_1_scan_chains.txt,$(CHECKS))

# a metal-only change on the release's layouts, handed off as release RELEASE_ECO
handoff-eco: eco $(ECO)/checks/rules_summary_eic_pipe.txt $(ECO)/checks/rules_summary_eic_top.txt $(ECO)/checks/idle_power.txt
	$(call handoff_release,$(HANDOFF)/release-$(RELEASE_ECO),$(ECO_PIPE_FINAL).odb,$(ECO_PIPE_FINAL).gds,$(ECO_PIPE_VIEW_DIR),$(ECO_PIPE_VIEW_DIR)/eic_pipe.v,$(ECO_TOP)/$(ECO_NAME).odb,$(ECO_TOP)/$(ECO_NAME).gds,$(ECO_TOP_VIEWS),$(ECO_TOP)/$(ECO_NAME).v,$(ECO_PIPE_CHAINS),$(ECO_TOP_CHAINS),$(ECO)/checks)
