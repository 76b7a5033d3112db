# Layout checks on the final database

LAYOUT_DB ?= $(BUILD_DIR)/6_final.odb
LAYOUT_DIR ?= build/layout
LAYOUT_OPENROAD = openroad -no_splash -exit -no_init

.PHONY: check-layout check-utilization check-decap check-spares check-utilization-bad check-decap-bad check-spares-bad

check-layout: check-utilization check-decap check-spares

# Runs one check on a database, keeps its report and its exit status.
define layout_check
	@mkdir -p $(LAYOUT_DIR)
	@CHECK_DB=$(2) $(LAYOUT_OPENROAD) tests/layout/$(1).tcl > $(LAYOUT_DIR)/$(1).txt 2>&1; status=$$?; cat $(LAYOUT_DIR)/$(1).txt; exit $$status
endef

check-utilization:
	$(call layout_check,utilization,$(LAYOUT_DB))

check-decap:
	$(call layout_check,decap,$(LAYOUT_DB))

check-spares:
	$(call layout_check,spares,$(LAYOUT_DB))

# Every check must fail on a bad copy of the database and on a database that is not there.
define layout_missing
	rm -f $(LAYOUT_DIR)/bad/missing.odb
	! CHECK_DB=$(LAYOUT_DIR)/bad/missing.odb $(LAYOUT_OPENROAD) tests/layout/$(1).tcl > $(LAYOUT_DIR)/bad/$(1)_missing.txt 2>&1
	grep -q "^FAIL $(1): the check could not run" $(LAYOUT_DIR)/bad/$(1)_missing.txt
endef

check-utilization-bad:
	@mkdir -p $(LAYOUT_DIR)/bad
	GOOD_DB=$(LAYOUT_DB) BAD_DB=$(LAYOUT_DIR)/bad/grown.odb $(LAYOUT_OPENROAD) tests/layout/grow_core.tcl > $(LAYOUT_DIR)/bad/grow_core.log 2>&1 || { tail -20 $(LAYOUT_DIR)/bad/grow_core.log; exit 1; }
	! CHECK_DB=$(LAYOUT_DIR)/bad/grown.odb $(LAYOUT_OPENROAD) tests/layout/utilization.tcl > $(LAYOUT_DIR)/bad/utilization.txt 2>&1
	grep "^FAIL" $(LAYOUT_DIR)/bad/utilization.txt
	grep -q "^FAIL outline " $(LAYOUT_DIR)/bad/utilization.txt
	$(call layout_missing,utilization)
	@echo "check-utilization-bad: the grown core and the missing database were caught"

check-decap-bad:
	@mkdir -p $(LAYOUT_DIR)/bad
	GOOD_DB=$(LAYOUT_DB) BAD_DB=$(LAYOUT_DIR)/bad/no_decap.odb $(LAYOUT_OPENROAD) tests/layout/remove_decap.tcl > $(LAYOUT_DIR)/bad/remove_decap.log 2>&1 || { tail -20 $(LAYOUT_DIR)/bad/remove_decap.log; exit 1; }
	! CHECK_DB=$(LAYOUT_DIR)/bad/no_decap.odb $(LAYOUT_OPENROAD) tests/layout/decap.tcl > $(LAYOUT_DIR)/bad/decap.txt 2>&1
	grep "^FAIL" $(LAYOUT_DIR)/bad/decap.txt
	grep -q "^FAIL share " $(LAYOUT_DIR)/bad/decap.txt
	$(call layout_missing,decap)
	@echo "check-decap-bad: the missing decap and the missing database were caught"

check-spares-bad:
	@mkdir -p $(LAYOUT_DIR)/bad
	GOOD_DB=$(LAYOUT_DB) BAD_DB=$(LAYOUT_DIR)/bad/no_spares_sw.odb $(LAYOUT_OPENROAD) tests/layout/remove_spares.tcl > $(LAYOUT_DIR)/bad/remove_spares.log 2>&1 || { tail -20 $(LAYOUT_DIR)/bad/remove_spares.log; exit 1; }
	! CHECK_DB=$(LAYOUT_DIR)/bad/no_spares_sw.odb $(LAYOUT_OPENROAD) tests/layout/spares.tcl > $(LAYOUT_DIR)/bad/spares.txt 2>&1
	grep "^FAIL" $(LAYOUT_DIR)/bad/spares.txt
	grep -q "^FAIL distance " $(LAYOUT_DIR)/bad/spares.txt
	grep -q "^FAIL rows " $(LAYOUT_DIR)/bad/spares.txt
	$(call layout_missing,spares)
	@echo "check-spares-bad: the uncovered south-west quarter and the missing database were caught"
