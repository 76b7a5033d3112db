# Release 1.1 marker count: the patched copy, its synthesis and the cone copy into a database

ECO_MARKERS_DIR ?= build/eco/markers
ECO_MARKERS_RTL_PATCH ?= eco/markers/rtl.patch
ECO_MARKERS_TB_PATCH ?= eco/markers/tb.patch
ECO_MARKERS_DESIGN = eco/markers/design.json
START_DB ?= build/flow/6_final.odb
ECO_MARKERS_THREADS ?= 4

ECO_MARKERS_SRC = $(ECO_MARKERS_DIR)/src
ECO_MARKERS_SYNTH = $(ECO_MARKERS_DIR)/synth
ECO_MARKERS_LOGS = $(ECO_MARKERS_DIR)/logs
ECO_MARKERS_STAMPS = $(ECO_MARKERS_DIR)/stamps
ECO_MARKERS_OPENROAD = nice openroad -exit -no_init -threads $(ECO_MARKERS_THREADS)

# The design description names the copy under build/eco/markers, which ECO_MARKERS_DIR may move.
ECO_MARKERS_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_MARKERS_DESIGN)"))["files"]))')
ECO_MARKERS_RTL = $(patsubst build/eco/markers/%,$(ECO_MARKERS_DIR)/%,$(ECO_MARKERS_FILES))

ECO_MARKERS_CONE_SCRIPTS = eco/markers/cones.tcl eco/markers/cones.py eco/markers/netlists.py eco/markers/sweep.tcl
ECO_MARKERS_EQUIV_SCRIPTS = eco/markers/equiv.py eco/markers/equiv.tcl eco/markers/netlists.py

# Same guard as the flow's stages: a hash of the command, the prerequisites other than netlists and
# databases, and the output of an optional shell command, kept beside the stage's log.
# $(call eco_markers_guarded,command,stage,shell command or empty)
define eco_markers_guarded
	@mkdir -p $(ECO_MARKERS_LOGS) $(ECO_MARKERS_STAMPS)
	@sum=$$( { echo "$(1)"; cat $(filter-out %.odb %.v,$^); $(if $(3),$(3);) } | sha256sum | cut -c1-64 ) || exit 1; \
	if [ -f $@ ] && [ -f $(ECO_MARKERS_STAMPS)/$(2).sum ] && [ "$$sum" = "$$(cat $(ECO_MARKERS_STAMPS)/$(2).sum)" ]; then \
	  echo "$(2): inputs unchanged since the last run, output kept"; touch $@; \
	else \
	  echo "$(2): $(1)"; rm -f $(ECO_MARKERS_STAMPS)/$(2).sum; \
	  $(1) > $(ECO_MARKERS_LOGS)/$(2).log 2>&1 || { tail -30 $(ECO_MARKERS_LOGS)/$(2).log; exit 1; }; \
	  echo "$$sum" > $(ECO_MARKERS_STAMPS)/$(2).sum; \
	fi
endef

.PHONY: eco-markers-src eco-markers-synth eco-markers-cones eco-markers-equiv eco-markers-names-bad eco-markers-equiv-bad

eco-markers-src: $(ECO_MARKERS_SRC)/applied
eco-markers-synth: $(ECO_MARKERS_SYNTH)/1_synth.v
eco-markers-cones: $(ECO_MARKERS_DIR)/cones.odb

# patched copy
# The copy is laid afresh on every change of a patch or of the frozen sources. A hunk must apply
# exactly (no fuzz), so that a patch written against other sources stops here.
$(ECO_MARKERS_SRC)/applied: $(ECO_MARKERS_RTL_PATCH) $(wildcard $(ECO_MARKERS_TB_PATCH)) $(wildcard rtl/* tb/*) $(ECO_MARKERS_DESIGN)
	@rm -rf $(ECO_MARKERS_SRC)
	@mkdir -p $(ECO_MARKERS_SRC)
	cp -r rtl tb $(ECO_MARKERS_SRC)/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_MARKERS_SRC) < $(ECO_MARKERS_RTL_PATCH) || \
	  { echo "eco-markers-src: $(ECO_MARKERS_RTL_PATCH) does not apply to the frozen sources"; exit 1; }
	@if [ -f $(ECO_MARKERS_TB_PATCH) ]; then \
	  echo "patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_MARKERS_SRC) < $(ECO_MARKERS_TB_PATCH)"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_MARKERS_SRC) < $(ECO_MARKERS_TB_PATCH) || \
	    { echo "eco-markers-src: $(ECO_MARKERS_TB_PATCH) does not apply to the frozen sources"; exit 1; }; \
	else \
	  echo "eco-markers-src: no $(ECO_MARKERS_TB_PATCH), so the testbench is release 1.0's"; \
	fi
	@for file in $(ECO_MARKERS_RTL); do \
	  [ -f $$file ] || { echo "eco-markers-src: $$file is listed in $(ECO_MARKERS_DESIGN) but missing from the copy"; exit 1; }; \
	done
	@sha256sum $(ECO_MARKERS_RTL_PATCH) $(wildcard $(ECO_MARKERS_TB_PATCH)) > $@

$(ECO_MARKERS_RTL): $(ECO_MARKERS_SRC)/applied ;

# synthesis of the patched copy, by the frozen flow's own script
$(ECO_MARKERS_SYNTH)/1_synth.v: $(ECO_MARKERS_RTL) flow/synth.tcl flow/abc.script flow/settings.tcl flow/flop_names.py $(ECO_MARKERS_DESIGN)
	$(call eco_markers_guarded,env BUILD_DIR=$(ECO_MARKERS_SYNTH) OOO_RANGES=$(OOO_RANGES) RTL_FILES='$(ECO_MARKERS_RTL)' nice yosys -c flow/synth.tcl,1_synth,)

$(ECO_MARKERS_SYNTH)/1_synth.json: $(ECO_MARKERS_SYNTH)/1_synth.v eco/markers/netlist.tcl flow/settings.tcl
	$(call eco_markers_guarded,env NETLIST_IN=$< NETLIST_JSON=$@ nice yosys -c eco/markers/netlist.tcl,1_synth_json,cat $(ECO_MARKERS_STAMPS)/1_synth.sum)

# Cone copy on the start database. The database is hashed by content, since it may come from
# outside this build.
$(ECO_MARKERS_DIR)/cones.odb: $(START_DB) $(ECO_MARKERS_SYNTH)/1_synth.json $(ECO_MARKERS_CONE_SCRIPTS)
	$(call eco_markers_guarded,env START_DB=$(START_DB) NEW_NETLIST=$(ECO_MARKERS_SYNTH)/1_synth.json ECO_OUT=$(ECO_MARKERS_DIR) $(ECO_MARKERS_OPENROAD) eco/markers/cones.tcl,cones,cat $(ECO_MARKERS_STAMPS)/1_synth_json.sum; sha256sum < $(START_DB))
	@grep -E "^(names|cells|nets|cut|proofs|cones|sweep):" $(ECO_MARKERS_DIR)/cones.txt

# Equivalence of the edited database with the new netlist at every flop, clock gate, macro pin and port
ECO_MARKERS_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MARKERS_BAD = $(ECO_MARKERS_DIR)/bad

eco-markers-equiv: $(ECO_MARKERS_DIR)/cones.odb $(ECO_MARKERS_EQUIV_SCRIPTS)
	nice $(PYTHON) eco/markers/equiv.py $(ECO_MARKERS_SYNTH)/1_synth.json $(ECO_MARKERS_DIR)/cones.v \
	  $(ECO_MARKERS_DIR)/cones/flop_map.txt $(ECO_MARKERS_LIBERTY) $(ECO_MARKERS_DIR)/equiv

# The cone copy must stop on a start database with one register's flop renamed.
eco-markers-names-bad: $(START_DB) $(ECO_MARKERS_SYNTH)/1_synth.json $(ECO_MARKERS_CONE_SCRIPTS) eco/markers/rename_flop.tcl
	@rm -rf $(ECO_MARKERS_BAD)/names
	@mkdir -p $(ECO_MARKERS_BAD)/names
	GOOD_DB=$(START_DB) BAD_DB=$(ECO_MARKERS_BAD)/names/renamed.odb $(ECO_MARKERS_OPENROAD) eco/markers/rename_flop.tcl \
	  > $(ECO_MARKERS_BAD)/names/rename.log 2>&1 || { tail -20 $(ECO_MARKERS_BAD)/names/rename.log; exit 1; }
	grep "^renamed" $(ECO_MARKERS_BAD)/names/rename.log
	! env START_DB=$(ECO_MARKERS_BAD)/names/renamed.odb NEW_NETLIST=$(ECO_MARKERS_SYNTH)/1_synth.json ECO_OUT=$(ECO_MARKERS_BAD)/names \
	  $(ECO_MARKERS_OPENROAD) eco/markers/cones.tcl > $(ECO_MARKERS_BAD)/names/run.log 2>&1
	grep -E "^(names|cones):" $(ECO_MARKERS_BAD)/names/run.log
	grep -q "^missing in the new netlist: u_track_core.u_pdu_tracker.expectation\[0\]" $(ECO_MARKERS_BAD)/names/cones/plan.txt
	grep -q "^cones: FAIL 1 database flops have no register in the new netlist" $(ECO_MARKERS_BAD)/names/run.log
	test ! -f $(ECO_MARKERS_BAD)/names/cones.odb
	@echo "eco-markers-names-bad: the renamed flop stopped the cone copy"

# The equivalence check must fail on the edited database with the inputs of one copied gate swapped.
eco-markers-equiv-bad: $(ECO_MARKERS_DIR)/cones.odb $(ECO_MARKERS_EQUIV_SCRIPTS) eco/markers/swap_pins.tcl
	@rm -rf $(ECO_MARKERS_BAD)/equiv
	@mkdir -p $(ECO_MARKERS_BAD)/equiv
	GOOD_DB=$< BAD_DB=$(ECO_MARKERS_BAD)/equiv/swapped.odb BAD_NETLIST=$(ECO_MARKERS_BAD)/equiv/swapped.v \
	  $(ECO_MARKERS_OPENROAD) eco/markers/swap_pins.tcl > $(ECO_MARKERS_BAD)/equiv/swap.log 2>&1 || { tail -20 $(ECO_MARKERS_BAD)/equiv/swap.log; exit 1; }
	grep "^swapped" $(ECO_MARKERS_BAD)/equiv/swap.log
	! nice $(PYTHON) eco/markers/equiv.py $(ECO_MARKERS_SYNTH)/1_synth.json $(ECO_MARKERS_BAD)/equiv/swapped.v \
	  $(ECO_MARKERS_DIR)/cones/flop_map.txt $(ECO_MARKERS_LIBERTY) $(ECO_MARKERS_BAD)/equiv/check > $(ECO_MARKERS_BAD)/equiv/equiv.txt
	grep -E "^(cec|FAIL)" $(ECO_MARKERS_BAD)/equiv/equiv.txt
	grep -q "^cec: Networks are NOT EQUIVALENT" $(ECO_MARKERS_BAD)/equiv/equiv.txt
	grep -q "^FAIL equivalence: the netlists differ" $(ECO_MARKERS_BAD)/equiv/equiv.txt
	@echo "eco-markers-equiv-bad: the swapped gate inputs were caught"
