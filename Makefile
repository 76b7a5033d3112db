# Congaree-ICE build

BUILD_DIR ?= build/flow
OOO_RANGES ?= 2
PYTHON ?= python3
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export BUILD_DIR OOO_RANGES RTL_FILES

OPENROAD = openroad -exit -no_init
LOGS = $(BUILD_DIR)/logs
SIGNOFF_CONFIG = signoff/congaree_ice.toml
FLOW_COMMON = flow/settings.tcl flow/setup.tcl flow/query.tcl $(wildcard constraints/*.sdc)

# Runs one stage with its log, and shows the log's end when the stage fails.
define run
	@mkdir -p $(LOGS)
	@echo "$(2): $(1)"
	@$(1) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }
endef

.PHONY: all synth floorplan place ci-flow ci-early check-floorplan check-placed check-floorplan-bad early model clean

all: place check-placed

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_3_pdn.odb
place: $(BUILD_DIR)/3_4_detail.odb $(BUILD_DIR)/reports/3_timing.txt

# synthesis
$(BUILD_DIR)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/abc.script flow/settings.tcl design.json
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call run,yosys -c flow/synth.tcl,1_synth)

# floorplan, scan flops and power grid
$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON)
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)

$(BUILD_DIR)/2_2_scan.odb: $(BUILD_DIR)/2_1_floorplan.odb flow/scan.tcl
	$(call run,$(OPENROAD) flow/scan.tcl,2_2_scan)

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_2_scan.odb flow/pdn.tcl
	$(call run,$(OPENROAD) flow/pdn.tcl,2_3_pdn)

# placement
$(BUILD_DIR)/3_1_global.odb: $(BUILD_DIR)/2_3_pdn.odb flow/global_place.tcl
	$(call run,$(OPENROAD) flow/global_place.tcl,3_1_global)

$(BUILD_DIR)/3_2_stitch.odb: $(BUILD_DIR)/3_1_global.odb flow/stitch.tcl
	$(call run,$(OPENROAD) flow/stitch.tcl,3_2_stitch)

$(BUILD_DIR)/3_3_repair.odb: $(BUILD_DIR)/3_2_stitch.odb flow/repair.tcl
	$(call run,$(OPENROAD) flow/repair.tcl,3_3_repair)

$(BUILD_DIR)/3_4_detail.odb: $(BUILD_DIR)/3_3_repair.odb flow/detail_place.tcl
	$(call run,$(OPENROAD) flow/detail_place.tcl,3_4_detail)

$(BUILD_DIR)/reports/3_timing.txt: $(BUILD_DIR)/3_4_detail.odb flow/report_timing.tcl
	$(call run,$(OPENROAD) flow/report_timing.tcl,3_report)

# Floorplan and scan rules. CI holds the database at global placement to them, where cells may
# still stand in a halo, and the full build holds the legal placement.
check-floorplan: $(BUILD_DIR)/3_2_stitch.odb
	CHECK_DB=$< CHECK_GLOBAL=1 $(OPENROAD) flow/check_floorplan.tcl

check-placed: $(BUILD_DIR)/3_4_detail.odb
	CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl

# The check must fail on a database with one macro turned and on settings with a wrong layer.
check-floorplan-bad: $(BUILD_DIR)/3_2_stitch.odb
	@mkdir -p $(BUILD_DIR)/bad
	BAD_DB=$(BUILD_DIR)/bad/turned.odb GOOD_DB=$< $(OPENROAD) tests/turn_macro.tcl > $(LOGS)/bad_turn.log 2>&1
	! CHECK_DB=$(BUILD_DIR)/bad/turned.odb CHECK_GLOBAL=1 $(OPENROAD) flow/check_floorplan.tcl > $(BUILD_DIR)/bad/turned.txt 2>&1
	grep -q "^FAIL orientation/conn_w0_lo" $(BUILD_DIR)/bad/turned.txt
	sed 's/^set route_layer_top .*/set route_layer_top TopMetal1/' flow/settings.tcl > $(BUILD_DIR)/bad/settings.tcl
	! CHECK_DB=$< CHECK_GLOBAL=1 CHECK_SETTINGS=$(BUILD_DIR)/bad/settings.tcl $(OPENROAD) flow/check_floorplan.tcl > $(BUILD_DIR)/bad/layer.txt 2>&1
	grep -q "^FAIL layers/signal" $(BUILD_DIR)/bad/layer.txt
	@echo "check-floorplan-bad: both bad inputs were caught"

# CI: through global placement and the scan chains. A name that matches nothing and an
# unconstrained endpoint are only warnings in OpenSTA, so any warning while a mode's constraints
# are read and checked fails the target.
ci-flow: $(BUILD_DIR)/3_2_stitch.odb
	@for mode in func scan_shift mbist flow; do \
	  echo "ci_checks: $$mode"; \
	  MODE=$$mode $(OPENROAD) flow/ci_checks.tcl > $(LOGS)/ci_$$mode.log 2>&1 || { tail -20 $(LOGS)/ci_$$mode.log; exit 1; }; \
	  if grep -E "^(\[WARNING|Warning)" $(LOGS)/ci_$$mode.log; then exit 1; fi; \
	done

ci-early: $(BUILD_DIR)/3_2_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD_DIR)/early

early: $(BUILD_DIR)/3_4_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD_DIR)/early_placed

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD_DIR)
