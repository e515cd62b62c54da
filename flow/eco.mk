# A metal-only change of a routed release on its spare cells. The change is a folder eco/NAME with the
# RTL, model and bench patches (*.patch) and the edits that take the spares and move the pins:
# edits.tcl for the partition, top_edits.tcl for the top. A level without edits keeps its released
# layout and views. The released stages, views and sign-off are left as they are; the change reads the
# start databases and writes its own results under build/eco. make eco ECO_CHANGE=NAME, with ECO_START
# and ECO_TOP_START for another start.
.PHONY: eco-source synth-eco synth-eco-top route-eco gds-eco views-eco gds-eco-top views-eco-top eco checks-eco drop_count_bench_eco \
	image-eco trial-eco-top check_eco_top_unchanged check_eco_partition_release eco-change eco_wires_case eco_edits_case eco_partition_case release_files_case four_state_known_case eco_paths eco_masks

ECO_CHANGE ?=
ECO_START ?= $(PIPE)/6_final.odb
ECO_TOP_START ?= $(TOP)/6_final.odb
ECO_TOP_START_DEF = $(ECO_TOP_START:.odb=.def)
ECO = $(BUILD)/eco$(LEVEL_SUFFIX)
ECO_SOURCE = $(ECO)/source
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_CHANGE)/*.patch))
ECO_EDITS = $(wildcard eco/$(ECO_CHANGE)/edits.tcl)
ECO_TOP_EDITS = $(wildcard eco/$(ECO_CHANGE)/top_edits.tcl)
ECO_COPIED = rtl model models tb tests/cases
ECO_PIPE = $(ECO)/eic_pipe
ECO_VIEWS = $(ECO_PIPE)/views
ECO_TOP = $(ECO)/eic_top
ECO_TOP_VIEWS = $(ECO_TOP)/views
ECO_NAME = 6_eco

# every ECO target needs a change to make
eco-change:
	@if [ -z "$(ECO_CHANGE)" ] || [ ! -d eco/$(ECO_CHANGE) ]; then \
		echo "eco: name a change folder under eco/, as make eco ECO_CHANGE=NAME"; exit 1; fi

$(ECO) $(ECO_SOURCE) $(ECO_PIPE)/logs $(ECO_VIEWS) $(ECO_TOP)/logs $(ECO_TOP_VIEWS):
	mkdir -p $@

# patched copy of the released RTL, models, bench and test cases
$(ECO_SOURCE)/source.key: eco-change FORCE | $(ECO_SOURCE)
	@$(KEY) $@ $(sort $(shell find $(ECO_COPIED) -type f)) $(ECO_PATCHES) --

$(ECO_SOURCE)/done: $(ECO_SOURCE)/source.key
	rm -rf $(ECO_SOURCE)/tree
	mkdir -p $(ECO_SOURCE)/tree
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)/tree
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE)/tree -p1 --no-backup-if-mismatch -s < $$patch; done
	sed -i 's|^|$(ECO_SOURCE)/tree/|' $(ECO_SOURCE)/tree/tb/bench.f $(ECO_SOURCE)/tree/tb/cells.f
	touch $@

eco-source: $(ECO_SOURCE)/done

# synthesis of the patched partition, with the released settings
ECO_PIPE_RTL = $(addprefix $(ECO_SOURCE)/tree/,$(PIPE_RTL))
eco_pipe_env = $(pipe_env) RESULTS_DIR=$(ECO_PIPE)

$(ECO_PIPE)/1_synth.key: $(ECO_SOURCE)/done FORCE | $(ECO_PIPE)/logs
	@$(KEY) $@ $(ECO_PIPE_RTL) $(PIPE_SDC) /opt/signoff/sdc.tcl tools/synth.tcl tools/tools.mk -- $(SETTINGS) $(PIPE_PARAMETERS)

$(ECO_PIPE)/1_synth.v: $(ECO_PIPE)/1_synth.key
	@start=$$(date +%s); \
	if env $(eco_pipe_env) SYNTH_OUT=$(ECO_PIPE) RTL_FILES="$(ECO_PIPE_RTL)" SYNTH_PARAMETERS="$(PIPE_PARAMETERS)" \
		$(call SYNTH,$(ECO_PIPE)) > $(ECO_PIPE)/logs/1_synth.log 2>&1; then status=0; else status=$$?; fi; \
	echo "1_synth: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_PIPE)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_PIPE)/logs/1_synth.log; exit $$status; fi
	@if grep -q 'SDC-002' $(ECO_PIPE)/logs/1_synth.log; then echo "synthesis: a constraint failed"; exit 1; fi

synth-eco: $(ECO_PIPE)/1_synth.v

# A metal-only change on the released partition's spare cells: the change folder's edits.tcl takes the
# spares and moves pins, the released wires lose only the stubs to pins that left their nets, and the
# router adds the new branches in a scratch session that holds every released wire. ECO_LAYERS is the
# range that the specification fixes for the new wires (Design specification, Release 1.3).
ECO_LAYERS = M2-M3
ECO_START_SPEF = $(ECO_START:.odb=.spef)
ECO_START_DEF = $(ECO_START:.odb=.def)
ECO_TOP_LAYER = $(lastword $(subst -, ,$(ECO_LAYERS)))

# a step of the change on the released routed database: $(1) command, $(2) log
define eco_step
	@start=$$(date +%s); \
	if $(1) > $(ECO_PIPE)/logs/$(2).log 2>&1; then status=0; else status=$$?; fi; \
	echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_PIPE)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_PIPE)/logs/$(2).log; exit $$status; fi
endef

ECO_SCRIPTS = flow/eco.tcl flow/eco_wires.py flow/eco_route.tcl flow/eco_final.tcl flow/spare_use.tcl

$(ECO_PIPE)/$(ECO_NAME).key: $(ECO_START) FORCE | eco-change $(ECO_PIPE)/logs
	@$(KEY) $@ $(ECO_START) $(ECO_START_SPEF) $(ECO_START_DEF) $(ECO_EDITS) $(ECO_SCRIPTS) $(FLOW_COMMON) -- \
		$(ROUTE_SETTINGS) $(ECO_LAYERS)

$(ECO_PIPE)/$(ECO_NAME).odb: $(ECO_PIPE)/$(ECO_NAME).key
	@if [ -z "$(ECO_EDITS)" ]; then echo "eco: eco/$(ECO_CHANGE) has no edits.tcl"; exit 1; fi
	$(call eco_step,env $(eco_pipe_env) ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) ECO_EDITS=$(ECO_EDITS) \
		ECO_NAME=$(ECO_NAME) $(PNR) flow/eco.tcl,$(ECO_NAME)_edit)
	$(call eco_step,python3 flow/eco_wires.py prune --def-file $(ECO_PIPE)/$(ECO_NAME)_edit.def \
		--touched $(ECO_PIPE)/$(ECO_NAME)_touched.txt --top-layer $(ECO_TOP_LAYER) \
		--output $(ECO_PIPE)/$(ECO_NAME)_pruned.def --attach $(ECO_PIPE)/$(ECO_NAME)_attach.txt,$(ECO_NAME)_prune)
	$(call eco_step,env $(eco_pipe_env) ECO_PRUNED_DEF=$(ECO_PIPE)/$(ECO_NAME)_pruned.def \
		ECO_TOUCHED=$(ECO_PIPE)/$(ECO_NAME)_touched.txt ECO_ATTACH=$(ECO_PIPE)/$(ECO_NAME)_attach.txt ECO_LAYERS=$(ECO_LAYERS) \
		ECO_ROUTE_DRC=$(ECO_PIPE)/$(ECO_NAME)_route_drc.rpt ECO_ROUTED_DEF=$(ECO_PIPE)/$(ECO_NAME)_routed.def \
		$(PNR) flow/eco_route.tcl,$(ECO_NAME)_route)
	$(call eco_step,python3 flow/eco_wires.py splice --def-file $(ECO_PIPE)/$(ECO_NAME)_pruned.def \
		--routed $(ECO_PIPE)/$(ECO_NAME)_routed.def --touched $(ECO_PIPE)/$(ECO_NAME)_touched.txt \
		--start $(ECO_START_DEF) --top-layer $(ECO_TOP_LAYER) --output $(ECO_PIPE)/$(ECO_NAME)_spliced.def \
		--new-wires $(ECO_PIPE)/$(ECO_NAME)_wires.txt,$(ECO_NAME)_splice)
	$(call eco_step,env $(eco_pipe_env) ECO_SPLICED_DEF=$(ECO_PIPE)/$(ECO_NAME)_spliced.def ECO_NAME=$(ECO_NAME) \
		$(PNR) flow/eco_final.tcl,$(ECO_NAME))
	@grep -E '^eco: |^prune: |^splice: ' $(ECO_PIPE)/logs/$(ECO_NAME)_edit.log $(ECO_PIPE)/logs/$(ECO_NAME)_prune.log \
		$(ECO_PIPE)/logs/$(ECO_NAME)_splice.log | cut -d: -f2-
	@if ! grep -q 'check_drc: 0 violations' $(ECO_PIPE)/logs/$(ECO_NAME).log; then \
		echo "eco: the changed partition has rule violations, see $(ECO_PIPE)/$(ECO_NAME)_drc.rpt"; exit 1; fi

$(ECO_PIPE)/$(ECO_NAME).def $(ECO_PIPE)/$(ECO_NAME).v $(ECO_PIPE)/$(ECO_NAME)_chains.txt $(ECO_PIPE)/$(ECO_NAME)_spares.txt $(ECO_PIPE)/$(ECO_NAME)_wires.txt: $(ECO_PIPE)/$(ECO_NAME).odb ;

route-eco: $(ECO_PIPE)/$(ECO_NAME).odb

$(ECO_PIPE)/$(ECO_NAME).gds: $(ECO_PIPE)/$(ECO_NAME).def flow/stream.py
	@start=$$(date +%s); \
	if klayout -zz -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(PIPE_CELL_LEFS)" \
		-rd cells="$(CELL_GDS)" -rd def_file=$< -rd top=eic_pipe -rd out=$@ -r flow/stream.py \
		> $(ECO_PIPE)/logs/$(ECO_NAME)_gds.log 2>&1; then status=0; else status=$$?; fi; \
	echo "$(ECO_NAME)_gds: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_PIPE)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_PIPE)/logs/$(ECO_NAME)_gds.log; exit $$status; fi

gds-eco: $(ECO_PIPE)/$(ECO_NAME).gds

# views of the changed partition, as the release's are made
define eco_view_step
	@start=$$(date +%s); \
	if env $(eco_pipe_env) VIEW_DIR=$(ECO_VIEWS) VIEW_DB=$(ECO_PIPE)/$(ECO_NAME).odb $(3) $(PNR) flow/$(1).tcl \
		> $(ECO_PIPE)/logs/$(2).log 2>&1; then status=0; else status=$$?; fi; \
	echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_PIPE)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_PIPE)/logs/$(2).log; exit $$status; fi
endef

$(ECO_VIEWS)/eic_pipe.lef: $(ECO_PIPE)/$(ECO_NAME).odb flow/abstract.tcl | $(ECO_VIEWS)
	$(call eco_view_step,abstract,$(ECO_NAME)_view_abstract)

$(ECO_VIEWS)/eic_pipe.v: $(ECO_PIPE)/$(ECO_NAME).v | $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/eic_pipe_view.sdc: $(PIPE_SDC) | $(ECO_VIEWS)
	grep -v 'set_driving_cell' $< > $@

$(ECO_VIEWS)/eic_pipe_%.spef: $(ECO_PIPE)/$(ECO_NAME).odb flow/parasitics.tcl | $(ECO_VIEWS)
	$(call eco_view_step,parasitics,$(ECO_NAME)_view_spef_$*,VIEW_FILE=$@)

$(ECO_VIEWS)/eic_pipe_%.lib: $(ECO_PIPE)/$(ECO_NAME).odb $(ECO_VIEWS)/eic_pipe_%.spef $(ECO_VIEWS)/eic_pipe_view.sdc flow/timing_view.tcl
	$(call eco_view_step,timing_view,$(ECO_NAME)_view_lib_$*,VIEW_CORNER=$* \
		VIEW_LIBS="$(view_libs_$*) $(foreach m,$(PIPE_MACROS),$(LIB_DIR)/$(m).lib)" \
		VIEW_SDC=$(ECO_VIEWS)/eic_pipe_view.sdc VIEW_SPEF=$(ECO_VIEWS)/eic_pipe_$*.spef VIEW_FILE=$@ VIEW_CLOCK_SLEW=$(VIEW_CLOCK_SLEW))

ECO_PIPE_VIEWS = $(ECO_VIEWS)/eic_pipe.lef $(ECO_VIEWS)/eic_pipe.v $(foreach c,$(VIEW_CORNERS),$(ECO_VIEWS)/eic_pipe_$(c).lib $(ECO_VIEWS)/eic_pipe_$(c).spef)

views-eco: $(ECO_PIPE_VIEWS)

# The partition that the changed top takes: the changed one, or the release's own layout and views where
# the change leaves the partition.
ifneq ($(ECO_EDITS),)
ECO_PIPE_VIEW_DIR = $(ECO_VIEWS)
ECO_PIPE_FINAL = $(ECO_PIPE)/$(ECO_NAME)
else
ECO_PIPE_VIEW_DIR = $(VIEWS)
ECO_PIPE_FINAL = $(PIPE)/6_final
endif
ECO_PIPE_VIEW_FILES = $(ECO_PIPE_VIEW_DIR)/eic_pipe.lef $(ECO_PIPE_VIEW_DIR)/eic_pipe.v \
	$(foreach c,$(VIEW_CORNERS),$(ECO_PIPE_VIEW_DIR)/eic_pipe_$(c).lib $(ECO_PIPE_VIEW_DIR)/eic_pipe_$(c).spef)

eco_top_env = $(top_env) $(top_route_env) RESULTS_DIR=$(ECO_TOP) PIPE_LEF=$(ECO_PIPE_VIEW_DIR)/eic_pipe.lef \
	PIPE_SLOW_LIB=$(ECO_PIPE_VIEW_DIR)/eic_pipe_slow.lib PIPE_FAST_LIB=$(ECO_PIPE_VIEW_DIR)/eic_pipe_fast.lib

# synthesis of the patched top, with the released settings
ECO_TOP_RTL = $(addprefix $(ECO_SOURCE)/tree/,$(TOP_RTL))

$(ECO_TOP)/1_synth.key: $(ECO_SOURCE)/done FORCE | $(ECO_TOP)/logs
	@$(KEY) $@ $(ECO_TOP_RTL) $(TOP_SDC) /opt/signoff/sdc.tcl tools/synth.tcl tools/tools.mk flow/top.mk -- $(TOP_SETTINGS)

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/1_synth.key
	@start=$$(date +%s); \
	if env $(top_env) RESULTS_DIR=$(ECO_TOP) SYNTH_NETLIST=$(ECO_TOP)/1_synth.v SYNTH_OUT=$(ECO_TOP) RTL_FILES="$(ECO_TOP_RTL)" \
		$(call SYNTH,$(ECO_TOP)) > $(ECO_TOP)/logs/1_synth.log 2>&1; then status=0; else status=$$?; fi; \
	echo "1_synth: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_TOP)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_TOP)/logs/1_synth.log; exit $$status; fi
	@if grep -q 'SDC-002' $(ECO_TOP)/logs/1_synth.log; then echo "synthesis: a constraint failed"; exit 1; fi

synth-eco-top: $(ECO_TOP)/1_synth.v

ifneq ($(ECO_TOP_EDITS),)
# A metal-only change of the released routed top on its spare cells, in the partition's stages: edits,
# pruning, the new branches on ECO_TOP_LAYERS (Design specification, Release 2.1), splice and checks.
ECO_TOP_LAYERS = M2-M3
ECO_TOP_TOP_LAYER = $(lastword $(subst -, ,$(ECO_TOP_LAYERS)))
ECO_TOP_START_SPEF = $(ECO_TOP_START:.odb=.spef)

define eco_top_step
	@start=$$(date +%s); \
	if $(1) > $(ECO_TOP)/logs/$(2).log 2>&1; then status=0; else status=$$?; fi; \
	echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_TOP)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_TOP)/logs/$(2).log; exit $$status; fi
endef

$(ECO_TOP)/$(ECO_NAME).key: $(ECO_TOP_START) $(ECO_PIPE_VIEW_FILES) FORCE | eco-change $(ECO_TOP)/logs
	@$(KEY) $@ $(ECO_TOP_START) $(ECO_TOP_START_SPEF) $(ECO_TOP_START_DEF) $(ECO_TOP_EDITS) $(ECO_SCRIPTS) $(ECO_PIPE_VIEW_FILES) \
		$(TOP_FLOW_COMMON) $(SHIFT_SDC) -- $(TOP_ROUTE_SETTINGS) $(ECO_TOP_LAYERS)

$(ECO_TOP)/$(ECO_NAME).odb: $(ECO_TOP)/$(ECO_NAME).key
	$(call eco_top_step,env $(eco_top_env) ECO_LEVEL=top ECO_START=$(ECO_TOP_START) ECO_START_SPEF=$(ECO_TOP_START_SPEF) \
		ECO_EDITS=$(ECO_TOP_EDITS) ECO_NAME=$(ECO_NAME) $(PNR) flow/eco.tcl,$(ECO_NAME)_edit)
	$(call eco_top_step,python3 flow/eco_wires.py prune --def-file $(ECO_TOP)/$(ECO_NAME)_edit.def \
		--touched $(ECO_TOP)/$(ECO_NAME)_touched.txt --top-layer $(ECO_TOP_TOP_LAYER) \
		--output $(ECO_TOP)/$(ECO_NAME)_pruned.def --attach $(ECO_TOP)/$(ECO_NAME)_attach.txt,$(ECO_NAME)_prune)
	$(call eco_top_step,env $(eco_top_env) CELL_LEFS="$(TOP_CELL_LEFS) $(ECO_PIPE_VIEW_DIR)/eic_pipe.lef" \
		ECO_PRUNED_DEF=$(ECO_TOP)/$(ECO_NAME)_pruned.def ECO_TOUCHED=$(ECO_TOP)/$(ECO_NAME)_touched.txt \
		ECO_ATTACH=$(ECO_TOP)/$(ECO_NAME)_attach.txt ECO_LAYERS=$(ECO_TOP_LAYERS) \
		ECO_ROUTE_DRC=$(ECO_TOP)/$(ECO_NAME)_route_drc.rpt ECO_ROUTED_DEF=$(ECO_TOP)/$(ECO_NAME)_routed.def \
		$(PNR) flow/eco_route.tcl,$(ECO_NAME)_route)
	$(call eco_top_step,python3 flow/eco_wires.py splice --def-file $(ECO_TOP)/$(ECO_NAME)_pruned.def \
		--routed $(ECO_TOP)/$(ECO_NAME)_routed.def --touched $(ECO_TOP)/$(ECO_NAME)_touched.txt \
		--start $(ECO_TOP_START_DEF) --top-layer $(ECO_TOP_TOP_LAYER) --output $(ECO_TOP)/$(ECO_NAME)_spliced.def \
		--new-wires $(ECO_TOP)/$(ECO_NAME)_wires.txt,$(ECO_NAME)_splice)
	$(call eco_top_step,env $(eco_top_env) ECO_LEVEL=top ECO_SPLICED_DEF=$(ECO_TOP)/$(ECO_NAME)_spliced.def ECO_NAME=$(ECO_NAME) \
		$(PNR) flow/eco_final.tcl,$(ECO_NAME))
	@grep -E '^eco: |^prune: |^splice: |^spef: ' $(ECO_TOP)/logs/$(ECO_NAME)_edit.log $(ECO_TOP)/logs/$(ECO_NAME)_prune.log \
		$(ECO_TOP)/logs/$(ECO_NAME)_splice.log | cut -d: -f2-
	@if ! grep -q 'check_drc: 0 violations' $(ECO_TOP)/logs/$(ECO_NAME).log; then \
		echo "eco: the changed top has rule violations, see $(ECO_TOP)/$(ECO_NAME)_drc.rpt"; exit 1; fi

# the edits alone, with the trial's timing of the change on estimated branches
trial-eco-top: $(ECO_TOP_START) | eco-change $(ECO_TOP)/logs
	$(call eco_top_step,env $(eco_top_env) ECO_LEVEL=top ECO_START=$(ECO_TOP_START) ECO_START_SPEF=$(ECO_TOP_START_SPEF) \
		ECO_EDITS=$(ECO_TOP_EDITS) ECO_NAME=$(ECO_NAME) $(PNR) flow/eco.tcl,$(ECO_NAME)_edit)
else
# A change of the partition leaves the top's RTL as it is, so its layout is kept and written under the
# ECO's name, timed with the changed partition's views.
$(ECO_TOP)/$(ECO_NAME).key: $(ECO_TOP_START) $(ECO_PIPE_VIEW_FILES) FORCE | $(ECO_TOP)/logs
	@$(KEY) $@ $(ECO_TOP_START) $(ECO_PIPE_VIEW_FILES) flow/eco_top.tcl $(TOP_FLOW_COMMON) $(SHIFT_SDC) -- $(TOP_ROUTE_SETTINGS)

$(ECO_TOP)/$(ECO_NAME).odb: $(ECO_TOP)/$(ECO_NAME).key
	@start=$$(date +%s); \
	if env $(eco_top_env) ECO_START=$(ECO_TOP_START) ECO_NAME=$(ECO_NAME) $(PNR) flow/eco_top.tcl \
		> $(ECO_TOP)/logs/$(ECO_NAME).log 2>&1; then status=0; else status=$$?; fi; \
	echo "eco top $(ECO_NAME): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_TOP)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_TOP)/logs/$(ECO_NAME).log; exit $$status; fi
endif

$(ECO_TOP)/$(ECO_NAME).def $(ECO_TOP)/$(ECO_NAME).v $(ECO_TOP)/$(ECO_NAME).spef: $(ECO_TOP)/$(ECO_NAME).odb ;

$(ECO_TOP)/$(ECO_NAME).gds: $(ECO_TOP)/$(ECO_NAME).def $(ECO_PIPE_FINAL).gds $(ECO_PIPE_VIEW_DIR)/eic_pipe.lef flow/top_stream.py | $(ECO_TOP)/logs
	@start=$$(date +%s); \
	if klayout -zz -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(TOP_CELL_LEFS) $(ECO_PIPE_VIEW_DIR)/eic_pipe.lef" \
		-rd cells="$(CELL_GDS)" -rd blocks=$(ECO_PIPE_FINAL).gds -rd def_file=$< -rd top=eic_top -rd out=$@ \
		-r flow/top_stream.py > $(ECO_TOP)/logs/gds.log 2>&1; then status=0; else status=$$?; fi; \
	echo "eco top gds: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_TOP)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_TOP)/logs/gds.log; exit $$status; fi

gds-eco-top: $(ECO_TOP)/$(ECO_NAME).gds

eco_top_view_libs_slow = $(SLOW_LIBS) $(top_macro_libs) $(ECO_PIPE_VIEW_DIR)/eic_pipe_slow.lib
eco_top_view_libs_typical = $(call corner_libs,TT) $(top_macro_libs) $(ECO_PIPE_VIEW_DIR)/eic_pipe_typical.lib
eco_top_view_libs_fast = $(FAST_LIBS) $(top_macro_libs) $(ECO_PIPE_VIEW_DIR)/eic_pipe_fast.lib

define eco_top_view_step
	@start=$$(date +%s); \
	if env $(top_env) RESULTS_DIR=$(ECO_TOP) PIPE_LEF=$(ECO_PIPE_VIEW_DIR)/eic_pipe.lef VIEW_DB=$(ECO_TOP)/$(ECO_NAME).odb THREADS=$(THREADS) $(3) \
		$(PNR) flow/$(1).tcl > $(ECO_TOP)/logs/$(2).log 2>&1; then status=0; else status=$$?; fi; \
	echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_TOP)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(ECO_TOP)/logs/$(2).log; exit $$status; fi
endef

$(ECO_TOP_VIEWS)/eic_top.lef: $(ECO_TOP)/$(ECO_NAME).odb $(ECO_PIPE_VIEW_DIR)/eic_pipe.lef $(TOP_VIEWS)/eic_top.lef flow/top_abstract.tcl \
		flow/lef_pin_order.py | $(ECO_TOP_VIEWS) $(ECO_TOP)/logs
	$(call eco_top_view_step,top_abstract,view_abstract,VIEW_FILE=$@)
	python3 flow/lef_pin_order.py --reference $(TOP_VIEWS)/eic_top.lef --lef $@

$(ECO_TOP_VIEWS)/eic_top_%.spef: $(ECO_TOP)/$(ECO_NAME).spef | $(ECO_TOP_VIEWS)
	cp $< $@

$(ECO_TOP_VIEWS)/eic_top_view.sdc: constraints/eic_top.sdc | $(ECO_TOP_VIEWS)
	grep -v 'set_driving_cell' $< > $@

$(ECO_TOP_VIEWS)/eic_top_%.lib: $(ECO_TOP)/$(ECO_NAME).odb $(ECO_TOP_VIEWS)/eic_top_%.spef $(ECO_TOP_VIEWS)/eic_top_view.sdc \
		$(ECO_PIPE_VIEW_DIR)/eic_pipe_%.lib $(ECO_PIPE_VIEW_DIR)/eic_pipe.lef flow/timing_view.tcl | $(ECO_TOP)/logs
	$(call eco_top_view_step,timing_view,view_lib_$*,VIEW_CORNER=$* VIEW_LIBS="$(eco_top_view_libs_$*)" \
		CELL_LEFS="$(TOP_CELL_LEFS) $(ECO_PIPE_VIEW_DIR)/eic_pipe.lef" VIEW_SDC=$(ECO_TOP_VIEWS)/eic_top_view.sdc \
		VIEW_SPEF=$(ECO_TOP_VIEWS)/eic_top_$*.spef VIEW_FILE=$@ VIEW_CLOCK_SLEW=$(TOP_VIEW_CLOCK_SLEW))

ECO_TOP_VIEW_FILES = $(ECO_TOP_VIEWS)/eic_top.lef $(foreach c,$(VIEW_CORNERS),$(ECO_TOP_VIEWS)/eic_top_$(c).lib $(ECO_TOP_VIEWS)/eic_top_$(c).spef)

views-eco-top: $(ECO_TOP_VIEW_FILES)

ifneq ($(ECO_EDITS),)
eco: gds-eco views-eco gds-eco-top views-eco-top
else
eco: gds-eco-top views-eco-top
endif

# picture of the change's area, the used spares and new wires marked
doc/images/eic_pipe_eco_$(ECO_CHANGE).png: $(ECO_PIPE)/$(ECO_NAME).gds $(ECO_PIPE)/$(ECO_NAME)_spares.txt $(ECO_PIPE)/$(ECO_NAME)_wires.txt flow/eco_image.py
	mkdir -p doc/images
	klayout -zz -rd gds=$(ECO_PIPE)/$(ECO_NAME).gds -rd spares=$(ECO_PIPE)/$(ECO_NAME)_spares.txt \
		-rd wires=$(ECO_PIPE)/$(ECO_NAME)_wires.txt -rd out=$@ -r flow/eco_image.py > $(ECO_PIPE)/logs/image.log 2>&1

doc/images/eic_top_eco_$(ECO_CHANGE).png: $(ECO_TOP)/$(ECO_NAME).gds $(ECO_TOP)/$(ECO_NAME)_spares.txt $(ECO_TOP)/$(ECO_NAME)_wires.txt flow/eco_image.py
	mkdir -p doc/images
	klayout -zz -rd gds=$(ECO_TOP)/$(ECO_NAME).gds -rd spares=$(ECO_TOP)/$(ECO_NAME)_spares.txt \
		-rd wires=$(ECO_TOP)/$(ECO_NAME)_wires.txt -rd out=$@ -r flow/eco_image.py > $(ECO_TOP)/logs/image.log 2>&1

image-eco: $(if $(ECO_EDITS),doc/images/eic_pipe_eco_$(ECO_CHANGE).png) $(if $(ECO_TOP_EDITS),doc/images/eic_top_eco_$(ECO_CHANGE).png)

# the project's checks on the changed layouts, with the patched bench
eco_bench_settings = CHECKS=$(ECO)/checks CHECK_BENCH_LIST=$(ECO_SOURCE)/tree/tb/bench.f CHECK_CELLS_LIST=$(ECO_SOURCE)/tree/tb/cells.f
ECO_PIPE_CHAINS = $(if $(ECO_EDITS),$(ECO_PIPE)/$(ECO_NAME)_chains.txt,$(PIPE)/4_1_scan_chains.txt)
ECO_TOP_CHAINS = $(if $(ECO_TOP_EDITS),$(ECO_TOP)/$(ECO_NAME)_chains.txt,$(TOP)/4_1_scan_chains.txt)
eco_check_settings = $(eco_bench_settings) CHECK_PIPE_DB=$(ECO_PIPE_FINAL).odb CHECK_PIPE_DEF=$(ECO_PIPE_FINAL).def \
	CHECK_PIPE_NETLIST=$(ECO_PIPE_FINAL).v CHECK_PIPE_SPEF_DIR=$(ECO_PIPE_VIEW_DIR) CHECK_PIPE_CHAINS=$(ECO_PIPE_CHAINS) \
	CHECK_PIPE_VIEWS=$(ECO_PIPE_VIEW_DIR) CHECK_TOP_DB=$(ECO_TOP)/$(ECO_NAME).odb CHECK_TOP_DEF=$(ECO_TOP)/$(ECO_NAME).def \
	CHECK_TOP_NETLIST=$(ECO_TOP)/$(ECO_NAME).v CHECK_TOP_SPEF_DIR=$(ECO_TOP_VIEWS) CHECK_TOP_VIEWS=$(ECO_TOP_VIEWS) \
	CHECK_TOP_CHAINS=$(ECO_TOP_CHAINS) CHECK_TOP_KNOWN="$(eco_top_flops)"

# the spare flops that the top's change takes, whose state must be known after reset
eco_top_flops = $(if $(ECO_TOP_EDITS),$(shell awk '$$2 ~ /^SDFH/ {print $$1}' $(ECO_TOP)/$(ECO_NAME)_spares.txt 2>/dev/null))

ifneq ($(ECO_EDITS),)
checks-eco: eco
	$(MAKE) --no-print-directory checks $(eco_check_settings)
	$(MAKE) --no-print-directory check_eco_top_unchanged
else
checks-eco: eco
	$(MAKE) --no-print-directory checks $(eco_check_settings)
	$(MAKE) --no-print-directory check_eco_partition_release eco_partition_case four_state_known_case
endif

drop_count_bench_eco: eco-source
	$(MAKE) --no-print-directory drop_count_bench $(eco_bench_settings)

# A change of the partition alone leaves the top's layout as it started, byte for byte; this shows it
# where the top's configuration has no frozen table.
check_eco_top_unchanged: $(ECO_TOP)/$(ECO_NAME).def
	@if cmp -s $(ECO_TOP_START_DEF) $(ECO_TOP)/$(ECO_NAME).def; then \
		echo "PASS check_eco_top_unchanged: $(ECO_TOP)/$(ECO_NAME).def equals $(ECO_TOP_START_DEF)"; \
	else echo "FAIL check_eco_top_unchanged: $(ECO_TOP)/$(ECO_NAME).def differs from $(ECO_TOP_START_DEF)"; exit 1; fi

# A change of the top alone takes the released partition as it is: its layout, netlist and views equal
# the release's byte for byte, as checks/partition_release_2_0.txt lists them (written by
# checks/release_files.py from the closing build of release 2.0).
PARTITION_RELEASE = checks/partition_release_2_0.txt

check_eco_partition_release: $(PIPE)/6_final.def $(PIPE)/6_final.gds $(PIPE)/6_final.v views-pipe
	@python3 checks/release_files.py check --root $(BUILD) --list $(PARTITION_RELEASE) --name check_eco_partition_release

# the comparison must fail on a view changed by one byte
eco_partition_case: views-pipe | $(ECO)/case
	@rm -rf $(ECO)/case/partition && mkdir -p $(ECO)/case/partition/eic_pipe
	@cp -r $(PIPE)/6_final.def $(PIPE)/6_final.gds $(PIPE)/6_final.v $(VIEWS) $(ECO)/case/partition/eic_pipe/
	@sed -i '0,/cell_rise/s//cell_rise /' $(ECO)/case/partition/eic_pipe/views/eic_pipe_fast.lib
	@if python3 checks/release_files.py check --root $(ECO)/case/partition --list $(PARTITION_RELEASE) \
		--name eco_partition_case; then echo "eco_partition_case: a changed view passed"; exit 1; fi
	@echo "eco_partition_case: the changed view failed, as it must"

# the change's paths with the sign-off's extraction, after a sign-off run of eic_top-eco
eco_paths: $(ECO_TOP)/$(ECO_NAME).odb
	env $(eco_top_env) ECO_DB=$(ECO_TOP)/$(ECO_NAME).odb SIGNOFF_PARASITICS=$(BUILD)/signoff/eic_top-eco/parasitics \
		ECO_REPORTS=$(ECO_TOP)/$(ECO_NAME)_reports.tcl ECO_PATHS=$(ECO_TOP)/$(ECO_NAME)_signoff_paths.rpt \
		$(PNR) flow/eco_paths.tcl > $(ECO_TOP)/logs/eco_paths.log 2>&1
	grep -E '^Startpoint|^Endpoint|slack \(' $(ECO_TOP)/$(ECO_NAME)_signoff_paths.rpt | paste - - - | sed 's/  */ /g'

# the mask layers that the top's change touches: its own shapes layer by layer, and its placed cells and
# vias as instances, against the released stream
eco_masks: $(ECO_TOP)/$(ECO_NAME).gds $(TOP)/6_final.gds flow/mask_layers.py
	klayout -zz -rd before=$(TOP)/6_final.gds -rd after=$(ECO_TOP)/$(ECO_NAME).gds -rd top=eic_top -r flow/mask_layers.py \
		> $(ECO_TOP)/$(ECO_NAME)_masks.txt 2>&1
	cat $(ECO_TOP)/$(ECO_NAME)_masks.txt

# The four-state simulation must fail on a register that no reset reaches: an unused spare flop, whose
# clock is tied low.
four_state_known_case: | $(ECO)/case
	@if $(MAKE) --no-print-directory four_state_sim CHECKS=$(ECO)/case/four_state CHECK_TOP_KNOWN=spare_c00_flop \
		> $(ECO)/case/four_state.log 2>&1; then echo "four_state_known_case: an unclocked spare flop passed"; exit 1; fi
	@grep -E '^unknown: spare_c00_flop|^FAIL four_state_sim' $(ECO)/case/four_state.log
	@echo "four_state_known_case: the unclocked flop failed, as it must"

# the comparison itself, on copies of two constraint files: equal copies pass and a copy with one line
# more fails, with no build needed
release_files_case: | $(ECO)/case
	@rm -rf $(ECO)/case/release_files && mkdir -p $(ECO)/case/release_files/constraints
	@cp constraints/eic_pipe.sdc constraints/eic_top.sdc $(ECO)/case/release_files/constraints/
	@python3 checks/release_files.py record --root $(ECO)/case/release_files --source "copies of two constraint files" \
		--title "release_files_case" --list $(ECO)/case/release_files/list.txt constraints/eic_pipe.sdc constraints/eic_top.sdc
	@python3 checks/release_files.py check --root $(ECO)/case/release_files --list $(ECO)/case/release_files/list.txt \
		--name release_files_case
	@echo "# one line more" >> $(ECO)/case/release_files/constraints/eic_top.sdc
	@if python3 checks/release_files.py check --root $(ECO)/case/release_files --list $(ECO)/case/release_files/list.txt \
		--name release_files_case; then echo "release_files_case: a changed file passed"; exit 1; fi
	@echo "release_files_case: the changed file failed, as it must"

# The splice must refuse a branch above the change's layers and a component that moved, and the pruning a
# lost pin that no released wire reaches; a branch on the change's layers is taken.
ECO_WIRES_CASE = tests/cases/eco_wires

eco_wires_case: | $(ECO)
	@python3 flow/eco_wires.py splice --def-file $(ECO_WIRES_CASE)/start.def --routed $(ECO_WIRES_CASE)/routed_m3.def \
		--touched $(ECO_WIRES_CASE)/touched.txt --start $(ECO_WIRES_CASE)/start.def --top-layer M3 \
		--output $(ECO)/case.def --new-wires $(ECO)/case_wires.txt
	@for case in "routed_m4 start" "routed_m3 moved"; do set -- $$case; \
		if python3 flow/eco_wires.py splice --def-file $(ECO_WIRES_CASE)/start.def --routed $(ECO_WIRES_CASE)/$$1.def \
			--touched $(ECO_WIRES_CASE)/touched.txt --start $(ECO_WIRES_CASE)/$$2.def --top-layer M3 \
			--output $(ECO)/case.def --new-wires $(ECO)/case_wires.txt; then \
			echo "eco_wires_case: $$1 against $$2 passed"; exit 1; fi; done
	@if python3 flow/eco_wires.py prune --def-file $(ECO_WIRES_CASE)/start.def --touched $(ECO_WIRES_CASE)/touched_lost.txt \
		--top-layer M3 --output $(ECO)/case.def --attach $(ECO)/case_attach.txt; then \
		echo "eco_wires_case: a lost pin without a wire passed"; exit 1; fi
	@echo "eco_wires_case: the bad cases failed, as they must"

# The metal-only stage must refuse edits that move a cell and add one, on the routed partition that main
# builds, or on ECO_START.
eco_edits_case: $(ECO_START) | $(ECO)/case
	@if env $(eco_pipe_env) RESULTS_DIR=$(ECO)/case ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) \
		ECO_EDITS=tests/cases/eco_edits_moved.tcl ECO_NAME=case $(PNR) flow/eco.tcl > $(ECO)/case/edits.log 2>&1; then \
		echo "eco_edits_case: the moved and added cells passed"; exit 1; fi
	@grep '^eco: FAIL' $(ECO)/case/edits.log
	@echo "eco_edits_case: the edits were refused, as they must be"

$(ECO)/case:
	mkdir -p $@
