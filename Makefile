# Lappet-PDAF

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: test ci signoff model-test bench latency fourstate reset-pulse powerup vectors help

help:
	@echo "make test        checks run by CI"
	@echo "make signoff     both levels to GDS, sign-off and the project's own checks"
	@echo "                 (RECORD=1: the sign-off runs record their figures in runs/signoff.csv)"
	@echo "make model-test  reference model tests"
	@echo "make bench       signoff function checks at both levels"
	@echo "make latency     lane-to-bank latency table and row times"
	@echo "make fourstate   four-state reset run in Icarus"
	@echo "make reset-pulse core reset pulses in mid-traffic"
	@echo "make powerup     the top bench from random power-up states"
	@echo "make vectors     regenerate tests/cases from the reference model"

# CI
test ci:
	python3 scripts/run_steps.py

signoff:
	python3 scripts/run_steps.py --signoff $(if $(RECORD),--record)

model-test:
	python3 scripts/run_steps.py model

bench:
	python3 scripts/run_steps.py part-bench top-bench

latency:
	python3 scripts/run_steps.py latency

fourstate:
	python3 scripts/run_steps.py fourstate

reset-pulse:
	bash tests/reset_pulse/run.sh

powerup:
	bash tests/powerup/run.sh

vectors:
	python3 tests/gen_vectors.py

-include flow/flow.mk
-include flow/route.mk
-include flow/top_route.mk
-include flow/checks.mk
-include tests/scan_flush/scan_flush.mk
