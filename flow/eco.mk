# Second round of the ECO stage, included after flow/backend.mk. It runs the
# same script on the first round's database, with targets from that
# database's own extraction and timing: edits of the first round move the
# timing of their neighbours (a clock buffer that takes a pin off a branch
# net speeds up the rest of that branch), which only a new extraction shows.
# Its cells are named eco2_*, and its setup target is 0.1 ns.

ifndef DESIGN_CONFIG

ECO2_VARIANT = $(ECO_VARIANT)2
ECO2_RESULTS = $(BACKEND_WORK)/results/ihp-sg13g2/ths_chip/$(ECO2_VARIANT)
ECO2_LOGS = $(BACKEND_WORK)/logs/ihp-sg13g2/ths_chip/$(ECO2_VARIANT)
ECO2_TARGETS = $(BACKEND_WORK)/reports/ihp-sg13g2/ths_chip/$(ECO2_VARIANT)/eco_targets
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BACKEND_CONFIG)) WORK_HOME=$(abspath $(BACKEND_WORK)) \
  FLOW_VARIANT=$(ECO2_VARIANT) NUM_CORES=$(BACKEND_CORES)

$(ECO2_TARGETS)/done: $(ECO_RESULTS)/6_1_fill.odb $(BACKEND_FLOW)/backend/routed_timing.tcl
	@rm -f $@
	$(call routed_timing,$(abspath $<),$(ECO2_TARGETS))
	@touch $@

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_1_fill.odb $(ECO2_TARGETS)/done $(BACKEND_FLOW)/backend/eco.tcl
	@mkdir -p $(dir $@) $(ECO_OBJECTS)/$(ECO2_VARIANT)
	cp -r $(ECO_OBJECTS)/$(BACKEND_VARIANT)/. $(ECO_OBJECTS)/$(ECO2_VARIANT)/
	ECO_SOURCE=$(abspath $(ECO_RESULTS)/6_1_fill.odb) ECO_TARGETS=$(abspath $(ECO2_TARGETS)) \
	  ECO_PREFIX=eco2 ECO_SETUP_TARGET=0.1 \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(abspath $(BACKEND_FLOW)/backend/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco

$(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_1_merged.gds: $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_ORFS) do-6_report do-gds

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_merged.gds $(GDS_INPUTS)
	$(call finish_gds,$<,$@,$(ECO2_LOGS))

.PHONY: eco2
eco2: $(ECO2_RESULTS)/6_final.gds

endif
