# ----------------------------------------------------------------------------
# narrow.mk
# Narrowed outline revision of the ORS block
# ----------------------------------------------------------------------------

# Include this after the Makefile's stages: their variables, the stamp macro
# and FORCE are read as the rules below are.

BUILD_DIR_NARROW ?= build/narrow

NARROW_VIEWS      := $(BUILD_DIR_NARROW)/views
NARROW_STAMPS     := $(BUILD_DIR_NARROW)/stamps
NARROW_LOGS       := $(BUILD_DIR_NARROW)/logs
NARROW_SRAM_VIEWS := $(patsubst $(VIEWS)/%,$(NARROW_VIEWS)/%,$(SRAM_VIEWS))
SCAN_NETLIST      := $(BUILD_DIR)/4_scan.v

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The revision starts from the base's scan-stitched netlist, so the logic and
# the chain order stay the base's. Its floorplan takes the base plan from the
# base floorplan database and removes the east strip (flow/floorplan.py).
#
# The later stages, place to the ECO round, run the base scripts with
# BUILD_DIR=$(BUILD_DIR_NARROW) and the Makefile's settings. The place stage
# runs with SCAN_STITCHED=1: the netlist already holds the port buffers and the
# chains, so place.tcl must then skip buffer_ports, the scan_en and test_mode
# buffers and flow/scan_stitch.tcl. Sign-off reads signoff/ors_narrow.toml.

.PHONY: narrow narrow_floorplan narrow_pdn
narrow: narrow_gds

narrow_floorplan: $(BUILD_DIR_NARROW)/2_floorplan.odb
narrow_pdn:       $(BUILD_DIR_NARROW)/3_pdn.odb

# place.tcl writes the netlist right after stitching, before 4_place.odb,
# and 4_scan.odb with it, the start of the revision's [frozen] check.
$(SCAN_NETLIST): $(BUILD_DIR)/4_place.odb
	test -f $@

$(NARROW_STAMPS)/views.sha: $(SRAM_VIEWS) FORCE
	$(call stamp,$(SRAM_VIEWS),)

$(NARROW_SRAM_VIEWS) &: $(NARROW_STAMPS)/views.sha
	@mkdir -p $(NARROW_VIEWS)
	cp $(SRAM_VIEWS) $(NARROW_VIEWS)/

$(NARROW_STAMPS)/floorplan.sha: $(SCAN_NETLIST) $(BUILD_DIR)/2_floorplan.odb $(NARROW_SRAM_VIEWS) FORCE
	$(call stamp,flow/common.tcl flow/floorplan.tcl flow/floorplan.py $(SCAN_NETLIST) \
	  $(BUILD_DIR)/2_floorplan.odb $(NARROW_SRAM_VIEWS),OUTLINE=narrow)

$(BUILD_DIR_NARROW)/2_floorplan.odb: $(NARROW_STAMPS)/floorplan.sha
	@mkdir -p $(NARROW_LOGS)
	OUTLINE=narrow BASE_DB=$(BUILD_DIR)/2_floorplan.odb NETLIST=$(SCAN_NETLIST) \
	  BUILD_DIR=$(BUILD_DIR_NARROW) DB_OUT=$@ \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/floorplan.tcl 2>&1 | tee $(NARROW_LOGS)/2_floorplan.log

$(NARROW_STAMPS)/pdn.sha: $(BUILD_DIR_NARROW)/2_floorplan.odb FORCE
	$(call stamp,flow/common.tcl flow/pdn.tcl $(BUILD_DIR_NARROW)/2_floorplan.odb,)

$(BUILD_DIR_NARROW)/3_pdn.odb: $(NARROW_STAMPS)/pdn.sha
	@mkdir -p $(NARROW_LOGS) $(BUILD_DIR_NARROW)/reports
	DB_IN=$(BUILD_DIR_NARROW)/2_floorplan.odb BUILD_DIR=$(BUILD_DIR_NARROW) DB_OUT=$@ \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/pdn.tcl 2>&1 | tee $(NARROW_LOGS)/3_pdn.log

# Place to GDS: the base stages in a make of their own, started at the
# revision's grid with the revision's BUILD_DIR. The views were copied above,
# and the place stage skips buffering and stitching (SCAN_STITCHED=1).
#
# The placement target is 0.80 here: at the base's 0.68 the placer found the
# smaller hub full (it raised the target to 0.69), spilled its logic into the
# west column, and the first global route overflowed by 13,170 over bank 0
# (run route_n_a); at 0.80 it overflowed by 89, all in the hub (route_n_b,
# runs/narrow.rst).
NARROW_PLACE_DENSITY ?= 0.80
NARROW_MAKE := $(MAKE) --no-print-directory FROM_PDN=1 SCAN_STITCHED=1 BUILD_DIR=$(BUILD_DIR_NARROW) \
  PLACE_DENSITY=$(NARROW_PLACE_DENSITY)

.PHONY: narrow_place narrow_cts narrow_global_route narrow_gds
narrow_place: $(BUILD_DIR_NARROW)/3_pdn.odb
	+$(NARROW_MAKE) place
narrow_cts: narrow_place
	+$(NARROW_MAKE) cts
narrow_global_route: narrow_cts
	+$(NARROW_MAKE) global_route
narrow_gds: narrow_global_route
	+$(NARROW_MAKE) gds

# ----------------------------------------------------------------------------
# Pin displacement
# ----------------------------------------------------------------------------

# The final databases of both revisions, then the check's own test on a
# shifted and a broken copy of the base floorplan.
PIN_CHECK_BASE   ?= $(FINAL_DB)
PIN_CHECK_NARROW ?= $(BUILD_DIR_NARROW)/$(FINAL_NAME).odb

.PHONY: pin_check
pin_check: $(PIN_CHECK_BASE)
	openroad -python -no_splash -exit flow/pin_check.py $(PIN_CHECK_BASE) $(PIN_CHECK_NARROW)
	tests/pin_check/run.sh $(BUILD_DIR)/2_floorplan.odb

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# The narrowed power grid against the revision's targets, then the base
# placement, a moved pin and a missing file, each of which must fail.
.PHONY: narrow_check
narrow_check: $(BUILD_DIR_NARROW)/3_pdn.odb $(BUILD_DIR)/4_place.odb
	CHECK_FLOORPLAN_DIR=$(NARROW_LOGS) tests/check_floorplan/run.sh $^
