# ECO 2 on release 1.1, after flow/eco1/eco1.mk: ECO 1's scripts by
# parameter, from ECO 1's routed database and synthesis, into variant eco2.
# The patch is judged at global route (ECO_GRT_JUDGE) before detailed routing,
# and the clock nets near it keep their wires (ECO_HOLD_CLOCKS).

SECOND_ECO_COPY = build/eco2
SECOND_ECO_FLOW = build/eco2_flow
SECOND_ECO_SYNTH = $(SECOND_ECO_FLOW)/results/ihp-sg13g2/ths_chip/base/1_2_yosys.v
SECOND_ECO_VARIANT = eco2
SECOND_ECO_RESULTS = $(BACKEND_WORK)/results/ihp-sg13g2/ths_chip/$(SECOND_ECO_VARIANT)
SECOND_ECO_REPORTS = $(BACKEND_WORK)/reports/ihp-sg13g2/ths_chip/$(SECOND_ECO_VARIANT)
SECOND_ECO_LOGS = $(BACKEND_WORK)/logs/ihp-sg13g2/ths_chip/$(SECOND_ECO_VARIANT)
SECOND_ECO_PATCH = $(SECOND_ECO_REPORTS)/patch.json
SECOND_ECO_AFTER = $(SECOND_ECO_REPORTS)/routed_timing
SECOND_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BACKEND_CONFIG)) WORK_HOME=$(abspath $(BACKEND_WORK)) \
  FLOW_VARIANT=$(SECOND_ECO_VARIANT) NUM_CORES=$(BACKEND_CORES)

.PHONY: eco2 eco2-sources eco2-synth eco2-pictures

# Patched copy of the sources: ECO 1's patches, then ECO 2's
$(SECOND_ECO_COPY)/design.json: eco/apply.sh $(wildcard eco/*.patch eco/eco2/*.patch) $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/murphi/*) design.json
	bash eco/apply.sh --eco2 $(SECOND_ECO_COPY)

# Synthesis of the patched sources with the release's settings, from the RTL
# and its patches only
$(SECOND_ECO_SYNTH): $(wildcard rtl/*.sv) $(wildcard eco/ths_*.patch eco/eco2/ths_*.patch) eco/apply.sh
	bash eco/apply.sh --eco2 $(SECOND_ECO_COPY)
	$(MAKE) --no-print-directory -f Makefile synth FLOW_WORK=$(SECOND_ECO_FLOW) \
	  VERILOG_FILES="$$(ls $(abspath $(SECOND_ECO_COPY))/rtl/*.sv | sort | tr '\n' ' ')"

eco2-sources: $(SECOND_ECO_COPY)/design.json
eco2-synth: $(SECOND_ECO_SYNTH)

# The patch against ECO 1: its synthesis is the released one here
$(SECOND_ECO_PATCH): $(SECOND_ECO_SYNTH) $(ECO1_SYNTH) $(ECO1_RESULTS)/6_final.odb flow/eco1/cone.py
	@mkdir -p $(dir $@)
	python3 flow/eco1/cone.py --liberty $(ECO1_LIBERTY) --prefix $(SECOND_ECO_VARIANT) \
	  --released $(ECO1_SYNTH) --routed $(ECO1_RESULTS)/6_final.v \
	  --def $(ECO1_RESULTS)/6_final.def --new $(SECOND_ECO_SYNTH) --out $@ \
	  > $(SECOND_ECO_REPORTS)/cone.log 2>&1 || { tail -20 $(SECOND_ECO_REPORTS)/cone.log; exit 1; }
	@grep '^patch:' $(SECOND_ECO_REPORTS)/cone.log

# From ECO 1's routed database, with ECO 1's routed timing as the extraction
# of every net that the patch leaves alone
$(SECOND_ECO_RESULTS)/6_1_fill.odb: $(ECO1_RESULTS)/6_final.odb $(ECO1_AFTER)/done $(SECOND_ECO_PATCH) flow/eco1/eco1.tcl
	@mkdir -p $(dir $@) $(ECO_OBJECTS)/$(SECOND_ECO_VARIANT)
	cp -r $(ECO_OBJECTS)/$(BACKEND_VARIANT)/. $(ECO_OBJECTS)/$(SECOND_ECO_VARIANT)/
	ECO_SOURCE=$(abspath $(ECO1_RESULTS)/6_final.odb) ECO_TIMING=$(abspath $(ECO1_AFTER)) \
	  ECO_PATCH=$(abspath $(SECOND_ECO_PATCH)) ECO_PREFIX=$(SECOND_ECO_VARIANT) ECO_LABEL="ECO 2" ECO_GRT_JUDGE=1 ECO_HOLD_CLOCKS=1 \
	  $(SECOND_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco1/eco1.tcl) RUN_LOG_NAME_STEM=6_0_eco2

$(SECOND_ECO_RESULTS)/6_final.odb $(SECOND_ECO_RESULTS)/6_1_merged.gds: $(SECOND_ECO_RESULTS)/6_1_fill.odb
	$(SECOND_ECO_ORFS) do-6_report do-gds

$(SECOND_ECO_RESULTS)/6_final.gds: $(SECOND_ECO_RESULTS)/6_1_merged.gds $(GDS_INPUTS)
	$(call finish_gds,$<,$@,$(SECOND_ECO_LOGS))

# Routed timing on its own extraction; a miss stops the stage
$(SECOND_ECO_AFTER)/done: $(SECOND_ECO_RESULTS)/6_final.odb $(BACKEND_FLOW)/backend/routed_timing.tcl
	@rm -f $@
	$(call routed_timing,$(abspath $<),$(SECOND_ECO_AFTER))
	@cat $(SECOND_ECO_AFTER)/*/*/summary.txt | awk '/^ *violating endpoints/ { lines++; if ($$NF != 0) missed++ } \
	  END { if (lines != 10) { print "ECO 2: " lines " of 10 endpoint counts in the routed timing"; exit 1 } \
	        if (missed) { print "ECO 2: " missed " routed timing checks with violating endpoints"; exit 1 } }'
	@touch $@

eco2: $(SECOND_ECO_COPY)/design.json $(SECOND_ECO_RESULTS)/6_final.gds $(SECOND_ECO_AFTER)/done

# Layout pictures for the run record
SECOND_ECO_PICTURES ?= runs
eco2-pictures: $(SECOND_ECO_RESULTS)/6_final.odb
	ECO_ODB=$(abspath $<) ECO_PICTURES=$(abspath $(SECOND_ECO_PICTURES)) ECO_PREFIX=$(SECOND_ECO_VARIANT) \
	  ECO_REGISTERS="*u_config_core.applied_toggle* *u_config_core.apply_pending* *u_matcher.cfg_applied* *u_fill_control.apply_toggle*" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/eco1/picture.tcl > $(SECOND_ECO_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(SECOND_ECO_LOGS)/picture.log; exit 1; }
