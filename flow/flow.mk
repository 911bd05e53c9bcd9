# Physical flow targets

# The platform assigns DONT_USE_CELLS after the design's settings, so the
# list goes on make's command line. DFFHQx4 has no scan twin. OA211x2,
# AO221x1 and AO32x1 stood beside 5 to 11 times the average count of
# detailed-route violations per um of cell width (run part-route-2).
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  OA211x2_ASAP7* AO221x1_ASAP7* AO32x1_ASAP7*
FLOW_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DONT_USE_CELLS='$(FLOW_DONT_USE)'
FLOW_STAGE := flow/stage.sh
FLOW_COMMON := flow/stage.sh flow/scripts/session.tcl

PART_CONFIG := flow/pdaf_part/config.mk
PART_BUILD := build/flow/pdaf_part
PART_ORFS := $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/$(PART_CONFIG)
PART_RTL := $(shell python3 flow/scripts/design_files.py designs/pdaf_part.json)
PART_SDC := flow/constraints/pdaf_part_func.sdc flow/constraints/pdaf_part_shift.sdc

TOP_CONFIG := flow/pdaf_top/config.mk
TOP_BUILD := build/flow/pdaf_top
TOP_ORFS := $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG)
TOP_RTL := $(shell python3 flow/scripts/design_files.py designs/pdaf_top.json)
TOP_SDC := flow/constraints/pdaf_top_func.sdc flow/constraints/pdaf_top_shift.sdc

# Run one of the flow's own scripts in openroad with a level's settings:
# $(call run_script,ORFS,SCRIPT,LOG,EXTRA)
run_script = $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(3) $(4)

# The picture needs the GUI, which draws off screen here
picture = QT_QPA_PLATFORM=offscreen $(call run_script,$(1),layout_image,layout_image,OR_ARGS=-gui)

PLACE_SCRIPTS := flow/scripts/global_place.tcl
ABSTRACT_VIEWS := $(PART_BUILD)/pdaf_part.lef $(PART_BUILD)/pdaf_part_slow.lib \
                  $(PART_BUILD)/pdaf_part_typ.lib $(PART_BUILD)/pdaf_part_fast.lib

# Partition

.PHONY: part-synth part-floorplan part-gplace part-scan part-place part-abstract part-gpl-check

part-synth:
	$(FLOW_STAGE) $(PART_BUILD)/synth.stamp \
	  --in $(PART_RTL) $(PART_CONFIG) $(PART_SDC) flow/scripts/synth.tcl flow/scripts/synth_arrays.tcl \
	       flow/scripts/cell_count.py \
	  --out $(PART_BUILD)/1_synth.v $(PART_BUILD)/synth_stat.txt \
	  -- $(PART_ORFS) clean_synth do-yosys-canonicalize do-yosys
	cat $(PART_BUILD)/synth_stat.txt

part-floorplan: part-synth
	$(FLOW_STAGE) $(PART_BUILD)/floorplan.stamp \
	  --in $(PART_BUILD)/1_synth.v $(PART_CONFIG) $(PART_SDC) $(FLOW_COMMON) \
	       flow/scripts/part_floorplan.tcl flow/scripts/part_pdn.tcl flow/scripts/part_pins.tcl \
	  --out $(PART_BUILD)/2_floorplan.odb \
	  -- $(call run_script,$(PART_ORFS),part_floorplan,2_floorplan)

part-gplace: part-floorplan
	$(FLOW_STAGE) $(PART_BUILD)/gplace.stamp \
	  --in $(PART_BUILD)/2_floorplan.odb $(PART_CONFIG) $(PART_SDC) $(FLOW_COMMON) $(PLACE_SCRIPTS) \
	  --out $(PART_BUILD)/3_gplace.odb \
	  -- $(call run_script,$(PART_ORFS),global_place,3_gplace)

part-scan: part-gplace
	$(FLOW_STAGE) $(PART_BUILD)/scan.stamp \
	  --in $(PART_BUILD)/3_gplace.odb $(PART_CONFIG) $(PART_SDC) $(FLOW_COMMON) \
	       flow/scripts/scan_stitch.tcl flow/scripts/scan_cells.tcl \
	  --out $(PART_BUILD)/3_scan.odb $(PART_BUILD)/scan_chains.txt \
	  -- $(call run_script,$(PART_ORFS),scan_stitch,3_scan)

part-place: part-scan
	$(FLOW_STAGE) $(PART_BUILD)/place.stamp \
	  --in $(PART_BUILD)/3_scan.odb $(PART_CONFIG) $(PART_SDC) $(FLOW_COMMON) \
	       flow/scripts/detail_place.tcl flow/scripts/layout_image.tcl \
	  --out $(PART_BUILD)/3_place.odb $(PART_BUILD)/place_timing.txt $(PART_BUILD)/layout.png \
	  -- sh -c "$(call run_script,$(PART_ORFS),detail_place,3_place) && $(call picture,$(PART_ORFS))"
	python3 flow/check_floorplan.py --odb $(PART_BUILD)/3_place.odb --settings $(PART_CONFIG) --scan

# Write the views in one session a corner, so that no corner's figures leak into another's
part-abstract: part-place
	$(FLOW_STAGE) $(PART_BUILD)/abstract.stamp \
	  --in $(PART_BUILD)/3_place.odb $(PART_CONFIG) $(PART_SDC) $(FLOW_COMMON) flow/scripts/part_abstract.tcl \
	  --out $(ABSTRACT_VIEWS) \
	  -- sh -c "$(call run_script,$(PART_ORFS),part_abstract,4_abstract_slow,ABSTRACT_CORNER=WC) \
	         && $(call run_script,$(PART_ORFS),part_abstract,4_abstract_typ,ABSTRACT_CORNER=TC) \
	         && $(call run_script,$(PART_ORFS),part_abstract,4_abstract_fast,ABSTRACT_CORNER=BC)"

# Fast check for every landing: synthesis, floorplan and global placement
part-gpl-check: part-gplace
	$(call run_script,$(PART_ORFS),gpl_check,3_gpl_check_func)
	$(call run_script,$(PART_ORFS),gpl_check,3_gpl_check_shift,CHECK_SDC=$(CURDIR)/flow/constraints/pdaf_part_shift.sdc)
	python3 flow/check_floorplan.py --odb $(PART_BUILD)/3_gplace.odb --settings $(PART_CONFIG)

# Top level

.PHONY: top-synth top-floorplan top-gplace top-scan top-place

top-synth: part-abstract
	$(FLOW_STAGE) $(TOP_BUILD)/synth.stamp \
	  --in $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(ABSTRACT_VIEWS) flow/scripts/synth.tcl flow/scripts/synth_arrays.tcl \
	       flow/scripts/cell_count.py \
	  --out $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/synth_stat.txt \
	  -- $(TOP_ORFS) clean_synth do-yosys-canonicalize do-yosys
	cat $(TOP_BUILD)/synth_stat.txt

top-floorplan: top-synth
	$(FLOW_STAGE) $(TOP_BUILD)/floorplan.stamp \
	  --in $(TOP_BUILD)/1_synth.v $(TOP_CONFIG) $(TOP_SDC) $(ABSTRACT_VIEWS) $(FLOW_COMMON) \
	       flow/scripts/top_floorplan.tcl flow/scripts/top_pdn.tcl flow/scripts/top_pins.tcl \
	  --out $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/power_sources.toml \
	  -- $(call run_script,$(TOP_ORFS),top_floorplan,2_floorplan)

top-gplace: top-floorplan
	$(FLOW_STAGE) $(TOP_BUILD)/gplace.stamp \
	  --in $(TOP_BUILD)/2_floorplan.odb $(TOP_CONFIG) $(TOP_SDC) $(ABSTRACT_VIEWS) $(FLOW_COMMON) $(PLACE_SCRIPTS) \
	  --out $(TOP_BUILD)/3_gplace.odb \
	  -- $(call run_script,$(TOP_ORFS),global_place,3_gplace)

top-scan: top-gplace
	$(FLOW_STAGE) $(TOP_BUILD)/scan.stamp \
	  --in $(TOP_BUILD)/3_gplace.odb $(TOP_CONFIG) $(TOP_SDC) $(ABSTRACT_VIEWS) $(FLOW_COMMON) \
	       flow/scripts/scan_stitch.tcl flow/scripts/scan_cells.tcl \
	  --out $(TOP_BUILD)/3_scan.odb $(TOP_BUILD)/scan_chains.txt \
	  -- $(call run_script,$(TOP_ORFS),scan_stitch,3_scan)

top-place: top-scan
	$(FLOW_STAGE) $(TOP_BUILD)/place.stamp \
	  --in $(TOP_BUILD)/3_scan.odb $(TOP_CONFIG) $(TOP_SDC) $(ABSTRACT_VIEWS) $(FLOW_COMMON) \
	       flow/scripts/detail_place.tcl flow/scripts/layout_image.tcl \
	  --out $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/place_timing.txt $(TOP_BUILD)/layout.png \
	  -- sh -c "$(call run_script,$(TOP_ORFS),detail_place,3_place) && $(call picture,$(TOP_ORFS))"

# Global route of the placed top and the vertical track use at the centre line
.PHONY: top-route-check
top-route-check: top-place
	$(call run_script,$(TOP_ORFS),top_route_check,3_route_check)
	python3 flow/centre_line_use.py $(TOP_BUILD)/orfs/logs/asap7/pdaf_top/base/3_route_check.log $(TOP_BUILD)/grt_guides.txt
