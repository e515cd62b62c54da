# hold at the fast corner alone, after every stage that repairs hold
# Those stages repair with both corners loaded, so that setup stays guarded at SS, and such a session
# drops the fast library's unconditional XOR2 and XNOR2 arcs and takes its port budgets from a reference
# register that suits both corners. Each is timed again with the fast libraries alone, after the slow
# ones have listed the arcs of the cells in use, and the next stage waits for that check. Misses go back
# to the stage once, which repairs them with the check's slack, and any miss after that fails the build.
.PHONY: hold-checks hold-check-cases

hold_parasitics_4_1_cts = placement
hold_parasitics_5_1_grt = global_routing
hold_parasitics_5_2_route = extracted
hold_inputs_5_1_grt = 5_1_grt.guide

# one session of the check: $(1) level folder, $(2) stage, $(3) corner, $(4) libraries, $(5) environment,
# $(6) further variables
define hold_check_session
	env $(5) HOLD_STAGE=$(2) HOLD_CORNER=$(3) HOLD_LIBS="$(4)" HOLD_PARASITICS=$(hold_parasitics_$(2)) \
		HOLD_DEFER="$(hold_defer_$(notdir $(1))_$(2))" \
		HOLD_ARCS=$(1)/$(2)_$(3)_arcs.txt HOLD_REPORT=$(1)/$(2)_ff_hold.txt $(6) \
		$(PNR) flow/hold_check.tcl > $(1)/logs/$(2)_ff_hold_$(3).log 2>&1
endef

# $(1) level folder, $(2) stage, $(3) environment, $(4) slow libraries, $(5) fast libraries, $(6) further
# inputs, $(7) the stage's script, $(8) the stage's environment
define hold_check_rules
$(1)/$(2)_ff_hold.key: $(1)/$(2).odb FORCE
	@$(KEY) $$@ $(1)/$(2).odb $(addprefix $(1)/,$(hold_inputs_$(2))) flow/hold_check.tcl flow/hold_check.mk $(6) \
		-- $(4) $(5)

$(1)/$(2)_ff_hold.txt: $(1)/$(2)_ff_hold.key
	@rm -f $(1)/$(2)_slow_arcs.txt $(1)/$(2)_fast_arcs.txt $(1)/$(2)_handback.txt $$@; \
	start=$$$$(date +%s); \
	check() { $(call hold_check_session,$(1),$(2),slow,$(4),$(3)) && \
		$(call hold_check_session,$(1),$(2),fast,$(5),$(3),HOLD_COMPARE_ARCS=$(1)/$(2)_slow_arcs.txt); }; \
	if check; then status=0; \
	elif grep -q '^FAIL hold_check $(2): [0-9]* hold misses at fast$$$$' $(1)/logs/$(2)_ff_hold_fast.log; then \
		grep -h '^FAIL ' $(1)/logs/$(2)_ff_hold_fast.log; \
		cp $$@ $(1)/$(2)_handback.txt; \
		echo "$(2): misses handed back to the stage"; \
		if env $(8) HOLD_HANDBACK=$(1)/$(2)_handback.txt $(PNR) flow/$(7).tcl > $(1)/logs/$(2)_handback.log 2>&1; then \
			grep -h '^hold hand-back: ' $(1)/logs/$(2)_handback.log; \
			if check; then status=0; else status=$$$$?; fi; \
		else status=$$$$?; tail -20 $(1)/logs/$(2)_handback.log; fi; \
	else status=1; fi; \
	echo "$(2)_ff_hold: $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" | tee -a $(1)/logs/times.txt; \
	grep -h -E '^(hold_check: |PASS |FAIL )' $(1)/logs/$(2)_ff_hold_slow.log $(1)/logs/$(2)_ff_hold_fast.log || true; \
	if [ $$$$status -ne 0 ]; then rm -f $$@; exit $$$$status; fi
endef

# The top leaves the header nets to the partitions, so their hold at the partitions' pins rests on the
# offset between the levels' clock arrivals, which each stage balances again and the detailed routing
# stage last, on extracted wires. Until then their misses are listed and not counted.
hold_defer_eic_top_4_1_cts = u_pipe*/hdr_in_*
hold_defer_eic_top_5_1_grt = u_pipe*/hdr_in_*

pipe_hold_env = $(pipe_env) HOLD_CLOCK_LAYER=M5
pipe_hold_slow_libs = $(SLOW_LIBS) $(foreach m,$(PIPE_MACROS),$(LIB_DIR)/$(m).lib)
pipe_hold_fast_libs = $(FAST_LIBS) $(foreach m,$(PIPE_MACROS),$(LIB_DIR)/$(m).lib)
PIPE_HOLD_INPUTS = $(PIPE_SDC) /opt/signoff/sdc.tcl

top_hold_env = $(top_env) HOLD_CLOCK_LAYER=M6 SHIFT_SDC=$(SHIFT_SDC)
top_hold_slow_libs = $(SLOW_LIBS) $(top_macro_libs) $(PIPE_SLOW_LIB)
top_hold_fast_libs = $(FAST_LIBS) $(top_macro_libs) $(PIPE_FAST_LIB)
TOP_HOLD_INPUTS = $(TOP_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl $(PIPE_VIEWS)

pipe_stage_script_4_1_cts = cts
pipe_stage_script_5_1_grt = route_global
pipe_stage_script_5_2_route = route_detail
top_stage_script_4_1_cts = top_cts
top_stage_script_5_1_grt = top_route_global
top_stage_script_5_2_route = top_route_detail

$(foreach stage,4_1_cts 5_1_grt 5_2_route,$(eval $(call hold_check_rules,$(PIPE),$(stage),$(pipe_hold_env),\
	$(pipe_hold_slow_libs),$(pipe_hold_fast_libs),$(PIPE_HOLD_INPUTS),$(pipe_stage_script_$(stage)),$(pipe_env))))
$(foreach stage,4_1_cts 5_1_grt 5_2_route,$(eval $(call hold_check_rules,$(TOP),$(stage),$(top_hold_env),\
	$(top_hold_slow_libs),$(top_hold_fast_libs),$(TOP_HOLD_INPUTS),$(top_stage_script_$(stage)),$(top_env) $(top_route_env))))

# each next stage waits for the check
$(PIPE)/5_1_grt.key: $(PIPE)/4_1_cts_ff_hold.txt
$(PIPE)/5_2_route.key: $(PIPE)/5_1_grt_ff_hold.txt
$(PIPE)/5_3_fill.key: $(PIPE)/5_2_route_ff_hold.txt
$(TOP)/5_1_grt.key: $(TOP)/4_1_cts_ff_hold.txt
$(TOP)/5_2_route.key: $(TOP)/5_1_grt_ff_hold.txt
$(TOP)/5_3_fill.key: $(TOP)/5_2_route_ff_hold.txt

hold-checks: $(foreach level,$(PIPE) $(TOP),$(foreach stage,4_1_cts 5_1_grt 5_2_route,$(level)/$(stage)_ff_hold.txt))

# The check must fail on the partition's clock tree stage held to 30 ps of hold uncertainty, and on a fast
# library that lacks XOR2x1's arcs from A.
HOLD_CASES = $(BUILD)/tests/hold_check
hold_case_cut_lib = $(HOLD_CASES)/asap7sc7p5t_SIMPLE_RVT_FF_xor_cut.lib
hold_case_cut_libs = $(patsubst $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_FF_%,$(hold_case_cut_lib),$(pipe_hold_fast_libs))

# a case that the check must fail: $(1) name, $(2) fast libraries, $(3) further variables, $(4) the failure
# expected
define hold_case
	@mkdir -p $(HOLD_CASES)/$(1)/logs
	@$(call hold_check_session,$(HOLD_CASES)/$(1),4_1_cts,slow,$(pipe_hold_slow_libs),$(pipe_hold_env),$(3)) || \
		{ tail -5 $(HOLD_CASES)/$(1)/logs/4_1_cts_ff_hold_slow.log; echo "FAIL hold-check-cases: $(1) lists no arcs"; exit 1; }
	@if $(call hold_check_session,$(HOLD_CASES)/$(1),4_1_cts,fast,$(2),$(pipe_hold_env),$(3) \
		HOLD_COMPARE_ARCS=$(HOLD_CASES)/$(1)/4_1_cts_slow_arcs.txt); then \
		echo "FAIL hold-check-cases: the check passes $(1)"; exit 1; fi
	@grep -E '^FAIL hold_check 4_1_cts: .*$(4)' $(HOLD_CASES)/$(1)/logs/4_1_cts_ff_hold_fast.log || \
		{ tail -5 $(HOLD_CASES)/$(1)/logs/4_1_cts_ff_hold_fast.log; echo "FAIL hold-check-cases: $(1) fails otherwise"; exit 1; }
endef

hold-check-cases: $(PIPE)/4_1_cts_ff_hold.txt
	$(call hold_case,uncertainty,$(pipe_hold_fast_libs),SDC_FILE=tests/cases/eic_pipe_hold_uncertainty.sdc,hold misses at fast)
	@python3 tests/cases/drop_arcs.py --cell XOR2x1_ASAP7_75t_R --related-pin A \
		$(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz $(hold_case_cut_lib)
	$(call hold_case,missing_arc,$(hold_case_cut_libs),,fast library lacks XOR2x1_ASAP7_75t_R A to Y)
	@echo "PASS hold-check-cases: the check fails on both"
