# ----------------------------------------------------------------------------
# views.mk
# Hand-off views of the routed block
# ----------------------------------------------------------------------------

# Include this after the Makefile's stages, since its rules read their
# variables, the stamp macro and FORCE as they are parsed.

HANDOFF    := $(BUILD_DIR)/handoff
ROUTED_DB  := $(FINAL_DB)
ROUTED_GDS := $(FINAL_GDS)

SPEF_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
MODEL_CORNERS := ss_100C_1v60 ff_n40C_1v95

HANDOFF_LIBS  := $(foreach corner,$(MODEL_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds \
                 $(HANDOFF)/$(DESIGN).lef \
                 $(HANDOFF)/$(DESIGN).v \
                 $(HANDOFF)/$(DESIGN)_power.v \
                 $(foreach corner,$(SPEF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) \
                 $(HANDOFF_LIBS) \
                 $(HANDOFF)/$(DESIGN)_func.sdc \
                 $(HANDOFF)/$(DESIGN)_shift.sdc

# Stamps made by pattern rules are kept, or make would delete them as
# intermediate files and rerun their stages on the next call.
.NOTINTERMEDIATE: $(STAMPS)/handoff_spef_%.sha $(STAMPS)/handoff_model_%.sha

# ----------------------------------------------------------------------------
# Layout and constraints
# ----------------------------------------------------------------------------

$(HANDOFF)/$(DESIGN).gds: $(ROUTED_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

$(STAMPS)/handoff.sha: $(ROUTED_DB) FORCE
	$(call stamp,flow/common.tcl flow/views.tcl $(ROUTED_DB),)

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_power.v &: $(STAMPS)/handoff.sha
	@mkdir -p $(HANDOFF) $(LOGS)
	DB_IN=$(ROUTED_DB) HANDOFF_DIR=$(HANDOFF) \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/views.tcl 2>&1 | tee $(LOGS)/handoff.log

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction rules by corner
RCX_RULES_DIR    := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_ss_100C_1v60 := $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RCX_tt_025C_1v80 := $(RCX_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RCX_ff_n40C_1v95 := $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre

$(STAMPS)/handoff_spef_%.sha: $(ROUTED_DB) FORCE
	$(call stamp,flow/views_spef.tcl $(ROUTED_DB) $(RCX_$*),)

$(HANDOFF)/$(DESIGN)_%.spef: $(STAMPS)/handoff_spef_%.sha
	@mkdir -p $(HANDOFF) $(LOGS)
	DB_IN=$(ROUTED_DB) RCX_RULES=$(RCX_$*) SPEF_OUT=$@ \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/views_spef.tcl 2>&1 | tee $(LOGS)/handoff_spef_$*.log

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Liberty corner of flow/common.tcl
FLOW_CORNER_ss_100C_1v60 := slow
FLOW_CORNER_ff_n40C_1v95 := fast

# The models are written from a copy of func.sdc without set_driving_cell,
# made here at run time: the driving cell's delay would otherwise be folded
# into every arc from an input.
MODEL_SDC := $(BUILD_DIR)/func_model.sdc

$(MODEL_SDC): constraints/func.sdc
	grep -v '^set_driving_cell' $< > $@

$(STAMPS)/handoff_model_%.sha: $(HANDOFF)/$(DESIGN)_%.spef $(MODEL_SDC) $(SRAM_VIEWS) FORCE
	$(call stamp,flow/common.tcl flow/views_model.tcl $(ROUTED_DB) $(HANDOFF)/$(DESIGN)_$*.spef \
	  $(MODEL_SDC) $(SRAM_VIEWS),FLOW_CORNERS=$(FLOW_CORNER_$*))

$(HANDOFF)/$(DESIGN)_%.lib: $(STAMPS)/handoff_model_%.sha
	@mkdir -p $(HANDOFF) $(LOGS)
	DB_IN=$(ROUTED_DB) FLOW_CORNERS=$(FLOW_CORNER_$*) SPEF_IN=$(HANDOFF)/$(DESIGN)_$*.spef \
	  MODEL_SDC=$(MODEL_SDC) LIB_OUT=$@ \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/views_model.tcl 2>&1 | tee $(LOGS)/handoff_model_$*.log

# ----------------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------------

# Kit views for the netlists
KIT_REF        := $(PDK_ROOT)/sky130A/libs.ref
KIT_LIB        := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
KIT_BLACKBOXES := $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox_pp.v
SRAM_MODEL     := $(KIT_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@mkdir -p $(LOGS)
	DB_IN=$(ROUTED_DB) HANDOFF_DIR=$(HANDOFF) HANDOFF_LIBS="$(HANDOFF_LIBS)" \
	  openroad -exit -no_init -threads 1 flow/views_check.tcl 2>&1 | tee $(LOGS)/handoff_check.log
	yosys -q -l $(LOGS)/handoff_netlist.log \
	  -p 'read_liberty -lib $(KIT_LIB) $(filter %.lib,$(SRAM_VIEWS))' \
	  -p 'read_verilog $(HANDOFF)/$(DESIGN).v; hierarchy -check -top $(DESIGN); stat'
	yosys -q -l $(LOGS)/handoff_power_netlist.log \
	  -p 'read_verilog -lib -D USE_POWER_PINS $(KIT_BLACKBOXES) $(SRAM_MODEL)' \
	  -p 'read_verilog $(HANDOFF)/$(DESIGN)_power.v; hierarchy -check -top $(DESIGN); stat'
	ls -l $(HANDOFF_VIEWS)
