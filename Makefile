SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all ci-flow synth-pipe floorplan-pipe place-pipe check-floorplan-pipe image-pipe synth-top FORCE pipe-tcl

include tools/tools.mk

BUILD ?= build
THREADS ?= 8
export THREADS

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
PIPE = $(BUILD)/eic_pipe
PIPE_MACROS = fakeram_256x64 fakeregfile_128x64
PIPE_RTL = $(sort $(wildcard rtl/pipe/*.sv)) rtl/common/ctx_ram.sv rtl/common/cnt_ram.sv rtl/common/clock_gate.sv
PIPE_SDC = constraints/eic_pipe.sdc
PIPE_PARAMETERS ?=

pipe_env = DESIGN=eic_pipe RESULTS_DIR=$(PIPE) SDC_FILE=$(PIPE_SDC) BLACKBOXES="$(PIPE_MACROS)" \
	MACRO_LIBS="$(foreach m,$(PIPE_MACROS),$(LIB_DIR)/$(m).lib)" \
	CELL_LEFS="$(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach m,$(PIPE_MACROS),$(LEF_DIR)/$(m).lef)"

# floorplan, pins and memories of the partition
export CORE_UTILIZATION = 0.52
export CORE_MARGIN = 1.08 2.16
export INNER_PIN_PITCH = 0.096
export PIN_GAP_MARGIN = 1.08
export MACRO_CHANNEL = 8.64
export MACRO_HALO_X = 1.08
export MACRO_HALO_Y = 0.54
export HOLD_ROOM = 2.16
export TAP_DISTANCE = 25
export M6_STRAP_PERIOD = 10

# placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 8

all: place-pipe

# content keys: a step is redone when the contents of its inputs change
KEY = flow/content_key.sh
SETTINGS = $(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE) $(CORE_UTILIZATION) $(CORE_MARGIN) $(INNER_PIN_PITCH) \
	$(PIN_GAP_MARGIN) $(MACRO_CHANNEL) $(MACRO_HALO_X) $(MACRO_HALO_Y) $(HOLD_ROOM) $(TAP_DISTANCE) \
	$(M6_STRAP_PERIOD) $(PLACE_DENSITY) $(SCAN_CHAINS)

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
$(eval $(call stage_rules,2_2_pins,pins,2_1_floorplan.odb))
$(eval $(call stage_rules,2_3_macros,macros,2_2_pins.odb))
$(eval $(call stage_rules,2_4_tapcell,tapcell,2_3_macros.odb))
$(eval $(call stage_rules,2_5_pdn,pdn,2_4_tapcell.odb))
$(eval $(call stage_rules,3_1_place_gp_skip_scan,place_first,2_5_pdn.odb))
$(eval $(call stage_rules,3_2_scan,scan_stitch,3_1_place_gp_skip_scan.odb))
$(eval $(call stage_rules,3_3_place_gp,place_global,3_2_scan.odb))
$(eval $(call stage_rules,3_4_place_resized,place_resize,3_3_place_gp.odb))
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
doc/images/eic_pipe_place.png: $(PIPE)/3_5_place_dp.odb flow/image.tcl
	mkdir -p doc/images
	env $(pipe_env) IMAGE=$@ DEF_FILE=$(PIPE)/3_5_place_dp.def QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/image.tcl > $(PIPE)/logs/image.log 2>&1

image-pipe: doc/images/eic_pipe_place.png

FORCE:

# any layout script in the partition's settings, for a look at a stage's database
pipe-tcl:
	env $(pipe_env) $(PNR) $(SCRIPT)

include flow/top.mk
