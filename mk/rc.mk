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
	! RC_DB=$(RC_DIR)/bad/missing.odb RC_OUT=$(RC_DIR)/bad/wire_rc.tcl RC_REPORT=$(RC_DIR)/bad/wire_rc_fit.txt openroad -python -exit flow/fit_wire_rc.py > $(RC_DIR)/bad/missing.log 2>&1
	grep -q "no database" $(RC_DIR)/bad/missing.log
	! RC_DB=$(BUILD_DIR)/3_4_detail.odb RC_OUT=$(RC_DIR)/bad/wire_rc.tcl RC_REPORT=$(RC_DIR)/bad/wire_rc_fit.txt openroad -python -exit flow/fit_wire_rc.py > $(RC_DIR)/bad/placed.log 2>&1
	grep -q "no routed nets" $(RC_DIR)/bad/placed.log
	test ! -f $(RC_DIR)/bad/wire_rc.tcl
	@echo "wire-rc-bad: the missing and the unrouted database were refused"
