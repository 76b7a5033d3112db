# Clock tree to the detail-routed database

.PHONY: cts route eco

cts: $(BUILD_DIR)/4_3_repair.odb
route: $(BUILD_DIR)/6_final.odb
eco: $(BUILD_DIR)/6_final.odb

ROUTE_COMMON = flow/clocked.tcl $(FLOW_COMMON)
ROUTED_COMMON = flow/clocked.tcl flow/routed.tcl $(FLOW_COMMON) flow/paths.tcl

$(BUILD_DIR)/4_1_spares.odb: $(BUILD_DIR)/3_4_detail.odb flow/spares.tcl $(FLOW_COMMON)
	$(call guarded,$(OPENROAD) flow/spares.tcl,4_1_spares,3_4_detail)

$(BUILD_DIR)/4_2_cts.odb: $(BUILD_DIR)/4_1_spares.odb flow/cts.tcl $(ROUTE_COMMON)
	$(call guarded,$(OPENROAD) flow/cts.tcl,4_2_cts,4_1_spares)

$(BUILD_DIR)/4_3_repair.odb: $(BUILD_DIR)/4_2_cts.odb flow/hold.tcl $(ROUTED_COMMON)
	$(call guarded,$(OPENROAD) flow/hold.tcl,4_3_repair,4_2_cts)

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_3_repair.odb flow/global_route.tcl flow/electrical.tcl $(ROUTED_COMMON)
	$(call guarded,$(OPENROAD) flow/global_route.tcl,5_1_grt,4_3_repair)

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_1_grt.odb flow/detail_route.tcl flow/decap.tcl $(FLOW_COMMON)
	$(call guarded,$(OPENROAD) flow/detail_route.tcl,5_2_route,5_1_grt)

$(BUILD_DIR)/6_1_fill.odb: $(BUILD_DIR)/5_2_route.odb flow/finish_route.tcl flow/routed_timing.tcl $(ROUTED_COMMON)
	$(call guarded,$(OPENROAD) flow/finish_route.tcl,6_1_fill,5_2_route)

# Repair on the extracted routed database
$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/6_1_fill.odb flow/eco.tcl flow/electrical.tcl flow/decap.tcl flow/routed_timing.tcl $(ROUTED_COMMON)
	$(call guarded,$(OPENROAD) flow/eco.tcl,6_eco,6_1_fill)
$(STAMPS)/6_eco.sum: $(BUILD_DIR)/6_eco.odb ;

# The last repair, on the ECO's routed and extracted database. Its output is the one database that
# the GDS, netlists, views, reports and sign-off take. The ECO also leaves a copy of its own
# database as 6_final.odb, so this stage follows the ECO's stamp, which is written after that copy.
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_eco.odb $(STAMPS)/6_eco.sum flow/eco_last.tcl flow/electrical.tcl flow/decap.tcl flow/routed_timing.tcl $(ROUTED_COMMON)
	$(call guarded,$(OPENROAD) flow/eco_last.tcl,6_final,6_eco)

# The spare stage must fail on a lattice laid for a reach of 300 um.
.PHONY: spares-bad
spares-bad: $(BUILD_DIR)/3_4_detail.odb
	@mkdir -p $(BUILD_DIR)/bad/spares
	ln -sf $(abspath $<) $(BUILD_DIR)/bad/spares/3_4_detail.odb
	sed -e 's/^set spare_reach_margin .*/set spare_reach_margin -150.0/' -e 's/^set spare_area_share .*/set spare_area_share 0.001/' \
	  flow/settings.tcl > $(BUILD_DIR)/bad/spares/settings.tcl
	! BUILD_DIR=$(BUILD_DIR)/bad/spares FLOW_SETTINGS=$(BUILD_DIR)/bad/spares/settings.tcl $(OPENROAD) flow/spares.tcl > $(BUILD_DIR)/bad/spares/spares.txt 2>&1
	grep "^farthest" $(BUILD_DIR)/bad/spares/spares.txt
	grep -q "from the nearest spare group" $(BUILD_DIR)/bad/spares/spares.txt
	@echo "spares-bad: the sparse groups were caught"

# The routed timing must stop on a database whose extraction is missing.
.PHONY: routed-bad
routed-bad: $(BUILD_DIR)/6_final.odb
	@rm -rf $(BUILD_DIR)/bad/routed
	@mkdir -p $(BUILD_DIR)/bad/routed
	ln -sf $(abspath $<) $(BUILD_DIR)/bad/routed/6_final.odb
	! BUILD_DIR=$(BUILD_DIR)/bad/routed ROUTED_STAGE=6_final MODE=func $(OPENROAD) flow/routed_timing.tcl > $(BUILD_DIR)/bad/routed.txt 2>&1
	grep "no parasitics .*6_final_rcx_slow.spef" $(BUILD_DIR)/bad/routed.txt
	@echo "routed-bad: the missing extraction was caught"

# The routed ECO must take out a hold round that costs setup, with every cell that it added.
.PHONY: eco-bad
eco-bad: $(BUILD_DIR)/6_1_fill.odb
	@rm -rf $(BUILD_DIR)/bad/eco
	@mkdir -p $(BUILD_DIR)/bad/eco
	ln -sf $(abspath $<) $(BUILD_DIR)/bad/eco/6_1_fill.odb
	for corner in slow fast typ; do ln -sf $(abspath $(BUILD_DIR))/6_1_fill_rcx_$$corner.spef $(BUILD_DIR)/bad/eco/; done
	! BUILD_DIR=$(BUILD_DIR)/bad/eco $(OPENROAD) tests/eco/hold_refused.tcl > $(BUILD_DIR)/bad/eco.txt 2>&1
	grep "^hold round 1 refused: " $(BUILD_DIR)/bad/eco.txt
	grep -E "^instances before ([0-9]+), after \1$$" $(BUILD_DIR)/bad/eco.txt
	@echo "eco-bad: the hold round that cost setup was taken out"

# A stage must refuse to save a database in which a net is named like an instance.
.PHONY: names-bad
names-bad: $(BUILD_DIR)/2_1_floorplan.odb
	@rm -rf $(BUILD_DIR)/bad/names
	@mkdir -p $(BUILD_DIR)/bad/names
	ln -sf $(abspath $<) $(BUILD_DIR)/bad/names/2_1_floorplan.odb
	! BUILD_DIR=$(BUILD_DIR)/bad/names $(OPENROAD) tests/layout/names_bad.tcl > $(BUILD_DIR)/bad/names.txt 2>&1
	grep "nets are named like instances" $(BUILD_DIR)/bad/names.txt
	test ! -f $(BUILD_DIR)/bad/names/2_2_named.odb
	@echo "names-bad: the net named like an instance was caught"

# Path groups of the floorplan and band crossings on a stage (placement, grt or rcx parasitics)
GROUP_STAGE ?= 3_4_detail
GROUP_PARASITICS ?= placement
.PHONY: path-groups
path-groups:
	GROUP_STAGE=$(GROUP_STAGE) GROUP_PARASITICS=$(GROUP_PARASITICS) $(OPENROAD) flow/path_groups.tcl
