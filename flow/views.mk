# Hand-off views of ths_chip, from the final routed database and the sign-off
# parasitics, each read back once. FINAL must be set before this file is
# included, because prerequisites are expanded as the file is read.

VIEWS_MK := $(lastword $(MAKEFILE_LIST))
VIEWS_SCRIPTS := $(patsubst %/,%,$(dir $(VIEWS_MK)))/views
VIEWS ?= build/views
VIEWS_FINAL ?= $(FINAL)
VIEWS_SIGNOFF ?= build/signoff/ths_chip_eco4
VIEWS_THREADS ?= 2

VIEWS_ODB = $(VIEWS_FINAL)/6_final.odb
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func shift
VIEWS_LOGS = $(VIEWS)/logs
VIEWS_WORK = $(VIEWS)/work

# A setting as the flow sees it: the design's configuration, then the platform's
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
views_setting = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s \
  -f $(FLOW_DIR)/config.mk -f $(VIEWS_PLATFORM)/config.mk PLATFORM_DIR=$(VIEWS_PLATFORM) \
  --eval 'views-setting: ; @echo $$($(1))' views-setting)

# Liberty files of a corner, by the first word of its name (slow, typ, fast)
views_libs = $(call views_setting,$(shell echo $(firstword $(subst _, ,$(1))) | tr a-z A-Z)_LIB_FILES)

# One OpenROAD session. A warning or error in its log fails the step and
# removes what it wrote.
define views_openroad
openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_SCRIPTS)/$(1) \
	  > $(VIEWS_LOGS)/$(2).log 2>&1 && ! grep -E '^\[(WARNING|ERROR)' $(VIEWS_LOGS)/$(2).log \
	  || { tail -20 $(VIEWS_LOGS)/$(2).log; rm -f $(3); exit 1; }
endef

VIEWS_GDS = $(VIEWS)/ths_chip.gds
VIEWS_LEF = $(VIEWS)/ths_chip.lef
VIEWS_VERILOG = $(VIEWS)/ths_chip.v
VIEWS_PG_VERILOG = $(VIEWS)/ths_chip.pg.v
VIEWS_MODELS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/ths_chip_$(corner).lib)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/ths_chip_$(corner).spef)
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS)/ths_chip_$(mode).sdc)

views: $(VIEWS)/readback.log

# GDS with seal ring and fill, as the back end wrote it
$(VIEWS_GDS): $(VIEWS_FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Abstract and netlists
$(VIEWS_LEF) $(VIEWS_VERILOG) $(VIEWS_PG_VERILOG) &: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/abstract.tcl $(FLOW_DIR)/config.mk
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_LIBS='$(call views_libs,typ)' VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_LEF) \
	  VIEWS_VERILOG=$(VIEWS_VERILOG) VIEWS_PG_VERILOG=$(VIEWS_PG_VERILOG) \
	  $(call views_openroad,abstract.tcl,abstract,$(VIEWS_LEF) $(VIEWS_VERILOG) $(VIEWS_PG_VERILOG))

# Constraints of each mode as the timer holds them, clocks propagated
$(VIEWS_SDCS): $(VIEWS)/ths_chip_%.sdc: $(FLOW_DIR)/sdc/ths_chip_%.sdc $(VIEWS_ODB) $(VIEWS_SCRIPTS)/sdc.tcl $(FLOW_DIR)/config.mk
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_LIBS='$(call views_libs,typ)' VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$< VIEWS_OUTPUT=$@ \
	  $(call views_openroad,sdc.tcl,sdc_$*,$@)

# Parasitics of each corner, as the sign-off run extracted them. The run
# must have judged this very database, as its report's input digests show.
$(VIEWS_SPEFS): $(VIEWS)/ths_chip_%.spef: $(VIEWS_SIGNOFF)/parasitics/%.spef $(VIEWS_SIGNOFF)/report.json $(VIEWS_ODB) $(VIEWS_SCRIPTS)/check_signoff_input.py
	python3 $(VIEWS_SCRIPTS)/check_signoff_input.py $(VIEWS_SIGNOFF)/report.json $(VIEWS_ODB)
	@mkdir -p $(@D)
	cp $< $@

# The timing model counts a driving cell on the clock ports into every arc,
# so the models are written from a copy of the functional SDC without one.
$(VIEWS_WORK)/model.sdc: $(FLOW_DIR)/sdc/ths_chip_func.sdc
	@mkdir -p $(@D)
	awk '/^[[:space:]]*set_driving_cell/ { skip = 1 } !skip { print } skip && !/\\$$/ { skip = 0 }' $< > $@
	@if grep -q set_driving_cell $@; then echo "$@ still sets a driving cell"; rm -f $@; exit 1; fi

# Timing model of each corner, in a session of its own with only that
# corner's libraries loaded: with several corners loaded, the fast model
# took its clock-to-output delays from the slow corner.
$(VIEWS_MODELS): $(VIEWS)/ths_chip_%.lib: $(VIEWS)/ths_chip_%.spef $(VIEWS_WORK)/model.sdc $(VIEWS_ODB) $(VIEWS_SCRIPTS)/model.tcl $(FLOW_DIR)/config.mk
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_LIBS='$(call views_libs,$*)' VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$< \
	  VIEWS_SDC=$(VIEWS_WORK)/model.sdc VIEWS_LIBRARY=ths_chip_$* VIEWS_OUTPUT=$@ \
	  $(call views_openroad,model.tcl,model_$*,$@)

# Read-back: abstract and models into OpenROAD, netlists into Yosys, GDS into KLayout
VIEWS_READBACK = $(addprefix $(VIEWS_SCRIPTS)/,readback_models.tcl readback_netlists.tcl readback_gds.py)
$(VIEWS)/readback.log: $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_VERILOG) $(VIEWS_PG_VERILOG) $(VIEWS_MODELS) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_READBACK)
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_WORK)
	VIEWS_TECH_LEF='$(call views_setting,TECH_LEF)' VIEWS_LEF=$(VIEWS_LEF) VIEWS_MODELS='$(VIEWS_MODELS)' \
	  $(call views_openroad,readback_models.tcl,readback_models,)
	VIEWS_LIBS='$(call views_libs,typ)' VIEWS_VERILOG=$(VIEWS_VERILOG) VIEWS_PG_VERILOG=$(VIEWS_PG_VERILOG) VIEWS_WORK=$(VIEWS_WORK) \
	  yosys -Q -T -q -e . -l $(VIEWS_LOGS)/readback_netlists.log -c $(VIEWS_SCRIPTS)/readback_netlists.tcl > /dev/null \
	  || { tail -20 $(VIEWS_LOGS)/readback_netlists.log; exit 1; }
	klayout -b -r $(VIEWS_SCRIPTS)/readback_gds.py -rd gds=$(VIEWS_GDS) > $(VIEWS_LOGS)/readback_gds.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/readback_gds.log; exit 1; }
	grep -h -E '^(abstract|model|netlists|gds)[ :]' $(addprefix $(VIEWS_LOGS)/,readback_models.log readback_netlists.log readback_gds.log) > $@.part
	@test $$(wc -l < $@.part) -eq $(words abstract netlists gds $(VIEWS_CORNERS)) || { echo "read-back summary incomplete"; exit 1; }
	mv $@.part $@
	@cat $@
