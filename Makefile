# Monsaraz-THS build and checks. Results go to build/, which may be a link.

SHELL := /bin/bash
CONFIG := signoff/ths_chip.toml
JOBS ?= 8

.PHONY: all ci print-ci-steps cases model model-test selftest bench latency function early floorplan-check own-checks signoff em-ir-report views clean

all: ci

# Reference model, case files and the model's own tests
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q tests/model

# Murphi models (outside CI)
model:
	bash model/murphi/run.sh

# Bench and unit benches
bench:
	bash scripts/run_bench.sh

latency:
	bash scripts/merge_latency.sh

# Sign-off of the sources: lock, design and bench (mutants from the first passing bench)
function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

include flow/flow.mk

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) -j $(JOBS) --early $(PLACED_ODB) --out build/signoff/early

floorplan-check: place
	python3 scripts/check_floorplan.py $(PLACED_ODB)

# Own checks, each on its failing and passing inputs; the pinout table is current
selftest:
	bash tests/own_checks/run_selftest.sh
	python3 doc/pinout.py --check

# What CI runs on every landing
CI_STEPS := model-test selftest latency function early floorplan-check
ci: $(CI_STEPS)

print-ci-steps:
	@echo $(CI_STEPS)

# Whole chip to GDS, the sign-off run with its figures recorded, and the own
# checks of the layout (hours; outside CI). The layout judged is the ECO
# stage's third pass (flow/backend/eco.tcl), each pass taking its targets
# from its input database's own extraction and timing.
FINAL = build/flow_backend/results/ihp-sg13g2/ths_chip/base_eco3
own-checks:
	python3 scripts/check_em.py --run build/signoff/ths_chip
	python3 scripts/check_trunks.py $(FINAL)/6_final.odb
	python3 scripts/check_signal_layers.py $(FINAL)/6_final.odb
	python3 doc/pinout.py --check --database $(FINAL)/6_final.odb
	for corner in slow typ fast; do CORNER=$$corner openroad -exit scripts/check_clk_sys_insertion.tcl || exit 1; done
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(FINAL)/6_final.gds
	python3 scripts/check_utilization.py $(PLACED_ODB) $(FINAL)/6_final.odb
	bash scripts/scan_flush.sh $(FINAL)/6_final.v
	bash scripts/reset_xcheck.sh

signoff: place
	$(MAKE) -f Makefile -f flow/backend.mk eco
	signoff run $(CONFIG) -j $(JOBS) --record --out build/signoff/ths_chip
	$(MAKE) own-checks
	$(MAKE) em-ir-report

# Supply reports per rail from the whole sign-off run, for the hand-off
RUN_LABEL ?= final
em-ir-report:
	python3 scripts/power_report.py --run build/signoff/ths_chip --label $(RUN_LABEL) --out runs/em_ir

include flow/views.mk

clean:
	rm -rf build/*
