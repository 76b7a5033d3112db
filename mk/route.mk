# Clock tree to the detail-routed database

.PHONY: cts route

cts: $(BUILD_DIR)/4_3_repair.odb
route: $(BUILD_DIR)/6_final.odb

ROUTE_COMMON = flow/clocked.tcl

$(BUILD_DIR)/4_1_spares.odb: $(BUILD_DIR)/3_4_detail.odb flow/spares.tcl
	$(call guarded,$(OPENROAD) flow/spares.tcl,4_1_spares,3_4_detail)

$(BUILD_DIR)/4_2_cts.odb: $(BUILD_DIR)/4_1_spares.odb flow/cts.tcl $(ROUTE_COMMON)
	$(call guarded,$(OPENROAD) flow/cts.tcl,4_2_cts,4_1_spares)

$(BUILD_DIR)/4_3_repair.odb: $(BUILD_DIR)/4_2_cts.odb flow/hold.tcl $(ROUTE_COMMON)
	$(call guarded,$(OPENROAD) flow/hold.tcl,4_3_repair,4_2_cts)

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_3_repair.odb flow/global_route.tcl $(ROUTE_COMMON)
	$(call guarded,$(OPENROAD) flow/global_route.tcl,5_1_grt,4_3_repair)

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_1_grt.odb flow/detail_route.tcl
	$(call guarded,$(OPENROAD) flow/detail_route.tcl,5_2_route,5_1_grt)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_2_route.odb flow/finish_route.tcl $(ROUTE_COMMON)
	$(call guarded,$(OPENROAD) flow/finish_route.tcl,6_final,5_2_route)

# The spare check must fail on groups spread for a reach of 300 um.
.PHONY: spares-bad
spares-bad: $(BUILD_DIR)/3_4_detail.odb
	@mkdir -p $(BUILD_DIR)/bad/spares
	ln -sf $(abspath $<) $(BUILD_DIR)/bad/spares/3_4_detail.odb
	sed -e 's/^set spare_reach_margin .*/set spare_reach_margin -150.0/' -e 's/^set spare_area_share .*/set spare_area_share 0.001/' \
	  flow/settings.tcl > $(BUILD_DIR)/bad/spares/settings.tcl
	! BUILD_DIR=$(BUILD_DIR)/bad/spares FLOW_SETTINGS=$(BUILD_DIR)/bad/spares/settings.tcl $(OPENROAD) flow/spares.tcl > $(BUILD_DIR)/bad/spares/spares.txt 2>&1
	grep "^farthest cell" $(BUILD_DIR)/bad/spares/spares.txt
	grep -q "from the nearest spare group" $(BUILD_DIR)/bad/spares/spares.txt
	@echo "spares-bad: the sparse groups were caught"
