# ECO 4 on release 1.3, after flow/backend.mk: ECO 1's scripts by parameter,
# from release 1.3's routed database (the fourth timing pass) and synthesis,
# into variant eco4. The patch adds registers, which flow/eco1/cone.py hangs
# on leaf nets of the clock tree as scan flops on a clk_core chain (--scan). It is judged at global route before
# detailed routing. Only the clock trunks are held aside: the router kept
# less than Metal2's spacing from the held clock nets' wires, which it sees
# as obstructions, at 4 places in trial r36, so the tree's other nets are
# routed as neighbours like any net.

FOURTH_ECO_COPY = build/eco4
FOURTH_ECO_FLOW = build/eco4_flow
FOURTH_ECO_SYNTH = $(FOURTH_ECO_FLOW)/results/ihp-sg13g2/ths_chip/base/1_2_yosys.v
FOURTH_ECO_RELEASE = $(ECO4_RESULTS)
FOURTH_ECO_VARIANT = eco4
FOURTH_ECO_RESULTS = $(BACKEND_WORK)/results/ihp-sg13g2/ths_chip/$(FOURTH_ECO_VARIANT)
FOURTH_ECO_REPORTS = $(BACKEND_WORK)/reports/ihp-sg13g2/ths_chip/$(FOURTH_ECO_VARIANT)
FOURTH_ECO_LOGS = $(BACKEND_WORK)/logs/ihp-sg13g2/ths_chip/$(FOURTH_ECO_VARIANT)
FOURTH_ECO_PATCH = $(FOURTH_ECO_REPORTS)/patch.json
FOURTH_ECO_BEFORE = $(BACKEND_WORK)/reports/ihp-sg13g2/ths_chip/$(ECO4_VARIANT)/routed_timing
FOURTH_ECO_AFTER = $(FOURTH_ECO_REPORTS)/routed_timing
FOURTH_ECO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# Registers whose logic the patch changes. Their data-input cones are copied
# whole from the new netlist (cone.py --whole).
FOURTH_ECO_WHOLE = 'u_core\.u_matcher\.cfg_active_(pre|post|timeout)\[[0-9]+\]' 'u_core\.u_matcher\.cfg_applied' \
  'u_core\.u_window\.cand_fill_apply'
FOURTH_ECO_RTL_PATCHES = $(wildcard eco/ths_*.patch eco/eco2/ths_*.patch eco/eco3/ths_*.patch eco/eco4/ths_*.patch)
FOURTH_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BACKEND_CONFIG)) WORK_HOME=$(abspath $(BACKEND_WORK)) \
  FLOW_VARIANT=$(FOURTH_ECO_VARIANT) NUM_CORES=$(BACKEND_CORES)

.PHONY: eco4 eco4-synth eco4-patch

# Synthesis of the patched sources with the release's settings. It follows
# the RTL and its patches only, so that a change of the tests leaves the
# layout alone.
$(FOURTH_ECO_SYNTH): $(wildcard rtl/*.sv) $(FOURTH_ECO_RTL_PATCHES) eco/apply.sh
	bash eco/apply.sh --eco4 $(FOURTH_ECO_COPY)
	$(MAKE) --no-print-directory -f Makefile synth FLOW_WORK=$(FOURTH_ECO_FLOW) \
	  FLOW_SOURCES=$(FOURTH_ECO_COPY) FLOW_APPLY=--eco4 FLOW_PATCHES="$(FOURTH_ECO_RTL_PATCHES)"

eco4-synth: $(FOURTH_ECO_SYNTH)

# The patch against release 1.3's synthesis and routed netlist
$(FOURTH_ECO_PATCH): $(FOURTH_ECO_SYNTH) $(FLOW_RESULTS)/1_2_yosys.v $(FOURTH_ECO_RELEASE)/6_final.odb flow/eco1/cone.py flow/eco4/eco4.mk
	@mkdir -p $(dir $@)
	python3 flow/eco1/cone.py --liberty $(FOURTH_ECO_LIBERTY) --prefix $(FOURTH_ECO_VARIANT) --scan \
	  $(addprefix --whole ,$(FOURTH_ECO_WHOLE)) \
	  --released $(FLOW_RESULTS)/1_2_yosys.v --routed $(FOURTH_ECO_RELEASE)/6_final.v \
	  --def $(FOURTH_ECO_RELEASE)/6_final.def --new $(FOURTH_ECO_SYNTH) --out $@ \
	  > $(FOURTH_ECO_REPORTS)/cone.log 2>&1 || { tail -20 $(FOURTH_ECO_REPORTS)/cone.log; exit 1; }
	@grep '^patch:' $(FOURTH_ECO_REPORTS)/cone.log

eco4-patch: $(FOURTH_ECO_PATCH)

# Release 1.3's routed timing on its own extraction, which the stage reads
# back for every net it leaves alone
$(FOURTH_ECO_BEFORE)/done: $(FOURTH_ECO_RELEASE)/6_final.odb $(BACKEND_FLOW)/backend/routed_timing.tcl
	@rm -f $@
	$(call routed_timing,$(abspath $<),$(FOURTH_ECO_BEFORE))
	@touch $@

$(FOURTH_ECO_RESULTS)/6_1_fill.odb: $(FOURTH_ECO_RELEASE)/6_final.odb $(FOURTH_ECO_BEFORE)/done $(FOURTH_ECO_PATCH) flow/eco1/eco1.tcl
	@mkdir -p $(dir $@) $(ECO_OBJECTS)/$(FOURTH_ECO_VARIANT)
	cp -r $(ECO_OBJECTS)/$(BACKEND_VARIANT)/. $(ECO_OBJECTS)/$(FOURTH_ECO_VARIANT)/
	ECO_SOURCE=$(abspath $(FOURTH_ECO_RELEASE)/6_final.odb) ECO_TIMING=$(abspath $(FOURTH_ECO_BEFORE)) \
	  ECO_PATCH=$(abspath $(FOURTH_ECO_PATCH)) ECO_PREFIX=$(FOURTH_ECO_VARIANT) ECO_LABEL="ECO 4" ECO_GRT_JUDGE=1 \
	  $(FOURTH_ECO_ORFS) run RUN_SCRIPT=$(abspath flow/eco1/eco1.tcl) RUN_LOG_NAME_STEM=6_0_eco4

$(FOURTH_ECO_RESULTS)/6_final.odb $(FOURTH_ECO_RESULTS)/6_1_merged.gds: $(FOURTH_ECO_RESULTS)/6_1_fill.odb
	$(FOURTH_ECO_ORFS) do-6_report do-gds

$(FOURTH_ECO_RESULTS)/6_final.gds: $(FOURTH_ECO_RESULTS)/6_1_merged.gds $(GDS_INPUTS)
	$(call finish_gds,$<,$@,$(FOURTH_ECO_LOGS))

# The written database checked by the router's own checker in a session of
# its own (inside the stage, its view of the restored trunks reads faults that
# the database does not have); a fault stops the stage
FOURTH_ECO_DRC = $(FOURTH_ECO_REPORTS)/6_final_drc.rpt
$(FOURTH_ECO_DRC): $(FOURTH_ECO_RESULTS)/6_final.odb
	@rm -f $@
	printf 'read_db %s\ndrt::check_drc -output_file %s\n' $(abspath $<) $(abspath $@).tmp > $(FOURTH_ECO_REPORTS)/6_final_drc.tcl
	openroad -no_init -no_splash -threads $(BACKEND_CORES) -exit $(FOURTH_ECO_REPORTS)/6_final_drc.tcl \
	  > $(FOURTH_ECO_LOGS)/6_final_drc.log 2>&1 || { tail -20 $(FOURTH_ECO_LOGS)/6_final_drc.log; exit 1; }
	@test -f $@.tmp || { echo "ECO 4: no report from the router's checker"; exit 1; }
	@faults=$$(grep -c 'violation type:' $@.tmp); \
	  if [ $$faults -ne 0 ]; then grep -A1 'violation type:' $@.tmp | head -20; echo "ECO 4: $$faults routing faults in 6_final.odb"; exit 1; fi; \
	  if [ -s $@.tmp ]; then echo "ECO 4: unread report of the router's checker"; exit 1; fi
	@mv $@.tmp $@
	@echo "ECO 4: 6_final.odb has no routing fault (drt::check_drc)"

# Routed timing on its own extraction; a miss stops the stage
$(FOURTH_ECO_AFTER)/done: $(FOURTH_ECO_RESULTS)/6_final.odb $(FOURTH_ECO_DRC) $(BACKEND_FLOW)/backend/routed_timing.tcl
	@rm -f $@
	$(call routed_timing,$(abspath $<),$(FOURTH_ECO_AFTER))
	@cat $(FOURTH_ECO_AFTER)/*/*/summary.txt | awk '/^ *violating endpoints/ { lines++; if ($$NF != 0) missed++ } \
	  END { if (lines != 10) { print "ECO 4: " lines " of 10 endpoint counts in the routed timing"; exit 1 } \
	        if (missed) { print "ECO 4: " missed " routed timing checks with violating endpoints"; exit 1 } }'
	@touch $@

eco4: $(FOURTH_ECO_RESULTS)/6_final.gds $(FOURTH_ECO_AFTER)/done

# Antenna diodes at the hardened blocks' edges, on ECO 4's routed database
# (variant eco4d), by ECO 1's script: the release's last stage.
# OpenROAD's check_antennas does not see the SRAMs' own wires and gates, so
# flow/eco4/diodes.tcl writes a patch of new cells only: one sg13g2_antennanp
# beside each signal input of an SRAM or pad whose driver stands further
# than DIODE_NEAR_UM from the pin, aimed at the edge of the halo in front of
# the pin, and one beside each standard-cell input that an SRAM or pad
# drives. The nets that take a diode are routed again, with the clock trunks
# held aside as in ECO 4. scripts/check_antenna_gds.py judges the GDS with
# the blocks' internals (make own-checks).
DIODE_VARIANT = eco4d
DIODE_RESULTS = $(BACKEND_WORK)/results/ihp-sg13g2/ths_chip/$(DIODE_VARIANT)
DIODE_REPORTS = $(BACKEND_WORK)/reports/ihp-sg13g2/ths_chip/$(DIODE_VARIANT)
DIODE_LOGS = $(BACKEND_WORK)/logs/ihp-sg13g2/ths_chip/$(DIODE_VARIANT)
DIODE_PATCH = $(DIODE_REPORTS)/patch.json
DIODE_HALO_UM := $(shell python3 -c 'import json; print(json.load(open("flow/floorplan.json"))["halo_um"])')
DIODE_NEAR_UM = 100
DIODE_AFTER = $(DIODE_REPORTS)/routed_timing
DIODE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BACKEND_CONFIG)) WORK_HOME=$(abspath $(BACKEND_WORK)) \
  FLOW_VARIANT=$(DIODE_VARIANT) NUM_CORES=$(BACKEND_CORES)

.PHONY: diodes diodes-patch

$(DIODE_PATCH): $(FOURTH_ECO_RESULTS)/6_final.odb flow/eco4/diodes.tcl flow/floorplan.json
	@mkdir -p $(dir $@)
	DIODE_SOURCE=$(abspath $<) DIODE_PATCH=$(abspath $@) DIODE_PREFIX=$(DIODE_VARIANT) \
	  DIODE_HALO_UM=$(DIODE_HALO_UM) DIODE_NEAR_UM=$(DIODE_NEAR_UM) \
	  openroad -no_init -no_splash -exit flow/eco4/diodes.tcl > $(DIODE_REPORTS)/diodes.log 2>&1 \
	  || { tail -20 $(DIODE_REPORTS)/diodes.log; exit 1; }
	@grep '^diodes:' $(DIODE_REPORTS)/diodes.log

diodes-patch: $(DIODE_PATCH)

$(DIODE_RESULTS)/6_1_fill.odb: $(FOURTH_ECO_RESULTS)/6_final.odb $(FOURTH_ECO_AFTER)/done $(DIODE_PATCH) flow/eco1/eco1.tcl
	@mkdir -p $(dir $@) $(ECO_OBJECTS)/$(DIODE_VARIANT)
	cp -r $(ECO_OBJECTS)/$(BACKEND_VARIANT)/. $(ECO_OBJECTS)/$(DIODE_VARIANT)/
	ECO_SOURCE=$(abspath $(FOURTH_ECO_RESULTS)/6_final.odb) ECO_TIMING=$(abspath $(FOURTH_ECO_AFTER)) \
	  ECO_PATCH=$(abspath $(DIODE_PATCH)) ECO_PREFIX=$(DIODE_VARIANT) ECO_LABEL="Block diodes" ECO_GRT_JUDGE=1 \
	  $(DIODE_ORFS) run RUN_SCRIPT=$(abspath flow/eco1/eco1.tcl) RUN_LOG_NAME_STEM=6_0_eco4d

$(DIODE_RESULTS)/6_final.odb $(DIODE_RESULTS)/6_1_merged.gds: $(DIODE_RESULTS)/6_1_fill.odb
	$(DIODE_ORFS) do-6_report do-gds

$(DIODE_RESULTS)/6_final.gds: $(DIODE_RESULTS)/6_1_merged.gds $(GDS_INPUTS)
	$(call finish_gds,$<,$@,$(DIODE_LOGS))

DIODE_DRC = $(DIODE_REPORTS)/6_final_drc.rpt
$(DIODE_DRC): $(DIODE_RESULTS)/6_final.odb
	@rm -f $@
	printf 'read_db %s\ndrt::check_drc -output_file %s\n' $(abspath $<) $(abspath $@).tmp > $(DIODE_REPORTS)/6_final_drc.tcl
	openroad -no_init -no_splash -threads $(BACKEND_CORES) -exit $(DIODE_REPORTS)/6_final_drc.tcl \
	  > $(DIODE_LOGS)/6_final_drc.log 2>&1 || { tail -20 $(DIODE_LOGS)/6_final_drc.log; exit 1; }
	@test -f $@.tmp || { echo "Block diodes: no report from the router's checker"; exit 1; }
	@faults=$$(grep -c 'violation type:' $@.tmp); \
	  if [ $$faults -ne 0 ]; then grep -A1 'violation type:' $@.tmp | head -20; echo "Block diodes: $$faults routing faults in 6_final.odb"; exit 1; fi; \
	  if [ -s $@.tmp ]; then echo "Block diodes: unread report of the router's checker"; exit 1; fi
	@mv $@.tmp $@
	@echo "Block diodes: 6_final.odb has no routing fault (drt::check_drc)"

# Routed timing of the diode stage on its own extraction; a miss stops the stage
$(DIODE_AFTER)/done: $(DIODE_RESULTS)/6_final.odb $(DIODE_DRC) $(BACKEND_FLOW)/backend/routed_timing.tcl
	@rm -f $@
	$(call routed_timing,$(abspath $<),$(DIODE_AFTER))
	@cat $(DIODE_AFTER)/*/*/summary.txt | awk '/^ *violating endpoints/ { lines++; if ($$NF != 0) missed++ } \
	  END { if (lines != 10) { print "Block diodes: " lines " of 10 endpoint counts in the routed timing"; exit 1 } \
	        if (missed) { print "Block diodes: " missed " routed timing checks with violating endpoints"; exit 1 } }'
	@touch $@

diodes: $(DIODE_RESULTS)/6_final.gds $(DIODE_AFTER)/done

# Trunk spacing, on the diode stage's routed database (variant eco4s), by
# ECO 1's script: the stages hold the clock trunks aside as routing
# obstructions, from which the router keeps only the minimum spacing, so a
# rerouted wire may run beside a 0.40 um trunk wire at less than the LEF's
# spacing for wide wires (0.24 um on Metal2 over a parallel run of more than
# 1 um, where the router may leave 0.21). flow/eco4/trunk_spacing.tcl measures
# every signal wire against the trunks' wires and writes a patch that routes
# the nets at fault again, with a band beside the held trunk as wide as the
# spacing missing; the same script must then find no fault on the result.
SPACING_VARIANT = eco4s
SPACING_RESULTS = $(BACKEND_WORK)/results/ihp-sg13g2/ths_chip/$(SPACING_VARIANT)
SPACING_REPORTS = $(BACKEND_WORK)/reports/ihp-sg13g2/ths_chip/$(SPACING_VARIANT)
SPACING_LOGS = $(BACKEND_WORK)/logs/ihp-sg13g2/ths_chip/$(SPACING_VARIANT)
SPACING_PATCH = $(SPACING_REPORTS)/patch.json
SPACING_AFTER = $(SPACING_REPORTS)/routed_timing
SPACING_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BACKEND_CONFIG)) WORK_HOME=$(abspath $(BACKEND_WORK)) \
  FLOW_VARIANT=$(SPACING_VARIANT) NUM_CORES=$(BACKEND_CORES)

.PHONY: spacing

$(SPACING_PATCH): $(DIODE_RESULTS)/6_final.odb flow/eco4/trunk_spacing.tcl
	@mkdir -p $(dir $@)
	SPACING_SOURCE=$(abspath $<) SPACING_PATCH=$(abspath $@) \
	  openroad -no_init -no_splash -exit flow/eco4/trunk_spacing.tcl > $(SPACING_REPORTS)/trunk_spacing_before.log 2>&1 \
	  || { tail -20 $(SPACING_REPORTS)/trunk_spacing_before.log; exit 1; }
	@grep '^FAULT\|^trunk spacing:' $(SPACING_REPORTS)/trunk_spacing_before.log

$(SPACING_RESULTS)/6_1_fill.odb: $(DIODE_RESULTS)/6_final.odb $(DIODE_AFTER)/done $(SPACING_PATCH) flow/eco1/eco1.tcl
	@mkdir -p $(dir $@) $(ECO_OBJECTS)/$(SPACING_VARIANT)
	cp -r $(ECO_OBJECTS)/$(BACKEND_VARIANT)/. $(ECO_OBJECTS)/$(SPACING_VARIANT)/
	ECO_SOURCE=$(abspath $(DIODE_RESULTS)/6_final.odb) ECO_TIMING=$(abspath $(DIODE_AFTER)) \
	  ECO_PATCH=$(abspath $(SPACING_PATCH)) ECO_PREFIX=$(SPACING_VARIANT) ECO_LABEL="Trunk spacing" ECO_GRT_JUDGE=1 \
	  $(SPACING_ORFS) run RUN_SCRIPT=$(abspath flow/eco1/eco1.tcl) RUN_LOG_NAME_STEM=6_0_eco4s

$(SPACING_RESULTS)/6_final.odb $(SPACING_RESULTS)/6_1_merged.gds: $(SPACING_RESULTS)/6_1_fill.odb
	$(SPACING_ORFS) do-6_report do-gds

$(SPACING_RESULTS)/6_final.gds: $(SPACING_RESULTS)/6_1_merged.gds $(GDS_INPUTS)
	$(call finish_gds,$<,$@,$(SPACING_LOGS))

# The router's own checker, then the trunk spacing again, on the result
SPACING_DRC = $(SPACING_REPORTS)/6_final_drc.rpt
$(SPACING_DRC): $(SPACING_RESULTS)/6_final.odb flow/eco4/trunk_spacing.tcl
	@rm -f $@
	printf 'read_db %s\ndrt::check_drc -output_file %s\n' $(abspath $<) $(abspath $@).tmp > $(SPACING_REPORTS)/6_final_drc.tcl
	openroad -no_init -no_splash -threads $(BACKEND_CORES) -exit $(SPACING_REPORTS)/6_final_drc.tcl \
	  > $(SPACING_LOGS)/6_final_drc.log 2>&1 || { tail -20 $(SPACING_LOGS)/6_final_drc.log; exit 1; }
	@test -f $@.tmp || { echo "Trunk spacing: no report from the router's checker"; exit 1; }
	@faults=$$(grep -c 'violation type:' $@.tmp); \
	  if [ $$faults -ne 0 ]; then grep -A1 'violation type:' $@.tmp | head -20; echo "Trunk spacing: $$faults routing faults in 6_final.odb"; exit 1; fi; \
	  if [ -s $@.tmp ]; then echo "Trunk spacing: unread report of the router's checker"; exit 1; fi
	SPACING_SOURCE=$(abspath $<) openroad -no_init -no_splash -exit flow/eco4/trunk_spacing.tcl \
	  > $(SPACING_REPORTS)/trunk_spacing_after.log 2>&1 || { grep '^FAULT\|ERROR' $(SPACING_REPORTS)/trunk_spacing_after.log; exit 1; }
	@grep '^trunk spacing:' $(SPACING_REPORTS)/trunk_spacing_after.log
	@mv $@.tmp $@
	@echo "Trunk spacing: 6_final.odb has no routing fault (drt::check_drc) and no wire too close to a trunk"

# Routed timing on its own extraction; a miss stops the stage
$(SPACING_AFTER)/done: $(SPACING_RESULTS)/6_final.odb $(SPACING_DRC) $(BACKEND_FLOW)/backend/routed_timing.tcl
	@rm -f $@
	$(call routed_timing,$(abspath $<),$(SPACING_AFTER))
	@cat $(SPACING_AFTER)/*/*/summary.txt | awk '/^ *violating endpoints/ { lines++; if ($$NF != 0) missed++ } \
	  END { if (lines != 10) { print "Trunk spacing: " lines " of 10 endpoint counts in the routed timing"; exit 1 } \
	        if (missed) { print "Trunk spacing: " missed " routed timing checks with violating endpoints"; exit 1 } }'
	@touch $@

spacing: $(SPACING_RESULTS)/6_final.gds $(SPACING_AFTER)/done
