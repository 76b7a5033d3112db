# Marker count ECO of release 1.1: physical stages on release 1.0's routed database, finish, checks

RELEASE_DIR = build/flow
ECO_DIR = build/eco/markers
ECO_FLOW = $(ECO_DIR)/flow
ECO_BASE = $(ECO_DIR)/base
ECO_VIEWS = $(ECO_DIR)/views
ECO_CONES = $(ECO_DIR)/cones.odb
ECO_SYNTH = $(ECO_DIR)/synth/1_synth.v
ECO_SIGNOFF_CONFIG = signoff/congaree_ice_markers.toml
ECO_SIGNOFF_OUT = build/signoff/congaree_ice_markers
ECO_LOGS = $(ECO_FLOW)/logs
ECO_STAMPS = $(ECO_FLOW)/stamps
ECO_COMMON = eco/markers/physical.tcl flow/clocked.tcl flow/routed.tcl flow/decap.tcl $(FLOW_COMMON)

# The finish, views, reports and own checks are the release's own rules, run on the ECO folder.
# -o keeps make from building the ECO's database through the release's stages.
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
  -o $(ECO_FLOW)/6_final.odb
ECO_CHECKS = CHECKS_DIR=$(ECO_DIR)/checks LAYOUT_DIR=$(ECO_DIR)/layout VIEWS_CHECK_DIR=$(ECO_DIR)/views_check \
  SRAM_PINS_DIR=$(ECO_DIR)/sram_pins SRAM_PINS_NETLIST=$(ECO_SYNTH) RESET_NETLIST=$(ECO_FLOW)/6_final_logic.v

# A stage keeps a hash of its command, its scripts and what stands for its input database (the
# stage before's hash, or the input's own for the first), as the release's guarded stages do.
# $(call eco_stage,command,stage,command that prints the input's hash)
define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_STAMPS)
	@sum=$$( { echo "$(1)"; cat $(filter-out %.odb %.v %.txt %.spef,$^); $(3); } | sha256sum | cut -c1-64 ) || exit 1; \
	if [ -f $@ ] && [ -f $(ECO_STAMPS)/$(2).sum ] && [ "$$sum" = "$$(cat $(ECO_STAMPS)/$(2).sum)" ]; then \
	  echo "$(2): inputs unchanged since the last run, output kept"; touch $@; \
	else \
	  echo "$(2): $(1)"; rm -f $(ECO_STAMPS)/$(2).sum; start=$$(date +%s); \
	  BUILD_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) $(1) > $(ECO_LOGS)/$(2).log 2>&1 || { tail -30 $(ECO_LOGS)/$(2).log; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/times.txt; \
	  echo "$$sum" > $(ECO_STAMPS)/$(2).sum; \
	fi
endef

.PHONY: eco-markers eco-markers-db eco-markers-finish eco-markers-report eco-markers-signoff-run eco-markers-ir-report \
  eco-markers-own-checks eco-markers-own-checks-bad eco-markers-bad-final eco-markers-equiv-final eco-markers-except eco-markers-place-bad eco-markers-scripts-bad

eco-markers-db: $(ECO_FLOW)/6_final.odb
eco-markers-report: $(ECO_FLOW)/reports/eco.txt

# The report needs the finish's parasitics, so it follows the finish.
eco-markers: eco-markers-finish
	$(MAKE) --no-print-directory eco-markers-report

# The rules below would name the same files as the release's rules in a make run on the ECO folder or on
# the folder of release 1.0's extraction, where the extraction rule below would call itself.
ifeq ($(filter $(abspath $(BUILD_DIR)),$(abspath $(ECO_FLOW)) $(abspath $(ECO_BASE))),)

# Release 1.0's cells and nets, for the stages to compare against
$(ECO_FLOW)/base_cells.txt: $(RELEASE_DIR)/6_final.odb eco/markers/base.tcl flow/session.tcl
	$(call eco_stage,ECO_BASE=$(RELEASE_DIR)/6_final.odb $(OPENROAD) eco/markers/base.tcl,eco_0_base,cat $(RELEASE_DIR)/stamps/6_final.sum)

$(ECO_FLOW)/eco_1_place.odb: $(ECO_CONES) $(ECO_FLOW)/base_cells.txt eco/markers/place.tcl flow/electrical.tcl $(ECO_COMMON)
	$(call eco_stage,ECO_CONES=$(ECO_CONES) $(OPENROAD) eco/markers/place.tcl,eco_1_place,sha256sum $(ECO_CONES); cat $(ECO_STAMPS)/eco_0_base.sum)

# Repair on release 1.0's extraction and placement estimates, so that one route serves
$(RELEASE_DIR)/6_eco_rcx_slow.spef: $(RELEASE_DIR)/6_final.odb ;

$(ECO_FLOW)/eco_1_timing.odb: $(ECO_FLOW)/eco_1_place.odb $(RELEASE_DIR)/6_eco_rcx_slow.spef eco/markers/estimated.tcl \
  flow/electrical.tcl $(ECO_COMMON)
	$(call eco_stage,ECO_BASE_SPEF=$(RELEASE_DIR)/6_eco_rcx $(OPENROAD) eco/markers/estimated.tcl,eco_1_timing,cat $(ECO_STAMPS)/eco_1_place.sum)

$(ECO_FLOW)/eco_2_route.odb: $(ECO_FLOW)/eco_1_timing.odb eco/markers/route.tcl $(ECO_COMMON)
	$(call eco_stage,$(OPENROAD) eco/markers/route.tcl,eco_2_route,cat $(ECO_STAMPS)/eco_1_timing.sum)

$(ECO_FLOW)/eco_3_repair.odb: $(ECO_FLOW)/eco_2_route.odb eco/markers/repair.tcl flow/electrical.tcl $(ECO_COMMON)
	$(call eco_stage,$(OPENROAD) eco/markers/repair.tcl,eco_3_repair,cat $(ECO_STAMPS)/eco_2_route.sum)

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/eco_3_repair.odb
	cp $< $@

# GDS with the SRAM layouts and fill, netlists, parasitics, views and layout reports. Three at a
# time, since the stream and fill are half an hour on their own and the rest does not wait for them.
eco-markers-finish: $(ECO_FLOW)/6_final.odb
	$(ECO_MAKE) -j3 gds netlist spef views layout-reports

$(ECO_FLOW)/6_final_slow.spef: $(ECO_FLOW)/6_final.odb
	$(ECO_MAKE) spef

# Release 1.0's timing is read from its own database, extracted by the same rule.
$(ECO_BASE)/6_final_slow.spef: $(RELEASE_DIR)/6_final.odb
	@mkdir -p $(ECO_BASE)
	ln -sf $(abspath $<) $(ECO_BASE)/6_final.odb
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_BASE) VIEWS_DIR=$(ECO_VIEWS) -o $(ECO_BASE)/6_final.odb spef

$(ECO_FLOW)/reports/eco.txt: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final_slow.spef $(ECO_BASE)/6_final_slow.spef \
  eco/markers/report.tcl eco/markers/timing.tcl eco/markers/physical.tcl flow/session.tcl $(FLOW_COMMON)
	$(call eco_stage,ECO_BASE_DB=$(ECO_BASE)/6_final.odb $(OPENROAD) eco/markers/report.tcl,eco_report,cat $(ECO_STAMPS)/eco_3_repair.sum)

endif

# Sign-off of the ECO and the own checks on its database
ECO_OWN_CHECKS = $(OWN_CHECKS) equiv_registers=eco-markers-equiv-final
eco-markers-signoff-run:
	signoff run $(ECO_SIGNOFF_CONFIG) --record --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_CORES)

# flow/ir.tcl looks the database's hash up under release 1.0's path in the sign-off report, and the
# ECO's report names its own database, so the IR report reads a copy with that input renamed.
ECO_IR_INPUT = $(ECO_DIR)/ir_input
eco-markers-ir-report:
	@rm -rf $(ECO_IR_INPUT)
	@mkdir -p $(ECO_IR_INPUT)
	$(PYTHON) eco/markers/ir_input.py $(ECO_SIGNOFF_OUT)/report.json $(ECO_FLOW)/6_final.odb $(RELEASE_DIR)/6_final.odb $(ECO_IR_INPUT)/report.json
	$(ECO_MAKE) SIGNOFF_OUT=$(ECO_IR_INPUT) ir-report

eco-markers-own-checks:
	MAKE="$(ECO_MAKE) $(ECO_CHECKS)" OWN_PENDING=signoff/pending tests/own/run_own_checks.sh $(ECO_DIR)/own $(ECO_OWN_CHECKS)

# Proofs on the final database run on the ECO's, and those on earlier stages or on the RTL on the release's.
ECO_BAD_FINAL = check-utilization-bad check-decap-bad check-spares-bad views-check-bad ir-report-bad decap-report-bad \
  spares-report-bad fill-report-bad check-fill-timing-bad
ECO_BAD_RELEASE = $(filter-out $(ECO_BAD_FINAL),$(OWN_CHECKS_BAD)) eco-markers-names-bad
eco-markers-own-checks-bad:
	@status=0; \
	$(MAKE) --no-print-directory -k $(ECO_BAD_RELEASE) || status=1; \
	$(MAKE) --no-print-directory eco-markers-bad-final || status=1; \
	exit $$status

eco-markers-bad-final:
	@status=0; \
	$(ECO_MAKE) -k $(ECO_CHECKS) $(ECO_BAD_FINAL) || status=1; \
	$(MAKE) --no-print-directory -k eco-markers-place-bad eco-markers-scripts-bad eco-markers-equiv-bad || status=1; \
	exit $$status

# Sign-off's equiv item of the 52 registers is a tool row in signoff/pending, and this check stands
# in: the ECO's final netlist against the patched synthesis at every flop, clock gate, macro pin
# and port (eco/markers/equiv.py, ABC's &cec).
eco-markers-equiv-final: $(ECO_FLOW)/6_final_logic.v $(ECO_MARKERS_EQUIV_SCRIPTS)
	nice $(PYTHON) eco/markers/equiv.py $(ECO_MARKERS_SYNTH)/1_synth.json $(ECO_FLOW)/6_final_logic.v \
	  $(ECO_MARKERS_DIR)/cones/flop_map.txt $(ECO_MARKERS_LIBERTY) $(ECO_DIR)/equiv_final

# The placement must refuse a cone database in which a cell of release 1.0 moved.
ECO_BAD = $(ECO_DIR)/bad
eco-markers-place-bad: $(ECO_CONES) $(ECO_FLOW)/base_cells.txt
	@rm -rf $(ECO_BAD)/place
	@mkdir -p $(ECO_BAD)/place
	for file in base_cells.txt base_nets.txt; do ln -sf $(abspath $(ECO_FLOW))/$$file $(ECO_BAD)/place/; done
	GOOD_DB=$(ECO_CONES) BAD_DB=$(ECO_BAD)/place/moved.odb $(OPENROAD) tests/eco/moved_cell.tcl > $(ECO_BAD)/place/moved_cell.log 2>&1 || \
	  { tail -20 $(ECO_BAD)/place/moved_cell.log; exit 1; }
	! BUILD_DIR=$(ECO_BAD)/place ECO_CONES=$(ECO_BAD)/place/moved.odb $(OPENROAD) eco/markers/place.tcl > $(ECO_BAD)/place/place.txt 2>&1
	grep "cones.odb moved 1 cells of release 1.0" $(ECO_BAD)/place/place.txt
	test ! -e $(ECO_BAD)/place/eco_1_place.odb
	@echo "eco-markers-place-bad: the moved cell was caught"

# The exception writer must refuse a change list without removed logic cells and a configuration
# without its generated list, and the IR input a sign-off report of another database.
eco-markers-scripts-bad:
	@rm -rf $(ECO_BAD)/scripts
	@mkdir -p $(ECO_BAD)/scripts
	printf 'added\teco_markers_g1\tsg13g2_nand2_1\nremoved\tdecap_1\tsg13g2_decap_8\n' > $(ECO_BAD)/scripts/changes.txt
	cp $(ECO_SIGNOFF_CONFIG) $(ECO_BAD)/scripts/config.toml
	! $(PYTHON) eco/markers/except.py $(ECO_BAD)/scripts/changes.txt $(ECO_BAD)/scripts/config.toml > $(ECO_BAD)/scripts/empty.txt 2>&1
	grep "lists no removed cell other than decap and filler" $(ECO_BAD)/scripts/empty.txt
	printf 'removed\t_100001_\tsg13g2_nand2_1\n' > $(ECO_BAD)/scripts/changes.txt
	grep -v "^# except: generated" $(ECO_SIGNOFF_CONFIG) > $(ECO_BAD)/scripts/config.toml
	! $(PYTHON) eco/markers/except.py $(ECO_BAD)/scripts/changes.txt $(ECO_BAD)/scripts/config.toml > $(ECO_BAD)/scripts/unmarked.txt 2>&1
	grep "has no generated except list" $(ECO_BAD)/scripts/unmarked.txt
	printf '{"inputs": {"build/flow/6_final.odb": "0"}}\n' > $(ECO_BAD)/scripts/report.json
	! $(PYTHON) eco/markers/ir_input.py $(ECO_BAD)/scripts/report.json $(ECO_FLOW)/6_final.odb $(RELEASE_DIR)/6_final.odb \
	  $(ECO_BAD)/scripts/ir_report.json > $(ECO_BAD)/scripts/ir_input.txt 2>&1
	grep "lists no input $(ECO_FLOW)/6_final.odb" $(ECO_BAD)/scripts/ir_input.txt
	test ! -e $(ECO_BAD)/scripts/ir_report.json
	@echo "eco-markers-scripts-bad: the empty change list, the unmarked configuration and the other database's report were refused"

# The [frozen] exceptions of the ECO's sign-off, written from the ECO's change list
eco-markers-except: $(ECO_FLOW)/reports/eco.txt
	$(PYTHON) eco/markers/except.py $(ECO_FLOW)/reports/eco_changes.txt $(ECO_SIGNOFF_CONFIG)

# Sign-off of release 1.1, the block's sign-off: release 1.0's routed database alone, the marker
# ECO on it to the filled GDS with its views and report, the full sign-off of the ECO's
# configuration, the IR report from it, and the own checks on the ECO's database with their
# bad-input proofs. Every part runs even when one fails. The patched synthesis and the bad-input
# proofs on release 1.0's earlier stages and RTL run beside release 1.0's stages, which keep their
# pinned thread counts, so their databases do not change. Nothing runs beside the sign-off: on
# 6 cores it reached 45.8 GB of the machine's 47 GB with three of the kit's extra DRC decks at once
# (runs/eco_markers.rst), so it takes 5 here.
ECO_SIGNOFF_CORES ?= 5

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j3 route $(ECO_MARKERS_SYNTH)/1_synth.json $(ECO_BAD_RELEASE) || status=1; \
	$(MAKE) --no-print-directory eco-markers || exit 1; \
	$(MAKE) --no-print-directory eco-markers-signoff-run SIGNOFF_CORES=$(ECO_SIGNOFF_CORES) || status=1; \
	$(MAKE) --no-print-directory eco-markers-ir-report || status=1; \
	$(MAKE) --no-print-directory eco-markers-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-markers-bad-final || status=1; \
	exit $$status
