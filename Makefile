# ----------------------------------------------------------------------------
# Makefile
# Build flow of the ORS block
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

.DELETE_ON_ERROR:
.SUFFIXES:

export DESIGN       := ors
export BUILD_DIR    ?= build/ors
export FLOW_THREADS ?= 14
export FLOW_SDC     ?= constraints/func.sdc
export MAC_LANES    ?=

# Global placement may take 8 threads on an otherwise idle machine.
PLACE_THREADS ?= 7
export PLACE_DENSITY ?= 0.68
# The placer keeps its timing-driven buffers only below this overflow. At 0
# (the setting of route_l1_al and route_l1_am, whose detailed routes ended
# with no marker) the placed cells take 0.4665 of the free area, over the
# floorplan check's ceiling of 0.46, so make check fails at placement, a
# miss listed in signoff/pending. At 1.0 the placement passes the check
# (0.4580), but its first global route overflowed by 51 at the hub box's
# west edge, and its detailed route still had 43 markers after 29
# iterations when it was stopped (runs/route_make_signoff.rst).
export PLACE_KEEP_RESIZE ?= 0
export PLACE_ROUTABILITY ?= 0

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
export RTL_FILES

VIEWS  := $(BUILD_DIR)/views
STAMPS := $(BUILD_DIR)/stamps
LOGS   := $(BUILD_DIR)/logs

SRAM_VIEWS := $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
              $(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the sha256 of each input and the settings of its stage. It is
# rewritten only when that content changes, so a stage reruns on new content
# and never on a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: all sram_views synth floorplan pdn place
all: place

sram_views: $(SRAM_VIEWS)
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

# FROM_PDN=1 starts the stages at an existing 3_pdn.odb and its views: the
# narrowed revision (flow/narrow.mk) builds its own floorplan and grid from
# the base's, then runs the stages below with its own BUILD_DIR.
FROM_PDN ?=
ifeq ($(FROM_PDN),)
$(STAMPS)/views.sha: FORCE
	$(call stamp,flow/sram_views.py,)

$(SRAM_VIEWS) &: $(STAMPS)/views.sha
	python3 flow/sram_views.py $(VIEWS)

$(STAMPS)/synth.sha: $(SRAM_VIEWS) FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES) $(SRAM_VIEWS),MAC_LANES=$(MAC_LANES))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl -q -l $(LOGS)/1_synth.log

$(STAMPS)/floorplan.sha: $(BUILD_DIR)/1_synth.v FORCE
	$(call stamp,flow/common.tcl flow/floorplan.tcl flow/floorplan.py \
	  $(BUILD_DIR)/1_synth.v $(SRAM_VIEWS),)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(LOGS)
	NETLIST=$(BUILD_DIR)/1_synth.v DB_OUT=$@ \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(STAMPS)/pdn.sha: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call stamp,flow/common.tcl flow/pdn.tcl $(BUILD_DIR)/2_floorplan.odb,)

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.sha
	@mkdir -p $(LOGS)
	DB_IN=$(BUILD_DIR)/2_floorplan.odb DB_OUT=$@ \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log
endif

$(STAMPS)/place.sha: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call stamp,flow/common.tcl flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl \
	  $(FLOW_SDC) $(BUILD_DIR)/3_pdn.odb,PLACE_THREADS=$(PLACE_THREADS) PLACE_DENSITY=$(PLACE_DENSITY) PLACE_KEEP_RESIZE=$(PLACE_KEEP_RESIZE) PLACE_ROUTABILITY=$(PLACE_ROUTABILITY)$(if $(SCAN_STITCHED), SCAN_STITCHED=$(SCAN_STITCHED)))

$(BUILD_DIR)/4_place.odb: $(STAMPS)/place.sha
	@mkdir -p $(LOGS)
	DB_IN=$(BUILD_DIR)/3_pdn.odb DB_OUT=$@ FLOW_THREADS=$(PLACE_THREADS) $(if $(SCAN_STITCHED),SCAN_STITCHED=$(SCAN_STITCHED)) \
	  openroad -exit -no_init -threads $(PLACE_THREADS) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log

# ----------------------------------------------------------------------------
# Back end
# ----------------------------------------------------------------------------

BACKEND_ENV := FLOW_CORNERS="slow fast"
TIMING_TCL  := flow/common.tcl flow/report_timing.tcl flow/timing_table.tcl $(FLOW_SDC)

.PHONY: cts global_route route finish gds eco scan_shift reset_x route_overflow clock_report
cts:    $(BUILD_DIR)/5_cts.odb
global_route: $(BUILD_DIR)/6_1_global.odb
route:  $(BUILD_DIR)/6_route.odb
finish: $(BUILD_DIR)/6_final.odb
gds:    $(BUILD_DIR)/6_final.gds

# The tree builder runs once a session, so the hub's tree and the rest of
# the stage run in two.
$(STAMPS)/cts.sha: $(BUILD_DIR)/4_place.odb FORCE
	$(call stamp,$(TIMING_TCL) flow/cts_tree.tcl flow/cts.tcl flow/clock_lib.tcl $(BUILD_DIR)/4_place.odb,)

$(BUILD_DIR)/5_cts.odb: $(STAMPS)/cts.sha
	DB_IN=$(BUILD_DIR)/4_place.odb DB_OUT=$(BUILD_DIR)/5_1_cts_tree.odb $(BACKEND_ENV) \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/cts_tree.tcl 2>&1 | tee $(LOGS)/5_1_cts_tree.log
	DB_IN=$(BUILD_DIR)/5_1_cts_tree.odb DB_OUT=$@ $(BACKEND_ENV) \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

# Overflow limits of the global route, judged at sign-off by the own check
# route_limits; a route over its limit is a miss there, and the stages go on.
# The first global route must end without overflow. The repair rounds'
# incremental routes may leave a few gcells over in the hub box: route_l1_ae
# ended its stage at 12, and its detailed route ended with no marker. The
# one-unit overflows along bank 0's lower macros (12 to 19 in runs route_l1_d
# to route_l1_i) went once their pin edge was moved under a gcell line
# (flow/floorplan.py).
export ROUTE_OVERFLOW_LIMIT ?= 12
# Repair rounds on the guides at global route. Without them route_l1_r read
# -5.9 ns at sign-off, with them route_l1_p -1.7 ns; their incremental routes
# left overflow only while the reserved capacity sent nets round the banks.
# One round: in route_l1_al the second stopped on GRT-0229, an underflow of
# the incremental route's edge usage (runs/route_rtl_b33672b.rst).
export ROUTE_REPAIR_ROUNDS ?= 1
# Antenna repair iterations on the guides at the end of the stage. Off: the
# 11,803 diodes of five iterations (route_l1_u) left a detailed route that
# did not end in a session (3,309 violations after 12 iterations, 3 h 30 min);
# without them the same tree's route (route_l1_z) ran two to three
# iterations ahead (1,456 after the twelfth, 783 after the sixteenth) and
# still did not end (runs/route_antenna.rst, sections 10 and 11).
export ROUTE_ANTENNA_ITERATIONS ?= 0
# Reserved capacity of the global route (flow/route_lib.tcl): met1 and met2
# over the whole core, and a further reservation over a box of the hub.
export ROUTE_MET1_ADJUST ?= 0.30
export ROUTE_MET2_ADJUST ?= 0.20
# The box keeps clear of bank 0's mouth; with it the detailed route ended
# with no marker (route_l1_ae), without it it did not end in a session.
export ROUTE_HUB_ADJUST ?= 1750 100 2450 900 met1 0.12 met2 0.10
# The first whole route's own overflow limit (ROUTE_OVERFLOW_LIMIT if empty)
export ROUTE_FIRST_OVERFLOW_LIMIT ?= 0

ROUTE_TCL := $(TIMING_TCL) flow/route_session.tcl flow/route_reports.tcl flow/legalize_lib.tcl flow/route_lib.tcl flow/clock_leaf_lib.tcl

$(STAMPS)/global_route.sha: $(BUILD_DIR)/5_cts.odb FORCE
	$(call stamp,$(ROUTE_TCL) flow/global_route.tcl $(BUILD_DIR)/5_cts.odb,ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT) ROUTE_REPAIR_ROUNDS=$(ROUTE_REPAIR_ROUNDS) ROUTE_ANTENNA_ITERATIONS=$(ROUTE_ANTENNA_ITERATIONS) ROUTE_MET1_ADJUST=$(ROUTE_MET1_ADJUST) ROUTE_MET2_ADJUST=$(ROUTE_MET2_ADJUST) ROUTE_HUB_ADJUST=$(ROUTE_HUB_ADJUST) ROUTE_FIRST_OVERFLOW_LIMIT=$(ROUTE_FIRST_OVERFLOW_LIMIT) ROUTE_REPAIR_SESSION=$(ROUTE_REPAIR_SESSION))

$(BUILD_DIR)/6_0_global.odb: $(STAMPS)/global_route.sha
	DB_IN=$(BUILD_DIR)/5_cts.odb DB_OUT=$@ $(BACKEND_ENV) \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/global_route.tcl 2>&1 | tee $(LOGS)/6_0_global.log

# The repair of the diodes' load, in a session of its own (flow/global_repair.tcl).
# ROUTE_REPAIR_SESSION=0 passes the stage's database on unchanged: on guides
# that end the stage congested the session's incremental route stopped on
# GRT-0228 (route_l1_ah, runs/route_reserve.rst).
export ROUTE_REPAIR_SESSION ?= 0

$(STAMPS)/global_repair.sha: $(BUILD_DIR)/6_0_global.odb FORCE
	$(call stamp,$(ROUTE_TCL) flow/global_repair.tcl $(BUILD_DIR)/6_0_global.odb,ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT) ROUTE_MET1_ADJUST=$(ROUTE_MET1_ADJUST) ROUTE_MET2_ADJUST=$(ROUTE_MET2_ADJUST) ROUTE_HUB_ADJUST=$(ROUTE_HUB_ADJUST) ROUTE_REPAIR_SESSION=$(ROUTE_REPAIR_SESSION))

$(BUILD_DIR)/6_1_global.odb: $(STAMPS)/global_repair.sha
ifeq ($(ROUTE_REPAIR_SESSION),0)
	cp $(BUILD_DIR)/6_0_global.odb $@
	echo "route: repair session skipped (ROUTE_REPAIR_SESSION=0); the stage's database is passed on" | tee $(LOGS)/6_1_global.log
else
	DB_IN=$(BUILD_DIR)/6_0_global.odb DB_OUT=$@ $(BACKEND_ENV) \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/global_repair.tcl 2>&1 | tee $(LOGS)/6_1_global.log
endif

# The detailed route's last iteration index (flow/route_lib.tcl). A route
# bounded below convergence keeps its markers: route_l1_zc stopped so after
# eleven iterations, at 1,877, to reach sign-off within a session.
export ROUTE_END_ITER ?= 64

$(STAMPS)/route.sha: $(BUILD_DIR)/6_1_global.odb FORCE
	$(call stamp,$(TIMING_TCL) flow/detail_route.tcl flow/route_lib.tcl $(BUILD_DIR)/6_1_global.odb,ROUTE_END_ITER=$(ROUTE_END_ITER))

$(BUILD_DIR)/6_route.odb: $(STAMPS)/route.sha
	DB_IN=$(BUILD_DIR)/6_1_global.odb DB_OUT=$@ $(BACKEND_ENV) \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/detail_route.tcl 2>&1 | tee $(LOGS)/6_route.log

$(STAMPS)/finish.sha: $(BUILD_DIR)/6_route.odb FORCE
	$(call stamp,flow/common.tcl flow/finish.tcl $(FLOW_SDC) $(BUILD_DIR)/6_route.odb,)

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v &: $(STAMPS)/finish.sha
	DB_IN=$(BUILD_DIR)/6_route.odb DB_OUT=$(BUILD_DIR)/6_final.odb \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log

$(STAMPS)/gds.sha: $(BUILD_DIR)/6_final.def FORCE
	$(call stamp,flow/gds.py $(BUILD_DIR)/6_final.def $(SRAM_VIEWS),)

$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds.sha
	python3 flow/gds.py $(BUILD_DIR)/6_final.def $@ 2>&1 | tee $(LOGS)/6_gds.log

# ----------------------------------------------------------------------------
# ECO round on the routed database
# ----------------------------------------------------------------------------

# Sign-off's timing of the finished database gives the parasitics that the
# ECO round repairs on. The round writes 7_eco. Its detailed route routes
# only the nets that the edits changed (and those that their markers name),
# keeping every other wire, and did not end in the hub, so the layout is the
# finished route (6_final) and the round runs only with ECO_ROUND=1.
ECO_ROUND  ?= 0
FINAL_NAME := $(if $(filter 0,$(ECO_ROUND)),6_final,7_eco)
FINAL_DB   := $(BUILD_DIR)/$(FINAL_NAME).odb
FINAL_GDS  := $(BUILD_DIR)/$(FINAL_NAME).gds
SIGNOFF_THREADS ?= 8
ROUTE_SIGNOFF   := build/signoff-route
SIGNOFF_FILES   := -D synth=$(BUILD_DIR)/1_synth.v -D views=$(BUILD_DIR)/views

$(STAMPS)/route_timing.sha: $(BUILD_DIR)/6_final.gds FORCE
	$(call stamp,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/1_synth.v \
	  signoff/ors.toml signoff/ors.limits.toml constraints/func.sdc constraints/shift.sdc,)

$(ROUTE_SIGNOFF)/report.json: $(STAMPS)/route_timing.sha
	signoff run signoff/ors.toml -j $(SIGNOFF_THREADS) --only timing \
	  $(SIGNOFF_FILES) -D odb=$(BUILD_DIR)/6_final.odb -D gds=$(BUILD_DIR)/6_final.gds --out $(ROUTE_SIGNOFF) \
	  | tee $(LOGS)/route_timing.log || true
	test -f $(ROUTE_SIGNOFF)/parasitics/ss_100C_1v60.spef
	test -f $(ROUTE_SIGNOFF)/parasitics/ff_n40C_1v95.spef

# Iterations of each ECO route attempt but the last, whose marker nets the
# next attempt routes again (flow/route_lib.tcl)
export ECO_PASS_ITER ?= 6
ECO_SETTINGS := ECO_PASS_ITER=$(ECO_PASS_ITER) ROUTE_END_ITER=$(ROUTE_END_ITER) ROUTE_MET1_ADJUST=$(ROUTE_MET1_ADJUST) \
  ROUTE_MET2_ADJUST=$(ROUTE_MET2_ADJUST) ROUTE_HUB_ADJUST=$(ROUTE_HUB_ADJUST)

$(STAMPS)/eco.sha: $(ROUTE_SIGNOFF)/report.json FORCE
	$(call stamp,$(TIMING_TCL) flow/eco.tcl flow/route_session.tcl flow/legalize_lib.tcl flow/route_lib.tcl flow/clock_leaf_lib.tcl flow/clock_lib.tcl flow/clock_balance_lib.tcl $(BUILD_DIR)/6_final.odb \
	  $(ROUTE_SIGNOFF)/parasitics/ss_100C_1v60.spef $(ROUTE_SIGNOFF)/parasitics/ff_n40C_1v95.spef,$(ECO_SETTINGS))

# Edits on sign-off's parasitics, then new guides for the changed nets from a
# whole global route without wires, then the changed nets' detailed route
$(BUILD_DIR)/7_eco_edited.odb: $(STAMPS)/eco.sha
	DB_IN=$(BUILD_DIR)/6_final.odb DB_OUT=$@ ECO_SPEF_DIR=$(ROUTE_SIGNOFF)/parasitics \
	  $(BACKEND_ENV) openroad -exit -no_init -threads $(FLOW_THREADS) flow/eco.tcl 2>&1 | tee $(LOGS)/7_eco.log

$(STAMPS)/eco_guides.sha: $(BUILD_DIR)/7_eco_edited.odb FORCE
	$(call stamp,flow/common.tcl flow/route_lib.tcl flow/eco_guides.tcl flow/eco_route.tcl $(FLOW_SDC) $(BUILD_DIR)/7_eco_edited.odb,$(ECO_SETTINGS))

$(BUILD_DIR)/7_eco_routed.odb: $(STAMPS)/eco_guides.sha
	DB_IN=$(BUILD_DIR)/7_eco_edited.odb TOUCHED_IN=$(BUILD_DIR)/7_eco_edited.touched GUIDES_OUT=$(BUILD_DIR)/7_eco_guides.txt \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/eco_guides.tcl 2>&1 | tee $(LOGS)/7_eco_guides.log
	DB_IN=$(BUILD_DIR)/7_eco_edited.odb TOUCHED_IN=$(BUILD_DIR)/7_eco_edited.touched GUIDES_IN=$(BUILD_DIR)/7_eco_guides.txt DB_OUT=$@ \
	  $(BACKEND_ENV) openroad -exit -no_init -threads $(FLOW_THREADS) flow/eco_route.tcl 2>&1 | tee $(LOGS)/7_eco_route.log

# Antenna rounds after the ECO's route, each with a detailed route of its own
export ECO_ANTENNA_ROUNDS ?= 1

$(STAMPS)/eco_antenna.sha: $(BUILD_DIR)/7_eco_routed.odb FORCE
	$(call stamp,flow/common.tcl flow/route_lib.tcl flow/legalize_lib.tcl flow/eco_antenna.tcl $(FLOW_SDC) $(BUILD_DIR)/7_eco_routed.odb,ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) $(ECO_SETTINGS))

$(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/7_eco.def $(BUILD_DIR)/7_eco.v &: $(STAMPS)/eco_antenna.sha
	DB_IN=$(BUILD_DIR)/7_eco_routed.odb DB_OUT=$(BUILD_DIR)/7_eco.odb \
	  $(BACKEND_ENV) openroad -exit -no_init -threads $(FLOW_THREADS) flow/eco_antenna.tcl 2>&1 | tee $(LOGS)/7_eco_antenna.log

$(STAMPS)/eco_gds.sha: $(BUILD_DIR)/7_eco.def FORCE
	$(call stamp,flow/gds.py $(BUILD_DIR)/7_eco.def $(SRAM_VIEWS),)

$(BUILD_DIR)/7_eco.gds: $(STAMPS)/eco_gds.sha
	python3 flow/gds.py $(BUILD_DIR)/7_eco.def $@ 2>&1 | tee $(LOGS)/7_gds.log

eco: $(BUILD_DIR)/7_eco.gds

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off run on the final database (the ECO round's, or with
# ECO_ROUND=0 the route's), then the project's own checks (flow/own_checks.sh).
# Every step runs. A SIGNOFF OPEN verdict (every miss pending) counts as
# passed. An own check that fails is a listed miss where signoff/pending has
# a row keyed by its name, which gives its figure; the target fails on any
# other failed step, and on a listed check that passes, whose row must then
# go. The run's figures are compared with runs/signoff.csv (its record
# check); with SIGNOFF_RECORD=--record they are written there instead.
SIGNOFF_OUT    := build/signoff/ors
SIGNOFF_RECORD ?=
OWN_CHECKS  := route_limits scan_shift reset_x clock_report check_final

.PHONY: signoff check_final route_limits own_checks_test
signoff: $(FINAL_GDS)
	@failed=0; \
	signoff run signoff/ors.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) $(SIGNOFF_FILES) \
	  -D odb=$(FINAL_DB) -D gds=$(FINAL_GDS) \
	  2>&1 | tee $(LOGS)/signoff.log || failed=$$((failed + 1)); \
	MAKE="$(MAKE)" flow/own_checks.sh $(OWN_CHECKS) 2>&1 | tee $(LOGS)/own_checks.log || failed=$$((failed + 1)); \
	echo "signoff: $$failed failed steps"; \
	test $$failed -eq 0

# The listed-miss rule of flow/own_checks.sh on stand-in steps, and on a bad
# input that must fail
own_checks_test:
	tests/own_checks/run.sh
	! tests/own_checks/run.sh broken > /dev/null 2>&1

# The overflow limits of the global route (flow/route_limits.py on the
# stage's limits file), then the check on a file with a route over its limit and
# on one whose overflow the stage could not read, both of which must fail.
ROUTE_LIMITS := $(BUILD_DIR)/reports/6_0_global.limits $(if $(filter 0,$(ROUTE_REPAIR_SESSION)),,$(BUILD_DIR)/reports/6_1_global.limits)

route_limits: $(BUILD_DIR)/6_1_global.odb
	python3 flow/route_limits.py $(ROUTE_LIMITS)
	! python3 flow/route_limits.py tests/route_limits/over.limits > $(LOGS)/route_limits_broken.log 2>&1
	! python3 flow/route_limits.py tests/route_limits/unread.limits > $(LOGS)/route_limits_unread.log 2>&1

scan_shift: $(FINAL_DB)
	tests/scan_shift/run.sh $(FINAL_DB)
	! tests/scan_shift/run.sh $(FINAL_DB) broken > $(LOGS)/scan_shift_broken.log 2>&1

route_overflow:
	tests/route_overflow/run.sh
	! tests/route_overflow/run.sh broken > /dev/null 2>&1

reset_x:
	tests/reset_x/run.sh
	! tests/reset_x/run.sh broken > $(LOGS)/reset_x_broken.log 2>&1

clock_report: $(FINAL_DB)
	for corner in slow fast; do \
	  DB_IN=$< FLOW_CORNERS=$$corner openroad -exit -no_init -threads $(FLOW_THREADS) flow/clock_report.tcl || exit 1; \
	done
	! DB_IN=$< FLOW_CORNERS=slow CLOCK_REPORT_PERTURB=1 openroad -exit -no_init -threads $(FLOW_THREADS) \
	  flow/clock_report.tcl > $(LOGS)/clock_report_perturbed.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: early check bench
early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/ors.toml -j 4 --early $(BUILD_DIR)/4_place.odb --out build/signoff-early

check: $(BUILD_DIR)/4_place.odb
	openroad -python -no_splash -exit flow/check_floorplan.py

check_final: $(FINAL_DB)
	openroad -python -no_splash -exit flow/check_floorplan.py --db $(FINAL_DB) --final

bench:
	signoff run signoff/ors.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-bench

# The detector model, which the unit testbench matches sample for sample, on the
# detection cases of Window Processing; a case that misses fails the target.
.PHONY: detection_cases
detection_cases:
	cd model && python3 -m ors_model.preamble cases

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs, with the listed-miss rule of the own checks
# (flow/own_checks.sh): a step that fails passes CI only under a row of its
# name in signoff/pending.
CI_STEPS := route_overflow own_checks_test detection_cases bench place early check

.PHONY: ci
ci:
	@MAKE="$(MAKE)" flow/own_checks.sh $(CI_STEPS)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

.PHONY: picture picture_route
picture: $(BUILD_DIR)/4_place.odb
	PICTURE_DB=$< PICTURE_PNG=runs/place.png openroad -python -no_splash -exit flow/layout_png.py

picture_route: $(FINAL_DB)
	PICTURE_DB=$< PICTURE_PNG=runs/route.png openroad -python -no_splash -exit flow/layout_png.py

# u_jacobi's cells with the worst clk path of the last sign-off run, cell by
# cell from its launch register to its endpoint, and that path's wires.
SIGNOFF_SETUP := $(SIGNOFF_OUT)/timing/func/ss_100C_1v60/setup.rpt

.PHONY: picture_unit
picture_unit: $(FINAL_DB)
	@mkdir -p $(LOGS)
	awk '/Path Group: clk/ { group = 1 } group && /\/CLK \(/ && !launched { launched = 1 } \
	  launched && /data arrival time/ { exit } launched && /\(sky130/ { cell = $$(NF - 1); \
	  sub(/\/[A-Z_0-9]+$$/, "", cell); print cell }' $(SIGNOFF_SETUP) | uniq > $(LOGS)/worst_path.txt
	test -s $(LOGS)/worst_path.txt
	PICTURE_DB=$< PICTURE_PNG=runs/jacobi.png PICTURE_PATH=$(LOGS)/worst_path.txt \
	  openroad -python -no_splash -exit flow/unit_png.py

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# One synthesis for each lane count, in parallel, each in its own folder.
SIZING_LANES ?= 1 2 4

.PHONY: sizing
sizing:
	$(MAKE) --no-print-directory -j 3 $(foreach lanes,$(SIZING_LANES),sizing-$(lanes))
	@for lanes in $(SIZING_LANES); do \
	  awk -v lanes=$$lanes -f flow/logic_cells.awk build/flow/sizing/L$$lanes/reports/synth_stat.txt; \
	done

sizing-%:
	$(MAKE) --no-print-directory synth BUILD_DIR=build/flow/sizing/L$* MAC_LANES=$*

.PHONY: clean
clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Narrowed outline and hand-off views
# ----------------------------------------------------------------------------

ifeq ($(FROM_PDN),)
include flow/narrow.mk
endif
include flow/views.mk

.PHONY: views
views: handoff
