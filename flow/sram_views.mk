# memories' Liberty without the kit's power, so that sign-off counts each memory at its assumed figure alone
.PHONY: sram-views check_sram_views check_sram_views_case

SRAM_VIEWS = $(BUILD)/sram_views
SRAM_NAMES = $(PIPE_MACROS) $(TOP_MACROS)
sram_view_files = $(foreach m,$(SRAM_NAMES),$(SRAM_VIEWS)/$(m).lib)
sram_view_pairs = $(foreach m,$(SRAM_NAMES),--pair $(LIB_DIR)/$(m).lib $(SRAM_VIEWS)/$(m).lib)

$(SRAM_VIEWS):
	mkdir -p $@

# each view is checked against its kit's Liberty as it is written, so a bad view stops the build
$(SRAM_VIEWS)/%.lib: $(LIB_DIR)/%.lib flow/sram_views.py checks/check_sram_views.py | $(SRAM_VIEWS)
	python3 flow/sram_views.py --kit $< --out $@
	python3 checks/check_sram_views.py --pair $< $@

sram-views: $(sram_view_files)

views-pipe views-top: sram-views

check_sram_views: $(sram_view_files)
	@python3 checks/check_sram_views.py $(sram_view_pairs)

# a view with one timing value changed must fail the check
SRAM_VIEW_CASE = tests/cases/sram_view_timing_changed.patch

check_sram_views_case: $(SRAM_VIEWS)/fakeram_256x64.lib
	@mkdir -p $(SRAM_VIEWS)/case
	@cp $< $(SRAM_VIEWS)/case/fakeram_256x64.lib
	@patch --quiet $(SRAM_VIEWS)/case/fakeram_256x64.lib $(SRAM_VIEW_CASE)
	@if python3 checks/check_sram_views.py --pair $(LIB_DIR)/fakeram_256x64.lib $(SRAM_VIEWS)/case/fakeram_256x64.lib; then \
		echo "check_sram_views_case: the changed view passed"; exit 1; fi
	@echo "check_sram_views_case: the changed view failed, as it must"
