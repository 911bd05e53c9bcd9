# Partition clock tree, routing and final views

ROUTE_STAGE := flow/stage.sh
ROUTE_COMMON := flow/stage.sh flow/scripts/session.tcl
ROUTE_BUILD := build/flow/pdaf_part
ROUTE_CONFIG := flow/pdaf_part/config.mk
ROUTE_SDC := flow/constraints/pdaf_part_func.sdc flow/constraints/pdaf_part_shift.sdc

# Pin the router's and repairs' threads, so that runs repeat exactly. The
# platform assigns DONT_USE_CELLS after the design's settings, so the list
# goes on make's command line, with the cells that synthesis is kept from
# for their pin access. Fourteen threads: under make signoff the partition's
# build runs alone, ahead of the top's (eight until commit 9186cc2).
ROUTE_THREADS := 14
ROUTE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  OA211x2_ASAP7* AO221x1_ASAP7* AO32x1_ASAP7*
PART_ROUTE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DONT_USE_CELLS='$(ROUTE_DONT_USE)' DESIGN_CONFIG=$(CURDIR)/$(ROUTE_CONFIG) NUM_CORES=$(ROUTE_THREADS)

# Run a script of this folder in openroad: $(call route_script,SCRIPT,LOG,EXTRA)
route_script = $(PART_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3)

# Hold margin in ps, for the flat timing of the top
PART_HOLD_MARGIN := 10

# The ECO's aims in ps: clock slew at SS for sign-off's 60 ps at TT, and the
# setup slack under which an input path's hold cells are stepped down
PART_CLOCK_SLEW_SS_PS := 64
PART_TRIM_SETUP_PS := 20

# Rounds against global-route overflow, and whether a run that keeps some
# overflow still writes its database
GRT_ITERATIONS ?= 30
GRT_ALLOW_CONGESTION ?= 0

# Last iteration of the detailed router, the tool's own limit unless a
# time box asks for less
ROUTE_END_ITER ?= 64

.PHONY: part-cts part-grt part-route part-eco part-eco2 part-final part-views

part-cts: part-place
	$(ROUTE_STAGE) $(ROUTE_BUILD)/cts.stamp \
	  --in $(ROUTE_BUILD)/3_place.odb $(ROUTE_CONFIG) $(ROUTE_SDC) $(ROUTE_COMMON) flow/scripts/part_cts.tcl \
	  --out $(ROUTE_BUILD)/4_cts.odb $(ROUTE_BUILD)/cts_timing.txt \
	  -- $(call route_script,part_cts,4_cts,HOLD_MARGIN=$(PART_HOLD_MARGIN))

part-grt: part-cts
	$(ROUTE_STAGE) $(ROUTE_BUILD)/grt.stamp \
	  --in $(ROUTE_BUILD)/4_cts.odb $(ROUTE_CONFIG) $(ROUTE_SDC) $(ROUTE_COMMON) flow/scripts/part_global_route.tcl \
	  --out $(ROUTE_BUILD)/5_1_grt.odb $(ROUTE_BUILD)/route.guide $(ROUTE_BUILD)/grt_timing.txt \
	  -- $(call route_script,part_global_route,5_1_grt,HOLD_MARGIN=$(PART_HOLD_MARGIN) \
	       GRT_ITERATIONS=$(GRT_ITERATIONS) GRT_ALLOW_CONGESTION=$(GRT_ALLOW_CONGESTION))

part-route: part-grt
	$(ROUTE_STAGE) $(ROUTE_BUILD)/route.stamp \
	  --in $(ROUTE_BUILD)/5_1_grt.odb $(ROUTE_BUILD)/route.guide $(ROUTE_CONFIG) $(ROUTE_COMMON) \
	       flow/scripts/part_route.tcl \
	  --out $(ROUTE_BUILD)/5_route.odb \
	  -- $(call route_script,part_route,5_2_route,ROUTE_END_ITER=$(ROUTE_END_ITER))

# Repair what the extracted wires show, as a script on the routed database
part-eco: part-route
	$(ROUTE_STAGE) $(ROUTE_BUILD)/eco.stamp \
	  --in $(ROUTE_BUILD)/5_route.odb $(ROUTE_CONFIG) $(ROUTE_SDC) $(ROUTE_COMMON) \
	       flow/scripts/extract.tcl flow/scripts/eco_common.tcl flow/scripts/part_eco.tcl \
	  --out $(ROUTE_BUILD)/5_3_eco.odb \
	  -- sh -c "$(call route_script,extract,5_route_extract,EXTRACT_STAGE=5_route) \
	         && $(call route_script,part_eco,5_3_eco,HOLD_MARGIN=$(PART_HOLD_MARGIN) ROUTE_END_ITER=$(ROUTE_END_ITER) \
	              CLOCK_SLEW_SS_PS=$(PART_CLOCK_SLEW_SS_PS) TRIM_SETUP_PS=$(PART_TRIM_SETUP_PS))"

# Repair again what the ECO's own full route shows. The first pass judges
# a net that it buffers on the wire extracted before the buffer, and its
# route can then leave a path shorter than that pass saw: in run
# make-signoff-11 a scan hop read +21.3 ps of hold in the ECO and -14.9 ps
# at sign-off. This pass keeps the database when nothing fails.
part-eco2: part-eco
	$(ROUTE_STAGE) $(ROUTE_BUILD)/eco2.stamp \
	  --in $(ROUTE_BUILD)/5_3_eco.odb $(ROUTE_CONFIG) $(ROUTE_SDC) $(ROUTE_COMMON) \
	       flow/scripts/extract.tcl flow/scripts/eco_common.tcl flow/scripts/part_eco.tcl \
	  --out $(ROUTE_BUILD)/5_4_eco.odb \
	  -- sh -c "$(call route_script,extract,5_3_eco_extract,EXTRACT_STAGE=5_3_eco) \
	         && $(call route_script,part_eco,5_4_eco,ECO_SOURCE=5_3_eco ECO_TARGET=5_4_eco \
	              HOLD_MARGIN=$(PART_HOLD_MARGIN) ROUTE_END_ITER=$(ROUTE_END_ITER) \
	              CLOCK_SLEW_SS_PS=$(PART_CLOCK_SLEW_SS_PS) TRIM_SETUP_PS=$(PART_TRIM_SETUP_PS))"

# Stream from the folder of the DEF, since the layer file names the LEFs
# relative to it. The banks have no layout and stay empty in the GDS.
PART_FINAL := $(ROUTE_BUILD)/6_final.odb $(ROUTE_BUILD)/6_final.def $(ROUTE_BUILD)/6_final.gds \
              $(ROUTE_BUILD)/6_final.v $(ROUTE_BUILD)/6_final.spef \
              $(ROUTE_BUILD)/final_timing.txt $(ROUTE_BUILD)/routed.png

part-final: part-eco2
	$(ROUTE_STAGE) $(ROUTE_BUILD)/final.stamp \
	  --in $(ROUTE_BUILD)/5_4_eco.odb $(ROUTE_CONFIG) $(ROUTE_SDC) $(ROUTE_COMMON) \
	       flow/scripts/part_final.tcl flow/scripts/part_routed_image.tcl \
	  --out $(PART_FINAL) \
	  -- sh -c "$(call route_script,part_final,6_final) \
	         && $(PART_ROUTE_ORFS) do-gds RESULTS_DIR=$(CURDIR)/$(ROUTE_BUILD) GDS_ALLOW_EMPTY='fakeram.*' \
	         && QT_QPA_PLATFORM=offscreen $(call route_script,part_routed_image,6_routed_image,OR_ARGS=-gui)"

# Views of the routed partition for the top, one session a corner, so that
# no corner's figures leak into another's
PART_VIEWS := $(ROUTE_BUILD)/views/pdaf_part.lef $(ROUTE_BUILD)/views/pdaf_part_slow.lib \
              $(ROUTE_BUILD)/views/pdaf_part_typ.lib $(ROUTE_BUILD)/views/pdaf_part_fast.lib

part-views: part-final
	$(ROUTE_STAGE) $(ROUTE_BUILD)/views.stamp \
	  --in $(ROUTE_BUILD)/6_final.odb $(ROUTE_BUILD)/6_final.spef $(ROUTE_CONFIG) $(ROUTE_SDC) $(ROUTE_COMMON) \
	       flow/scripts/part_views.tcl \
	  --out $(PART_VIEWS) \
	  -- sh -c "$(call route_script,part_views,6_views_slow,VIEW_CORNER=WC) \
	         && $(call route_script,part_views,6_views_typ,VIEW_CORNER=TC) \
	         && $(call route_script,part_views,6_views_fast,VIEW_CORNER=BC)"

# Views of the globally routed partition, with estimated wires, so that the
# top's clock tree can start while the partition is in detailed routing.
# They are not the signed-off views.
PART_GRT_VIEWS := $(ROUTE_BUILD)/views_grt/pdaf_part.lef $(ROUTE_BUILD)/views_grt/pdaf_part_slow.lib \
                  $(ROUTE_BUILD)/views_grt/pdaf_part_typ.lib $(ROUTE_BUILD)/views_grt/pdaf_part_fast.lib
GRT_VIEW_ARGS := VIEW_SOURCE=5_1_grt VIEW_FOLDER=$(CURDIR)/$(ROUTE_BUILD)/views_grt

.PHONY: part-views-grt
part-views-grt: part-grt
	$(ROUTE_STAGE) $(ROUTE_BUILD)/views_grt.stamp \
	  --in $(ROUTE_BUILD)/5_1_grt.odb $(ROUTE_CONFIG) $(ROUTE_SDC) $(ROUTE_COMMON) flow/scripts/part_views.tcl \
	  --out $(PART_GRT_VIEWS) \
	  -- sh -c "$(call route_script,part_views,6_views_grt_slow,VIEW_CORNER=WC $(GRT_VIEW_ARGS)) \
	         && $(call route_script,part_views,6_views_grt_typ,VIEW_CORNER=TC $(GRT_VIEW_ARGS)) \
	         && $(call route_script,part_views,6_views_grt_fast,VIEW_CORNER=BC $(GRT_VIEW_ARGS))"

# Views of the routed partition before its ECO, from wires extracted in a
# stage of their own, so that the top's clock tree can start while the ECO
# routes again. The ECO moves a few clock buffers; the top's ECO and final
# stage read the final views (TOP_ECO_VIEWS). They are not the signed-off
# views.
PART_ROUTE_VIEWS := $(ROUTE_BUILD)/views_route/pdaf_part.lef $(ROUTE_BUILD)/views_route/pdaf_part_slow.lib \
                    $(ROUTE_BUILD)/views_route/pdaf_part_typ.lib $(ROUTE_BUILD)/views_route/pdaf_part_fast.lib
ROUTE_VIEW_ARGS := VIEW_SOURCE=5_route VIEW_SPEF=5_route_views.spef VIEW_FOLDER=$(CURDIR)/$(ROUTE_BUILD)/views_route

.PHONY: part-views-route
part-views-route: part-route
	$(ROUTE_STAGE) $(ROUTE_BUILD)/views_route.stamp \
	  --in $(ROUTE_BUILD)/5_route.odb $(ROUTE_CONFIG) $(ROUTE_SDC) $(ROUTE_COMMON) \
	       flow/scripts/extract.tcl flow/scripts/part_views.tcl \
	  --out $(PART_ROUTE_VIEWS) \
	  -- sh -c "$(call route_script,extract,5_route_views_extract,EXTRACT_STAGE=5_route EXTRACT_SPEF=5_route_views.spef) \
	         && $(call route_script,part_views,6_views_route_slow,VIEW_CORNER=WC $(ROUTE_VIEW_ARGS)) \
	         && $(call route_script,part_views,6_views_route_typ,VIEW_CORNER=TC $(ROUTE_VIEW_ARGS)) \
	         && $(call route_script,part_views,6_views_route_fast,VIEW_CORNER=BC $(ROUTE_VIEW_ARGS))"
