# Partition clock tree, routing and final views

# Pin the router's and repairs' threads, so that runs repeat exactly
ROUTE_THREADS := 8
PART_ROUTE_ORFS := $(PART_ORFS) NUM_CORES=$(ROUTE_THREADS)

# Hold margin in ps, for the flat timing of the top
PART_HOLD_MARGIN := 10

.PHONY: part-cts part-grt part-route part-final

part-cts: part-place
	$(STAGE) $(PART_BUILD)/cts.stamp \
	  --in $(PART_BUILD)/3_place.odb $(PART_CONFIG) $(PART_SDC) $(FLOW_COMMON) flow/scripts/part_cts.tcl \
	  --out $(PART_BUILD)/4_cts.odb $(PART_BUILD)/cts_timing.txt \
	  -- $(call run_script,$(PART_ROUTE_ORFS),part_cts,4_cts,HOLD_MARGIN=$(PART_HOLD_MARGIN))

part-grt: part-cts
	$(STAGE) $(PART_BUILD)/grt.stamp \
	  --in $(PART_BUILD)/4_cts.odb $(PART_CONFIG) $(PART_SDC) $(FLOW_COMMON) flow/scripts/part_global_route.tcl \
	  --out $(PART_BUILD)/5_1_grt.odb $(PART_BUILD)/route.guide $(PART_BUILD)/grt_timing.txt \
	  -- $(call run_script,$(PART_ROUTE_ORFS),part_global_route,5_1_grt,HOLD_MARGIN=$(PART_HOLD_MARGIN))

part-route: part-grt
	$(STAGE) $(PART_BUILD)/route.stamp \
	  --in $(PART_BUILD)/5_1_grt.odb $(PART_BUILD)/route.guide $(PART_CONFIG) $(FLOW_COMMON) \
	       flow/scripts/part_route.tcl \
	  --out $(PART_BUILD)/5_route.odb \
	  -- $(call run_script,$(PART_ROUTE_ORFS),part_route,5_2_route)

# Stream from the folder of the DEF, since the layer file names the LEFs
# relative to it. The banks have no layout and stay empty in the GDS.
PART_FINAL := $(PART_BUILD)/6_final.odb $(PART_BUILD)/6_final.def $(PART_BUILD)/6_final.gds \
              $(PART_BUILD)/final_timing.txt $(PART_BUILD)/routed.png

part-final: part-route
	$(STAGE) $(PART_BUILD)/final.stamp \
	  --in $(PART_BUILD)/5_route.odb $(PART_CONFIG) $(PART_SDC) $(FLOW_COMMON) \
	       flow/scripts/part_final.tcl flow/scripts/part_routed_image.tcl \
	  --out $(PART_FINAL) \
	  -- sh -c "$(call run_script,$(PART_ROUTE_ORFS),part_final,6_final) \
	         && $(PART_ROUTE_ORFS) do-gds RESULTS_DIR=$(CURDIR)/$(PART_BUILD) GDS_ALLOW_EMPTY='fakeram.*' \
	         && QT_QPA_PLATFORM=offscreen $(call run_script,$(PART_ROUTE_ORFS),part_routed_image,6_routed_image,OR_ARGS=-gui)"
