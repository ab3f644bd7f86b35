# ECO 1 on release 1.0, after flow/backend.mk: the patched sources are
# synthesized alone, the changed registers' fan-in cones go into the
# release's routed database, and the result is a variant of its own.

ECO1_COPY = build/eco1
ECO1_FLOW = build/eco1_flow
ECO1_SYNTH = $(ECO1_FLOW)/results/ihp-sg13g2/ths_chip/base/1_2_yosys.v
RELEASE_VARIANT = $(ECO3_VARIANT)
RELEASE_RESULTS = $(ECO3_RESULTS)
ECO1_VARIANT = eco1
ECO1_RESULTS = $(BACKEND_WORK)/results/ihp-sg13g2/ths_chip/$(ECO1_VARIANT)
ECO1_REPORTS = $(BACKEND_WORK)/reports/ihp-sg13g2/ths_chip/$(ECO1_VARIANT)
ECO1_LOGS = $(BACKEND_WORK)/logs/ihp-sg13g2/ths_chip/$(ECO1_VARIANT)
ECO1_PATCH = $(ECO1_REPORTS)/patch.json
ECO1_BEFORE = $(BACKEND_WORK)/reports/ihp-sg13g2/ths_chip/$(RELEASE_VARIANT)/routed_timing
ECO1_AFTER = $(ECO1_REPORTS)/routed_timing
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BACKEND_CONFIG)) WORK_HOME=$(abspath $(BACKEND_WORK)) \
  FLOW_VARIANT=$(ECO1_VARIANT) NUM_CORES=$(BACKEND_CORES)
ECO1_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: eco1 eco1-sources eco1-synth eco1-pictures

# Patched copy of the sources
$(ECO1_COPY)/design.json: eco/apply.sh $(wildcard eco/*.patch) $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/murphi/*) design.json
	bash eco/apply.sh $(ECO1_COPY)

# Synthesis of the patched sources, with the release's settings. It follows
# the RTL and its patches only, so that a change of the tests leaves the
# layout alone.
$(ECO1_SYNTH): $(wildcard rtl/*.sv) $(wildcard eco/ths_*.patch) eco/apply.sh
	bash eco/apply.sh $(ECO1_COPY)
	$(MAKE) --no-print-directory -f Makefile synth FLOW_WORK=$(ECO1_FLOW) \
	  VERILOG_FILES="$$(ls $(abspath $(ECO1_COPY))/rtl/*.sv | sort | tr '\n' ' ')"

eco1-sources: $(ECO1_COPY)/design.json
eco1-synth: $(ECO1_SYNTH)

# The patch: changed registers, the cells of their new cones and the gates
# of the release that are left without a load
$(ECO1_PATCH): $(ECO1_SYNTH) $(RELEASE_RESULTS)/6_final.odb flow/eco1/cone.py
	@mkdir -p $(dir $@)
	python3 flow/eco1/cone.py --liberty $(ECO1_LIBERTY) \
	  --released $(FLOW_RESULTS)/1_2_yosys.v --routed $(RELEASE_RESULTS)/6_final.v \
	  --def $(RELEASE_RESULTS)/6_final.def --new $(ECO1_SYNTH) --out $@ \
	  > $(ECO1_REPORTS)/cone.log 2>&1 || { tail -20 $(ECO1_REPORTS)/cone.log; exit 1; }
	@grep '^patch:' $(ECO1_REPORTS)/cone.log

# The release's routed timing on its own extraction, which the stage reads
# back for every net it leaves alone
$(ECO1_BEFORE)/done: $(RELEASE_RESULTS)/6_final.odb $(BACKEND_FLOW)/backend/routed_timing.tcl
	@rm -f $@
	$(call routed_timing,$(abspath $<),$(ECO1_BEFORE))
	@touch $@

$(ECO1_RESULTS)/6_1_fill.odb: $(RELEASE_RESULTS)/6_final.odb $(ECO1_BEFORE)/done $(ECO1_PATCH) flow/eco1/eco1.tcl
	@mkdir -p $(dir $@) $(ECO_OBJECTS)/$(ECO1_VARIANT)
	cp -r $(ECO_OBJECTS)/$(BACKEND_VARIANT)/. $(ECO_OBJECTS)/$(ECO1_VARIANT)/
	ECO_SOURCE=$(abspath $(RELEASE_RESULTS)/6_final.odb) ECO_TIMING=$(abspath $(ECO1_BEFORE)) \
	  ECO_PATCH=$(abspath $(ECO1_PATCH)) ECO1_SCRIPTS=$(abspath flow/eco1) \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(abspath flow/eco1/eco1.tcl) RUN_LOG_NAME_STEM=6_0_eco1

$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_1_merged.gds: $(ECO1_RESULTS)/6_1_fill.odb
	$(ECO1_ORFS) do-6_report do-gds

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_merged.gds $(GDS_INPUTS)
	$(call finish_gds,$<,$@,$(ECO1_LOGS))

# The ECO's routed timing on its own extraction; a miss stops the stage
$(ECO1_AFTER)/done: $(ECO1_RESULTS)/6_final.odb $(BACKEND_FLOW)/backend/routed_timing.tcl
	@rm -f $@
	$(call routed_timing,$(abspath $<),$(ECO1_AFTER))
	@cat $(ECO1_AFTER)/*/*/summary.txt | awk '/^ *violating endpoints/ { lines++; if ($$NF != 0) missed++ } \
	  END { if (lines != 10) { print "ECO 1: " lines " of 10 endpoint counts in the routed timing"; exit 1 } \
	        if (missed) { print "ECO 1: " missed " routed timing checks with violating endpoints"; exit 1 } }'
	@touch $@

eco1: $(ECO1_COPY)/design.json $(ECO1_RESULTS)/6_final.gds $(ECO1_AFTER)/done

# Layout pictures of the ECO for the run record
ECO1_PICTURES ?= runs
eco1-pictures: $(ECO1_RESULTS)/6_final.odb
	ECO_ODB=$(abspath $<) ECO_PICTURES=$(abspath $(ECO1_PICTURES)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/eco1/picture.tcl > $(ECO1_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(ECO1_LOGS)/picture.log; exit 1; }
