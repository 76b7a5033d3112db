# Checks of the hand-off views and their port arcs against the block

VIEWS_CHECK_DIR ?= build/views_check
ARCS_DIR ?= build/views_arcs
ARCS_REPORT ?= build/reports/views_arcs.txt
VIEW_CHECK_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_MASTERS:%=$(KIT_DIR)/libs.ref/sg13g2_sram/lib/%_typ_1p20V_25C.lib)
VIEW_SDC_MODES = func=$(DESIGN_NAME).sdc scan_shift=$(DESIGN_NAME)_scan_shift.sdc mbist=$(DESIGN_NAME)_mbist.sdc

.PHONY: views-check views-check-bad views-arcs

# $(call sdc_check,mode,sdc,report)
define sdc_check
CHECK_MODE=$(1) CHECK_SDC=$(2) CHECK_SOURCE=constraints/$(1).sdc CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME)_logic.v \
  CHECK_TOP=$(DESIGN_NAME) CHECK_LIBERTY="$(VIEW_CHECK_LIBERTY)" sta -no_init -no_splash -exit tests/views/check_sdc.tcl > $(3) 2>&1
endef

views-check: views
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	$(PYTHON) tests/views/check_files.py $(VIEWS_DIR) $(DESIGN_NAME) flow/settings.tcl > $(VIEWS_CHECK_DIR)/files.txt 2>&1 || status=1; \
	cat $(VIEWS_CHECK_DIR)/files.txt; \
	CHECK_DB=$(BUILD_DIR)/6_final.odb CHECK_LEF=$(VIEWS_DIR)/$(DESIGN_NAME).lef $(LAYOUT_OPENROAD) tests/views/check_abstract.tcl \
	  > $(VIEWS_CHECK_DIR)/abstract.txt 2>&1 || status=1; \
	grep -E "^(ok|FAIL|PASS|ERROR)" $(VIEWS_CHECK_DIR)/abstract.txt || status=1; \
	for pair in $(VIEW_SDC_MODES); do \
	  mode=$${pair%%=*}; \
	  $(call sdc_check,$$mode,$(VIEWS_DIR)/$${pair#*=},$(VIEWS_CHECK_DIR)/sdc_$$mode.txt) || status=1; \
	  grep -E "^(ok|FAIL|PASS|ERROR)" $(VIEWS_CHECK_DIR)/sdc_$$mode.txt || status=1; \
	done; \
	exit $$status

# The abstract check must fail on a LEF without the Metal3 obstruction and on one with a VDD tap
# on TopMetal1. The SDC check must fail on a func SDC with a computed figure, without the scan_en
# case value and without the output delays of seg_ready, and on a missing SDC. The file check must
# fail without the typical Liberty, and on the fast SPEF as the slow one with the full netlist as
# the logic one.
views-check-bad: views
	@rm -rf $(VIEWS_CHECK_DIR)/bad
	@mkdir -p $(VIEWS_CHECK_DIR)/bad
	awk '/^  OBS/ { obs = 1 } obs && /LAYER Metal3 ;/ { skip = 2 } skip { skip--; next } { print }' $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(VIEWS_CHECK_DIR)/bad/no_metal3.lef
	awk '/^  OBS/ { obs = 1 } obs && /LAYER Metal3 ;/ { found = 1 } END { exit found }' $(VIEWS_CHECK_DIR)/bad/no_metal3.lef
	! CHECK_DB=$(BUILD_DIR)/6_final.odb CHECK_LEF=$(VIEWS_CHECK_DIR)/bad/no_metal3.lef $(LAYOUT_OPENROAD) tests/views/check_abstract.tcl \
	  > $(VIEWS_CHECK_DIR)/bad/no_metal3.txt 2>&1
	grep "^FAIL obstructions .*open 1, as Metal3$$" $(VIEWS_CHECK_DIR)/bad/no_metal3.txt
	grep -q "^FAIL abstract: 1 failed" $(VIEWS_CHECK_DIR)/bad/no_metal3.txt
	awk '/^  PIN VDD$$/ { pin = 1 } pin && !done && /LAYER TopMetal2 ;/ { sub(/TopMetal2/, "TopMetal1"); done = 1 } { print }' $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(VIEWS_CHECK_DIR)/bad/vdd_top1.lef
	grep -q "LAYER TopMetal1 ;" $(VIEWS_CHECK_DIR)/bad/vdd_top1.lef
	! CHECK_DB=$(BUILD_DIR)/6_final.odb CHECK_LEF=$(VIEWS_CHECK_DIR)/bad/vdd_top1.lef $(LAYOUT_OPENROAD) tests/views/check_abstract.tcl \
	  > $(VIEWS_CHECK_DIR)/bad/vdd_top1.txt 2>&1
	grep "^FAIL supply .*1 shapes off TopMetal2, as VDD on TopMetal1$$" $(VIEWS_CHECK_DIR)/bad/vdd_top1.txt
	grep "^FAIL shapes .*as VDD$$" $(VIEWS_CHECK_DIR)/bad/vdd_top1.txt
	sed -e '/^set_case_analysis .*{scan_en}/d' -e '/^set_output_delay .*{seg_ready}/d' \
	  -e 's/^set_input_delay 3.3000 \(.*{seg_valid}\]\)$$/set_input_delay [expr {2 * 1.65}] \1/' \
	  $(VIEWS_DIR)/$(DESIGN_NAME).sdc > $(VIEWS_CHECK_DIR)/bad/func.sdc
	grep -q "expr" $(VIEWS_CHECK_DIR)/bad/func.sdc
	! $(call sdc_check,func,$(VIEWS_CHECK_DIR)/bad/func.sdc,$(VIEWS_CHECK_DIR)/bad/func.txt)
	grep "^FAIL resolved " $(VIEWS_CHECK_DIR)/bad/func.txt
	grep "^FAIL cases .*as scan_en=0$$" $(VIEWS_CHECK_DIR)/bad/func.txt
	grep "^FAIL setup .*seg_ready" $(VIEWS_CHECK_DIR)/bad/func.txt
	! $(call sdc_check,func,$(VIEWS_CHECK_DIR)/bad/missing.sdc,$(VIEWS_CHECK_DIR)/bad/missing.txt)
	grep -q "^FAIL sdc func: the check could not run" $(VIEWS_CHECK_DIR)/bad/missing.txt
	mkdir -p $(VIEWS_CHECK_DIR)/bad/no_typ $(VIEWS_CHECK_DIR)/bad/swapped
	for view in $(VIEW_LIBERTY) $(VIEW_COPIES) $(VIEW_SDC) $(VIEWS_DIR)/$(DESIGN_NAME).lef; do \
	  ln -sf $(abspath $(VIEWS_DIR))/$$(basename $$view) $(VIEWS_CHECK_DIR)/bad/no_typ/; \
	  ln -sf $(abspath $(VIEWS_DIR))/$$(basename $$view) $(VIEWS_CHECK_DIR)/bad/swapped/; \
	done
	rm $(VIEWS_CHECK_DIR)/bad/no_typ/$(DESIGN_NAME)_typ.lib
	ln -sf $(abspath $(VIEWS_DIR))/$(DESIGN_NAME)_fast.spef $(VIEWS_CHECK_DIR)/bad/swapped/$(DESIGN_NAME)_slow.spef
	ln -sf $(abspath $(VIEWS_DIR))/$(DESIGN_NAME).v $(VIEWS_CHECK_DIR)/bad/swapped/$(DESIGN_NAME)_logic.v
	! $(PYTHON) tests/views/check_files.py $(VIEWS_CHECK_DIR)/bad/no_typ $(DESIGN_NAME) flow/settings.tcl > $(VIEWS_CHECK_DIR)/bad/no_typ.txt
	grep "^FAIL files .*missing or empty: $(DESIGN_NAME)_typ.lib$$" $(VIEWS_CHECK_DIR)/bad/no_typ.txt
	! $(PYTHON) tests/views/check_files.py $(VIEWS_CHECK_DIR)/bad/swapped $(DESIGN_NAME) flow/settings.tcl > $(VIEWS_CHECK_DIR)/bad/swapped.txt
	grep "^FAIL spef .*slow: " $(VIEWS_CHECK_DIR)/bad/swapped.txt
	grep "^FAIL netlists " $(VIEWS_CHECK_DIR)/bad/swapped.txt
	grep -q "^FAIL views: 2 failed" $(VIEWS_CHECK_DIR)/bad/swapped.txt
	@echo "views-check-bad: every bad view was caught"

# Each corner's block side times the full database with its SPEF, and its model side a top that
# holds the block's abstract and the corner's Liberty view, both from the view's func constraints.
$(ARCS_DIR)/arcs_%.txt: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_%.spef $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib \
  $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).sdc flow/views_arcs.tcl $(FINISH_SESSION)
	$(call run,CORNER=$* ARCS_SIDE=block ARCS_DIR=$(ARCS_DIR) $(OPENROAD) flow/views_arcs.tcl,6_arcs_block_$*)
	$(call run,CORNER=$* ARCS_SIDE=model ARCS_DIR=$(ARCS_DIR) $(OPENROAD) flow/views_arcs.tcl,6_arcs_model_$*)

$(ARCS_REPORT): $(ARCS_DIR)/arcs_slow.txt $(ARCS_DIR)/arcs_fast.txt
	@mkdir -p $(dir $@)
	{ echo "Port arcs of the Liberty views against the block's own timing, in ns, from the views' func SDC"; \
	  echo "Each row is the worst port of its interface, and the difference is the model's arc less the block's."; \
	  echo; cat $^; } > $@
	cat $@

views-arcs: $(ARCS_REPORT)
