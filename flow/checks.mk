# Measurement scripts

MEASURE := flow/measure
CHECKS_BUILD := build/checks

# Routed databases once they exist, else the placed ones
MEASURE_PART_ODB ?= $(firstword $(wildcard build/flow/pdaf_part/6_final.odb) build/flow/pdaf_part/3_place.odb)
MEASURE_TOP_ODB ?= $(firstword $(wildcard build/flow/pdaf_top/6_final.odb) build/flow/pdaf_top/3_place.odb)

# Flat timing reads the layouts and parasitics of the full sign-off runs.
# {corner} stands for SS or FF.
FLAT_RUNS ?= build/signoff
FLAT_TOP_NETLIST ?= $(FLAT_RUNS)/pdaf_top/layout/final.v
FLAT_PART_NETLIST ?= $(FLAT_RUNS)/pdaf_part/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_RUNS)/pdaf_top/parasitics/{corner}.spef
FLAT_PART_SPEF ?= $(FLAT_RUNS)/pdaf_part/parasitics/{corner}.spef
FLAT_TOP_ODB ?= $(FLAT_RUNS)/pdaf_top/layout/final.odb
FLAT_PART_ODB ?= $(FLAT_RUNS)/pdaf_part/layout/final.odb
FLAT_JOBS ?= 2
FLAT_OPTIONS ?=

IR_PART_REPORT ?= build/signoff/pdaf_part/report.json
IR_TOP_REPORT ?= build/signoff/pdaf_top/report.json

# Keep a log of each measurement: $(call measure_log,NAME,COMMAND)
measure_log = set -o pipefail; mkdir -p $(CHECKS_BUILD); $(2) 2>&1 | tee $(CHECKS_BUILD)/$(1).log

.PHONY: measure flat-timing utilization slvt-share ir-split bank-power flat-netlists-placed scan-in-proof

measure: flat-timing utilization slvt-share ir-split bank-power

flat-timing:
	$(call measure_log,flat_timing,python3 $(MEASURE)/flat_timing.py \
	  --top-netlist $(FLAT_TOP_NETLIST) --part-netlist $(FLAT_PART_NETLIST) \
	  --top-spef '$(FLAT_TOP_SPEF)' --part-spef '$(FLAT_PART_SPEF)' \
	  --top-odb $(FLAT_TOP_ODB) --part-odb $(FLAT_PART_ODB) \
	  --jobs $(FLAT_JOBS) --out $(CHECKS_BUILD)/flat_timing $(FLAT_OPTIONS))

utilization:
	$(call measure_log,utilization,python3 $(MEASURE)/utilization.py \
	  --part $(MEASURE_PART_ODB) --top $(MEASURE_TOP_ODB) --keep $(CHECKS_BUILD)/layout_facts)

slvt-share:
	$(call measure_log,slvt_share,python3 $(MEASURE)/slvt_share.py --part $(MEASURE_PART_ODB) --top $(MEASURE_TOP_ODB))

# The proof behind the top's functional setup exception on the scan inputs,
# on the routed netlists
SCAN_IN_TOP_NETLIST ?= build/flow/pdaf_top/6_final.v
SCAN_IN_PART_NETLIST ?= build/flow/pdaf_part/6_final.v

scan-in-proof:
	$(call measure_log,scan_in_proof,python3 $(MEASURE)/scan_in_proof.py --top-netlist $(SCAN_IN_TOP_NETLIST) \
	  --part-netlist $(SCAN_IN_PART_NETLIST) --sdc flow/constraints/pdaf_top_func.sdc)

ir-split:
	$(call measure_log,ir_split,python3 $(MEASURE)/ir_split.py --part $(IR_PART_REPORT) --top $(IR_TOP_REPORT))

# Power that each SRAM counts, from the partition's sign-off power run
BANK_POWER_INSTANCES ?= build/signoff/pdaf_part/power/instances.tsv

bank-power:
	$(call measure_log,bank_power,python3 $(MEASURE)/bank_power.py --instances $(BANK_POWER_INSTANCES) \
	  --config signoff/pdaf_part.toml)

# Netlists of the placed databases, for a development run of flat timing
# without parasitics or clock trees
flat-netlists-placed:
	NETLIST_ODB=build/flow/pdaf_part/3_place.odb NETLIST_OUT=$(CHECKS_BUILD)/pdaf_part_place.v \
	  openroad -no_splash -exit $(MEASURE)/write_netlist.tcl
	NETLIST_ODB=build/flow/pdaf_top/3_place.odb NETLIST_OUT=$(CHECKS_BUILD)/pdaf_top_place.v \
	  openroad -no_splash -exit $(MEASURE)/write_netlist.tcl

# Bad inputs: each target passes only when its script fails on them

.PHONY: check-measure-bad check-flat-timing-bad check-utilization-bad check-slvt-share-bad check-ir-split-bad \
        check-ir-split-good check-scan-in-proof-bad check-scan-in-proof-good check-bank-power-bad

EXPECT_FAILURE := python3 $(MEASURE)/expect_failure.py

check-measure-bad: check-flat-timing-bad check-utilization-bad check-slvt-share-bad check-ir-split-bad \
                   check-ir-split-good check-scan-in-proof-bad check-scan-in-proof-good check-bank-power-bad

check-bank-power-bad:
	$(EXPECT_FAILURE) --says "FAIL u_history/g_bank[0].u_sram/u_macro counts 1 mW" \
	  --says "FAIL u_history/g_bank[1].u_sram/u_macro counts 1 mW" \
	  -- python3 $(MEASURE)/bank_power.py --instances tests/cases/bank_power_bad/instances.tsv \
	     --config signoff/pdaf_part.toml

check-flat-timing-bad:
	$(EXPECT_FAILURE) --says "FAIL setup func SS" --says "FAIL farthest-bank path 1, setup func" \
	  --says "FAIL farthest-bank path 2, hold func" --says "FAIL session hold shift FF" \
	  -- python3 $(MEASURE)/flat_timing.py --summarize tests/cases/flat_timing_bad
	$(EXPECT_FAILURE) --says "FAIL inputs" \
	  -- python3 $(MEASURE)/flat_timing.py --top-netlist tests/cases/flat_timing_bad/pdaf_top.v \
	     --part-netlist tests/cases/flat_timing_bad/pdaf_part.v --top-spef tests/cases/flat_timing_bad/pdaf_top.spef \
	     --part-spef tests/cases/flat_timing_bad/pdaf_part.spef --top-odb tests/cases/flat_timing_bad/pdaf_top.odb \
	     --part-odb tests/cases/flat_timing_bad/pdaf_part.odb --out $(CHECKS_BUILD)/flat_timing_bad

check-utilization-bad:
	$(EXPECT_FAILURE) --says "FAIL partition utilization" --says "FAIL north-south channel" \
	  -- python3 $(MEASURE)/utilization.py --part tests/cases/layout_bad/pdaf_part.json --top tests/cases/layout_bad/pdaf_top.json

check-slvt-share-bad:
	$(EXPECT_FAILURE) --says "FAIL pdaf_top SLVT share" \
	  -- python3 $(MEASURE)/slvt_share.py --part tests/cases/layout_bad/pdaf_part.json --top tests/cases/layout_bad/pdaf_top.json

check-ir-split-bad:
	$(EXPECT_FAILURE) --says "FAIL VDD drop in pdaf_top" --says "FAIL VDD drop at both levels" \
	  --says "FAIL pdaf_top VSS" --says "FAIL VSS drop in pdaf_top" \
	  -- python3 $(MEASURE)/ir_split.py --part tests/cases/ir_split_bad/pdaf_part_report.json \
	     --top tests/cases/ir_split_bad/pdaf_top_report.json

check-ir-split-good:
	python3 $(MEASURE)/ir_split.py --part tests/cases/ir_split_good/pdaf_part_report.json \
	  --top tests/cases/ir_split_good/pdaf_top_report.json

check-scan-in-proof-bad:
	$(EXPECT_FAILURE) --says "FAIL constraints: scan_en is not held" --says "FAIL constraints: no setup and hold" \
	  --says "FAIL scan_in[0] reaches u_part/leak/A" \
	  --says "FAIL scan_in[1]: u_part/\\chain1_head" --says "FAIL scan_in[2]: \\spine_head" \
	  -- python3 $(MEASURE)/scan_in_proof.py --top-netlist tests/cases/scan_in_bad/pdaf_top.v \
	     --part-netlist tests/cases/scan_in_bad/pdaf_part.v --sdc tests/cases/scan_in_bad/pdaf_top_func.sdc

check-scan-in-proof-good:
	python3 $(MEASURE)/scan_in_proof.py --top-netlist tests/cases/scan_in_good/pdaf_top.v \
	  --part-netlist tests/cases/scan_in_good/pdaf_part.v --sdc tests/cases/scan_in_good/pdaf_top_func.sdc
