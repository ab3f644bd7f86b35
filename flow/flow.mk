# Physical flow of ths_chip, synthesis to global placement, on the flow scripts
# in $(FLOW_HOME). Each stage restarts from the first database whose inputs changed.

FLOW_MK := $(lastword $(MAKEFILE_LIST))
FLOW_DIR := $(patsubst %/,%,$(dir $(FLOW_MK)))
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ths_chip/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/ths_chip/$(FLOW_VARIANT)
FLOW_SDC = $(FLOW_DIR)/sdc/ths_chip_func.sdc
PLACED_ODB = $(FLOW_RESULTS)/3_6_place_repair_timing.odb

# The laid-out sources: the RTL with the patches of ECO 1 to ECO 3 applied
# (eco/apply.sh). ECO 4 synthesizes its own copy with FLOW_APPLY = --eco4.
FLOW_SOURCES ?= build/eco3
FLOW_APPLY ?= --eco3
FLOW_PATCHES ?= $(wildcard eco/*.patch eco/eco2/*.patch eco/eco3/*.patch)
FLOW_SOURCE_FILES = $$(ls $(abspath $(FLOW_SOURCES))/rtl/*.sv | sort | tr '\n' ' ')

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
       WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_VARIANT=$(FLOW_VARIANT) \
       VERILOG_FILES="$(FLOW_SOURCE_FILES)"

# The flow tracks its own inputs but not the hook scripts: a database older
# than one of its hooks is removed, and the flow rebuilds it and what follows.
define stale
	@for hook in $(2); do \
	  if [ -e $(FLOW_RESULTS)/$(1) ] && [ $$hook -nt $(FLOW_RESULTS)/$(1) ]; then \
	    echo "$$hook changed: rebuilding from $(1)"; rm -f $(FLOW_RESULTS)/$(1); \
	  fi; \
	done
endef

# Synthesis copies the constraints once. A newer SDC replaces that copy, so the
# flow reloads it from the synthesized database on without synthesizing again.
define fresh_sdc
	@if [ -e $(FLOW_RESULTS)/1_2_yosys.sdc ] && [ $(FLOW_SDC) -nt $(FLOW_RESULTS)/1_2_yosys.sdc ]; then \
	  echo "$(FLOW_SDC) changed: reloading it"; cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc; \
	fi
endef

PLACE_REPORT = PLACED_ODB=$(PLACED_ODB) PLACE_REPORTS=$(FLOW_REPORTS) \
  PLACE_LOGS=$(FLOW_WORK)/logs/ihp-sg13g2/ths_chip/$(FLOW_VARIANT) \
  FLOORPLAN_PLAN=$(FLOW_DIR)/floorplan.json QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads 4 -exit $(FLOW_DIR)/place_report.tcl \
  > $(FLOW_REPORTS)/place_report.log 2>&1 || (tail -20 $(FLOW_REPORTS)/place_report.log; exit 1)

.PHONY: sources synth floorplan place place-report flow-clean

# The copy is written again only when a source or patch changes, so that the
# flow keeps its synthesis otherwise
$(FLOW_SOURCES)/design.json: eco/apply.sh $(FLOW_PATCHES) \
  $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/murphi/*) design.json
	bash eco/apply.sh $(FLOW_APPLY) $(FLOW_SOURCES)

sources: $(FLOW_SOURCES)/design.json

synth: $(FLOW_SOURCES)/design.json
	$(ORFS) synth

floorplan: $(FLOW_SOURCES)/design.json
	$(fresh_sdc)
	$(call stale,2_1_floorplan.odb,$(FLOW_DIR)/config.mk $(FLOW_DIR)/floorplan.json $(FLOW_DIR)/core_area.tcl $(FLOW_DIR)/tracks.tcl $(FLOW_DIR)/fastroute.tcl $(FLOW_DIR)/scan.tcl)
	$(call stale,2_2_floorplan_macro.odb,$(FLOW_DIR)/floorplan.json)
	$(call stale,2_3_floorplan_tapcell.odb,$(FLOW_DIR)/rows.tcl)
	$(call stale,2_4_floorplan_pdn.odb,$(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pad_straps.tcl)
	$(ORFS) floorplan

# Placement, then setup repair on the placed database: the flow itself repairs
# timing only from the clock tree on, and high-fanout control nets need it first.
place: floorplan
	$(call stale,3_3_place_gp.odb,$(FLOW_DIR)/place.tcl)
	$(ORFS) place
	$(call stale,3_6_place_repair_timing.odb,$(FLOW_DIR)/place_repair.tcl)
	$(ORFS) place_repair_timing
	$(PLACE_REPORT)

# Layout picture and utilization of the placed database
place-report:
	$(PLACE_REPORT)

flow-clean:
	rm -rf $(FLOW_WORK)
