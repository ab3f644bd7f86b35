# Back end of ths_chip, included by flow/config.mk (settings) and by the top Makefile after flow/flow.mk (stages)

BACKEND_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
BACKEND_FLOW := $(patsubst %/,%,$(dir $(BACKEND_MK)))
export BACKEND_SCRIPTS = $(BACKEND_FLOW)/backend

ifdef DESIGN_CONFIG

# Scan chains, clock trunks and the tree. IHP's fanout limit of 8 binds the
# leaves. CTS_ARGS replaces the stock arguments, so they are repeated here;
# the trunk script adds the tap nets to it. The clock gate copies count as
# macro sinks for the tree builder, which by default clusters them four at a
# time over up to 1.6 mm: they are clustered like registers instead. With
# buffers every 300 um and sg13g2_buf_16 allowed, clk_sys insertion fell by
# 0.25 ns at slow after the tree (runs r07, r08).
export SCAN_STITCH_TCL = $(BACKEND_SCRIPTS)/scan_stitch.tcl
export PRE_CTS_TCL = $(BACKEND_SCRIPTS)/cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 120
export CTS_BUF_DISTANCE = 300
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $(CTS_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list {$(CTS_BUF_LIST)} -root_buf sg13g2_buf_16 -apply_ndr none

# Timing repair after the tree, against the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BACKEND_SCRIPTS)/post_cts.tcl
export BACKEND_SDC = $(BACKEND_FLOW)/sdc/ths_chip_func.sdc
export SLEW_MARGIN = 40
export CAP_MARGIN = 40
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.08

# Routing. Global routing stops on overflow: with -allow_congestion the
# router went on dropping non-default rules for over an hour here, the
# trunks' among them. Antennas and filler cells go in after global routing.
# Decap cells break Metal1 spacing on this kit, so only plain fillers go in.
export PRE_GLOBAL_ROUTE_TCL = $(BACKEND_SCRIPTS)/set_rc.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(BACKEND_SCRIPTS)/post_global_route.tcl
export ANTENNA_RATIO_MARGIN = 30
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# The flow passes FILL_CELLS to its route stage only; the hooks read this copy
export BACKEND_FILL_CELLS = $(FILL_CELLS)
export PRE_DETAIL_ROUTE_TCL = $(BACKEND_SCRIPTS)/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(BACKEND_SCRIPTS)/post_detail_route.tcl

# Final stage: fill and seal ring are added to the GDS, not the database
export USE_FILL = 0

else

# Stages. Each runs in its own work folder from a copy of the placed
# database, and restarts from the first result whose inputs changed.
BACKEND_WORK ?= build/flow_backend
BACKEND_VARIANT ?= $(FLOW_VARIANT)
BACKEND_RESULTS = $(BACKEND_WORK)/results/ihp-sg13g2/ths_chip/$(BACKEND_VARIANT)
BACKEND_REPORTS = $(BACKEND_WORK)/reports/ihp-sg13g2/ths_chip/$(BACKEND_VARIANT)
BACKEND_LOGS = $(BACKEND_WORK)/logs/ihp-sg13g2/ths_chip/$(BACKEND_VARIANT)
BACKEND_CONFIG = $(BACKEND_WORK)/config.mk
# The databases repeat exactly only at the same thread count: releases 1.0 to
# 1.2 were built at 8, release 1.3 at 12
BACKEND_CORES ?= 12
ECO_VARIANT ?= $(BACKEND_VARIANT)_eco
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

BACKEND_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BACKEND_CONFIG)) WORK_HOME=$(abspath $(BACKEND_WORK)) \
  FLOW_VARIANT=$(BACKEND_VARIANT) NUM_CORES=$(BACKEND_CORES)

CTS_INPUTS = $(BACKEND_MK) $(BACKEND_SDC_SOURCE) $(addprefix $(BACKEND_FLOW)/backend/,scan_stitch.tcl cts.tcl post_cts.tcl report.tcl set_rc.tcl)
ROUTE_INPUTS = $(BACKEND_FLOW)/backend/post_global_route.tcl $(BACKEND_FLOW)/backend/set_rc.tcl $(BACKEND_FLOW)/fastroute.tcl
DETAIL_INPUTS = $(BACKEND_FLOW)/backend/pre_detail_route.tcl $(BACKEND_FLOW)/backend/post_detail_route.tcl
GDS_INPUTS = $(BACKEND_FLOW)/backend/finish_gds.py
BACKEND_SDC_SOURCE = $(BACKEND_FLOW)/sdc/ths_chip_func.sdc

.PHONY: cts grt route finish gds eco routed-timing backend-clean

# The flow reads flow/config.mk, then these settings, unless config.mk
# includes them already
$(BACKEND_CONFIG): $(BACKEND_MK)
	@mkdir -p $(dir $@)
	@printf 'include %s\nifndef SCAN_STITCH_TCL\ninclude %s\nendif\n' \
	  $(abspath $(BACKEND_FLOW)/config.mk) $(BACKEND_MK) > $@

$(BACKEND_RESULTS)/3_place.odb: $(PLACED_ODB)
	@mkdir -p $(dir $@)
	cp $(FLOW_RESULTS)/3_place.sdc $(basename $@).sdc
	cp $(PLACED_ODB) $@

$(BACKEND_RESULTS)/4_cts.odb: $(BACKEND_RESULTS)/3_place.odb $(BACKEND_CONFIG) $(CTS_INPUTS)
	$(BACKEND_ORFS) do-cts

$(BACKEND_RESULTS)/5_1_grt.odb: $(BACKEND_RESULTS)/4_cts.odb $(ROUTE_INPUTS)
	$(BACKEND_ORFS) do-5_1_grt

# Detailed routing only on a global route without overflow, and once setup
# at global route, the stage before, is close. The calibrated estimates read
# pessimistic: after the tree r07 read -0.519 ns and r08 -0.842 ns, routed
# and extracted -0.452 and -0.781 ns. The gate reads the global route's own
# figure (its repair comes after the tree's): r12 read -1.329 ns after the
# tree and -0.714 ns at global route, r09 -0.798 and -0.748 ns.
ROUTE_GATE_NS ?= -1.0
$(BACKEND_RESULTS)/5_route.odb: $(BACKEND_RESULTS)/5_1_grt.odb $(DETAIL_INPUTS)
	@awk -v limit=$(ROUTE_GATE_NS) '/^global route: slow  setup WNS/ { found = 1; if ($$6 < limit) { print "Setup WNS " $$6 " ns at global route is below " limit " ns: no detailed routing"; exit 1 } } \
	  END { if (!found) { print "no setup WNS at slow in the global route report"; exit 1 } }' \
	  $(BACKEND_REPORTS)/5_1_grt_backend.rpt
	@awk '/Final congestion report/ { report = 1 } report && /^Total/ { overflow = $$NF; report = 0 } \
	  END { if (overflow != 0) { print "Global route overflow " overflow ": no detailed routing"; exit 1 } }' \
	  $(BACKEND_LOGS)/5_1_grt.log
	$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(BACKEND_RESULTS)/6_final.odb $(BACKEND_RESULTS)/6_1_merged.gds: $(BACKEND_RESULTS)/5_route.odb
	$(BACKEND_ORFS) do-finish do-gds

# GDS with the kit's seal ring and metal fill, in the top cell. The flow's
# own 6_final.gds is replaced.
define finish_gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r $(BACKEND_FLOW)/backend/finish_gds.py \
	  -rd input=$(1) -rd output=$(2) -rd top=ths_chip -rd def_file=$(dir $(1))6_final.def \
	  -rd sealring=$(KIT_SCRIPTS)/sealring.py \
	  > $(3)/6_finish_gds.log 2>&1 || (tail -20 $(3)/6_finish_gds.log; exit 1)
endef

$(BACKEND_RESULTS)/6_final.gds: $(BACKEND_RESULTS)/6_1_merged.gds $(GDS_INPUTS)
	$(call finish_gds,$<,$@,$(BACKEND_LOGS))

cts: $(BACKEND_RESULTS)/4_cts.odb
grt: $(BACKEND_RESULTS)/5_1_grt.odb
route: $(BACKEND_RESULTS)/5_route.odb
finish gds: $(BACKEND_RESULTS)/6_final.gds

# Scripted ECO on the routed database, as a variant of its own whose
# 6_1_fill.odb the flow's final report and GDS steps take up. Its targets
# come from the routed database's own timing, extracted and timed as
# sign-off does it (routed_timing.tcl, each mode and corner in a session of
# its own); the ECO reads that extraction back for its corners. Clock and
# trunk nets keep their wires.
ECO_RESULTS = $(BACKEND_WORK)/results/ihp-sg13g2/ths_chip/$(ECO_VARIANT)
ECO_LOGS = $(BACKEND_WORK)/logs/ihp-sg13g2/ths_chip/$(ECO_VARIANT)
ECO_TARGETS = $(BACKEND_REPORTS)/eco_targets
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BACKEND_CONFIG)) WORK_HOME=$(abspath $(BACKEND_WORK)) \
  FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(BACKEND_CORES)
ECO_OBJECTS = $(BACKEND_WORK)/objects/ihp-sg13g2/ths_chip
ROUTED_TIMING_RUNS = slow/func fast/func slow/shift fast/shift typ/func

# $(1) routed database, $(2) report folder
define routed_timing
	@mkdir -p $(2)
	@for run in $(ROUTED_TIMING_RUNS); do \
	  corner=$${run%/*}; mode=$${run#*/}; log=$(2)/$${mode}_$${corner}.log; \
	  echo "Routed timing $$mode $$corner: $$log"; \
	  CORNER=$$corner MODE=$$mode ODB=$(1) OUT=$(2) \
	    openroad -no_init -no_splash -threads $(BACKEND_CORES) -exit $(BACKEND_FLOW)/backend/routed_timing.tcl \
	    > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  sed "s/^/  /" $(2)/$$mode/$${corner}_*/summary.txt || exit 1; \
	done
endef

$(ECO_TARGETS)/done: $(BACKEND_RESULTS)/6_final.odb $(BACKEND_FLOW)/backend/routed_timing.tcl
	@rm -f $@
	$(call routed_timing,$(abspath $<),$(ECO_TARGETS))
	@touch $@

$(ECO_RESULTS)/6_1_fill.odb: $(BACKEND_RESULTS)/6_final.odb $(ECO_TARGETS)/done $(BACKEND_FLOW)/backend/eco.tcl
	@mkdir -p $(dir $@) $(ECO_OBJECTS)/$(ECO_VARIANT)
	cp -r $(ECO_OBJECTS)/$(BACKEND_VARIANT)/. $(ECO_OBJECTS)/$(ECO_VARIANT)/
	ECO_SOURCE=$(abspath $(BACKEND_RESULTS)/6_final.odb) ECO_TARGETS=$(abspath $(ECO_TARGETS)) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(BACKEND_FLOW)/backend/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_1_merged.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds

# Second pass of the stage on the first pass's routed result, with targets
# from that result's own extraction and timing. The first pass reads the
# nets it edits from estimates: on r12 it read every endpoint as met, and
# three missed by up to 0.174 ns once its edits were routed. Cells of the
# second pass are named eco2_*.
ECO2_VARIANT ?= $(ECO_VARIANT)2
ECO2_RESULTS = $(BACKEND_WORK)/results/ihp-sg13g2/ths_chip/$(ECO2_VARIANT)
ECO2_LOGS = $(BACKEND_WORK)/logs/ihp-sg13g2/ths_chip/$(ECO2_VARIANT)
ECO2_TARGETS = $(BACKEND_WORK)/reports/ihp-sg13g2/ths_chip/$(ECO_VARIANT)/eco_targets
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BACKEND_CONFIG)) WORK_HOME=$(abspath $(BACKEND_WORK)) \
  FLOW_VARIANT=$(ECO2_VARIANT) NUM_CORES=$(BACKEND_CORES)

$(ECO2_TARGETS)/done: $(ECO_RESULTS)/6_final.odb $(BACKEND_FLOW)/backend/routed_timing.tcl
	@rm -f $@
	$(call routed_timing,$(abspath $<),$(ECO2_TARGETS))
	@touch $@

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(ECO2_TARGETS)/done $(BACKEND_FLOW)/backend/eco.tcl
	@mkdir -p $(dir $@) $(ECO_OBJECTS)/$(ECO2_VARIANT)
	cp -r $(ECO_OBJECTS)/$(BACKEND_VARIANT)/. $(ECO_OBJECTS)/$(ECO2_VARIANT)/
	ECO_SOURCE=$(abspath $(ECO_RESULTS)/6_final.odb) ECO_TARGETS=$(abspath $(ECO2_TARGETS)) ECO_PREFIX=eco2 \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(abspath $(BACKEND_FLOW)/backend/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco

$(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_1_merged.gds: $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_ORFS) do-6_report do-gds

# Third pass, alike, on the second's result; here a register that the routed
# timing reads under the target is skewed even where sizing lifts its
# estimate (r12's second pass: one endpoint at -0.007 ns, read as met after
# sizing), and a clock gate whose registers' clock pins are slow gets a
# buffer (r12: 12 pins over 150 ps at typical behind three gate copies).
# Cells of this pass are named eco3_*.
ECO3_VARIANT ?= $(ECO_VARIANT)3
ECO3_RESULTS = $(BACKEND_WORK)/results/ihp-sg13g2/ths_chip/$(ECO3_VARIANT)
ECO3_LOGS = $(BACKEND_WORK)/logs/ihp-sg13g2/ths_chip/$(ECO3_VARIANT)
ECO3_TARGETS = $(BACKEND_WORK)/reports/ihp-sg13g2/ths_chip/$(ECO2_VARIANT)/eco_targets
ECO3_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BACKEND_CONFIG)) WORK_HOME=$(abspath $(BACKEND_WORK)) \
  FLOW_VARIANT=$(ECO3_VARIANT) NUM_CORES=$(BACKEND_CORES)

$(ECO3_TARGETS)/done: $(ECO2_RESULTS)/6_final.odb $(BACKEND_FLOW)/backend/routed_timing.tcl
	@rm -f $@
	$(call routed_timing,$(abspath $<),$(ECO3_TARGETS))
	@touch $@

$(ECO3_RESULTS)/6_1_fill.odb: $(ECO2_RESULTS)/6_final.odb $(ECO3_TARGETS)/done $(BACKEND_FLOW)/backend/eco.tcl
	@mkdir -p $(dir $@) $(ECO_OBJECTS)/$(ECO3_VARIANT)
	cp -r $(ECO_OBJECTS)/$(BACKEND_VARIANT)/. $(ECO_OBJECTS)/$(ECO3_VARIANT)/
	ECO_SOURCE=$(abspath $(ECO2_RESULTS)/6_final.odb) ECO_TARGETS=$(abspath $(ECO3_TARGETS)) ECO_PREFIX=eco3 ECO_SKEW_ROUTED=1 ECO_GATE_REPEATERS=1 \
	  $(ECO3_ORFS) run RUN_SCRIPT=$(abspath $(BACKEND_FLOW)/backend/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco

$(ECO3_RESULTS)/6_final.odb $(ECO3_RESULTS)/6_1_merged.gds: $(ECO3_RESULTS)/6_1_fill.odb
	$(ECO3_ORFS) do-6_report do-gds

$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/6_1_merged.gds $(GDS_INPUTS)
	$(call finish_gds,$<,$@,$(ECO3_LOGS))

# Fourth pass, alike, on the third's result, with the slew step (3d) as well:
# r21's third pass left a gate into 203 fF whose slew broke two pins' limits
# at the slow corner, on paths with 30 ns of setup slack. Cells of this pass
# are named eco4_*.
ECO4_VARIANT ?= $(ECO_VARIANT)4
ECO4_RESULTS = $(BACKEND_WORK)/results/ihp-sg13g2/ths_chip/$(ECO4_VARIANT)
ECO4_LOGS = $(BACKEND_WORK)/logs/ihp-sg13g2/ths_chip/$(ECO4_VARIANT)
ECO4_TARGETS = $(BACKEND_WORK)/reports/ihp-sg13g2/ths_chip/$(ECO3_VARIANT)/eco_targets
ECO4_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BACKEND_CONFIG)) WORK_HOME=$(abspath $(BACKEND_WORK)) \
  FLOW_VARIANT=$(ECO4_VARIANT) NUM_CORES=$(BACKEND_CORES)

$(ECO4_TARGETS)/done: $(ECO3_RESULTS)/6_final.odb $(BACKEND_FLOW)/backend/routed_timing.tcl
	@rm -f $@
	$(call routed_timing,$(abspath $<),$(ECO4_TARGETS))
	@touch $@

$(ECO4_RESULTS)/6_1_fill.odb: $(ECO3_RESULTS)/6_final.odb $(ECO4_TARGETS)/done $(BACKEND_FLOW)/backend/eco.tcl
	@mkdir -p $(dir $@) $(ECO_OBJECTS)/$(ECO4_VARIANT)
	cp -r $(ECO_OBJECTS)/$(BACKEND_VARIANT)/. $(ECO_OBJECTS)/$(ECO4_VARIANT)/
	ECO_SOURCE=$(abspath $(ECO3_RESULTS)/6_final.odb) ECO_TARGETS=$(abspath $(ECO4_TARGETS)) ECO_PREFIX=eco4 ECO_SKEW_ROUTED=1 ECO_GATE_REPEATERS=1 ECO_SLEW_REPAIR=1 \
	  $(ECO4_ORFS) run RUN_SCRIPT=$(abspath $(BACKEND_FLOW)/backend/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco

$(ECO4_RESULTS)/6_final.odb $(ECO4_RESULTS)/6_1_merged.gds: $(ECO4_RESULTS)/6_1_fill.odb
	$(ECO4_ORFS) do-6_report do-gds

$(ECO4_RESULTS)/6_final.gds: $(ECO4_RESULTS)/6_1_merged.gds $(GDS_INPUTS)
	$(call finish_gds,$<,$@,$(ECO4_LOGS))

eco: $(ECO4_RESULTS)/6_final.gds

# Timing of a routed database on its own extraction, at sign-off's corners,
# modes and derates, one session each. The database is taken as it stands,
# so nothing is built here. The script extracts once per database into the
# report folder and leaves a SPEF for each corner there.
ROUTED_ODB ?= $(BACKEND_RESULTS)/6_final.odb
ROUTED_TIMING ?= $(BACKEND_REPORTS)/routed_timing
routed-timing:
	@test -f $(ROUTED_ODB) || { echo "No routed database $(ROUTED_ODB)"; exit 1; }
	$(call routed_timing,$(ROUTED_ODB),$(ROUTED_TIMING))

backend-clean:
	rm -rf $(BACKEND_WORK)

endif
