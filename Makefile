# Monsaraz-THS build and checks. Results go to build/, which may be a link.

SHELL := /bin/bash
CONFIG := signoff/ths_chip_eco4.toml
JOBS ?= 8

.PHONY: all ci print-ci-steps cases model model-eco1 model-test selftest bench latency sources release-sources function function-eco1 function-eco2 early floorplan-check own-checks own-checks-eco1 own-checks-eco2 signoff pictures em-ir-report em-ir-report-eco1 em-ir-report-eco2 views views-eco1 views-eco2 clean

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
bench: release-sources
	SRC=$(RELEASE_SOURCES) BENCH_BUILD=build/bench bash scripts/run_bench.sh

latency: release-sources
	SRC=$(RELEASE_SOURCES) bash scripts/merge_latency.sh

include flow/flow.mk

# The release's sources: the RTL with the patches of ECO 1 to ECO 4. The
# layout under the ECO is release 1.3's, from flow/flow.mk's sources.
RELEASE_SOURCES = build/eco4
ifneq ($(FLOW_SOURCES),$(RELEASE_SOURCES))
$(RELEASE_SOURCES)/design.json: eco/apply.sh $(wildcard eco/*.patch eco/eco2/*.patch eco/eco3/*.patch eco/eco4/*.patch) \
  $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/murphi/*) design.json
	bash eco/apply.sh --eco4 $(RELEASE_SOURCES)
endif

release-sources: $(RELEASE_SOURCES)/design.json

# Sign-off of the release's sources: lock, design, bench, coverage and mutants
function: release-sources
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) -j $(JOBS) --early $(PLACED_ODB) --out build/signoff/early

floorplan-check: place
	python3 scripts/check_floorplan.py $(PLACED_ODB)

# Own checks, each on its failing and passing inputs; the pinout table is current
selftest:
	bash tests/own_checks/run_selftest.sh
	python3 doc/pinout.py --check

# Releases 1.1 and 1.2 (ECO 1 and ECO 2 on the routed databases of the
# releases before them) build at commit ef1c266, with the targets below and
# flow/eco1, flow/eco2; they are outside the build and CI from release 1.3 on.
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
CI_STEPS := model-test selftest latency function early floorplan-check
ci: $(CI_STEPS)

print-ci-steps:
	@echo $(CI_STEPS)

# Whole chip to GDS, the sign-off run with its figures recorded, and the own
# checks of the layout (hours; outside CI). The layout judged is ECO 4's
# (flow/eco4/eco4.mk) on release 1.3's, which is the ECO stage's fourth pass
# (flow/backend/eco.tcl), each pass taking its targets from its input
# database's own extraction and timing, with antenna diodes at the hardened
# blocks' edges on it (flow/eco4/eco4.mk, target diodes, variant eco4d) and
# the wires too close to a clock trunk routed again (target spacing, variant
# eco4s): release 1.5. The GDS antenna check takes about 20 minutes at
# ANTENNA_THREADS.
FINAL = build/flow_backend/results/ihp-sg13g2/ths_chip/eco4s
ANTENNA_THREADS ?= 8
OWN_RUN = build/signoff/ths_chip_eco4
OWN_RTL = $(RELEASE_SOURCES)/rtl/ths_pkg.sv $$(ls $(RELEASE_SOURCES)/rtl/*.sv | grep -v '/ths_pkg.sv$$' | tr '\n' ' ')
own-checks: release-sources
	python3 scripts/check_em.py --run $(OWN_RUN)
	python3 scripts/check_trunks.py $(FINAL)/6_final.odb
	python3 scripts/check_signal_layers.py $(FINAL)/6_final.odb
	python3 doc/pinout.py --check --database $(FINAL)/6_final.odb
	for corner in slow typ fast; do RUN=$(OWN_RUN) CORNER=$$corner openroad -exit scripts/check_clk_sys_insertion.tcl || exit 1; done
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(FINAL)/6_final.gds
	python3 scripts/check_utilization.py $(PLACED_ODB) $(FINAL)/6_final.odb
	bash scripts/scan_flush.sh $(FINAL)/6_final.v
	bash scripts/reset_xcheck.sh $(OWN_RTL)
	python3 scripts/check_antenna_gds.py $(FINAL)/6_final.gds --report $(OWN_RUN)/antenna_gds.lyrdb --threads $(ANTENNA_THREADS)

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

# Release 1.4 from the RTL to GDS: release 1.3's layout from the RTL with
# the patches of ECO 1 to ECO 3, ECO 4 on it, its sign-off run with the
# figures recorded, its own checks and its supply reports. Every step is
# timed into build/stamps/times.log, and memory is sampled into
# build/stamps/memory.log.
SIGNOFF_JOBS ?= 8
STAMPS = build/stamps
TIMED = bash scripts/timed.sh $(STAMPS)/times.log

# The sign-off run, own checks, supply reports and latency bench each run
# even when one before them fails, and make fails if any of them did.
signoff:
	@mkdir -p $(STAMPS)
	bash scripts/memory_log.sh $(STAMPS)/memory.log $(STAMPS)/memory.pid
	$(TIMED) place $(MAKE) -j1 place && $(TIMED) back-end $(MAKE) -j1 -f Makefile -f flow/backend.mk eco \
	  && $(TIMED) eco4 $(MAKE) -j1 -f Makefile -f flow/backend.mk -f flow/eco4/eco4.mk eco4 \
	  && $(TIMED) diodes $(MAKE) -j1 -f Makefile -f flow/backend.mk -f flow/eco4/eco4.mk diodes \
	  && $(TIMED) spacing $(MAKE) -j1 -f Makefile -f flow/backend.mk -f flow/eco4/eco4.mk spacing \
	  || { kill $$(cat $(STAMPS)/memory.pid); exit 1; }
	failed=0; \
	$(TIMED) signoff-ths_chip_eco4 signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/ths_chip_eco4 || failed=1; \
	$(TIMED) own-checks $(MAKE) -j1 own-checks || failed=1; \
	$(TIMED) em-ir $(MAKE) -j1 em-ir-report || failed=1; \
	$(TIMED) latency $(MAKE) -j1 latency || failed=1; \
	$(TIMED) pictures $(MAKE) -j1 pictures || failed=1; \
	kill $$(cat $(STAMPS)/memory.pid) 2>/dev/null; exit $$failed

# Layout pictures of the routed chip and of the diode stage's cells for the
# run record (runs/eco4d_chip.png, runs/eco4d_patch.png), on release 1.5's
# layout. Release 1.4's pictures of ECO 4's patch (runs/eco4_*.png) are made
# at commit 9dbea54.
pictures:
	ECO_ODB=$(abspath $(FINAL))/6_final.odb ECO_PICTURES=$(abspath runs) ECO_PREFIX=eco4d QT_QPA_PLATFORM=offscreen \
	  ECO_REGISTERS="" openroad -no_init -no_splash -exit flow/eco1/picture.tcl > build/picture.log 2>&1 \
	  || { tail -20 build/picture.log; exit 1; }

# Supply reports per rail from the whole sign-off run, for the hand-off
RUN_LABEL ?= final
em-ir-report:
	python3 scripts/power_report.py --run build/signoff/ths_chip_eco4 --config $(CONFIG) \
	  --label $(RUN_LABEL) --out runs/em_ir_eco4

ECO1_LABEL ?= final
em-ir-report-eco1:
	python3 scripts/power_report.py --run build/signoff/ths_chip_eco1 --config $(ECO1_CONFIG) \
	  --label $(ECO1_LABEL) --out runs/em_ir_eco1

ECO2_LABEL ?= final
em-ir-report-eco2:
	python3 scripts/power_report.py --run build/signoff/ths_chip_eco2 --config $(ECO2_CONFIG) \
	  --label $(ECO2_LABEL) --out runs/em_ir_eco2

include flow/views.mk

# Hand-off views of release 1.4, and of the ECOs' layouts at ef1c266
views: build/views/readback.log
views-eco1:
	$(MAKE) build/views_eco1/readback.log VIEWS=build/views_eco1 VIEWS_FINAL=$(ECO1_FINAL) \
	  VIEWS_SIGNOFF=build/signoff/ths_chip_eco1

views-eco2:
	$(MAKE) build/views_eco2/readback.log VIEWS=build/views_eco2 VIEWS_FINAL=$(ECO2_FINAL) \
	  VIEWS_SIGNOFF=build/signoff/ths_chip_eco2

clean:
	rm -rf build/*
