# Finish: GDS with fill, final netlist and parasitics, hand-off views and reports

DESIGN_NAME ?= congaree_ice
VIEWS_DIR ?= build/views
FINISH_THREADS ?= 4
# spef, or placement to try the views on an unrouted database
PARASITICS ?= spef
export VIEWS_DIR FINISH_THREADS PARASITICS

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2
KIT_DRC = $(KIT_DIR)/libs.tech/klayout/tech/drc
REPORTS = $(BUILD_DIR)/reports
FINISH_SESSION = flow/session.tcl flow/settings.tcl flow/query.tcl

SRAM_MASTERS := $(shell awk '/^set macro_masters/ { on = 1; next } on && /^}/ { on = 0 } on { print $$2 }' flow/settings.tcl | sort -u)
STREAM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_MASTERS:%=$(KIT_DIR)/libs.ref/sg13g2_sram/lef/%.lef)
STREAM_GDS = $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(SRAM_MASTERS:%=$(KIT_DIR)/libs.ref/sg13g2_sram/gds/%.gds)

PARASITIC_FILES = $(if $(filter spef,$(PARASITICS)),$(foreach corner,slow fast typ,$(BUILD_DIR)/6_final_$(corner).spef))
VIEW_MODES = func scan_shift mbist
VIEW_SDC = $(VIEWS_DIR)/$(DESIGN_NAME).sdc $(VIEWS_DIR)/$(DESIGN_NAME)_scan_shift.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_mbist.sdc
VIEW_LIBERTY = $(foreach corner,slow fast typ,$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEW_COPIES = $(VIEWS_DIR)/$(DESIGN_NAME).gds $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_logic.v \
  $(foreach corner,slow fast typ,$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)

.PHONY: gds netlist spef views reports layout-reports ir-report fill-effect finish-bad fill-effect-bad ir-report-bad decap-report-bad \
  spares-report-bad fill-report-bad check-fill-timing check-fill-timing-bad

gds: $(BUILD_DIR)/6_final.gds $(REPORTS)/fill.txt
netlist: $(BUILD_DIR)/6_final.v
spef: $(BUILD_DIR)/6_final_slow.spef
views: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEW_SDC) $(VIEW_LIBERTY) $(VIEW_COPIES)
# The IR report places sign-off's figures, so it is made after the sign-off run and the others before it.
LAYOUT_REPORTS = $(REPORTS)/fill.txt $(REPORTS)/spares.txt $(REPORTS)/decap.txt $(REPORTS)/scan_chains.txt
reports: $(LAYOUT_REPORTS) $(REPORTS)/ir.txt
layout-reports: $(LAYOUT_REPORTS)
ir-report: $(REPORTS)/ir.txt
fill-effect: $(REPORTS)/fill_effect.txt

# GDS stream with the kit's layouts merged, then fill
$(BUILD_DIR)/6_final.def: $(BUILD_DIR)/6_final.odb flow/def.tcl $(FINISH_SESSION)
	$(call run,$(OPENROAD) flow/def.tcl,6_def)

$(BUILD_DIR)/6_1_merged.gds: $(BUILD_DIR)/6_final.def flow/stream.py $(STREAM_LEFS) $(STREAM_GDS)
	@test -n "$(SRAM_MASTERS)" || { echo "no SRAM masters found in flow/settings.tcl"; exit 1; }
	$(call run,klayout -zz -r flow/stream.py -rd def=$< -rd map=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(STREAM_LEFS)" \
	  -rd gds="$(STREAM_GDS)" -rd top=$(DESIGN_NAME) -rd out=$@,6_stream)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_1_merged.gds flow/fill.py
	$(call run,klayout -zz -r flow/fill.py -rd input=$< -rd top=$(DESIGN_NAME) -rd threads=$(FINISH_THREADS) -rd out=$@,6_fill)

# The kit's density deck gives the verdict, and the report adds each layer's figures. A failing
# report is kept as fill_failed.txt, so that the target is made again.
$(REPORTS)/fill.txt: $(BUILD_DIR)/6_final.gds flow/density.py flow/settings.tcl
	@rm -rf $(BUILD_DIR)/density $@
	@mkdir -p $(BUILD_DIR)/density $(LOGS) $(REPORTS)
	@echo "6_density_deck: run_drc.py --density_only"
	@$(PYTHON) $(KIT_DRC)/run_drc.py --path=$< --topcell=$(DESIGN_NAME) --run_dir=$(BUILD_DIR)/density \
	  --density_only --density_thr=$(FINISH_THREADS) > $(LOGS)/6_density_deck.log 2>&1; \
	  test -s $(BUILD_DIR)/density/6_final_$(DESIGN_NAME)_density.lyrdb || \
	  { tail -20 $(LOGS)/6_density_deck.log; echo "the density deck wrote no report"; exit 1; }
	@echo "6_density: flow/density.py"
	@klayout -zz -r flow/density.py -rd input=$< -rd top=$(DESIGN_NAME) -rd threads=$(FINISH_THREADS) \
	  -rd rules=$(KIT_DRC)/rule_decks/sg13g2_tech_default.json \
	  -rd markers=$(BUILD_DIR)/density/6_final_$(DESIGN_NAME)_density.lyrdb -rd settings=flow/settings.tcl -rd out=$@ > $(LOGS)/6_density.log 2>&1 || \
	  { tail -30 $(LOGS)/6_density.log; mv -f $@ $(REPORTS)/fill_failed.txt 2> /dev/null; exit 1; }

# Fill is drawn in the GDS alone, so the extraction never sees it. Its effect is measured by
# extracting the final database again with the fill of all metals, and of each metal on its own,
# added as grounded wires, and by timing the main mode on both.
FILL_EFFECT = $(BUILD_DIR)/fill_effect
FILL_METALS = Metal1 Metal2 Metal3 Metal4 Metal5
FILL_WINDOW ?= 200

$(FILL_EFFECT)/fill_shapes.txt: $(BUILD_DIR)/6_final.gds $(REPORTS)/fill.txt flow/fill_shapes.py
	@mkdir -p $(FILL_EFFECT)
	$(call run,klayout -zz -r flow/fill_shapes.py -rd input=$< -rd top=$(DESIGN_NAME) -rd window=$(FILL_WINDOW) -rd out=$@,6_fill_shapes)

# Extraction runs on one thread, so each case is a session of its own and they can run side by side.
$(FILL_EFFECT)/fill_%_rcx_typ.spef: $(BUILD_DIR)/6_final.odb $(FILL_EFFECT)/fill_shapes.txt flow/fill_extract.tcl flow/routed.tcl $(FLOW_COMMON)
	$(call run,FILL_CASE=$* FILL_LAYERS="$(if $(filter all,$*),$(FILL_METALS),$(filter-out none,$*))" FLOW_THREADS=1 \
	  $(OPENROAD) flow/fill_extract.tcl,6_fill_extract_$*)

$(REPORTS)/fill_effect.txt: $(foreach case,none all $(FILL_METALS),$(FILL_EFFECT)/fill_$(case)_rcx_typ.spef) \
  flow/fill_effect.tcl flow/routed.tcl flow/clocked.tcl $(FLOW_COMMON)
	$(call run,FILL_METALS="$(FILL_METALS)" FLOW_THREADS=$(FINISH_THREADS) $(OPENROAD) flow/fill_effect.tcl,6_fill_effect)

# netlists and parasitics
$(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb flow/netlist.tcl $(FINISH_SESSION)
	$(call run,$(OPENROAD) flow/netlist.tcl,6_netlist)

$(BUILD_DIR)/6_final_logic.v: $(BUILD_DIR)/6_final.v ;

# chains walked on the final database, for the scan shift simulation
$(REPORTS)/scan_chains.txt: $(BUILD_DIR)/6_final.odb flow/scan_report.tcl $(FINISH_SESSION)
	$(call run,$(OPENROAD) flow/scan_report.tcl,6_scan_report)

$(BUILD_DIR)/6_final_slow.spef: $(BUILD_DIR)/6_final.odb flow/spef.tcl $(FINISH_SESSION)
	$(call run,$(OPENROAD) flow/spef.tcl,6_spef)

$(BUILD_DIR)/6_final_fast.spef $(BUILD_DIR)/6_final_typ.spef: $(BUILD_DIR)/6_final_slow.spef ;

# hand-off views
$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(BUILD_DIR)/6_final.odb flow/abstract.tcl $(FINISH_SESSION)
	$(call run,$(OPENROAD) flow/abstract.tcl,6_abstract)

$(VIEW_SDC) &: $(BUILD_DIR)/6_final.odb flow/views_sdc.tcl $(FINISH_SESSION) $(wildcard constraints/*.sdc)
	@for mode in $(VIEW_MODES); do \
	  echo "6_views_sdc: $$mode"; \
	  MODE=$$mode $(OPENROAD) flow/views_sdc.tcl > $(LOGS)/6_views_sdc_$$mode.log 2>&1 || { tail -30 $(LOGS)/6_views_sdc_$$mode.log; exit 1; }; \
	done

# One corner a session
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(BUILD_DIR)/6_final.odb $(VIEWS_DIR)/$(DESIGN_NAME).sdc $(PARASITIC_FILES) flow/liberty.tcl $(FINISH_SESSION)
	$(call run,CORNER=$* $(OPENROAD) flow/liberty.tcl,6_liberty_$*)

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(BUILD_DIR)/6_final.gds $(REPORTS)/fill.txt
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(BUILD_DIR)/6_final.v
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME)_logic.v: $(BUILD_DIR)/6_final_logic.v
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(BUILD_DIR)/6_final_%.spef
	cp $< $@

# reports
# A missing sign-off report is left to the script, which says so.
$(REPORTS)/ir.txt: $(BUILD_DIR)/6_final.odb $(wildcard $(SIGNOFF_OUT)/report.json) flow/ir.tcl $(FINISH_SESSION)
	$(call run,SIGNOFF_OUT=$(SIGNOFF_OUT) $(OPENROAD) flow/ir.tcl,6_ir)

$(REPORTS)/decap.txt: $(BUILD_DIR)/6_final.odb flow/decap_report.tcl $(FINISH_SESSION)
	$(call run,$(OPENROAD) flow/decap_report.tcl,6_decap)

$(REPORTS)/spares.txt: $(BUILD_DIR)/6_final.odb flow/spares_report.tcl $(FINISH_SESSION)
	$(call run,$(OPENROAD) flow/spares_report.tcl,6_spares)

# The stream must refuse pins on datatype 16, and the density check must fail on the layout
# before fill.
finish-bad: $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_1_merged.gds
	@rm -rf $(BUILD_DIR)/bad/finish
	@mkdir -p $(BUILD_DIR)/bad/finish/density
	sed -E 's/^(Metal[1-5]|TopMetal[12])( +PIN,LEFPIN +[0-9]+ +)2$$/\1\216/' $(PLATFORM_DIR)/sg13g2.map > $(BUILD_DIR)/bad/finish/pin16.map
	grep -q "PIN,LEFPIN *10 *16" $(BUILD_DIR)/bad/finish/pin16.map
	! klayout -zz -r flow/stream.py -rd def=$(BUILD_DIR)/6_final.def -rd map=$(BUILD_DIR)/bad/finish/pin16.map \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd top=$(DESIGN_NAME) -rd out=$(BUILD_DIR)/bad/finish/pin16.gds \
	  > $(BUILD_DIR)/bad/finish/pin16.txt 2>&1
	grep "^ERROR: layer 10/16 holds shapes" $(BUILD_DIR)/bad/finish/pin16.txt
	test ! -e $(BUILD_DIR)/bad/finish/pin16.gds
	-$(PYTHON) $(KIT_DRC)/run_drc.py --path=$(BUILD_DIR)/6_1_merged.gds --topcell=$(DESIGN_NAME) \
	  --run_dir=$(BUILD_DIR)/bad/finish/density --density_only --density_thr=$(FINISH_THREADS) > $(BUILD_DIR)/bad/finish/density_deck.txt 2>&1
	! klayout -zz -r flow/density.py -rd input=$(BUILD_DIR)/6_1_merged.gds -rd top=$(DESIGN_NAME) -rd threads=$(FINISH_THREADS) \
	  -rd rules=$(KIT_DRC)/rule_decks/sg13g2_tech_default.json \
	  -rd markers=$(BUILD_DIR)/bad/finish/density/6_1_merged_$(DESIGN_NAME)_density.lyrdb -rd settings=flow/settings.tcl \
	  -rd out=$(BUILD_DIR)/bad/finish/fill.txt > $(BUILD_DIR)/bad/finish/density.txt 2>&1
	grep -E "^Metal[1-5] .* MISS$$" $(BUILD_DIR)/bad/finish/fill.txt
	grep -E "^  M[1-5]\.j: [0-9]+ markers$$" $(BUILD_DIR)/bad/finish/fill.txt
	grep -q "^FAIL density" $(BUILD_DIR)/bad/finish/fill.txt
	@echo "finish-bad: the datatype 16 pins and the unfilled layout were caught"

# Setup and hold on the final database with the fill extracted
check-fill-timing: $(REPORTS)/fill_effect.txt
	$(PYTHON) tests/fill/check_fill_timing.py $<

# The timing check must fail on a hold miss with the fill, on a report without its timing section
# and on a missing report.
FILL_TIMING_BAD = $(BUILD_DIR)/bad/fill_timing
check-fill-timing-bad: $(REPORTS)/fill_effect.txt
	@rm -rf $(FILL_TIMING_BAD)
	@mkdir -p $(FILL_TIMING_BAD)
	awk '/^hold fast / { $$6 = "-0.100"; $$8 = "3" } { print }' $< > $(FILL_TIMING_BAD)/hold_miss.txt
	! $(PYTHON) tests/fill/check_fill_timing.py $(FILL_TIMING_BAD)/hold_miss.txt > $(FILL_TIMING_BAD)/hold_miss.log
	grep "^FAIL hold fast: -0.100 ns with the fill (3 endpoints failing)" $(FILL_TIMING_BAD)/hold_miss.log
	grep -v "^Mode func" $< > $(FILL_TIMING_BAD)/no_section.txt
	! $(PYTHON) tests/fill/check_fill_timing.py $(FILL_TIMING_BAD)/no_section.txt > $(FILL_TIMING_BAD)/no_section.log
	grep -q "^FAIL fill timing: no section" $(FILL_TIMING_BAD)/no_section.log
	! $(PYTHON) tests/fill/check_fill_timing.py $(FILL_TIMING_BAD)/missing.txt > $(FILL_TIMING_BAD)/missing.log
	grep -q "^FAIL fill timing: the check could not run" $(FILL_TIMING_BAD)/missing.log
	@echo "check-fill-timing-bad: the hold miss, the report without timing and the missing report were caught"

# The fill shapes must be refused from the layout before fill.
fill-effect-bad: $(BUILD_DIR)/6_1_merged.gds
	@rm -rf $(BUILD_DIR)/bad/fill_effect
	@mkdir -p $(BUILD_DIR)/bad/fill_effect
	! klayout -zz -r flow/fill_shapes.py -rd input=$< -rd top=$(DESIGN_NAME) -rd window=$(FILL_WINDOW) \
	  -rd out=$(BUILD_DIR)/bad/fill_effect/fill_shapes.txt > $(BUILD_DIR)/bad/fill_effect/fill_shapes.log 2>&1
	grep "^ERROR: no Metal1 fill (datatype 22) in the top cell" $(BUILD_DIR)/bad/fill_effect/fill_shapes.log
	test ! -e $(BUILD_DIR)/bad/fill_effect/fill_shapes.txt
	@echo "fill-effect-bad: the layout without fill was refused"

# The IR report must refuse a missing sign-off report, one of another database and one without a rail.
IR_BAD = $(BUILD_DIR)/bad/ir
IR_BAD_REPORT = {"inputs": {"build/flow/6_final.odb": "%s"}, "figures": {"power_mw": 121.0}, "checks": {"ir": {"status": "pass", \
  "items": [{"name": "drop/VSS", "status": "pass", "text": "0.6308 %% (at most 1.6), 7.57 mV at place55045 (1603.64, 1429.14)"}], \
  "notes": ["static, with ideal supplies: VSS over its 5 pin shapes on TopMetal2"]}}}

ir-report-bad: $(BUILD_DIR)/6_final.odb
	@rm -rf $(IR_BAD)
	@mkdir -p $(IR_BAD)/missing $(IR_BAD)/stale $(IR_BAD)/one_rail
	! SIGNOFF_OUT=$(IR_BAD)/missing IR_REPORT=$(IR_BAD)/missing/ir.txt $(OPENROAD) flow/ir.tcl > $(IR_BAD)/missing.log 2>&1
	grep "no sign-off report at $(IR_BAD)/missing/report.json" $(IR_BAD)/missing.log
	hash=$$(sha256sum $< | cut -c1-64); \
	  printf '$(IR_BAD_REPORT)\n' $$hash > $(IR_BAD)/one_rail/report.json; \
	  printf '$(IR_BAD_REPORT)\n' $$(echo $$hash | tr 0-9a-f 1-9a-f0) > $(IR_BAD)/stale/report.json
	! SIGNOFF_OUT=$(IR_BAD)/stale IR_REPORT=$(IR_BAD)/stale/ir.txt $(OPENROAD) flow/ir.tcl > $(IR_BAD)/stale.log 2>&1
	grep "report.json is not of $<" $(IR_BAD)/stale.log
	! SIGNOFF_OUT=$(IR_BAD)/one_rail IR_REPORT=$(IR_BAD)/one_rail/ir.txt $(OPENROAD) flow/ir.tcl > $(IR_BAD)/one_rail.log 2>&1
	grep "report.json gives no drop of VDD" $(IR_BAD)/one_rail.log
	test ! -e $(IR_BAD)/missing/ir.txt -a ! -e $(IR_BAD)/stale/ir.txt -a ! -e $(IR_BAD)/one_rail/ir.txt
	@echo "ir-report-bad: the missing, stale and one-rail sign-off reports were refused"

# The decap report must refuse a missing database and one without decap.
DECAP_BAD = $(BUILD_DIR)/bad/decap
decap-report-bad: $(BUILD_DIR)/6_final.odb
	@rm -rf $(DECAP_BAD)
	@mkdir -p $(DECAP_BAD)/missing $(DECAP_BAD)/no_decap
	! BUILD_DIR=$(DECAP_BAD)/missing $(OPENROAD) flow/decap_report.tcl > $(DECAP_BAD)/missing.log 2>&1
	grep "missing or empty input $(DECAP_BAD)/missing/6_final.odb" $(DECAP_BAD)/missing.log
	GOOD_DB=$< BAD_DB=$(DECAP_BAD)/no_decap/6_final.odb $(OPENROAD) tests/layout/remove_decap.tcl > $(DECAP_BAD)/remove_decap.log 2>&1 || \
	  { tail -20 $(DECAP_BAD)/remove_decap.log; exit 1; }
	! BUILD_DIR=$(DECAP_BAD)/no_decap $(OPENROAD) flow/decap_report.tcl > $(DECAP_BAD)/no_decap.log 2>&1
	grep "the database holds no decap cell" $(DECAP_BAD)/no_decap.log
	test ! -e $(DECAP_BAD)/missing/reports/decap.txt -a ! -e $(DECAP_BAD)/no_decap/reports/decap.txt
	@echo "decap-report-bad: the missing database and the database without decap were refused"

# The spare report must refuse a missing database and one without spares.
SPARES_BAD = $(BUILD_DIR)/bad/spares_report
spares-report-bad: $(BUILD_DIR)/6_final.odb
	@rm -rf $(SPARES_BAD)
	@mkdir -p $(SPARES_BAD)/missing $(SPARES_BAD)/no_spares
	! BUILD_DIR=$(SPARES_BAD)/missing $(OPENROAD) flow/spares_report.tcl > $(SPARES_BAD)/missing.log 2>&1
	grep "missing or empty input $(SPARES_BAD)/missing/6_final.odb" $(SPARES_BAD)/missing.log
	GOOD_DB=$< BAD_DB=$(SPARES_BAD)/no_spares/6_final.odb $(OPENROAD) tests/reports/remove_spares.tcl > $(SPARES_BAD)/remove_spares.log 2>&1 || \
	  { tail -20 $(SPARES_BAD)/remove_spares.log; exit 1; }
	! BUILD_DIR=$(SPARES_BAD)/no_spares $(OPENROAD) flow/spares_report.tcl > $(SPARES_BAD)/no_spares.log 2>&1
	grep "the database holds no spare cell" $(SPARES_BAD)/no_spares.log
	test ! -e $(SPARES_BAD)/missing/reports/spares.txt -a ! -e $(SPARES_BAD)/no_spares/reports/spares.txt
	@echo "spares-report-bad: the missing database and the database without spares were refused"

# The fill report must refuse settings without the fill factor that it reports.
fill-report-bad: $(BUILD_DIR)/6_final.gds
	@rm -rf $(BUILD_DIR)/bad/fill_report
	@mkdir -p $(BUILD_DIR)/bad/fill_report
	sed '/^set fill_capacitance /d' flow/settings.tcl > $(BUILD_DIR)/bad/fill_report/settings.tcl
	! klayout -zz -r flow/density.py -rd input=$< -rd top=$(DESIGN_NAME) -rd threads=$(FINISH_THREADS) \
	  -rd rules=$(KIT_DRC)/rule_decks/sg13g2_tech_default.json -rd markers=$(BUILD_DIR)/density/6_final_$(DESIGN_NAME)_density.lyrdb \
	  -rd settings=$(BUILD_DIR)/bad/fill_report/settings.tcl -rd out=$(BUILD_DIR)/bad/fill_report/fill.txt > $(BUILD_DIR)/bad/fill_report/density.log 2>&1
	grep "^ERROR: no fill_capacitance in $(BUILD_DIR)/bad/fill_report/settings.tcl" $(BUILD_DIR)/bad/fill_report/density.log
	test ! -e $(BUILD_DIR)/bad/fill_report/fill.txt
	@echo "fill-report-bad: the settings without a fill factor were refused"

# Antenna ratios in the GDS, with the metal and gates inside the SRAMs, by the kit's antenna deck
# made strict: a driver or diode counts only from the metal that joins it, and every gate is held
# to the ratios without a diode. Sign-off's antenna items and the kit's own deck pass gates that
# this finds. The deck is written at run time from the kit's, and the run stops if any of its
# three edits did not take. The deck resolves a relative report path from the layout's folder,
# so report paths are given absolute.
.PHONY: check-antenna check-antenna-bad
ANTENNA_DIR = $(BUILD_DIR)/antenna
ANTENNA_DECKS = $(KIT_DRC)/rule_decks
ANTENNA_THREADS ?= $(FINISH_THREADS)
$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc mk/finish.mk
	@mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.tmp
	grep -q "put('has_diode', 0)" $@.tmp
	grep -q '{ "d" => diode, var => eval' $@.tmp
	grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $@.tmp
	grep -q "^script_dir = '$(ANTENNA_DECKS)'" $@.tmp
	mv $@.tmp $@

$(REPORTS)/antenna_strict.lyrdb: $(BUILD_DIR)/6_final.gds $(ANTENNA_DIR)/strict.drc
	@mkdir -p $(REPORTS) $(LOGS)
	rm -f $@
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$< -rd topcell=$(DESIGN_NAME) -rd report=$(abspath $@).tmp \
	  -rd threads=$(ANTENNA_THREADS) > $(LOGS)/6_antenna_strict.log 2>&1 || { tail -20 $(LOGS)/6_antenna_strict.log; exit 1; }
	mv $@.tmp $@

check-antenna: $(REPORTS)/antenna_strict.lyrdb
	@$(PYTHON) tests/antenna/antenna_report.py $< $(LOGS)/6_antenna_strict.log > $(REPORTS)/antenna_strict.txt; \
	  status=$$?; cat $(REPORTS)/antenna_strict.txt; exit $$status

# The check must fail on a gate with too much metal and no diode, and on one whose diode joins only
# above the metal that breaks the ratio (which the kit's own deck passes), must pass one whose diode
# joins on Metal1, and must fail on a missing report.
ANTENNA_BAD = $(BUILD_DIR)/bad/antenna
check-antenna-bad: $(ANTENNA_DIR)/strict.drc
	@rm -rf $(ANTENNA_BAD)
	@mkdir -p $(ANTENNA_BAD)
	klayout -zz -r tests/antenna/cases.py -rd out=$(ANTENNA_BAD)
	for case in bare high_diode low_diode; do \
	  klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(ANTENNA_BAD)/$$case.gds -rd topcell=$$case \
	    -rd report=$(abspath $(ANTENNA_BAD))/$$case.lyrdb -rd threads=1 > $(ANTENNA_BAD)/$$case.log 2>&1 || exit 1; \
	done
	klayout -b -r $(ANTENNA_DECKS)/antenna.drc -rd input=$(ANTENNA_BAD)/high_diode.gds -rd topcell=high_diode \
	  -rd report=$(abspath $(ANTENNA_BAD))/high_diode_kit.lyrdb -rd threads=1 > $(ANTENNA_BAD)/high_diode_kit.log 2>&1
	! grep -q "<item>" $(ANTENNA_BAD)/high_diode_kit.lyrdb
	! $(PYTHON) tests/antenna/antenna_report.py $(ANTENNA_BAD)/bare.lyrdb $(ANTENNA_BAD)/bare.log > $(ANTENNA_BAD)/bare.txt
	grep -q "^over    Ant.b_Metal1 gate at (0.23, 0.00) in bare: ratio 307.7 against 200" $(ANTENNA_BAD)/bare.txt
	! $(PYTHON) tests/antenna/antenna_report.py $(ANTENNA_BAD)/high_diode.lyrdb $(ANTENNA_BAD)/high_diode.log > $(ANTENNA_BAD)/high_diode.txt
	grep -q "^over    Ant.b_Metal2 gate at (0.23, 0.00) in high_diode: ratio 308.4 against 200" $(ANTENNA_BAD)/high_diode.txt
	$(PYTHON) tests/antenna/antenna_report.py $(ANTENNA_BAD)/low_diode.lyrdb $(ANTENNA_BAD)/low_diode.log | grep -q "^PASS antenna strict"
	! $(PYTHON) tests/antenna/antenna_report.py $(ANTENNA_BAD)/missing.lyrdb > $(ANTENNA_BAD)/missing.txt
	grep -q "^FAIL antenna strict: cannot read the report" $(ANTENNA_BAD)/missing.txt
	@echo "check-antenna-bad: the bare gate, the diode joined above the plate and the missing report were caught; the diode on Metal1 passed"
