# Wire RC for estimates, fitted on a routed database and its extraction

RC_DB ?= $(BUILD_DIR)/6_final.odb
RC_DIR ?= build/rc
RC_SOURCE ?= $(RC_DB)

.PHONY: wire-rc wire-rc-bad

# flow/wire_rc.tcl is committed, so a new fit is made on request and never by a stage.
wire-rc:
	@mkdir -p $(RC_DIR)
	RC_DB=$(RC_DB) RC_SOURCE="$(RC_SOURCE)" RC_REPORT=$(RC_DIR)/wire_rc_fit.txt openroad -python -exit flow/fit_wire_rc.py > $(RC_DIR)/fit_wire_rc.log 2>&1 || { tail -20 $(RC_DIR)/fit_wire_rc.log; exit 1; }
	cat $(RC_DIR)/wire_rc_fit.txt

# The fit must stop on a database without routing, which has no extraction beside it either.
wire-rc-bad:
	@mkdir -p $(RC_DIR)/bad
	rm -f $(RC_DIR)/bad/wire_rc.tcl
	! RC_DB=$(RC_DIR)/bad/missing.odb RC_OUT=$(RC_DIR)/bad/wire_rc.tcl RC_REPORT=$(RC_DIR)/bad/wire_rc_fit.txt openroad -python -exit flow/fit_wire_rc.py > $(RC_DIR)/bad/missing.log 2>&1
	grep -q "no database" $(RC_DIR)/bad/missing.log
	! RC_DB=$(BUILD_DIR)/3_4_detail.odb RC_OUT=$(RC_DIR)/bad/wire_rc.tcl RC_REPORT=$(RC_DIR)/bad/wire_rc_fit.txt openroad -python -exit flow/fit_wire_rc.py > $(RC_DIR)/bad/placed.log 2>&1
	grep -q "no routed nets" $(RC_DIR)/bad/placed.log
	test ! -f $(RC_DIR)/bad/wire_rc.tcl
	@echo "wire-rc-bad: the missing and the unrouted database were refused"

# Slack of the routed database's 100 worst setup endpoints at each stage
CORRELATE_RC ?= flow/wire_rc.tcl
CORRELATE_DIR ?= build/correlate

.PHONY: correlate correlate-bad

correlate:
	@mkdir -p $(CORRELATE_DIR)
	@for step in routed global_route placement; do \
	  echo "correlate: $$step"; \
	  CORRELATE_STEP=$$step CORRELATE_DIR=$(CORRELATE_DIR) CORRELATE_RC=$(CORRELATE_RC) $(OPENROAD) flow/correlate.tcl > $(CORRELATE_DIR)/$$step.log 2>&1 || { tail -20 $(CORRELATE_DIR)/$$step.log; exit 1; }; \
	done
	CORRELATE_DIR=$(CORRELATE_DIR) CORRELATE_LABEL="of $(BUILD_DIR) with $(CORRELATE_RC)" $(PYTHON) flow/correlate_table.py

# The table must refuse a short endpoint list and an unparsed slack, and a stage its database.
correlate-bad:
	@mkdir -p $(CORRELATE_DIR)/bad/short $(CORRELATE_DIR)/bad/unparsed $(CORRELATE_DIR)/bad/empty
	head -99 $(CORRELATE_DIR)/routed.txt > $(CORRELATE_DIR)/bad/short/routed.txt
	cp $(CORRELATE_DIR)/global_route.txt $(CORRELATE_DIR)/placement.txt $(CORRELATE_DIR)/bad/short/
	! CORRELATE_DIR=$(CORRELATE_DIR)/bad/short $(PYTHON) flow/correlate_table.py > $(CORRELATE_DIR)/bad/short.txt 2>&1
	grep -q "not 100" $(CORRELATE_DIR)/bad/short.txt
	cp $(CORRELATE_DIR)/routed.txt $(CORRELATE_DIR)/global_route.txt $(CORRELATE_DIR)/bad/unparsed/
	sed '1s/^\S*/-1.2.3 extra/' $(CORRELATE_DIR)/placement.txt > $(CORRELATE_DIR)/bad/unparsed/placement.txt
	! CORRELATE_DIR=$(CORRELATE_DIR)/bad/unparsed $(PYTHON) flow/correlate_table.py > $(CORRELATE_DIR)/bad/unparsed.txt 2>&1
	grep -q "unparsed" $(CORRELATE_DIR)/bad/unparsed.txt
	cp $(CORRELATE_DIR)/routed.txt $(CORRELATE_DIR)/bad/empty/
	! BUILD_DIR=$(CORRELATE_DIR)/bad/empty CORRELATE_STEP=placement CORRELATE_DIR=$(CORRELATE_DIR)/bad/empty $(OPENROAD) flow/correlate.tcl > $(CORRELATE_DIR)/bad/empty.txt 2>&1
	grep -q "missing or empty input" $(CORRELATE_DIR)/bad/empty.txt
	@echo "correlate-bad: the short list, the unparsed slack and the missing database were caught"
