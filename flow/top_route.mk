# Top clock tree, routing, final views and GDS

TOP_ROUTE_COMMON := flow/stage.sh flow/scripts/session.tcl flow/scripts/top_clock_groups.tcl flow/scripts/top_hold.tcl

# Folder of the partition's views, written from its routed database. The
# views from placement (build/flow/pdaf_part) serve until then, with their
# clock tree paths zeroed.
TOP_PART_VIEWS ?= build/flow/pdaf_part/views
TOP_VIEW_FILES := $(addprefix $(TOP_PART_VIEWS)/,pdaf_part.lef pdaf_part_slow.lib pdaf_part_typ.lib pdaf_part_fast.lib)
# Views for the ECO and the final stage. A top whose tree was built against
# earlier views (TOP_PART_VIEWS) is repaired against these.
TOP_ECO_VIEWS ?= $(TOP_PART_VIEWS)
TOP_ECO_VIEW_FILES := $(addprefix $(TOP_ECO_VIEWS)/,pdaf_part.lef pdaf_part_slow.lib pdaf_part_typ.lib pdaf_part_fast.lib)
TOP_FINAL_VIEWS ?= $(TOP_ECO_VIEWS)
TOP_FINAL_VIEW_FILES := $(addprefix $(TOP_FINAL_VIEWS)/,pdaf_part.lef pdaf_part_slow.lib pdaf_part_typ.lib pdaf_part_fast.lib)
TOP_PART_GDS ?= build/flow/pdaf_part/6_final.gds

# Pin the threads, as the partition does, at a count of their own. In
# 'make signoff' the partition's sign-off (six jobs) ends during the top's
# clock tree, and the top's routes and ECO then run with nothing else of the
# run beside them: twelve threads leave three of the machine's 15 cores for
# other work. The views come in through the configuration's partition
# folder, since the platform appends its own LEFs to ADDITIONAL_LEFS.
TOP_ROUTE_THREADS := 12
TOP_ROUTE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DONT_USE_CELLS='$(ROUTE_DONT_USE)' DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) NUM_CORES=$(TOP_ROUTE_THREADS) \
  PARTITION_DIR=$(abspath $(TOP_PART_VIEWS))
top_route_script = $(TOP_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3)
TOP_ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DONT_USE_CELLS='$(ROUTE_DONT_USE)' DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) NUM_CORES=$(TOP_ROUTE_THREADS) \
  PARTITION_DIR=$(abspath $(TOP_ECO_VIEWS))
top_eco_script = $(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3)
TOP_FINAL_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DONT_USE_CELLS='$(ROUTE_DONT_USE)' DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) NUM_CORES=$(TOP_ROUTE_THREADS) \
  PARTITION_DIR=$(abspath $(TOP_FINAL_VIEWS))
top_final_script = $(TOP_FINAL_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3)

# Link a stage's database to the partition's LEF of the views in use:
# $(call top_relink,SCRIPT MACRO,IN,OUT)
top_relink = $(call $(1),top_relink,$(2)_relink,RELINK_IN=$(2) RELINK_OUT=$(3))

# Clock arrival report of a stage's database at SS and at FF, one corner a session
top_clock_report = $(call top_route_script,top_clock_report,$(1)_clock_slow,CLOCK_STAGE=$(1) CLOCK_CORNER=WC) \
  && $(call top_route_script,top_clock_report,$(1)_clock_fast,CLOCK_STAGE=$(1) CLOCK_CORNER=BC)

top_final_clock_report = $(call top_final_script,top_clock_report,$(1)_clock_slow,CLOCK_STAGE=$(1) CLOCK_CORNER=WC) \
  && $(call top_final_script,top_clock_report,$(1)_clock_fast,CLOCK_STAGE=$(1) CLOCK_CORNER=BC)

# Hold margin in ps, as in the partition
TOP_HOLD_MARGIN := $(PART_HOLD_MARGIN)
# Early cell derate on the partition views in the hold repairs before
# routing: the constraints' 0.95, times 0.95 for the views' max-delay arcs
# (flow/scripts/top_hold.tcl)
TOP_VIEW_HOLD_DERATE := 0.90

# Slew in the final stage's threshold swaps, at SS (flow/scripts/top_final_swaps.tcl)
# and at FF (flow/scripts/top_final_hold_ff.tcl): the limit is the cells'
# Liberty default_max_transition at every corner, which sign-off's
# electrical check applies, and the swaps aim 5% under it. The final stage's
# extraction and sign-off's read the same 0.4175 ns on the worst net of run
# make-signoff-6.
TOP_SLEW_LIMIT_PS := 320
TOP_SLEW_SWAP_MARGIN := 5

# Setup at SS in the final stage's threshold swaps (flow/scripts/top_final_swaps.tcl):
# endpoints under the target, in ps
TOP_SETUP_SWAP_TARGET_PS := 5

# Hold at FF in the final stage's threshold swaps (flow/scripts/top_final_hold_ff.tcl):
# endpoints under the target, at most this many, worst first
TOP_HOLD_SWAP_TARGET_PS := 3
TOP_HOLD_SWAP_PATHS := 50

# Clock leaves in the ECO (flow/scripts/clock_leaves.tcl): a register more
# than 45 um from its leaf buffer gets a copy of the buffer beside its group,
# a group's registers standing within 20 um of each other. On make-signoff-7's
# final database every leaf that reached at most 41 um read at most 24 ps
# of clock slew at TT, and those of 55 to 95 um read 28 to 101 ps, against
# sign-off's limit of 60 ps.
TOP_CLOCK_LEAF_REACH_UM := 45
TOP_CLOCK_LEAF_GAP_UM := 20
TOP_CLOCK_SLEW_LIMIT_PS := 60

TOP_GRT_ITERATIONS ?= 30
TOP_GRT_ALLOW_CONGESTION ?= 0
TOP_ROUTE_END_ITER ?= 64

.PHONY: top-cts top-grt top-route top-eco top-final top-gds top-views

top-cts: top-place
	$(FLOW_STAGE) $(TOP_BUILD)/cts.stamp \
	  --in $(TOP_BUILD)/3_place.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEW_FILES) $(TOP_ROUTE_COMMON) \
	       flow/scripts/top_cts.tcl flow/scripts/top_cts_hold.tcl flow/scripts/top_clock_report.tcl \
	       flow/scripts/top_cts_corner_hold.tcl flow/scripts/top_ports.tcl flow/scripts/top_relink.tcl \
	  --out $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/cts_timing.txt \
	        $(TOP_BUILD)/cts_hold_slow.txt $(TOP_BUILD)/cts_hold_fast.txt \
	        $(TOP_BUILD)/clock_4_cts_slow.txt $(TOP_BUILD)/clock_4_cts_fast.txt \
	  -- sh -c "$(call top_relink,top_route_script,3_place,3_place_linked) \
	         && $(call top_route_script,top_cts,4_1_cts) \
	         && $(call top_route_script,top_cts_hold,4_2_cts_hold,HOLD_MARGIN=$(TOP_HOLD_MARGIN) VIEW_HOLD_DERATE=$(TOP_VIEW_HOLD_DERATE)) \
	         && $(call top_route_script,top_cts_corner_hold,4_3_cts_hold_slow,HOLD_MARGIN=$(TOP_HOLD_MARGIN) VIEW_HOLD_DERATE=$(TOP_VIEW_HOLD_DERATE) \
	              HOLD_CORNER=WC HOLD_IN=4_2_cts_hold.odb HOLD_OUT=4_3_cts_hold_slow.odb) \
	         && $(call top_route_script,top_cts_corner_hold,4_4_cts_hold_fast,HOLD_MARGIN=$(TOP_HOLD_MARGIN) VIEW_HOLD_DERATE=$(TOP_VIEW_HOLD_DERATE) \
	              HOLD_CORNER=BC HOLD_IN=4_3_cts_hold_slow.odb HOLD_OUT=4_cts.odb) \
	         && $(call top_clock_report,4_cts)"

top-grt: top-cts
	$(FLOW_STAGE) $(TOP_BUILD)/grt.stamp \
	  --in $(TOP_BUILD)/4_cts.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEW_FILES) $(TOP_ROUTE_COMMON) \
	       flow/scripts/top_global_route.tcl \
	  --out $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/route.guide $(TOP_BUILD)/grt_timing.txt \
	  -- $(call top_route_script,top_global_route,5_1_grt,HOLD_MARGIN=$(TOP_HOLD_MARGIN) VIEW_HOLD_DERATE=$(TOP_VIEW_HOLD_DERATE) \
	       GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) GRT_ALLOW_CONGESTION=$(TOP_GRT_ALLOW_CONGESTION))

top-route: top-grt
	$(FLOW_STAGE) $(TOP_BUILD)/route.stamp \
	  --in $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/route.guide $(TOP_CONFIG) $(TOP_VIEW_FILES) $(TOP_ROUTE_COMMON) \
	       flow/scripts/top_route.tcl \
	  --out $(TOP_BUILD)/5_2_route.odb \
	  -- $(call top_route_script,top_route,5_2_route,ROUTE_END_ITER=$(TOP_ROUTE_END_ITER))

# Repair timing on the extracted wires and route the touched nets again:
# slew, setup and hold at SS in one session, hold at FF and the route in another
top-eco: top-route
	$(FLOW_STAGE) $(TOP_BUILD)/eco.stamp \
	  --in $(TOP_BUILD)/5_2_route.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_ECO_VIEW_FILES) $(TOP_ROUTE_COMMON) \
	       flow/scripts/extract.tcl flow/scripts/top_relink.tcl flow/scripts/eco_common.tcl \
	       flow/scripts/top_eco_setup.tcl flow/scripts/top_eco_swaps.tcl flow/scripts/top_eco.tcl flow/scripts/top_ports.tcl \
	       flow/scripts/clock_leaves.tcl \
	  --out $(TOP_BUILD)/5_3_eco.odb \
	  -- sh -c "$(call top_eco_script,extract,5_2_route_extract,EXTRACT_STAGE=5_2_route) \
	         && $(call top_relink,top_eco_script,5_2_route,5_2_route_linked) \
	         && $(call top_eco_script,top_eco_setup,5_3_eco_setup,HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	              CLOCK_LEAF_REACH_UM=$(TOP_CLOCK_LEAF_REACH_UM) CLOCK_LEAF_GAP_UM=$(TOP_CLOCK_LEAF_GAP_UM)) \
	         && $(call top_eco_script,top_eco_swaps,5_3_eco_swaps) \
	         && $(call top_eco_script,top_eco,5_3_eco,HOLD_MARGIN=$(TOP_HOLD_MARGIN) ROUTE_END_ITER=$(TOP_ROUTE_END_ITER) \
	              ROUTE_LEF=$(abspath $(TOP_PART_VIEWS))/pdaf_part.lef)"

# Stream the top alone, with the copies left empty, from the folder of the
# DEF, since the layer file names the LEFs relative to it
TOP_FINAL := $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_top.gds \
             $(TOP_BUILD)/final_timing.txt $(TOP_BUILD)/routed.png \
             $(TOP_BUILD)/clock_6_final_slow.txt $(TOP_BUILD)/clock_6_final_fast.txt \
             $(TOP_BUILD)/clock_slew_6_final_typ.txt
TOP_GDS_ARGS := RESULTS_DIR=$(CURDIR)/$(TOP_BUILD)

top-final: top-eco
	$(FLOW_STAGE) $(TOP_BUILD)/final.stamp \
	  --in $(TOP_BUILD)/5_3_eco.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_FINAL_VIEW_FILES) $(TOP_ROUTE_COMMON) \
	       flow/scripts/top_relink.tcl flow/scripts/top_final_swaps.tcl flow/scripts/top_final_hold_ff.tcl \
	       flow/scripts/top_final_check_ss.tcl flow/scripts/top_final.tcl flow/scripts/top_routed_image.tcl flow/scripts/top_clock_report.tcl \
	       flow/scripts/top_clock_slew.tcl flow/scripts/clock_leaves.tcl \
	  --out $(TOP_FINAL) \
	  -- sh -c "$(call top_relink,top_final_script,5_3_eco,5_3_eco_linked) \
	         && $(call top_final_script,top_final_swaps,6_final_swaps,SLEW_LIMIT_PS=$(TOP_SLEW_LIMIT_PS) \
	              SLEW_SWAP_MARGIN=$(TOP_SLEW_SWAP_MARGIN) SETUP_SWAP_TARGET_PS=$(TOP_SETUP_SWAP_TARGET_PS)) \
	         && $(call top_final_script,top_final_hold_ff,6_final_hold_ff,HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	              SLEW_LIMIT_PS=$(TOP_SLEW_LIMIT_PS) SLEW_SWAP_MARGIN=$(TOP_SLEW_SWAP_MARGIN) \
	              HOLD_SWAP_TARGET_PS=$(TOP_HOLD_SWAP_TARGET_PS) HOLD_SWAP_PATHS=$(TOP_HOLD_SWAP_PATHS)) \
	         && $(call top_final_script,top_final_check_ss,6_final_check_ss) \
	         && $(call top_final_script,top_final,6_final) \
	         && $(TOP_FINAL_ORFS) do-gds $(TOP_GDS_ARGS) GDS_ALLOW_EMPTY='fakeram.*|pdaf_part' \
	              GDS_MERGED_FILE=$(CURDIR)/$(TOP_BUILD)/6_1_top.gds GDS_FINAL_FILE=$(CURDIR)/$(TOP_BUILD)/6_top.gds \
	         && QT_QPA_PLATFORM=offscreen $(call top_final_script,top_routed_image,6_routed_image,OR_ARGS=-gui) \
	         && $(call top_final_clock_report,6_final) \
	         && $(call top_final_script,top_clock_slew,6_final_clock_slew_typ,CLOCK_STAGE=6_final CLOCK_CORNER=TC \
	              CLOCK_SLEW_LIMIT_PS=$(TOP_CLOCK_SLEW_LIMIT_PS))"

# Assemble the full GDS with the partition's layout in each copy. The
# banks have no layout and stay empty.
top-gds: top-final
	$(FLOW_STAGE) $(TOP_BUILD)/gds.stamp \
	  --in $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.odb $(TOP_PART_GDS) $(TOP_FINAL_VIEW_FILES) $(TOP_CONFIG) \
	  --out $(TOP_BUILD)/6_final.gds \
	  -- $(TOP_FINAL_ORFS) do-gds $(TOP_GDS_ARGS) ADDITIONAL_GDS=$(abspath $(TOP_PART_GDS)) GDS_ALLOW_EMPTY='fakeram.*'

# Hand-off views for chip integration: the LEF abstract and a timing model at
# each sign-off corner, written from the final database and its extracted
# wires one session a corner, since with several corners loaded the fast
# model takes the slow delays. The sessions are mostly serial.
TOP_VIEW_THREADS := 2
TOP_HANDOFF_VIEWS := $(addprefix $(TOP_BUILD)/views/,pdaf_top.lef pdaf_top_slow.lib pdaf_top_typ.lib pdaf_top_fast.lib)

top-views: top-final
	$(FLOW_STAGE) $(TOP_BUILD)/views.stamp \
	  --in $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_CONFIG) $(TOP_SDC) $(TOP_FINAL_VIEW_FILES) \
	       $(TOP_ROUTE_COMMON) flow/scripts/top_views.tcl \
	  --out $(TOP_HANDOFF_VIEWS) \
	  -- sh -c "$(call top_final_script,top_views,6_views_slow,VIEW_CORNER=WC NUM_CORES=$(TOP_VIEW_THREADS)) \
	         && $(call top_final_script,top_views,6_views_typ,VIEW_CORNER=TC NUM_CORES=$(TOP_VIEW_THREADS)) \
	         && $(call top_final_script,top_views,6_views_fast,VIEW_CORNER=BC NUM_CORES=$(TOP_VIEW_THREADS))"
