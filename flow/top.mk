# top level, with the partitions as abstracts
.PHONY: synth-top floorplan-top place-top image-top pipe-views-top

TOP = $(BUILD)/eic_top
TOP_THREADS = 4
TOP_MACROS = fakeram7_2048x39 fakeregfile_64x64
TOP_RTL = rtl/common/attr_ram.sv rtl/common/clock_gate.sv rtl/common/resp_fifo_ram.sv rtl/common/sync_cell.sv \
	$(sort $(wildcard rtl/top/*.sv)) rtl/pipe/eic_pipe.sv
TOP_SDC = constraints/eic_top.sdc

# The partition stands in as its abstract and one timing view a corner. Until its own flow
# writes them, they are made here from its floorplan and its placed database.
PIPE_ABSTRACT_DB ?= $(PIPE)/2_5_pdn.odb
PIPE_VIEW_DB ?= $(PIPE)/3_5_place_dp.odb
PIPE_LEF ?= $(TOP)/pipe/eic_pipe.lef
PIPE_SLOW_LIB ?= $(TOP)/pipe/eic_pipe_slow.lib
PIPE_FAST_LIB ?= $(TOP)/pipe/eic_pipe_fast.lib
PIPE_TYPICAL_LIB ?= $(TOP)/pipe/eic_pipe_typical.lib
PIPE_VIEWS = $(PIPE_LEF) $(PIPE_SLOW_LIB) $(PIPE_FAST_LIB) $(PIPE_TYPICAL_LIB)

# floorplan and placement of the top
TOP_CHANNEL = 6.0
TOP_CHANNEL_LIMIT = 12.0
TOP_CORE_MARGIN = 0.216 0.27
ATTRIBUTE_PIN_CHANNEL = 5.4
FIFO_NORTH_GAP = 8.64
TOP_SOUTH_PIN_PITCH = 0.144
TOP_NORTH_PIN_PITCH = 0.384
TOP_M7_STRAP_PERIOD = 8
TOP_UPPER_STRAP_PITCH = 21.6
TOP_PLACE_DENSITY = 0.55
TOP_SCAN_CHAINS = 32 33 34 35
TOP_SCAN_BAND = 4.32

top_env = DESIGN=eic_top RESULTS_DIR=$(TOP) SDC_FILE=$(TOP_SDC) SYNTH_NETLIST=$(TOP)/1_synth.v THREADS=$(TOP_THREADS) \
	BLACKBOXES="eic_pipe $(TOP_MACROS)" \
	MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib)" \
	CELL_LEFS="$(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach m,$(TOP_MACROS),$(LEF_DIR)/$(m).lef)" \
	PIPE_LEF=$(PIPE_LEF) PIPE_SLOW_LIB=$(PIPE_SLOW_LIB) PIPE_FAST_LIB=$(PIPE_FAST_LIB) \
	TOP_CHANNEL=$(TOP_CHANNEL) TOP_CHANNEL_LIMIT=$(TOP_CHANNEL_LIMIT) TOP_CORE_MARGIN="$(TOP_CORE_MARGIN)" \
	ATTRIBUTE_PIN_CHANNEL=$(ATTRIBUTE_PIN_CHANNEL) FIFO_NORTH_GAP=$(FIFO_NORTH_GAP) \
	TOP_SOUTH_PIN_PITCH=$(TOP_SOUTH_PIN_PITCH) TOP_NORTH_PIN_PITCH=$(TOP_NORTH_PIN_PITCH) \
	TOP_M7_STRAP_PERIOD=$(TOP_M7_STRAP_PERIOD) TOP_UPPER_STRAP_PITCH=$(TOP_UPPER_STRAP_PITCH) \
	TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_SCAN_CHAINS="$(TOP_SCAN_CHAINS)" TOP_SCAN_BAND=$(TOP_SCAN_BAND)

TOP_SETTINGS = $(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE) $(TAP_DISTANCE) $(MACRO_HALO_X) $(MACRO_HALO_Y) $(HOLD_ROOM) \
	$(TOP_THREADS) $(TOP_CHANNEL) $(TOP_CHANNEL_LIMIT) $(TOP_CORE_MARGIN) \
	$(ATTRIBUTE_PIN_CHANNEL) $(FIFO_NORTH_GAP) $(TOP_SOUTH_PIN_PITCH) $(TOP_NORTH_PIN_PITCH) \
	$(TOP_M7_STRAP_PERIOD) $(TOP_UPPER_STRAP_PITCH) $(TOP_PLACE_DENSITY) $(TOP_SCAN_CHAINS) $(TOP_SCAN_BAND)

$(TOP) $(TOP)/logs $(TOP)/pipe:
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

# provisional partition views; the timing views leave the driving cell out of the constraints,
# and the typical one serves sign-off's power corner
pipe_view_env = CELL_LEFS="$(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach m,$(PIPE_MACROS),$(LEF_DIR)/$(m).lef)" \
	MACRO_LIBS="$(foreach m,$(PIPE_MACROS),$(LIB_DIR)/$(m).lib)" TYPICAL_LIBS="$(call corner_libs,TT)"

$(TOP)/pipe/eic_pipe.lef: $(PIPE_ABSTRACT_DB) flow/top_pipe_abstract.tcl | $(TOP)/pipe $(TOP)/logs
	$(call top_step,top_pipe_abstract,pipe_abstract,$(pipe_view_env) PIPE_DB=$(PIPE_ABSTRACT_DB) PIPE_LEF=$@)

$(TOP)/pipe/eic_pipe.sdc: $(PIPE_SDC) | $(TOP)/pipe
	grep -v 'set_driving_cell' $(PIPE_SDC) > $@

$(TOP)/pipe/eic_pipe_%.lib: $(PIPE_VIEW_DB) $(TOP)/pipe/eic_pipe.sdc flow/top_pipe_view.tcl | $(TOP)/pipe $(TOP)/logs
	$(call top_step,top_pipe_view,pipe_view_$*,$(pipe_view_env) PIPE_DB=$(PIPE_VIEW_DB) \
		VIEW_SDC=$(TOP)/pipe/eic_pipe.sdc VIEW_CORNER=$* VIEW_FILE=$@)

pipe-views-top: $(PIPE_VIEWS)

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
$(eval $(call top_stage_rules,3_4_place_resized,top_place_resize,3_3_place_gp.odb))
$(eval $(call top_stage_rules,3_5_place_dp,top_place_detail,3_4_place_resized.odb))

floorplan-top: $(TOP)/2_5_pdn.odb
place-top: $(TOP)/3_5_place_dp.odb

# picture of the placement
doc/images/eic_top_place.png: $(TOP)/3_5_place_dp.odb flow/top_image.tcl
	mkdir -p doc/images
	env $(top_env) IMAGE=$@ DEF_FILE=$(TOP)/3_5_place_dp.def QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/top_image.tcl > $(TOP)/logs/image.log 2>&1

image-top: doc/images/eic_top_place.png
