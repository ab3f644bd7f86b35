# Monsaraz-THS build and checks. Results go to build/, which may be a link.

SHELL := /bin/bash
CONFIG := signoff/ths_chip.toml
JOBS ?= 8

.PHONY: all ci print-ci-steps cases model model-eco1 model-test selftest bench latency function function-eco1 function-eco2 early floorplan-check own-checks own-checks-eco1 own-checks-eco2 signoff signoff-parallel em-ir-report em-ir-report-eco1 em-ir-report-eco2 views views-eco1 views-eco2 clean

all: ci

# Reference model, case files and the model's own tests
cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q tests/model

# Murphi models (outside CI); model-eco1 runs ECO 1's patched copy
model:
	bash model/murphi/run.sh

model-eco1:
	bash eco/apply.sh build/eco1
	SRC=build/eco1 MURPHI_BUILD=build/murphi_eco1 bash model/murphi/run.sh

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

# ECO 1 on release 1.0: the patched sources' lock, design and bench
ECO1_CONFIG := signoff/ths_chip_eco1.toml
function-eco1:
	bash eco/apply.sh build/eco1
	signoff run $(ECO1_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/function_eco1

# ECO 2 on release 1.1: the same for its patched sources
ECO2_CONFIG := signoff/ths_chip_eco2.toml
function-eco2:
	bash eco/apply.sh --eco2 build/eco2
	signoff run $(ECO2_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/function_eco2

# What CI runs on every landing
CI_STEPS := model-test selftest latency function function-eco1 function-eco2 early floorplan-check
ci: $(CI_STEPS)

print-ci-steps:
	@echo $(CI_STEPS)

# Whole chip to GDS, the sign-off run with its figures recorded, and the own
# checks of the layout (hours; outside CI). The layout judged is the ECO
# stage's third pass (flow/backend/eco.tcl), each pass taking its targets
# from its input database's own extraction and timing.
FINAL = build/flow_backend/results/ihp-sg13g2/ths_chip/base_eco3
OWN_RUN = build/signoff/ths_chip
OWN_RTL =
own-checks:
	python3 scripts/check_em.py --run $(OWN_RUN)
	python3 scripts/check_trunks.py $(FINAL)/6_final.odb
	python3 scripts/check_signal_layers.py $(FINAL)/6_final.odb
	python3 doc/pinout.py --check --database $(FINAL)/6_final.odb
	for corner in slow typ fast; do RUN=$(OWN_RUN) CORNER=$$corner openroad -exit scripts/check_clk_sys_insertion.tcl || exit 1; done
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(FINAL)/6_final.gds
	python3 scripts/check_utilization.py $(PLACED_ODB) $(FINAL)/6_final.odb
	bash scripts/scan_flush.sh $(FINAL)/6_final.v
	bash scripts/reset_xcheck.sh $(OWN_RTL)

# The same checks on ECO 1's layout and patched sources
ECO1_FINAL = build/flow_backend/results/ihp-sg13g2/ths_chip/eco1
own-checks-eco1:
	$(MAKE) own-checks FINAL=$(ECO1_FINAL) OWN_RUN=build/signoff/ths_chip_eco1 \
	  OWN_RTL="build/eco1/rtl/ths_pkg.sv $$(ls build/eco1/rtl/*.sv | grep -v '/ths_pkg.sv$$' | tr '\n' ' ')"

# The same checks on ECO 2's layout and patched sources
ECO2_FINAL = build/flow_backend/results/ihp-sg13g2/ths_chip/eco2
own-checks-eco2:
	$(MAKE) own-checks FINAL=$(ECO2_FINAL) OWN_RUN=build/signoff/ths_chip_eco2 \
	  OWN_RTL="build/eco2/rtl/ths_pkg.sv $$(ls build/eco2/rtl/*.sv | grep -v '/ths_pkg.sv$$' | tr '\n' ' ')"

# Release 1.0, release 1.1 (ECO 1 on 1.0's routed database) and release 1.2
# (ECO 2 on 1.1's). Each ECO stage starts once its input database exists, and
# each sign-off run once its layout exists, a slot of two is free and enough
# memory is available (scripts/signoff_slot.sh); every stage and run is timed
# into build/stamps/times.log, and memory is sampled into build/stamps/memory.log.
SIGNOFF_JOBS ?= 4
STAMPS = build/stamps
ECO_MAKE = $(MAKE) -j1 -f Makefile -f flow/backend.mk -f flow/eco1/eco1.mk -f flow/eco2/eco2.mk
TIMED = bash scripts/timed.sh $(STAMPS)/times.log
SLOT = bash scripts/signoff_slot.sh $(STAMPS)

signoff:
	@mkdir -p $(STAMPS) && rm -f $(STAMPS)/*.done $(STAMPS)/signoff_last_start
	bash scripts/memory_log.sh $(STAMPS)/memory.log $(STAMPS)/memory.pid
	$(TIMED) place $(MAKE) -j1 place
	$(TIMED) release-1.0 $(MAKE) -j1 -f Makefile -f flow/backend.mk eco
	$(MAKE) -j4 signoff-parallel; status=$$?; kill $$(cat $(STAMPS)/memory.pid) 2>/dev/null; exit $$status

signoff-parallel: $(STAMPS)/signoff_ths_chip.done $(STAMPS)/signoff_ths_chip_eco1.done $(STAMPS)/signoff_ths_chip_eco2.done

$(STAMPS)/eco1.done:
	$(TIMED) eco1-stage $(ECO_MAKE) eco1
	@touch $@

$(STAMPS)/eco2.done: $(STAMPS)/eco1.done
	$(TIMED) eco2-stage $(ECO_MAKE) eco2
	@touch $@

$(STAMPS)/signoff_ths_chip.done:
	$(SLOT) $(TIMED) signoff-ths_chip signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/ths_chip
	$(TIMED) own-checks-ths_chip $(MAKE) -j1 own-checks
	$(TIMED) em-ir-ths_chip $(MAKE) -j1 em-ir-report
	@touch $@

$(STAMPS)/signoff_ths_chip_eco1.done: $(STAMPS)/eco1.done
	$(SLOT) $(TIMED) signoff-ths_chip_eco1 signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/ths_chip_eco1
	$(TIMED) own-checks-ths_chip_eco1 $(MAKE) -j1 own-checks-eco1
	$(TIMED) em-ir-ths_chip_eco1 $(MAKE) -j1 em-ir-report-eco1
	@touch $@

$(STAMPS)/signoff_ths_chip_eco2.done: $(STAMPS)/eco2.done
	$(SLOT) $(TIMED) signoff-ths_chip_eco2 signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/ths_chip_eco2
	$(TIMED) own-checks-ths_chip_eco2 $(MAKE) -j1 own-checks-eco2
	$(TIMED) em-ir-ths_chip_eco2 $(MAKE) -j1 em-ir-report-eco2
	@touch $@

# Supply reports per rail from the whole sign-off run, for the hand-off
RUN_LABEL ?= final
em-ir-report:
	python3 scripts/power_report.py --run build/signoff/ths_chip --label $(RUN_LABEL) --out runs/em_ir

ECO1_LABEL ?= final
em-ir-report-eco1:
	python3 scripts/power_report.py --run build/signoff/ths_chip_eco1 --config $(ECO1_CONFIG) \
	  --label $(ECO1_LABEL) --out runs/em_ir_eco1

ECO2_LABEL ?= final
em-ir-report-eco2:
	python3 scripts/power_report.py --run build/signoff/ths_chip_eco2 --config $(ECO2_CONFIG) \
	  --label $(ECO2_LABEL) --out runs/em_ir_eco2

include flow/views.mk

# Hand-off views of the ECOs' layouts
views: views-eco1 views-eco2
views-eco1:
	$(MAKE) build/views_eco1/readback.log VIEWS=build/views_eco1 VIEWS_FINAL=$(ECO1_FINAL) \
	  VIEWS_SIGNOFF=build/signoff/ths_chip_eco1

views-eco2:
	$(MAKE) build/views_eco2/readback.log VIEWS=build/views_eco2 VIEWS_FINAL=$(ECO2_FINAL) \
	  VIEWS_SIGNOFF=build/signoff/ths_chip_eco2

clean:
	rm -rf build/*
