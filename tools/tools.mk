# the team's tools, by step; the Makefile names only these variables

# synthesis: a Tcl script, settings in the environment
# $(1) the results folder
SYNTH = gatesyn --run-record $(1)/1_synth.run.json tools/synth.tcl

# layout: OpenROAD scripts in a fresh session each, ending when the script ends
PNR = laypnr -exit

# simulation
SIM = poppy sim

# one bench run on the RTL: $(1) file lists, $(2) top, $(3) plusargs, $(4) log
bench_run = $(SIM) $(foreach list,$(1),-f $(list)) --top $(2) --timescale 1ns/1ps $(3) > $(4) 2>&1

# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real
# folder with the inputs one below. $(1) results, $(2) top, $(3) memories, $(4) RTL, $(5) netlist,
# $(6) libraries
define equivalence_check
	rm -rf $(1)/eqcheck
	mkdir -p $(1)/eqcheck/in
	gatesyn ref --top $(2) $(foreach box,$(3),--blackbox $(box)) $(foreach lib,$(6),--lib $(lib)) \
		--remove-port scan_out -o $(1)/eqcheck/in/reference.v $(4) > $(1)/logs/eqcheck_reference.log 2>&1
	python3 tools/strip_ports.py scan_out < $(5) > $(1)/eqcheck/in/netlist.v
	cp -r $(1)/stages $(1)/eqcheck/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(2)"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(6),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['$(TAP_CELL)']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; \
	} > $(1)/eqcheck/job.yaml
	cd $$(realpath $(1)/eqcheck) && eqcheck --config job.yaml > ../logs/eqcheck.log 2>&1 || { tail -20 ../logs/eqcheck.log; exit 1; }
	tail -3 $(1)/logs/eqcheck.log
endef
comma := ,
empty :=
space := $(empty) $(empty)

# clock tree builder: 20 ps of skew so that it is not spent on timing, 50 ps of slew at the slow
# corner to keep the typical one under 60 ps, and no non-default rule of its own
PIPE_CTS_ARGS = -max_skew 20 -max_slew 50 -apply_ndr none

# the command that holds named nets to a layer range; the flow appends the net names
PIPE_TRUNK_LAYERS_COMMAND = set_net_routing -layers M5-M6

# the same for the top, whose trunks run on M6 and M7
TOP_TREE_ARGS = -max_skew 20 -max_slew 50 -apply_ndr none
TOP_TRUNK_LAYERS = set_net_routing -layers M6-M7

# hold repair after routing mends only the endpoints that miss, instead of padding every one to the margin
ROUTE_HOLD_ARGS = -hold_missed_only

# The layout tool times the inputs of a gate that carry one signal as switching together, which the
# sign-off's timer does not: on release 2.2's top that put the worst setup 3.4 ps under the sign-off's.
# Scripts that must read slack as the sign-off does run this after their constraints and parasitics.
SIGNOFF_TIMER_COMMAND = set_joint_inputs 0
