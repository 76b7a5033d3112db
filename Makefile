# Congaree-ICE build

BUILD_DIR ?= build/flow
OOO_RANGES ?= 2
PYTHON ?= python3
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export BUILD_DIR OOO_RANGES RTL_FILES

OPENROAD = openroad -exit -no_init
LOGS = $(BUILD_DIR)/logs
SIGNOFF_CONFIG = signoff/congaree_ice.toml
FLOW_COMMON = flow/settings.tcl flow/setup.tcl flow/query.tcl flow/wire_rc.tcl $(wildcard constraints/*.sdc)

# Runs one stage with its log, and shows the log's end when the stage fails.
define run
	@mkdir -p $(LOGS)
	@echo "$(2): $(1)"
	@$(1) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }
endef

# A freshly laid checkout gives every file a new date, so make alone would rebuild every stage.
# A guarded stage keeps a hash of its inputs' content (its scripts and sources, the settings that
# reach it through the environment, and the hash of the stage before it) and, when that hash is
# unchanged and its output exists, only touches the output. Databases are not hashed, since the
# chain of stage hashes already stands for them.
STAMPS = $(BUILD_DIR)/stamps
GUARD_ENV = OOO_RANGES=$(OOO_RANGES) RTL_FILES=$(RTL_FILES)

# $(call guarded,command,stage,stage before or empty)
define guarded
	@mkdir -p $(LOGS) $(STAMPS)
	@sum=$$( { echo "$(GUARD_ENV) $(1)"; cat $(filter-out %.odb %.v,$^) $(if $(3),$(STAMPS)/$(3).sum); } | sha256sum | cut -c1-64 ) || exit 1; \
	if [ -f $@ ] && [ -f $(STAMPS)/$(2).sum ] && [ "$$sum" = "$$(cat $(STAMPS)/$(2).sum)" ]; then \
	  echo "$(2): inputs unchanged since the last run, output kept"; touch $@; \
	else \
	  echo "$(2): $(1)"; rm -f $(STAMPS)/$(2).sum; \
	  $(1) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }; \
	  echo "$$sum" > $(STAMPS)/$(2).sum; \
	fi
endef

.PHONY: all synth floorplan place ci-flow ci-early check-floorplan check-placed check-floorplan-bad early model clean

all: place check-placed

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_3_pdn.odb
place: $(BUILD_DIR)/3_4_detail.odb $(BUILD_DIR)/reports/3_timing.txt

# synthesis
$(BUILD_DIR)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/abc.script flow/settings.tcl design.json
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call guarded,yosys -c flow/synth.tcl,1_synth,)

# floorplan, scan flops and power grid
$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON)
	$(call guarded,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan,1_synth)

$(BUILD_DIR)/2_2_scan.odb: $(BUILD_DIR)/2_1_floorplan.odb flow/scan.tcl $(FLOW_COMMON)
	$(call guarded,$(OPENROAD) flow/scan.tcl,2_2_scan,2_1_floorplan)

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_2_scan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call guarded,$(OPENROAD) flow/pdn.tcl,2_3_pdn,2_2_scan)

# placement
$(BUILD_DIR)/3_1_global.odb: $(BUILD_DIR)/2_3_pdn.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call guarded,$(OPENROAD) flow/global_place.tcl,3_1_global,2_3_pdn)

$(BUILD_DIR)/3_2_stitch.odb: $(BUILD_DIR)/3_1_global.odb flow/stitch.tcl $(FLOW_COMMON)
	$(call guarded,$(OPENROAD) flow/stitch.tcl,3_2_stitch,3_1_global)

$(BUILD_DIR)/3_3_repair.odb: $(BUILD_DIR)/3_2_stitch.odb flow/repair.tcl flow/clocked.tcl $(FLOW_COMMON)
	$(call guarded,$(OPENROAD) flow/repair.tcl,3_3_repair,3_2_stitch)

$(BUILD_DIR)/3_4_detail.odb: $(BUILD_DIR)/3_3_repair.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call guarded,$(OPENROAD) flow/detail_place.tcl,3_4_detail,3_3_repair)

$(BUILD_DIR)/reports/3_timing.txt: $(BUILD_DIR)/3_4_detail.odb flow/report_timing.tcl flow/paths.tcl $(FLOW_COMMON)
	$(call guarded,$(OPENROAD) flow/report_timing.tcl,3_report,3_4_detail)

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
	@for mode in func scan_shift mbist flow eco; do \
	  echo "ci_checks: $$mode"; \
	  MODE=$$mode $(OPENROAD) flow/ci_checks.tcl > $(LOGS)/ci_$$mode.log 2>&1 || { tail -20 $(LOGS)/ci_$$mode.log; exit 1; }; \
	  if grep -E "^(\[WARNING|Warning)" $(LOGS)/ci_$$mode.log; then exit 1; fi; \
	done

ci-early: $(BUILD_DIR)/3_2_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD_DIR)/early

early: $(BUILD_DIR)/3_4_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD_DIR)/early_placed

# scan and reset checks
CHECKS_DIR ?= build/checks
SCAN_NETLIST ?= $(BUILD_DIR)/6_final.v
SCAN_CHAINS ?= $(BUILD_DIR)/reports/scan_chains.txt
RESET_NETLIST ?=

.PHONY: check-scan-stitch check-scan-stitch-bad check-scan check-scan-bad check-reset check-reset-bad

# The stitch is tried on a quick synthesis and placement of its own.
$(CHECKS_DIR)/synth.v: $(RTL_FILES) tests/scan/synth.tcl
	@mkdir -p $(CHECKS_DIR)
	CHECKS_DIR=$(CHECKS_DIR) yosys -c tests/scan/synth.tcl > $(CHECKS_DIR)/synth.log 2>&1 || { tail -20 $(CHECKS_DIR)/synth.log; exit 1; }

$(CHECKS_DIR)/placed.odb: $(CHECKS_DIR)/synth.v tests/scan/place.tcl flow/scan_replace.tcl
	CHECKS_DIR=$(CHECKS_DIR) $(OPENROAD) tests/scan/place.tcl > $(CHECKS_DIR)/place.log 2>&1 || { tail -20 $(CHECKS_DIR)/place.log; exit 1; }

$(CHECKS_DIR)/stitched.odb: $(CHECKS_DIR)/placed.odb tests/scan/stitch.tcl flow/scan_stitch.tcl
	SCAN_INPUT_DB=$< SCAN_OUTPUT_DB=$@ SCAN_REPORT=$(CHECKS_DIR)/scan_chains.txt $(OPENROAD) tests/scan/stitch.tcl > $(CHECKS_DIR)/stitch.log 2>&1 || { tail -20 $(CHECKS_DIR)/stitch.log; exit 1; }

check-scan-stitch: $(CHECKS_DIR)/stitched.odb
	grep "^scan_stitch" $(CHECKS_DIR)/stitch.log

# The stitch must stop on a flop whose clock reaches no functional clock.
check-scan-stitch-bad: $(CHECKS_DIR)/placed.odb
	@mkdir -p $(CHECKS_DIR)/bad
	SCAN_INPUT_DB=$< SCAN_OUTPUT_DB=$(CHECKS_DIR)/bad/bad_clock.odb $(OPENROAD) tests/scan/bad_clock.tcl > $(CHECKS_DIR)/bad/bad_clock.log 2>&1
	! SCAN_INPUT_DB=$(CHECKS_DIR)/bad/bad_clock.odb SCAN_OUTPUT_DB=$(CHECKS_DIR)/bad/bad_clock_stitched.odb SCAN_REPORT=$(CHECKS_DIR)/bad/scan_chains.txt $(OPENROAD) tests/scan/stitch.tcl > $(CHECKS_DIR)/bad/stitch.txt 2>&1
	grep "clock reaches neither" $(CHECKS_DIR)/bad/stitch.txt
	@echo "check-scan-stitch-bad: the stray clock was caught"

check-scan: $(SCAN_CHAINS)
	tests/scan/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift

# The shift must fail on a chain that bypasses one flop.
check-scan-bad: $(CHECKS_DIR)/stitched.odb
	@mkdir -p $(CHECKS_DIR)/bad
	SCAN_INPUT_DB=$< SCAN_OUTPUT_NETLIST=$(CHECKS_DIR)/bad/skipped.v $(OPENROAD) tests/scan/skip_flop.tcl > $(CHECKS_DIR)/bad/skip_flop.log 2>&1
	! tests/scan/scan_shift.sh $(CHECKS_DIR)/bad/skipped.v $(CHECKS_DIR)/scan_chains.txt $(CHECKS_DIR)/bad/scan_shift > $(CHECKS_DIR)/bad/scan_shift.txt
	grep "^chain  3:.*took" $(CHECKS_DIR)/bad/scan_shift.txt
	grep "^FAIL scan shift" $(CHECKS_DIR)/bad/scan_shift.txt

# Icarus reads neither every SystemVerilog form of the RTL nor packed array parameters, so the
# RTL is first elaborated by Yosys (processes only, every register and reset kept) and simulated
# with Yosys's own cell library beside the kit's models.
YOSYS_SIMLIB = $(shell yosys-config --datdir)/simlib.v

check-reset:
	@mkdir -p $(CHECKS_DIR)/reset
ifeq ($(RESET_NETLIST),)
	RESET_SOURCES="$(RTL_FILES)" RESET_ELABORATED=$(CHECKS_DIR)/reset/congaree_ice_elab.v yosys -c tests/reset/elaborate.tcl > $(CHECKS_DIR)/reset/elaborate.log 2>&1 || { tail -20 $(CHECKS_DIR)/reset/elaborate.log; exit 1; }
	tests/reset/run_reset.sh $(CHECKS_DIR)/reset $(CHECKS_DIR)/reset/congaree_ice_elab.v $(YOSYS_SIMLIB)
else
	tests/reset/run_reset.sh $(CHECKS_DIR)/reset $(RESET_NETLIST)
endif

# The check must fail on a copy of the RTL whose verdict queue count has no reset, which holds
# seg_ready unknown once the block is enabled, and on one whose holding register valid has none.
# $(call reset_bad,patch,output that turns unknown)
define reset_bad
	mkdir -p $(CHECKS_DIR)/reset_bad/$(1)
	cp --parents $(RTL_FILES) $(CHECKS_DIR)/reset_bad/$(1)/
	patch -s -d $(CHECKS_DIR)/reset_bad/$(1) -p1 < tests/reset/$(1).patch
	RESET_SOURCES="$(addprefix $(CHECKS_DIR)/reset_bad/$(1)/,$(RTL_FILES))" RESET_ELABORATED=$(CHECKS_DIR)/reset_bad/$(1)/congaree_ice_elab.v yosys -c tests/reset/elaborate.tcl > $(CHECKS_DIR)/reset_bad/$(1)/elaborate.log 2>&1
	! tests/reset/run_reset.sh $(CHECKS_DIR)/reset_bad/$(1)/sim $(CHECKS_DIR)/reset_bad/$(1)/congaree_ice_elab.v $(YOSYS_SIMLIB) > $(CHECKS_DIR)/reset_bad/$(1)/result.txt
	cat $(CHECKS_DIR)/reset_bad/$(1)/result.txt
	grep -q "^$(2): .* unknown samples" $(CHECKS_DIR)/reset_bad/$(1)/result.txt
	grep -q "^FAIL reset" $(CHECKS_DIR)/reset_bad/$(1)/result.txt
endef

check-reset-bad:
	rm -rf $(CHECKS_DIR)/reset_bad
	$(call reset_bad,queue_count_no_reset,seg_ready)
	$(call reset_bad,held_valid_no_reset,vrd_valid)
	@echo "check-reset-bad: both bad inputs were caught"

# SRAM pin registers
SRAM_PINS_DIR ?= build/sram_pins
SRAM_PINS_NETLIST ?= $(BUILD_DIR)/1_synth.v
SRAM_PINS_RESULT = grep -E "^(offender|ERROR|\[ERROR|SRAM macros|registers|ports|offending|PASS|FAIL)"

.PHONY: check-sram-pins check-sram-pins-bad

check-sram-pins:
	@mkdir -p $(SRAM_PINS_DIR)
	SRAM_PINS_NETLIST=$(SRAM_PINS_NETLIST) $(OPENROAD) tests/sram_pins/check_sram_pins.tcl > $(SRAM_PINS_DIR)/check.txt 2>&1 || { $(SRAM_PINS_RESULT) $(SRAM_PINS_DIR)/check.txt; exit 1; }
	@$(SRAM_PINS_RESULT) $(SRAM_PINS_DIR)/check.txt

# The check must fail on a copy of the RTL whose conn table request flop has an asynchronous reset.
check-sram-pins-bad:
	rm -rf $(SRAM_PINS_DIR)/bad
	mkdir -p $(SRAM_PINS_DIR)/bad
	cp --parents $(RTL_FILES) $(SRAM_PINS_DIR)/bad/
	patch -s -d $(SRAM_PINS_DIR)/bad -p1 < tests/sram_pins/conn_pending_async_reset.patch
	BUILD_DIR=$(SRAM_PINS_DIR)/bad RTL_FILES="$(addprefix $(SRAM_PINS_DIR)/bad/,$(RTL_FILES))" yosys -c flow/synth.tcl > $(SRAM_PINS_DIR)/bad/synth.log 2>&1 || { tail -20 $(SRAM_PINS_DIR)/bad/synth.log; exit 1; }
	! SRAM_PINS_NETLIST=$(SRAM_PINS_DIR)/bad/1_synth.v $(OPENROAD) tests/sram_pins/check_sram_pins.tcl > $(SRAM_PINS_DIR)/bad/check.txt 2>&1
	$(SRAM_PINS_RESULT) $(SRAM_PINS_DIR)/bad/check.txt
	grep -q "^offender u_conn_table\.pending.* RESET_B from core_rst_n_sync " $(SRAM_PINS_DIR)/bad/check.txt
	grep -q "^FAIL sram pins" $(SRAM_PINS_DIR)/bad/check.txt
	@echo "check-sram-pins-bad: the asynchronous reset was caught"

# testbench
BENCH_DIR ?= build/bench_check

.PHONY: bench-sessions-bad

# The workload with one stream more than there are sessions must stop with the cause, not hang.
bench-sessions-bad:
	rm -rf $(BENCH_DIR)/sessions
	mkdir -p $(BENCH_DIR)
	! tests/bench/run_bench.sh $(BENCH_DIR)/sessions +test=workload +streams=513 > $(BENCH_DIR)/sessions.txt
	cat $(BENCH_DIR)/sessions.txt
	grep -q "^BENCH FAIL .* ns: no free session: all 512 taken$$" $(BENCH_DIR)/sessions.txt
	grep -q "^BENCH FAIL [0-9]* errors, the first: no free session: all 512 taken$$" $(BENCH_DIR)/sessions.txt
	grep -q "^FAIL bench: the run did not end in BENCH PASS$$" $(BENCH_DIR)/sessions.txt
	@echo "bench-sessions-bad: the run out of sessions was stopped"

include mk/route.mk
include mk/checks.mk
include mk/rc.mk

# Sign-off: every result rebuilt from the checkout to GDS, the sign-off command in
# full, the IR report from its results, then the project's own checks, each held to signoff/pending,
# and the proof that each own check still fails on its bad input. Every part runs even when one
# fails.
SIGNOFF_OUT ?= build/signoff/congaree_ice
OWN_OUT ?= build/own
OWN_CHECKS = scan_shift=check-scan reset_four_state=check-reset sram_pins=check-sram-pins \
  utilization=check-utilization decap=check-decap spares=check-spares views=views-check fill_timing=check-fill-timing \
  antenna_strict=check-antenna
OWN_CHECKS_BAD = check-scan-bad check-reset-bad check-sram-pins-bad check-utilization-bad \
  check-decap-bad check-spares-bad check-floorplan-bad names-bad bench-sessions-bad views-check-bad \
  ir-report-bad decap-report-bad spares-report-bad fill-report-bad check-fill-timing-bad check-antenna-bad

.PHONY: signoff signoff-run own-checks own-checks-bad

signoff: route gds netlist views layout-reports
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory ir-report || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-bad || status=1; \
	exit $$status

# The sign-off process holds about 14 GB and each DRC deck up to 8 GB. On the 47 GB machine a run
# on 6 cores peaked at 45.8 GB and one on 8 was stopped by the out-of-memory killer, so the run
# takes 5 cores with nothing else beside it.
SIGNOFF_CORES ?= 5
signoff-run:
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES)

own-checks:
	tests/own/run_own_checks.sh $(OWN_OUT) $(OWN_CHECKS)

own-checks-bad: $(OWN_CHECKS_BAD)

# CI: function sign-off, the flow through global placement, early sign-off and the own checks
CI_OUT ?= build/ci
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-function

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out $(CI_OUT)/function

ci: ci-function ci-flow ci-early check-floorplan check-floorplan-bad check-reset check-reset-bad check-sram-pins check-sram-pins-bad \
  check-antenna-bad

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD_DIR)
include mk/finish.mk
include mk/views.mk
