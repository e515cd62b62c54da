# top level, with the partitions as abstracts
.PHONY: synth-top floorplan-top place-top image-top

TOP = $(BUILD)/$(TOP_LEVEL)
TOP_THREADS = 8
TOP_MACROS = fakeram7_2048x39 fakeregfile_64x64
TOP_RTL = rtl/common/attr_ram.sv rtl/common/clock_gate.sv rtl/common/hold_low.sv rtl/common/resp_fifo_ram.sv rtl/common/sync_cell.sv \
	$(sort $(wildcard rtl/top/*.sv)) rtl/pipe/eic_pipe.sv
TOP_SDC ?= constraints/eic_top.sdc

# The partition stands in as its abstract and one timing view a corner, from its own routed layout.
PIPE_LEF = $(VIEWS)/eic_pipe.lef
PIPE_SLOW_LIB = $(VIEWS)/eic_pipe_slow.lib
PIPE_FAST_LIB = $(VIEWS)/eic_pipe_fast.lib
PIPE_TYPICAL_LIB = $(VIEWS)/eic_pipe_typical.lib
PIPE_VIEWS = $(PIPE_LEF) $(PIPE_SLOW_LIB) $(PIPE_FAST_LIB) $(PIPE_TYPICAL_LIB)

# floorplan and placement of the top
TOP_CHANNEL = 6.0
TOP_CHANNEL_LIMIT = 12.0
TOP_CORE_MARGIN = 0.216 0.27
ATTRIBUTE_PIN_CHANNEL = 5.4
FIFO_NORTH_GAP = 8.64
TOP_SOUTH_PIN_PITCH = 0.144
TOP_NORTH_PIN_PITCH = 0.384
# Each partition draws its own run's 30 mW through the top's grid from bumps 50 um apart on each rail.
# M7 pairs every 1.024 um and 1.6 um M8 and M9 straps every 5.4 um keep the drop near 1.4%, against
# 2.5% with the straps every 10.8 um.
TOP_M7_STRAP_PERIOD = 4
TOP_UPPER_STRAP_PITCH = 5.4
TOP_UPPER_STRAP_WIDTH = 1.6
TOP_PLACE_DENSITY = 0.55
TOP_SCAN_CHAINS = 32 33 34 35
TOP_SCAN_BAND = 4.32

# Release 2.2's die and partition origins follow from the channels. The derivative sets its die, the
# partitions' origins (west x, east x, south y, north y), its slot (width, height, area) and the copy
# row's height in flow/wide.mk.
TOP_DIE ?=
TOP_PIPE_ORIGINS ?=
TOP_SLOT ?=
ATTRIBUTE_ROW_Y ?=

top_env = DESIGN=eic_top RESULTS_DIR=$(TOP) SDC_FILE=$(TOP_SDC) SYNTH_NETLIST=$(TOP)/1_synth.v THREADS=$(TOP_THREADS) \
	BLACKBOXES="eic_pipe $(TOP_MACROS)" \
	MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib)" \
	CELL_LEFS="$(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach m,$(TOP_MACROS),$(LEF_DIR)/$(m).lef)" \
	PIPE_LEF=$(PIPE_LEF) PIPE_SLOW_LIB=$(PIPE_SLOW_LIB) PIPE_FAST_LIB=$(PIPE_FAST_LIB) \
	TOP_CHANNEL=$(TOP_CHANNEL) TOP_CHANNEL_LIMIT=$(TOP_CHANNEL_LIMIT) TOP_CORE_MARGIN="$(TOP_CORE_MARGIN)" \
	ATTRIBUTE_PIN_CHANNEL=$(ATTRIBUTE_PIN_CHANNEL) FIFO_NORTH_GAP=$(FIFO_NORTH_GAP) \
	TOP_SOUTH_PIN_PITCH=$(TOP_SOUTH_PIN_PITCH) TOP_NORTH_PIN_PITCH=$(TOP_NORTH_PIN_PITCH) \
	TOP_M7_STRAP_PERIOD=$(TOP_M7_STRAP_PERIOD) TOP_UPPER_STRAP_PITCH=$(TOP_UPPER_STRAP_PITCH) TOP_UPPER_STRAP_WIDTH=$(TOP_UPPER_STRAP_WIDTH) \
	TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_SCAN_CHAINS="$(TOP_SCAN_CHAINS)" TOP_SCAN_BAND=$(TOP_SCAN_BAND) \
	TOP_DIE="$(TOP_DIE)" TOP_PIPE_ORIGINS="$(TOP_PIPE_ORIGINS)" TOP_SLOT="$(TOP_SLOT)" ATTRIBUTE_ROW_Y=$(ATTRIBUTE_ROW_Y)

TOP_SETTINGS = $(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE) $(TAP_DISTANCE) $(MACRO_HALO_X) $(MACRO_HALO_Y) $(HOLD_ROOM) \
	$(TOP_THREADS) $(TOP_CHANNEL) $(TOP_CHANNEL_LIMIT) $(TOP_CORE_MARGIN) \
	$(ATTRIBUTE_PIN_CHANNEL) $(FIFO_NORTH_GAP) $(TOP_SOUTH_PIN_PITCH) $(TOP_NORTH_PIN_PITCH) \
	$(TOP_M7_STRAP_PERIOD) $(TOP_UPPER_STRAP_PITCH) $(TOP_UPPER_STRAP_WIDTH) $(TOP_PLACE_DENSITY) $(TOP_SCAN_CHAINS) $(TOP_SCAN_BAND) \
	$(SPARE_PITCH) $(SPARE_REACH) $(PRODUCT) $(TOP_DIE) $(TOP_PIPE_ORIGINS) $(TOP_SLOT) $(ATTRIBUTE_ROW_Y)

$(TOP) $(TOP)/logs:
	mkdir -p $@

# a step of the top: $(1) script, $(2) log, $(3) environment
define top_step
	@start=$$(date +%s); \
	if env $(top_env) $(3) $(PNR) flow/$(1).tcl > $(TOP)/logs/$(2).log 2>&1; then status=0; else status=$$?; fi; \
	echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(TOP)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(TOP)/logs/$(2).log; exit $$status; fi
endef

# synthesis, with the partition as a black box
$(TOP)/1_synth.key: FORCE | $(TOP) $(TOP)/logs
	@$(KEY) $@ $(TOP_RTL) $(TOP_SDC) /opt/signoff/sdc.tcl tools/synth.tcl tools/tools.mk flow/top.mk -- $(TOP_SETTINGS)

$(TOP)/1_synth.v: $(TOP)/1_synth.key
	@start=$$(date +%s); \
	if env $(top_env) SYNTH_OUT=$(TOP) RTL_FILES="$(TOP_RTL)" $(call SYNTH,$(TOP)) > $(TOP)/logs/1_synth.log 2>&1; \
		then status=0; else status=$$?; fi; \
	echo "1_synth: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(TOP)/logs/times.txt; \
	grep -E 'FLOW-040|SDC-002' $(TOP)/logs/1_synth.log || true; \
	if [ $$status -ne 0 ]; then tail -20 $(TOP)/logs/1_synth.log; exit $$status; fi
	@if grep -q 'SDC-002' $(TOP)/logs/1_synth.log; then echo "synthesis: a constraint failed"; exit 1; fi

synth-top: $(TOP)/1_synth.v

# layout stages, each from the one before: database, script, input, further scripts
TOP_FLOW_COMMON = flow/setup.tcl flow/top_setup.tcl flow/top.mk $(TOP_SDC) /opt/signoff/sdc.tcl tools/tools.mk

define top_stage_rules
$(TOP)/$(1).key: $(TOP)/$(3) $(PIPE_VIEWS) FORCE | $(TOP)/logs
	@$(KEY) $$@ $(TOP)/$(3) flow/$(2).tcl $(4) $(PIPE_VIEWS) $(TOP_FLOW_COMMON) -- $(TOP_SETTINGS)

$(TOP)/$(1).odb: $(TOP)/$(1).key
	$$(call top_step,$(2),$(1))
endef

$(eval $(call top_stage_rules,2_1_floorplan,top_floorplan,1_synth.v,flow/top_scan_swap.tcl))
$(eval $(call top_stage_rules,2_2_pins,top_pins,2_1_floorplan.odb))
$(eval $(call top_stage_rules,2_3_macros,top_macros,2_2_pins.odb))
$(eval $(call top_stage_rules,2_4_tapcell,top_tapcell,2_3_macros.odb))
$(eval $(call top_stage_rules,2_5_pdn,top_pdn,2_4_tapcell.odb))
$(eval $(call top_stage_rules,3_1_place_gp_skip_scan,top_place_first,2_5_pdn.odb))
$(eval $(call top_stage_rules,3_2_scan,top_scan_stitch,3_1_place_gp_skip_scan.odb))
$(eval $(call top_stage_rules,3_3_place_gp,top_place_global,3_2_scan.odb))
$(eval $(call top_stage_rules,3_3_spares,top_place_spares,3_3_place_gp.odb,flow/spares.tcl))
$(eval $(call top_stage_rules,3_4_place_resized,top_place_resize,3_3_spares.odb))
$(eval $(call top_stage_rules,3_5_place_dp,top_place_detail,3_4_place_resized.odb))

floorplan-top: $(TOP)/2_5_pdn.odb
place-top: $(TOP)/3_5_place_dp.odb

# picture of the placement
doc/images/$(TOP_LEVEL)_place.png: $(TOP)/3_5_place_dp.odb flow/top_image.tcl
	mkdir -p doc/images
	env $(top_env) IMAGE=$@ DEF_FILE=$(TOP)/3_5_place_dp.def QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/top_image.tcl > $(TOP)/logs/image.log 2>&1

# the routed block, signal wiring shown and the power grid left out
doc/images/$(TOP_LEVEL)_routed.png: $(TOP)/6_final.odb flow/top_image.tcl
	mkdir -p doc/images
	env $(top_env) IMAGE=$@ DEF_FILE=$(TOP)/6_final.def QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/top_image.tcl > $(TOP)/logs/image_routed.log 2>&1

image-top: doc/images/$(TOP_LEVEL)_place.png doc/images/$(TOP_LEVEL)_routed.png

# any layout script in the top's settings, for a look at a stage's database
top-tcl:
	env $(top_env) $(top_route_env) $(PNR) $(SCRIPT)

# top: clock tree to GDS
.PHONY: top-tcl cts-top route-top gds-top views-top

# the partitions' own mean clock arrival, which the spine's trees are balanced to, for a few slews at
# the clock pin
PIPE_LATENCY_SLEWS = 0 20 40 60 80

$(TOP)/pipe_latency.txt: $(PIPE)/6_final.odb $(VIEWS)/eic_pipe_view.sdc $(VIEWS)/eic_pipe_slow.spef $(VIEWS)/eic_pipe_fast.spef \
		flow/top_pipe_latency.tcl flow/spare_use.tcl flow/top.mk | $(TOP)/logs
	$(call top_step,top_pipe_latency,pipe_latency,PIPE_DB=$(PIPE)/6_final.odb VIEW_SDC=$(VIEWS)/eic_pipe_view.sdc \
		PIPE_SLOW_SPEF=$(VIEWS)/eic_pipe_slow.spef PIPE_FAST_SPEF=$(VIEWS)/eic_pipe_fast.spef \
		PIPE_MACRO_LIBS="$(foreach m,$(PIPE_MACROS),$(LIB_DIR)/$(m).lib)" PIPE_CELL_LEFS="$(PIPE_CELL_LEFS)" \
		PIPE_LATENCY_SLEWS="$(PIPE_LATENCY_SLEWS)" PIPE_LATENCY_FILE=$@)

# clock tree and repair
# The partitions' clock pins are fed from buffers of this list, and chains of the delay list go ahead
# of whichever tree comes early. Few memory buffers hang on one net, whose branch they would slow,
# unless every net with room lies more than the reach (um) further off than the nearest.
TOP_CTS_ARGS = $(TOP_TREE_ARGS)
PARTITION_TREE_ARGS ?=
PARTITION_SLOW_LEAD ?=
TOP_TREE_SLEW_LIMIT = 60
PIPE_CLOCK_BUFFERS = BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R \
	BUFx24_ASAP7_75t_R
CLOCK_DELAY_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
	BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
CLOCK_DELAY_LIMIT = 24
MEMORY_BUFFERS_PER_NET = 2
MEMORY_BRANCH_REACH = 40

# Each branch buffer of the spine takes the size of this list that brings its registers' mean arrival
# closest to the spine's.
BRANCH_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R \
	BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R \
	BUFx24_ASAP7_75t_R

# Flat timing reads hold a little worse than the top alone, since it takes the port budgets from the mean
# over the partitions' registers too, hence a margin a little over 10 ps. On the routes, ends that meet
# the margin are left alone, or the repair pads hundreds of them for a few picoseconds more.
TOP_HOLD_MARGIN = 12
TOP_ROUTE_HOLD_ARGS = $(ROUTE_HOLD_ARGS)

# Setup left in hand on the extracted routes, for the sign-off's own extraction. On release 2.0's first
# layout the sign-off's extraction read at most 10.9 ps less slack than the flow's at any endpoint of the
# top (flow/extraction_compare.tcl, runs/r22_release_2_0_trial.rst).
TOP_ROUTE_SETUP_MARGIN = 11

# the shift mode's constraints, loaded beside the flow's own for repair
SHIFT_SDC = constraints/eic_top_shift.sdc

# routing
# clock trunks are held to M6 and M7 by the tool layer's command
TOP_TRUNK_LAYERS_COMMAND = $(TOP_TRUNK_LAYERS)

TOP_ROUTE_SETTINGS = $(TOP_SETTINGS) $(TOP_CTS_ARGS) $(PARTITION_TREE_ARGS) $(PARTITION_SLOW_LEAD) $(TOP_TREE_SLEW_LIMIT) $(PIPE_CLOCK_BUFFERS) $(CLOCK_DELAY_BUFFERS) $(CLOCK_DELAY_LIMIT) \
	$(MEMORY_BUFFERS_PER_NET) $(MEMORY_BRANCH_REACH) $(BRANCH_BUFFERS) $(TOP_HOLD_MARGIN) $(TOP_ROUTE_HOLD_ARGS) $(TOP_ROUTE_SETUP_MARGIN) $(TOP_TRUNK_LAYERS_COMMAND) $(MEMORY_CLOCK_BUFFERS) $(HOLD_CELLS) $(FILL_CELLS)
top_route_env = PIPE_LATENCY_FILE=$(TOP)/pipe_latency.txt TOP_CTS_ARGS="$(TOP_CTS_ARGS)" PARTITION_TREE_ARGS="$(PARTITION_TREE_ARGS)" PARTITION_SLOW_LEAD=$(PARTITION_SLOW_LEAD) TOP_TREE_SLEW_LIMIT=$(TOP_TREE_SLEW_LIMIT) \
	PIPE_CLOCK_BUFFERS="$(PIPE_CLOCK_BUFFERS)" CLOCK_DELAY_BUFFERS="$(CLOCK_DELAY_BUFFERS)" CLOCK_DELAY_LIMIT=$(CLOCK_DELAY_LIMIT) \
	MEMORY_BUFFERS_PER_NET=$(MEMORY_BUFFERS_PER_NET) MEMORY_BRANCH_REACH=$(MEMORY_BRANCH_REACH) BRANCH_BUFFERS="$(BRANCH_BUFFERS)" TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) TOP_ROUTE_HOLD_ARGS="$(TOP_ROUTE_HOLD_ARGS)" TOP_ROUTE_SETUP_MARGIN=$(TOP_ROUTE_SETUP_MARGIN) SHIFT_SDC=$(SHIFT_SDC) \
	TOP_TRUNK_LAYERS_COMMAND="$(TOP_TRUNK_LAYERS_COMMAND)"

# a stage from the clock tree on: database, script, input, further inputs
define top_route_stage_rules
$(TOP)/$(1).key: $(TOP)/$(3) $(4) $(PIPE_VIEWS) FORCE | $(TOP)/logs
	@$(KEY) $$@ $(TOP)/$(3) flow/$(2).tcl $(4) $(PIPE_VIEWS) $(TOP_FLOW_COMMON) $(SHIFT_SDC) -- $(TOP_ROUTE_SETTINGS)

$(TOP)/$(1).odb: $(TOP)/$(1).key
	$$(call top_step,$(2),$(1),$(top_route_env))
endef

$(eval $(call top_route_stage_rules,4_1_cts,top_cts,3_5_place_dp.odb,$(TOP)/pipe_latency.txt flow/top_clock_tree.tcl flow/scan_restitch.tcl))
$(eval $(call top_route_stage_rules,5_1_grt,top_route_global,4_1_cts.odb,$(TOP)/pipe_latency.txt))
$(eval $(call top_route_stage_rules,5_2_route,top_route_detail,5_1_grt.odb,$(TOP)/pipe_latency.txt))
$(eval $(call top_route_stage_rules,5_3_fill,top_fill,5_2_route.odb))
$(eval $(call top_route_stage_rules,6_final,top_final,5_3_fill.odb,$(TOP)/pipe_latency.txt))

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb ;

cts-top: $(TOP)/4_1_cts.odb
route-top: $(TOP)/6_final.odb

# GDS, with the partitions' own streams in their cells and the top's memories left empty
TOP_CELL_LEFS = $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach m,$(TOP_MACROS),$(LEF_DIR)/$(m).lef)

$(TOP)/6_final.gds: $(TOP)/6_final.def $(PIPE)/6_final.gds flow/top_stream.py
	@start=$$(date +%s); \
	if klayout -zz -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(TOP_CELL_LEFS) $(PIPE_LEF)" \
		-rd cells="$(CELL_GDS)" -rd blocks=$(PIPE)/6_final.gds -rd def_file=$< -rd top=eic_top -rd out=$@ \
		-r flow/top_stream.py > $(TOP)/logs/6_gds.log 2>&1; then status=0; else status=$$?; fi; \
	echo "6_gds: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(TOP)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(TOP)/logs/6_gds.log; exit $$status; fi

gds-top: $(TOP)/6_final.gds

# hand-off views: abstract, and parasitics and timing for each corner
TOP_VIEWS = $(TOP)/views
TOP_VIEW_SDC = $(TOP_VIEWS)/eic_top_view.sdc
top_macro_libs = $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib)
top_view_libs_slow = $(SLOW_LIBS) $(top_macro_libs) $(PIPE_SLOW_LIB)
top_view_libs_typical = $(call corner_libs,TT) $(top_macro_libs) $(PIPE_TYPICAL_LIB)
top_view_libs_fast = $(FAST_LIBS) $(top_macro_libs) $(PIPE_FAST_LIB)

# the clock slew at the block's clock ports that the chip must deliver, at every corner
TOP_VIEW_CLOCK_SLEW = 60

$(TOP_VIEWS):
	mkdir -p $@

$(TOP_VIEWS)/abstract.key: $(TOP)/6_final.odb $(PIPE_LEF) FORCE | $(TOP_VIEWS)
	@$(KEY) $@ $(TOP)/6_final.odb $(PIPE_LEF) flow/top_abstract.tcl -- $(TOP_CELL_LEFS)

$(TOP_VIEWS)/eic_top.lef: $(TOP_VIEWS)/abstract.key
	$(call top_step,top_abstract,6_view_abstract,THREADS=$(THREADS) VIEW_DB=$(TOP)/6_final.odb VIEW_FILE=$@)

# the kit has one set of extraction rules, so every corner's file is the same
$(TOP_VIEWS)/eic_top_%.spef: $(TOP)/6_final.spef | $(TOP_VIEWS)
	cp $< $@

# The views' constraints leave the driving cell out, which write_timing_model would count into every arc.
$(TOP_VIEW_SDC): constraints/eic_top.sdc | $(TOP_VIEWS)
	grep -v 'set_driving_cell' $< > $@

# timing at one corner: $(1) corner
define top_timing_view_rules
$(TOP_VIEWS)/timing_$(1).key: $(TOP)/6_final.odb $(TOP_VIEWS)/eic_top_$(1).spef $(TOP_VIEW_SDC) $(VIEWS)/eic_pipe_$(1).lib \
		$(PIPE_LEF) FORCE
	@$(KEY) $$@ $(TOP)/6_final.odb $(TOP_VIEWS)/eic_top_$(1).spef $(TOP_VIEW_SDC) $(VIEWS)/eic_pipe_$(1).lib $(PIPE_LEF) \
		flow/timing_view.tcl /opt/signoff/sdc.tcl -- $(top_view_libs_$(1)) $(TOP_CELL_LEFS) $(TOP_VIEW_CLOCK_SLEW)

$(TOP_VIEWS)/eic_top_$(1).lib: $(TOP_VIEWS)/timing_$(1).key
	$$(call top_step,timing_view,6_view_lib_$(1),THREADS=$(THREADS) VIEW_DB=$(TOP)/6_final.odb VIEW_CORNER=$(1) VIEW_LIBS="$(top_view_libs_$(1))" \
		CELL_LEFS="$(TOP_CELL_LEFS) $(PIPE_LEF)" VIEW_SDC=$(TOP_VIEW_SDC) VIEW_SPEF=$(TOP_VIEWS)/eic_top_$(1).spef \
		VIEW_FILE=$$@ VIEW_CLOCK_SLEW=$(TOP_VIEW_CLOCK_SLEW))
endef

$(foreach c,$(VIEW_CORNERS),$(eval $(call top_timing_view_rules,$(c))))

views-top: $(TOP_VIEWS)/eic_top.lef $(foreach c,$(VIEW_CORNERS),$(TOP_VIEWS)/eic_top_$(c).lib $(TOP_VIEWS)/eic_top_$(c).spef)
