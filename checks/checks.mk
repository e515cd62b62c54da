# project checks beside sign-off, on the final layouts by default
.PHONY: checks check_rules check_floorplan_targets check_vt count_instances flat_timing scan_shift_sim \
	four_state_sim idle_power check_estimates check_views check_bump_sources drop_count_bench scan_route hold_cells \
	hold_cells_case ir_layers ir_layers_case check_spares_dont_touch spares_dont_touch_case check_top_pins top_pins_list \
	top_pins_case spare_cases bench_logs bench_logs_case gate_shadow gate_shadow_case power_breakdown worst_paths \
	utilization_floor_case header_hold header_hold_case check_abstracts_release check_release_2_2 check_release_2_2_case \
	hold_gate_distance hold_gate_distance_case check_bump_sources_case bump_sources

CHECKS = $(BUILD)/checks$(LEVEL_SUFFIX)
CHECK_NAMES = check_rules check_floorplan_targets check_vt count_instances flat_timing scan_shift_sim \
	four_state_sim idle_power check_views check_bump_sources drop_count_bench scan_route hold_cells \
	check_spares_dont_touch check_top_pins bench_logs gate_shadow header_hold check_abstracts_release hold_gate_distance \
	$(if $(LEVEL_SUFFIX),,check_release_2_2)
CHECK_THREADS ?= 4
export CHECK_THREADS

# clk_core's functional period, for the project's own simulations of the workload and the resets
CORE_PERIOD_NS = 0.8888

# inputs of each level
CHECK_PIPE_DB ?= $(PIPE)/6_final.odb
CHECK_PIPE_DEF ?= $(PIPE)/6_final.def
CHECK_PIPE_NETLIST ?= $(PIPE)/6_final.v
CHECK_PIPE_SPEF_DIR ?= $(PIPE)/views
CHECK_PIPE_CHAINS ?= $(PIPE)/4_1_scan_chains.txt
CHECK_TOP_DB ?= $(TOP)/6_final.odb
CHECK_TOP_DEF ?= $(TOP)/6_final.def
CHECK_TOP_NETLIST ?= $(TOP)/6_final.v
CHECK_TOP_SPEF_DIR ?= $(TOP)/views
CHECK_TOP_CHAINS ?= $(TOP)/4_1_scan_chains.txt
CHECK_FUNC_SDC ?= constraints/eic_top_func.sdc
CHECK_SHIFT_SDC ?= constraints/eic_top_shift.sdc

# The levels named in CHECK_ESTIMATE (eic_pipe, eic_top) are timed, simulated and priced from a netlist
# written from their database, with parasitics estimated from its placement, until they are extracted.
CHECK_ESTIMATE ?=
CHECK_CORNERS = slow fast typical
ifneq ($(filter eic_pipe,$(CHECK_ESTIMATE)),)
check_pipe_netlist = $(CHECKS)/estimated/eic_pipe.v
$(foreach c,$(CHECK_CORNERS),$(eval check_pipe_$(c)_spef = $(CHECKS)/estimated/eic_pipe.spef))
else
check_pipe_netlist = $(CHECK_PIPE_NETLIST)
$(foreach c,$(CHECK_CORNERS),$(eval check_pipe_$(c)_spef = $(CHECK_PIPE_SPEF_DIR)/eic_pipe_$(c).spef))
endif
ifneq ($(filter eic_top,$(CHECK_ESTIMATE)),)
check_top_netlist = $(CHECKS)/estimated/eic_top.v
$(foreach c,$(CHECK_CORNERS),$(eval check_top_$(c)_spef = $(CHECKS)/estimated/eic_top.spef))
else
check_top_netlist = $(CHECK_TOP_NETLIST)
$(foreach c,$(CHECK_CORNERS),$(eval check_top_$(c)_spef = $(CHECK_TOP_SPEF_DIR)/eic_top_$(c).spef))
endif

check_macro_libs = $(foreach m,$(PIPE_MACROS) $(TOP_MACROS),$(LIB_DIR)/$(m).lib)
check_models = $(foreach m,$(PIPE_MACROS) $(TOP_MACROS),--model models/$(m).sv)
check_cells = $(CHECKS)/cells/asap7_cells.v
CHECK_BENCH_LIST ?= tb/bench.f
CHECK_CELLS_LIST ?= tb/cells.f
# the bench's own files, without the RTL and the memory models, which the netlists replace
check_bench = $(foreach file,$(shell cat $(CHECK_BENCH_LIST)),$(if $(findstring /rtl/,/$(file))$(findstring /models/,/$(file)),,$(file)))

$(CHECKS) $(CHECKS)/cells $(CHECKS)/estimated:
	mkdir -p $@

# an OpenROAD script of a check, its figures and verdict shown: $(1) script, $(2) log, $(3) environment
check_layout = { env $(3) $(PNR) checks/$(1).tcl > $(2) 2>&1 && result=0 || result=$$?; \
	awk '/^$(1): /{shown = 1} shown || /^(PASS|FAIL) /' $(2); exit $$result; }

# every check, each run even where an earlier one fails. A check that fails on a layout kept from an
# earlier release is open, not failed, while signoff/pending holds a row checks:LEVEL:CHECK for it, and
# such a row under a passing check fails.
checks:
	@failed=""; open=""; \
	for check in $(CHECK_NAMES); do \
		echo "== $$check"; \
		row=$$(grep -E "^checks:($(PIPE_LEVEL)|$(TOP_LEVEL)):$$check[[:space:]]" signoff/pending || true); \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
			if [ -n "$$row" ]; then echo "checks: $$check passed under the pending row: $$row"; failed="$$failed $$check"; fi; \
		elif [ -n "$$row" ]; then open="$$open $$check"; echo "checks: $$check open: $$row"; \
		else failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "checks: all passed but the open$$open (signoff/pending)"; else echo "checks: all passed"; fi

# manufacturability rules, each level's layout on its own
check_rules: | $(CHECKS)
	@status=0; \
	( $(call check_layout,check_rules,$(CHECKS)/check_rules_eic_pipe.log,\
		CHECK_DB=$(CHECK_PIPE_DB) CHECK_REPORT=$(CHECKS)/rules_eic_pipe.txt) ) || status=1; \
	( $(call check_layout,check_rules,$(CHECKS)/check_rules_eic_top.log,\
		CHECK_DB=$(CHECK_TOP_DB) CHECK_REPORT=$(CHECKS)/rules_eic_top.txt CHECK_PIPE_DEF=$(CHECK_PIPE_DEF)) ) || status=1; \
	exit $$status

# partition utilization, then the top's channels
# the partition's utilization floor must refuse a placed partition under a floor raised to 60%
utilization_floor_case: | $(CHECKS)
	@out=$$( $(call check_layout,check_floorplan_targets,$(CHECKS)/utilization_floor_case.log,CHECK_DB=$(PIPE)/3_5_place_dp.odb \
		CHECK_UTILIZATION_FLOOR=60) ) || true; \
	if grep -q "^FAIL check_floorplan_targets: utilization .* is under the release's floor of 60.0%" $(CHECKS)/utilization_floor_case.log; then \
		echo "utilization_floor_case: the raised floor failed, as it must"; \
	else tail -3 $(CHECKS)/utilization_floor_case.log; echo "utilization_floor_case: the raised floor passed"; exit 1; fi

check_floorplan_targets: | $(CHECKS)
	@status=0; \
	( $(call check_layout,check_floorplan_targets,$(CHECKS)/floorplan_targets_eic_pipe.log,CHECK_DB=$(CHECK_PIPE_DB)) ) || status=1; \
	( $(call check_layout,check_floorplan_targets,$(CHECKS)/floorplan_targets_eic_top.log,CHECK_DB=$(CHECK_TOP_DB) CHECK_SLOT="$(TOP_SLOT)") ) || status=1; \
	exit $$status

check_vt:
	@python3 checks/check_vt.py --pipe-def $(CHECK_PIPE_DEF) --top-def $(CHECK_TOP_DEF)

# the standard cells' LEF gives the pins of the spare cells
check_cell_lefs = $(foreach vt,$(VT_TAGS),--lef $(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

count_instances:
	@python3 checks/count_instances.py --pipe-def $(CHECK_PIPE_DEF) --top-def $(CHECK_TOP_DEF) $(check_cell_lefs)

# netlists and placement parasitics of the levels in CHECK_ESTIMATE
check_estimates: | $(CHECKS)/estimated
	@for level in $(CHECK_ESTIMATE); do \
		case $$level in \
			eic_pipe) database=$(CHECK_PIPE_DB);; \
			eic_top) database=$(CHECK_TOP_DB);; \
			*) echo "CHECK_ESTIMATE: no level $$level"; exit 1;; \
		esac; \
		env CHECK_DB=$$database CHECK_LIBS="$(SLOW_LIBS) $(check_macro_libs)" CHECK_RC=$(PLATFORM_DIR)/setRC.tcl \
			CHECK_NETLIST=$(CHECKS)/estimated/$$level.v CHECK_SPEF=$(CHECKS)/estimated/$$level.spef \
			$(PNR) checks/level_parasitics.tcl > $(CHECKS)/estimated/$$level.log 2>&1 || \
			{ tail -3 $(CHECKS)/estimated/$$level.log; exit 1; }; \
	done

# one session a corner, the fast one comparing its cells' arcs with the slow one's
flat_env = FLAT_PIPE_NETLIST=$(check_pipe_netlist) FLAT_TOP_NETLIST=$(check_top_netlist) FLAT_ESTIMATED="$(CHECK_ESTIMATE)" \
	FLAT_FUNC_SDC=$(CHECK_FUNC_SDC) FLAT_SHIFT_SDC=$(CHECK_SHIFT_SDC)

flat_timing: check_estimates | $(CHECKS)
	@rm -f $(CHECKS)/flat_timing_ss_arcs.txt $(CHECKS)/flat_timing_ff_arcs.txt; status=0; \
	( $(call check_layout,flat_timing,$(CHECKS)/flat_timing_ss.log,$(flat_env) FLAT_CORNER=ss \
		FLAT_LIBS="$(SLOW_LIBS) $(check_macro_libs)" FLAT_PIPE_SPEF=$(check_pipe_slow_spef) \
		FLAT_TOP_SPEF=$(check_top_slow_spef) FLAT_ARCS=$(CHECKS)/flat_timing_ss_arcs.txt FLAT_PATHS=$(CHECKS)/flat_paths_ss) ) || status=1; \
	( $(call check_layout,flat_timing,$(CHECKS)/flat_timing_ff.log,$(flat_env) FLAT_CORNER=ff \
		FLAT_LIBS="$(FAST_LIBS) $(check_macro_libs)" FLAT_PIPE_SPEF=$(check_pipe_fast_spef) \
		FLAT_TOP_SPEF=$(check_top_fast_spef) FLAT_ARCS=$(CHECKS)/flat_timing_ff_arcs.txt \
		FLAT_COMPARE_ARCS=$(CHECKS)/flat_timing_ss_arcs.txt FLAT_PATHS=$(CHECKS)/flat_paths_ff) ) || status=1; \
	exit $$status

# The top's hold at FF on every header input of the partitions, at least +5 ps in both modes, with the
# sign-off's extraction and the constraints that its run applied; the case raises the limit to 50 ps.
HEADER_RUN ?= $(BUILD)/signoff/$(TOP_LEVEL)
header_env = HEADER_LIBS="$(FAST_LIBS) $(top_macro_libs) $(CHECK_PIPE_VIEWS)/eic_pipe_fast.lib" \
	HEADER_NETLIST=$(CHECK_TOP_NETLIST) HEADER_SPEF=$(HEADER_RUN)/parasitics/FF.spef
header_mode = HEADER_MODE=$(1) HEADER_SDC=$(HEADER_RUN)/timing/$(1)/FF/effective.sdc

header_hold: | $(CHECKS)
	@status=0; \
	( $(call check_layout,header_hold,$(CHECKS)/header_hold_func.log,$(header_env) $(call header_mode,func)) ) || status=1; \
	( $(call check_layout,header_hold,$(CHECKS)/header_hold_shift.log,$(header_env) $(call header_mode,shift)) ) || status=1; \
	exit $$status

header_hold_case: | $(CHECKS)
	@if ( $(call check_layout,header_hold,$(CHECKS)/header_hold_case.log,$(header_env) $(call header_mode,func) HEADER_LIMIT=50) ); then \
		echo "header_hold_case: the raised limit passed"; exit 1; fi
	@grep -q '^FAIL header_hold: a header input holds less than +50' $(CHECKS)/header_hold_case.log
	@echo "header_hold_case: the raised limit failed, as it must"

# Release 2.2 takes release 2.0's place: both levels' abstracts (outline, pins and their shapes, the
# reserved tracks) equal release 2.0's byte for byte, as checks/abstracts_release_2_0.txt lists them
# (written by checks/release_files.py from release 2.0's closing build). release_files_case shows the
# comparison failing on a changed file.
# The derivative's abstracts are held to checks/abstracts_release_2_3.txt, written the same way from its
# closing build, for the releases that follow it.
ABSTRACTS_LIST ?= checks/abstracts_release_2_0.txt

check_abstracts_release: views-pipe views-top
	@python3 checks/release_files.py check --root $(BUILD) --list $(ABSTRACTS_LIST) --name check_abstracts_release

# Release 2.2's layouts, netlists and views of both levels stay equal to its closing build byte for byte,
# as checks/layouts_release_2_2.txt lists them (written by checks/release_files.py from that build). The
# case links the same files but one changed view, and must fail on it.
RELEASE_2_2_LIST = checks/layouts_release_2_2.txt
RELEASE_2_2_CASE = $(CHECKS)/release_2_2_case

check_release_2_2:
	@python3 checks/release_files.py check --root $(BUILD) --list $(RELEASE_2_2_LIST) --name check_release_2_2

check_release_2_2_case: | $(CHECKS)
	@rm -rf $(RELEASE_2_2_CASE)
	@for name in $$(awk '!/^#/ && NF == 2 {print $$2}' $(RELEASE_2_2_LIST)); do \
		mkdir -p $(RELEASE_2_2_CASE)/$$(dirname $$name); ln -s $$(realpath $(BUILD)/$$name) $(RELEASE_2_2_CASE)/$$name; done
	@rm $(RELEASE_2_2_CASE)/eic_pipe/views/eic_pipe_view.sdc
	@{ cat $(BUILD)/eic_pipe/views/eic_pipe_view.sdc; echo "set_max_fanout 20 [current_design]"; } > $(RELEASE_2_2_CASE)/eic_pipe/views/eic_pipe_view.sdc
	@if python3 checks/release_files.py check --root $(RELEASE_2_2_CASE) --list $(RELEASE_2_2_LIST) --name check_release_2_2_case; then \
		echo "check_release_2_2_case: the changed view passed"; exit 1; fi
	@echo "check_release_2_2_case: the changed view failed, as it must"

# Every hold gate of the top's final layout within reach of the register that feeds it, paired as the
# placement step pairs them; the reach is derived in the Design specification, section Release 2.2.
CHECK_HOLD_GATE_REACH = 9.2

hold_gate_distance: | $(CHECKS)
	@$(call check_layout,hold_gate_distance,$(CHECKS)/hold_gate_distance.log,CHECK_DB=$(CHECK_TOP_DB) \
		CHECK_REPORT=$(CHECKS)/hold_gate_distance.txt CHECK_HOLD_GATE_REACH=$(CHECK_HOLD_GATE_REACH) \
		CHECK_SYNTH_NETLIST=$(TOP)/1_synth.v)

# The first gate by name within reach, set 5 um beyond it in a copy of the database, must fail at that
# distance.
HOLD_GATE_CASE_BEYOND = 5

hold_gate_distance_case: | $(CHECKS)
	@env CASE_DB=$(CHECK_TOP_DB) CASE_OUT=$(CHECKS)/hold_gate_moved.odb CASE_REACH=$(CHECK_HOLD_GATE_REACH) \
		CASE_BEYOND=$(HOLD_GATE_CASE_BEYOND) $(PNR) tests/cases/hold_gate_moved.tcl > $(CHECKS)/hold_gate_moved.log 2>&1 || \
		{ tail -5 $(CHECKS)/hold_gate_moved.log; exit 1; }
	@grep '^moved: ' $(CHECKS)/hold_gate_moved.log
	@if ( $(call check_layout,hold_gate_distance,$(CHECKS)/hold_gate_distance_case.log,CHECK_DB=$(CHECKS)/hold_gate_moved.odb \
		CHECK_REPORT=$(CHECKS)/hold_gate_distance_case.txt CHECK_HOLD_GATE_REACH=$(CHECK_HOLD_GATE_REACH)) ); then \
		echo "hold_gate_distance_case: the moved gate passed"; exit 1; fi
	@gate=$$(awk '/^moved: /{print $$2}' $(CHECKS)/hold_gate_moved.log); \
	distance=$$(awk '/^moved: /{print $$6}' $(CHECKS)/hold_gate_moved.log); \
	reported=$$(gate="$$gate" awk '$$1 == ENVIRON["gate"] {print $$4}' $(CHECKS)/hold_gate_distance_case.txt); \
	grep -q '^FAIL hold_gate_distance: [0-9]* of [0-9]* hold gates of .* lie beyond' $(CHECKS)/hold_gate_distance_case.log && \
	[ -n "$$distance" ] && [ "$$reported" = "$$distance" ] || \
		{ echo "hold_gate_distance_case: the moved gate is not reported at $$distance um"; exit 1; }
	@echo "hold_gate_distance_case: the moved gate failed, as it must"

# hold cells of each level's final layout by path class, with the scan shift class held to its limit,
# and the length of the chains
hold_cells: | $(CHECKS)
	@status=0; \
	( $(call check_layout,hold_cells,$(CHECKS)/hold_cells_eic_pipe.log,CHECK_DB=$(CHECK_PIPE_DB) \
		CHECK_LIBS="$(FAST_LIBS) $(foreach m,$(PIPE_MACROS),$(LIB_DIR)/$(m).lib)" CHECK_SDC=$(PIPE_SDC) \
		CHECK_CHAINS=$(CHECK_PIPE_CHAINS) CHECK_REPORT=$(CHECKS)/hold_cells_eic_pipe.txt) ) || status=1; \
	( $(call check_layout,hold_cells,$(CHECKS)/hold_cells_eic_top.log,CHECK_DB=$(CHECK_TOP_DB) \
		CHECK_LIBS="$(FAST_LIBS) $(top_macro_libs) $(CHECK_PIPE_VIEWS)/eic_pipe_fast.lib" CHECK_SDC=$(TOP_SDC) CHECK_SHIFT_SDC=$(SHIFT_SDC) \
		CHECK_CHAINS=$(CHECK_TOP_CHAINS) CHECK_REPORT=$(CHECKS)/hold_cells_eic_top.txt) ) || status=1; \
	exit $$status

# The same check on a top of 52 flops with a hold cell on each scan link must fail, once on the count
# and once on a chain report with two flops swapped.
hold_case_env = CHECK_NETLIST=tests/cases/hold_cells_top.v CHECK_TOP=eic_top CHECK_LIBS="$(FAST_LIBS)" \
	CHECK_SDC=tests/cases/hold_cells_top.sdc

hold_cells_case: | $(CHECKS)
	@status=0; \
	( $(call check_layout,hold_cells,$(CHECKS)/hold_cells_case_count.log,$(hold_case_env) \
		CHECK_CHAINS=tests/cases/hold_cells_top_chains.txt) ) || status=1; \
	( $(call check_layout,hold_cells,$(CHECKS)/hold_cells_case_order.log,$(hold_case_env) \
		CHECK_CHAINS=tests/cases/hold_cells_top_chains_swapped.txt) ) || status=1; \
	exit $$status

# the kit's cell models, in every Vt flavour, for netlist simulation
$(check_cells): checks/cell_models.py | $(CHECKS)/cells
	@python3 checks/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --output $@

scan_shift_sim: $(check_cells) check_estimates
	@status=0; \
	python3 checks/scan_shift_sim.py --sim "$(SIM)" --top eic_pipe --netlist $(check_pipe_netlist) \
		--cells $(check_cells) $(check_models) --pipe-chains $(CHECK_PIPE_CHAINS) \
		--work $(CHECKS)/scan_eic_pipe || status=1; \
	python3 checks/scan_shift_sim.py --sim "$(SIM)" --top eic_top --netlist $(check_top_netlist) \
		--netlist $(check_pipe_netlist) --cells $(check_cells) $(check_models) \
		--pipe-chains $(CHECK_PIPE_CHAINS) --top-chains $(CHECK_TOP_CHAINS) --work $(CHECKS)/scan_eic_top || status=1; \
	exit $$status

four_state_sim: $(check_cells) check_estimates
	@status=0; \
	python3 checks/four_state_sim.py --sim "$(SIM)" --period-ns $(CORE_PERIOD_NS) --top eic_pipe --netlist $(check_pipe_netlist) \
		--cells $(check_cells) $(check_models) --work $(CHECKS)/four_state_eic_pipe || status=1; \
	python3 checks/four_state_sim.py --sim "$(SIM)" --period-ns $(CORE_PERIOD_NS) --top eic_top --netlist $(check_top_netlist) \
		--netlist $(check_pipe_netlist) --cells $(check_cells) $(check_models) $(foreach r,$(CHECK_TOP_KNOWN),--register $(r)) \
		--work $(CHECKS)/four_state_eic_top || status=1; \
	exit $$status

idle_power: $(check_cells) check_estimates $(sram_view_files)
	@python3 checks/idle_power.py --sim "$(SIM)" --pnr "$(PNR)" --period-ns $(CORE_PERIOD_NS) $(foreach f,$(check_bench),--bench $(f)) \
		--netlist $(check_top_netlist) --netlist $(check_pipe_netlist) --cells $(check_cells) $(check_models) \
		--window-module checks/activity_window.sv --power-script checks/idle_power.tcl \
		--libs "$(call corner_libs,TT) $(sram_view_files)" --limits signoff/$(PIPE_LEVEL).limits.toml \
		--limits signoff/$(TOP_LEVEL).limits.toml --top-spef $(check_top_typical_spef) \
		--pipe-spef $(check_pipe_typical_spef) --sdc $(CHECK_FUNC_SDC) --estimated "$(CHECK_ESTIMATE)" \
		--work $(CHECKS)/idle_power | tee $(CHECKS)/idle_power.txt

# each level's abstract against its DEF, and its timing views against its own timing at each corner
CHECK_PIPE_VIEWS ?= $(VIEWS)
CHECK_TOP_VIEWS ?= $(TOP_VIEWS)
check_top_view_libs_slow = $(SLOW_LIBS) $(top_macro_libs) $(CHECK_PIPE_VIEWS)/eic_pipe_slow.lib
check_top_view_libs_typical = $(call corner_libs,TT) $(top_macro_libs) $(CHECK_PIPE_VIEWS)/eic_pipe_typical.lib
check_top_view_libs_fast = $(FAST_LIBS) $(top_macro_libs) $(CHECK_PIPE_VIEWS)/eic_pipe_fast.lib
check_view_corner = --liberty $(3)=$(1)/$(2)_$(3).lib --spef $(3)=$(1)/$(2)_$(3).spef --libs $(3)="$(4)"

# The model writer leaves out exceptions with -to, so the top's resets and scan ports, whose paths carry
# them, are not compared.
check_views: | $(CHECKS)
	@status=0; \
	python3 checks/check_views.py --level eic_pipe --def $(CHECK_PIPE_DEF) --lef $(CHECK_PIPE_VIEWS)/eic_pipe.lef \
		--tech-lef $(TECH_LEF) --supply VDD --supply VSS $(foreach l,M1 M2 M3 M4 M5 M6,--closed-layer $(l)) \
		$(foreach l,M7 M8 M9,--open-layer $(l)) --reserved-layer M6 \
		$(foreach c,$(VIEW_CORNERS),$(call check_view_corner,$(CHECK_PIPE_VIEWS),eic_pipe,$(c),$(view_libs_$(c)) \
			$(foreach m,$(PIPE_MACROS),$(LIB_DIR)/$(m).lib))) \
		--db $(CHECK_PIPE_DB) --lefs "$(TECH_LEF) $(PIPE_CELL_LEFS)" --sdc $(CHECK_PIPE_VIEWS)/eic_pipe_view.sdc \
		--clock-slew $(VIEW_CLOCK_SLEW) --pnr "$(PNR)" --script checks/check_views.tcl --work $(CHECKS)/views_eic_pipe \
		|| status=1; \
	python3 checks/check_views.py --level eic_top --def $(CHECK_TOP_DEF) --lef $(CHECK_TOP_VIEWS)/eic_top.lef \
		--tech-lef $(TECH_LEF) --supply VDD --supply VSS --strap-layer M8 \
		$(foreach l,M1 M2 M3 M4 M5 M6 M7,--closed-layer $(l)) $(foreach l,M8 M9,--open-layer $(l)) --reserved-layer M7 \
		--partition-master eic_pipe --partition-layer M6 --partition-lef $(CHECK_PIPE_VIEWS)/eic_pipe.lef \
		--partition-def $(CHECK_PIPE_DEF) \
		$(foreach c,$(VIEW_CORNERS),$(call check_view_corner,$(CHECK_TOP_VIEWS),eic_top,$(c),$(check_top_view_libs_$(c)))) \
		--db $(CHECK_TOP_DB) --lefs "$(TECH_LEF) $(TOP_CELL_LEFS) $(CHECK_PIPE_VIEWS)/eic_pipe.lef" \
		--sdc $(CHECK_TOP_VIEWS)/eic_top_view.sdc --clock-slew $(TOP_VIEW_CLOCK_SLEW) --skip-port 'rst_*' --skip-port 'scan_*' \
		--pnr "$(PNR)" --script checks/check_views.tcl --work $(CHECKS)/views_eic_top || status=1; \
	exit $$status

# every free spare cell of each level, gate, tie cell or flop, must keep dont_touch to the final database
check_spares_dont_touch: | $(CHECKS)
	@status=0; \
	( $(call check_layout,check_spares_dont_touch,$(CHECKS)/spares_dont_touch_eic_pipe.log,CHECK_DB=$(CHECK_PIPE_DB)) ) || status=1; \
	( $(call check_layout,check_spares_dont_touch,$(CHECKS)/spares_dont_touch_eic_top.log,CHECK_DB=$(CHECK_TOP_DB)) ) || status=1; \
	exit $$status

# The block keeps release 1.2's outline and pins, so that it drops into the chip floorplan unchanged: the
# top's LEF must list the same pins in the same order, each with its direction, use, layers and rectangles.
TOP_PINS_LIST ?= checks/top_pins_release_1_2.txt

check_top_pins:
	@python3 checks/top_pins.py check --list $(TOP_PINS_LIST) --lef $(CHECK_TOP_VIEWS)/eic_top.lef

# the list again, from release 1.2's top LEF given as TOP_PINS_SOURCE
top_pins_list:
	@if [ -z "$(TOP_PINS_SOURCE)" ]; then echo "top_pins_list: give release 1.2's top LEF as TOP_PINS_SOURCE"; exit 1; fi
	python3 checks/top_pins.py list --lef $(TOP_PINS_SOURCE) --out $(TOP_PINS_LIST) \
		--source "release 1.2's top LEF, build/eic_top/views/eic_top.lef of commit 289cc6b"

# The case holds release 1.2's outline and first three pins with clk_cpu moved 0.096 um east. Against the
# same lines of the list it must fail on that pin alone.
top_pins_case: | $(CHECKS)
	@head -n 5 $(TOP_PINS_LIST) > $(CHECKS)/top_pins_case.txt
	@if python3 checks/top_pins.py check --list $(CHECKS)/top_pins_case.txt --lef tests/cases/top_pins_moved.lef; then \
		echo "top_pins_case: the moved pin passed"; exit 1; fi

# The top's scan route between the block's scan pins and each partition's, at SS in shift, against its
# budget, which the partition's shift budgets build on.
SCAN_ROUTE_IN = 1000
SCAN_ROUTE_OUT = 1000

scan_route: | $(CHECKS)
	@$(call check_layout,scan_route,$(CHECKS)/scan_route.log,CHECK_DB=$(CHECK_TOP_DB) \
		CHECK_LIBS="$(SLOW_LIBS) $(top_macro_libs) $(CHECK_PIPE_VIEWS)/eic_pipe_slow.lib" \
		CHECK_LEFS="$(TECH_LEF) $(TOP_CELL_LEFS) $(CHECK_PIPE_VIEWS)/eic_pipe.lef" CHECK_SDC=$(CHECK_SHIFT_SDC) \
		CHECK_SPEF=$(CHECK_TOP_SPEF_DIR)/eic_top_slow.spef SCAN_ROUTE_IN=$(SCAN_ROUTE_IN) SCAN_ROUTE_OUT=$(SCAN_ROUTE_OUT))

# the top's IR-drop feed points in the product's own file, against its final layout; the case holds the
# derivative's points against release 2.2's layout and must fail
check_bump_sources:
	@python3 checks/check_bump_sources.py --def $(CHECK_TOP_DEF) --config signoff/$(TOP_LEVEL).sources.toml

check_bump_sources_case:
	@if python3 checks/check_bump_sources.py --def $(BUILD)/eic_top/6_final.def --config signoff/eic_top_wide.sources.toml; then \
		echo "check_bump_sources_case: the other product's points passed"; exit 1; fi
	@echo "check_bump_sources_case: the other product's points failed, as they must"

# the product's feed points, written from its top's final DEF
bump_sources: $(TOP)/6_final.def
	python3 flow/bump_sources.py $< > signoff/$(TOP_LEVEL).sources.toml

# Drop counters past bit 24 take 2^24 + 5 drops on each pipe, too long for the sign-off's short runs,
# which the mutants check repeats for every mutant. The run passes only on its last line.
drop_count_bench: | $(CHECKS)
	@status=0; $(call bench_run,$(CHECK_CELLS_LIST) $(CHECK_BENCH_LIST),eic_tb,+test=drop_count +seed=13 +period_ns=$(CORE_PERIOD_NS),$(CHECKS)/drop_count.log) || status=$$?; \
	grep '^pipe .* dropped for reasons' $(CHECKS)/drop_count.log || true; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(CHECKS)/drop_count.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(CHECKS)/drop_count.log; then \
		echo "PASS drop_count_bench"; else tail -n 5 $(CHECKS)/drop_count.log; echo "FAIL drop_count_bench"; exit 1; fi

# The twelve bench runs of the top's sign-off must log exactly what release 2.1's bench logged on release
# 2.1's RTL, so that no port changes what it does or when.
BENCH_RUN ?= $(BUILD)/signoff/$(TOP_LEVEL)
BENCH_LOGS_REFERENCE = checks/bench_logs_release_2_1.txt

bench_logs:
	@python3 checks/bench_logs.py --bench $(BENCH_RUN)/bench --reference $(BENCH_LOGS_REFERENCE)

bench_logs_case: | $(CHECKS)
	@rm -rf $(CHECKS)/bench_logs_case && mkdir -p $(CHECKS)/bench_logs_case
	@for log in tests/cases/bench_logs/run.*.log; do cp $$log $(CHECKS)/bench_logs_case/; done
	@sed -i '0,/answered/s/answered/answered late/' '$(CHECKS)/bench_logs_case/run.test=config,seed=4.log'
	@if python3 checks/bench_logs.py --bench $(CHECKS)/bench_logs_case --reference $(BENCH_LOGS_REFERENCE); then \
		echo "bench_logs_case: the changed log passed"; exit 1; fi
	@echo "bench_logs_case: the changed log failed, as it must"

# The registers behind release 2.2's new clock gates, each against a shadow loaded as release 2.1 loaded
# it, in the twelve runs of the top's sign-off; the case leaves the holding data's gate closed on the
# cycle that loads it.
GATE_SHADOW_RUNS = workload:1 counters:2 parser:3 config:4 fifo:5 reset_traffic:6 reset_min:7 reset_cdc:8 \
	reset_cdc:11 random:9 ingress_ecid:14 ecid_exempt:15
gate_shadow_run = status=0; for run in $(GATE_SHADOW_RUNS); do \
	test=$$(echo $$run | cut -d: -f1); seed=$$(echo $$run | cut -d: -f2); log=$(2)/$$test.$$seed.log; \
	if $(call bench_run,$(CHECK_CELLS_LIST) $(1),eic_tb,checks/gate_shadow.sv +test=$$test +seed=$$seed +period_ns=$(CORE_PERIOD_NS),$$log) \
		&& [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'gate shadow:' $$log; then echo "gate_shadow: $$test $$seed passed"; \
	else grep -m 3 'gate shadow:\|BENCH FAIL' $$log; echo "gate_shadow: $$test $$seed failed"; status=1; fi; done

gate_shadow: | $(CHECKS)
	@mkdir -p $(CHECKS)/gate_shadow
	@$(call gate_shadow_run,$(CHECK_BENCH_LIST),$(CHECKS)/gate_shadow); \
	if [ $$status -eq 0 ]; then echo "PASS gate_shadow"; else echo "FAIL gate_shadow"; exit 1; fi

gate_shadow_case: | $(CHECKS)
	@rm -rf $(CHECKS)/gate_shadow_case && mkdir -p $(CHECKS)/gate_shadow_case/rtl/pipe
	@sed 's/assign held_enable = reset || !open || token_stage1;/assign held_enable = reset || !open;/' \
		rtl/pipe/eic_pipe.sv > $(CHECKS)/gate_shadow_case/rtl/pipe/eic_pipe.sv
	@! cmp -s rtl/pipe/eic_pipe.sv $(CHECKS)/gate_shadow_case/rtl/pipe/eic_pipe.sv
	@sed 's#^rtl/pipe/eic_pipe.sv$$#$(CHECKS)/gate_shadow_case/rtl/pipe/eic_pipe.sv#' $(CHECK_BENCH_LIST) > $(CHECKS)/gate_shadow_case/bench.f
	@if $(call bench_run,$(CHECK_CELLS_LIST) $(CHECKS)/gate_shadow_case/bench.f,eic_tb,checks/gate_shadow.sv +test=config +seed=4 +period_ns=$(CORE_PERIOD_NS),$(CHECKS)/gate_shadow_case/config.log) \
		&& ! grep -q 'gate shadow:' $(CHECKS)/gate_shadow_case/config.log; then \
		echo "gate_shadow_case: the late gate passed"; exit 1; fi
	@grep -m 1 'gate shadow:' $(CHECKS)/gate_shadow_case/config.log
	@echo "gate_shadow_case: the late gate failed, as it must"

# Full-load power of each level's sign-off run by unit, cause, register group and repair tree, with the
# hold cells classed as the hold-cell check classes them, and the top's register-to-memory hold paths.
POWER_RUN ?= $(BUILD)/signoff

power_breakdown: | $(CHECKS)
	env HOLD_DB=$(CHECK_PIPE_DB) HOLD_LIBS="$(FAST_LIBS) $(foreach m,$(PIPE_MACROS),$(LIB_DIR)/$(m).lib)" HOLD_SDC=$(PIPE_SDC) \
		HOLD_OUT=$(CHECKS)/hold_classes_eic_pipe.tsv $(PNR) flow/hold_classes.tcl > $(CHECKS)/hold_classes_eic_pipe.log 2>&1
	env HOLD_DB=$(CHECK_TOP_DB) HOLD_LIBS="$(FAST_LIBS) $(top_macro_libs) $(CHECK_PIPE_VIEWS)/eic_pipe_fast.lib" HOLD_SDC=$(TOP_SDC) \
		HOLD_SHIFT_SDC=$(SHIFT_SDC) HOLD_SPEF=$(TOP)/6_final.spef HOLD_OUT=$(CHECKS)/hold_classes_eic_top.tsv \
		HOLD_TRACE=$(CHECKS)/sram_hold_paths.json $(PNR) flow/hold_classes.tcl > $(CHECKS)/hold_classes_eic_top.log 2>&1
	python3 flow/power_breakdown.py $(POWER_RUN)/$(PIPE_LEVEL) --netlist $(PIPE)/6_final.v \
		--hold-classes $(CHECKS)/hold_classes_eic_pipe.tsv > $(CHECKS)/power_breakdown_eic_pipe.txt
	python3 flow/power_breakdown.py $(POWER_RUN)/$(TOP_LEVEL) --netlist $(TOP)/6_final.v \
		--hold-classes $(CHECKS)/hold_classes_eic_top.tsv > $(CHECKS)/power_breakdown_eic_top.txt
	@grep -h '^PASS: causes sum' $(CHECKS)/power_breakdown_eic_pipe.txt $(CHECKS)/power_breakdown_eic_top.txt

# the worst path's drop by layer and via level, from a sign-off run's ir folder
IR_RUN ?= $(BUILD)/signoff/$(TOP_LEVEL)

ir_layers:
	@python3 checks/ir_layers.py --ir $(IR_RUN)/ir --net VDD --net VSS

# a solver's figure that its own segments do not give must fail
ir_layers_case:
	@if python3 checks/ir_layers.py --ir tests/cases/ir_layers_mismatch --net VDD \
		--shapes tests/cases/ir_layers_mismatch/VDD.shapes.txt; then \
		echo "ir_layers_case: the mismatched case passed"; exit 1; fi
	@echo "ir_layers_case: the mismatched case failed, as it must"

# The spare cases are cut from the layouts that main builds, the partition as placed and the top as
# finished, and are written again by make spare_cases after each closing build.
spare_cases: $(PIPE)/3_5_place_dp.odb $(TOP)/6_final.def
	python3 tests/cases/spare_case.py --pipe-def $(PIPE)/3_5_place_dp.def --top-def $(TOP)/6_final.def

# The spare cell case is a partition's floorplan with eight scan flops and two spare clusters, in which a
# change uses a NAND, a NOR with one input still tied, the hold buffer and the flop of cluster 00. In the
# used variant the flop is clocked, enabled and stitched into chain 0, in the tied variant its CLK, SE
# and SI are left on the tie net. Each check that tells a used spare by its connections runs on either
# variant, as spare_used_CHECK or spare_tied_CHECK. The case is far too small for the utilization target,
# and both floorplan checks fail on that.
SPARE_CASE = $(CHECKS)/spare_case
spare_case_libs = $(foreach m,$(PIPE_MACROS),$(LIB_DIR)/$(m).lib)
spare_case_shown = grep -v -E '^(read |generated-by|\[INFO|\[WARNING)'

$(SPARE_CASE):
	mkdir -p $@

# a database and placement parasitics of each variant, kept between the checks
.SECONDARY: $(SPARE_CASE)/used.odb $(SPARE_CASE)/tied.odb

$(SPARE_CASE)/%.odb: tests/cases/spare_%_pipe.def tests/cases/spare_case_db.tcl | $(SPARE_CASE)
	@env CASE_DEF=$< CASE_DB=$@ CASE_SPEF=$(SPARE_CASE)/$*.spef CASE_LIBS="$(SLOW_LIBS) $(spare_case_libs)" \
		CASE_LEFS="$(TECH_LEF) $(PIPE_CELL_LEFS)" CASE_RC=$(PLATFORM_DIR)/setRC.tcl \
		$(PNR) tests/cases/spare_case_db.tcl > $(SPARE_CASE)/$*_db.log 2>&1 || { tail -5 $(SPARE_CASE)/$*_db.log; rm -f $@; exit 1; }

spare_%_count_instances:
	@python3 checks/count_instances.py --pipe-def tests/cases/spare_$*_pipe.def --top-def tests/cases/spare_top.def \
		$(check_cell_lefs)

spare_%_check_floorplan: $(SPARE_CASE)/%.odb
	@env $(pipe_env) THREADS=$(CHECK_THREADS) SDC_FILE=tests/cases/spare_case.sdc CHECK_DB=$< \
		$(PNR) flow/check_floorplan.tcl > $(SPARE_CASE)/$*_check_floorplan.log 2>&1 && result=0 || result=$$?; \
		$(spare_case_shown) $(SPARE_CASE)/$*_check_floorplan.log; exit $$result

spare_%_check_floorplan_targets: $(SPARE_CASE)/%.odb
	@$(call check_layout,check_floorplan_targets,$(SPARE_CASE)/$*_floorplan_targets.log,CHECK_DB=$<)

spare_%_check_rules: $(SPARE_CASE)/%.odb
	@$(call check_layout,check_rules,$(SPARE_CASE)/$*_check_rules.log,CHECK_DB=$< CHECK_REPORT=$(SPARE_CASE)/$*_rules.txt)

spare_%_hold_cells: $(SPARE_CASE)/%.odb
	@$(call check_layout,hold_cells,$(SPARE_CASE)/$*_hold_cells.log,CHECK_DB=$< CHECK_LIBS="$(FAST_LIBS) $(spare_case_libs)" \
		CHECK_SDC=tests/cases/spare_case.sdc CHECK_CHAINS=tests/cases/spare_$*_chains.txt)

spare_%_pipe_latency: $(SPARE_CASE)/%.odb
	@env THREADS=$(CHECK_THREADS) PIPE_DB=$< VIEW_SDC=tests/cases/spare_case.sdc PIPE_SLOW_SPEF=$(SPARE_CASE)/$*.spef \
		PIPE_FAST_SPEF=$(SPARE_CASE)/$*.spef PIPE_MACRO_LIBS="$(spare_case_libs)" PIPE_CELL_LEFS="$(PIPE_CELL_LEFS)" \
		PIPE_LATENCY_SLEWS="$(PIPE_LATENCY_SLEWS)" PIPE_LATENCY_FILE=$(SPARE_CASE)/$*_latency.txt \
		$(PNR) flow/top_pipe_latency.tcl > $(SPARE_CASE)/$*_pipe_latency.log 2>&1 && result=0 || result=$$?; \
		$(spare_case_shown) $(SPARE_CASE)/$*_pipe_latency.log; exit $$result

# The used spare case with every free spare dont_touch but cluster 01's tie cell must fail the check on that
# cell alone, since the used spares of cluster 00 are told apart by their connections.
SPARES_DONT_TOUCH_CLEARED = spare_c01_tielo

$(SPARE_CASE)/dont_touch_cleared.odb: $(SPARE_CASE)/used.odb tests/cases/spares_dont_touch_case.tcl flow/spare_use.tcl
	@env CASE_DB=$< CASE_OUT=$@ CASE_CLEARED=$(SPARES_DONT_TOUCH_CLEARED) $(PNR) tests/cases/spares_dont_touch_case.tcl \
		> $(SPARE_CASE)/dont_touch_cleared.log 2>&1 || { tail -5 $(SPARE_CASE)/dont_touch_cleared.log; rm -f $@; exit 1; }

spares_dont_touch_case: $(SPARE_CASE)/dont_touch_cleared.odb
	@if ( $(call check_layout,check_spares_dont_touch,$(SPARE_CASE)/dont_touch_cleared_check.log,CHECK_DB=$<) ); then \
		echo "spares_dont_touch_case: the cleared spare passed"; exit 1; fi

# The ten worst setup paths of one level's functional mode at SS, on its database with the constraints and
# SS parasitics of its sign-off run, split into cells, wires and clock. The worst must be within 0.5 ps of
# the sign-off's figure. WORST_PATHS_PAIRS names an earlier list, whose start and end pairs are timed too.
WORST_PATHS_LEVEL ?= eic_pipe
WORST_PATHS_DB ?= $(BUILD)/$(WORST_PATHS_LEVEL)/6_final.odb
WORST_PATHS_SIGNOFF ?= $(BUILD)/signoff/$(WORST_PATHS_LEVEL)
WORST_PATHS_PARTITION_LIB ?= $(if $(findstring top,$(WORST_PATHS_LEVEL)),$(BUILD)/$(subst top,pipe,$(WORST_PATHS_LEVEL))/views/eic_pipe_slow.lib)
# the sign-off keeps its own copies of some of the kit's libraries, which are read in their place
WORST_PATHS_LIBS ?= $(foreach lib,$(SLOW_LIBS),$(or $(wildcard $(WORST_PATHS_SIGNOFF)/liberty$(lib)),$(lib))) \
	$(foreach m,$(PIPE_MACROS) $(TOP_MACROS),$(SRAM_VIEWS)/$(m).lib) $(WORST_PATHS_PARTITION_LIB)
WORST_PATHS_OUT ?= $(CHECKS)/worst_paths_$(WORST_PATHS_LEVEL).txt
WORST_PATHS_PAIRS ?=

worst_paths: | $(CHECKS)
	@env THREADS=$(CHECK_THREADS) PATHS_DB=$(WORST_PATHS_DB) PATHS_SIGNOFF=$(WORST_PATHS_SIGNOFF) \
		PATHS_LIBS="$(WORST_PATHS_LIBS)" PATHS_OUT=$(WORST_PATHS_OUT) PATHS_PAIRS=$(WORST_PATHS_PAIRS) \
		PATHS_TIMER_COMMAND="$(SIGNOFF_TIMER_COMMAND)" \
		$(PNR) flow/worst_paths.tcl > $(basename $(WORST_PATHS_OUT)).log 2>&1 && result=0 || result=$$?; \
		grep -E '^(worst_paths: |PASS |FAIL )' $(basename $(WORST_PATHS_OUT)).log; exit $$result
