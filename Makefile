SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

RUN ?= main
RUN_DIR := build/flow/$(RUN)
NUM_CORES := 8
PYTHON_EXE ?= python3

export NUM_CORES
export RUN_DIR := $(abspath $(RUN_DIR))
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# SOURCES
VERILOG_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("designs/asrc_core.json"))["files"]))')
SDC_FILE ?= constraints/asrc_core.func.sdc
export VERILOG_FILES := $(abspath $(VERILOG_FILES))
export SDC_FILE := $(abspath $(SDC_FILE))

# FLOORPLAN
export CORE_UTILIZATION ?= 53
export MACRO_ROWS ?= proposal
export MACRO_HALO ?= 10
export CHANNEL_MIN ?= 80
export CHANNEL_FILL ?= 0.35

# POWER GRID
export TOP_STRAP_WIDTH ?= 2.2
export TOP_STRAP_PITCH ?= 75.6
export TOP_STRAP_OFFSET ?= 13.6
export MACRO_STRAP_WIDTH ?= 1.6
export MACRO_STRAP_PITCH ?= 20.0
export MACRO_STRAP_OFFSET ?= 2.0

# PLACEMENT
export PLACE_DENSITY ?= 0.60
export SCAN_CHAINS ?= 4
export SCAN_STRIP ?= 100
export MIN_ROUTING_LAYER ?= Metal2
export MAX_ROUTING_LAYER ?= Metal5

# CLOCK TREE
export SHIFT_SDC_FILE := $(abspath constraints/asrc_core.shift.sdc)
export CTS_CLUSTER_SIZE ?= 8
export CTS_CLUSTER_DIAMETER ?= 50
export CTS_BUF_DISTANCE ?= 100
# A leaf buffer more than this many um from its sinks' centroid moves there (5_cts.tcl, CLOCK LEAVES).
export CTS_LEAF_DISTANCE ?= 60
export SRAM_CLOCK_LEAD ?= 0.9
export SETUP_MARGIN ?= 0.1
export HOLD_MARGIN ?= 0.05

# ROUTING
export ROUTE_SLACK_LIMIT ?= -1.0

# ECO
# Sign-off's hold read 35 ps below the flow's own extraction in route-3 (+0.015 ns against the 0.05 ns margin), and
# flat timing of the chip lost another 21 ps on shift paths, so the ECO rounds repair hold to 0.08 ns. A driver within
# 10% of its load or slew limit at the slow corner is strengthened.
export ECO_SETUP_MARGIN ?= 0.1
export ECO_HOLD_MARGIN ?= 0.08
export ECO_LOAD_MARGIN ?= 10
# Register clock pins sit at about 40 ps of slew at the slow corner. One above 150 ps is a sink left on a trunk.
export ECO_CLOCK_SLEW ?= 0.15
# The last round also times setup with the kit's standard-cell Liberty, revision 0.1.4 (6_kit.tcl).
export KIT_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export KIT_SETUP_MARGIN ?= 0.05

# FINISHING
# The SRAM libraries hold empty placeholder cells, which the stream may leave empty.
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(RUN_DIR)/orfs NUM_CORES=$(NUM_CORES)
ORFS_RESULTS := $(RUN_DIR)/orfs/results/ihp-sg13g2/asrc_core/base
ORFS_REPORTS := $(RUN_DIR)/orfs/reports/ihp-sg13g2/asrc_core/base
FLAT_SIGNOFF ?= build/signoff
OPENROAD := openroad -no_splash -no_init -threads $(NUM_CORES) -exit

.PHONY: synth floorplan pdn place ci-place check-floorplan images FORCE
.PHONY: cts route finish views final

cts: $(RUN_DIR)/5_cts.odb
route: $(RUN_DIR)/6_final.odb
finish: $(RUN_DIR)/6_final.gds $(RUN_DIR)/6_final.v
views: $(RUN_DIR)/asrc_core.lef $(foreach corner,slow typ fast,$(RUN_DIR)/asrc_core_$(corner).lib)
final: finish views

synth: $(RUN_DIR)/1_synth.v
floorplan: $(RUN_DIR)/2_floorplan.odb
pdn: $(RUN_DIR)/3_pdn.odb
place: $(RUN_DIR)/4_place.odb images
images: $(RUN_DIR)/reports/4_place.png
ci-place: $(RUN_DIR)/4_place.odb check-floorplan

# STAMPS
# A stamp holds the settings and the content hash of every input, and is rewritten only when that changes,
# so a stage reruns on a changed input and never on a touched one.
define stamp
	@mkdir -p $(dir $@)logs $(dir $@)reports
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(RUN_DIR)/1_synth.stamp: FORCE
	$(call stamp,$(VERILOG_FILES) flow/config.mk,)

$(RUN_DIR)/2_floorplan.stamp: FORCE | $(RUN_DIR)/1_synth.v
	$(call stamp,$(RUN_DIR)/1_synth.v $(SDC_FILE) flow/setup.tcl flow/2_floorplan.tcl,\
	  $(CORE_UTILIZATION) $(MACRO_ROWS) $(MACRO_HALO) $(CHANNEL_MIN) $(CHANNEL_FILL))

$(RUN_DIR)/3_pdn.stamp: FORCE | $(RUN_DIR)/2_floorplan.odb
	$(call stamp,$(RUN_DIR)/2_floorplan.odb flow/setup.tcl flow/3_pdn.tcl,\
	  $(MACRO_HALO) $(TOP_STRAP_WIDTH) $(TOP_STRAP_PITCH) $(TOP_STRAP_OFFSET) \
	  $(MACRO_STRAP_WIDTH) $(MACRO_STRAP_PITCH) $(MACRO_STRAP_OFFSET))

$(RUN_DIR)/4_place.stamp: FORCE | $(RUN_DIR)/3_pdn.odb
	$(call stamp,$(RUN_DIR)/3_pdn.odb $(SDC_FILE) flow/setup.tcl flow/4_place.tcl flow/scan_chains.tcl flow/route_layers.tcl,\
	  $(PLACE_DENSITY) $(SCAN_CHAINS) $(SCAN_STRIP) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(RUN_DIR)/5_cts.stamp: FORCE | $(RUN_DIR)/4_place.odb
	$(call stamp,$(RUN_DIR)/4_place.odb $(SDC_FILE) $(SHIFT_SDC_FILE) flow/setup.tcl flow/reports.tcl \
	  flow/5_cts.tcl flow/5_shift.tcl flow/5_report.tcl,\
	  $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE) $(CTS_LEAF_DISTANCE) $(SRAM_CLOCK_LEAD) $(SETUP_MARGIN) $(HOLD_MARGIN))

$(RUN_DIR)/6_route.stamp: FORCE | $(RUN_DIR)/5_cts.odb
	$(call stamp,$(RUN_DIR)/5_cts.odb $(SDC_FILE) flow/setup.tcl flow/reports.tcl flow/route_layers.tcl \
	  flow/6_route.tcl flow/antenna_repair.tcl,\
	  $(SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTE_SLACK_LIMIT) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(RUN_DIR)/6_1_extract.stamp: FORCE | $(RUN_DIR)/6_1_route.odb
	$(call stamp,$(RUN_DIR)/6_1_route.odb flow/6_extract.tcl,)

ECO_SCRIPTS := flow/setup.tcl flow/reports.tcl flow/route_layers.tcl flow/6_eco.tcl flow/eco_loads.tcl \
  flow/antenna_repair.tcl flow/metal_fill.tcl
ECO_SETTINGS := $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_LOAD_MARGIN) $(ECO_CLOCK_SLEW) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

$(RUN_DIR)/6_2_eco.stamp: FORCE | $(RUN_DIR)/6_1_route_slow.spef
	$(call stamp,$(RUN_DIR)/6_1_route.odb $(RUN_DIR)/6_1_route.spef $(RUN_DIR)/6_1_route_slow.spef $(SDC_FILE) \
	  $(ECO_SCRIPTS),$(ECO_SETTINGS))

$(RUN_DIR)/6_2_extract.stamp: FORCE | $(RUN_DIR)/6_2_eco.odb
	$(call stamp,$(RUN_DIR)/6_2_eco.odb flow/6_extract.tcl,)

$(RUN_DIR)/6_3_shift.stamp: FORCE | $(RUN_DIR)/6_2_eco_slow.spef
	$(call stamp,$(RUN_DIR)/6_2_eco.odb $(RUN_DIR)/6_2_eco.spef $(RUN_DIR)/6_2_eco_slow.spef $(SHIFT_SDC_FILE) \
	  $(ECO_SCRIPTS),$(ECO_SETTINGS))

$(RUN_DIR)/6_3_extract.stamp: FORCE | $(RUN_DIR)/6_3_shift.odb
	$(call stamp,$(RUN_DIR)/6_3_shift.odb flow/6_extract.tcl,)

$(RUN_DIR)/6_4_eco.stamp: FORCE | $(RUN_DIR)/6_3_shift_slow.spef
	$(call stamp,$(RUN_DIR)/6_3_shift.odb $(RUN_DIR)/6_3_shift.spef $(RUN_DIR)/6_3_shift_slow.spef $(SDC_FILE) \
	  $(ECO_SCRIPTS) flow/6_extract.tcl flow/6_report.tcl,$(ECO_SETTINGS))

$(RUN_DIR)/6_4_extract.stamp: FORCE | $(RUN_DIR)/6_4_eco.odb
	$(call stamp,$(RUN_DIR)/6_4_eco.odb flow/6_extract.tcl,)

KIT_SCRIPTS := flow/setup.tcl flow/reports.tcl flow/route_layers.tcl flow/6_kit.tcl flow/antenna_repair.tcl \
  flow/metal_fill.tcl flow/6_extract.tcl flow/6_report.tcl

$(RUN_DIR)/6_5_kit.stamp: FORCE | $(RUN_DIR)/6_4_eco_slow.spef
	$(call stamp,$(RUN_DIR)/6_4_eco.odb $(RUN_DIR)/6_4_eco.spef $(RUN_DIR)/6_4_eco_slow.spef $(SDC_FILE) $(KIT_LIBERTY) \
	  $(KIT_SCRIPTS),$(ECO_HOLD_MARGIN) $(KIT_SETUP_MARGIN) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(RUN_DIR)/7_finish.stamp: FORCE | $(RUN_DIR)/6_final.odb
	$(call stamp,$(RUN_DIR)/6_final.odb $(RUN_DIR)/6_final.def flow/7_finish.tcl,)

$(RUN_DIR)/8_views.stamp: FORCE | $(RUN_DIR)/6_final.odb
	$(call stamp,$(RUN_DIR)/6_final.odb $(RUN_DIR)/6_final.spef $(RUN_DIR)/6_final_slow.spef $(SDC_FILE) flow/8_views.tcl \
	  flow/antenna_lef.py,)

# SYNTHESIS
$(RUN_DIR)/1_synth.v: $(RUN_DIR)/1_synth.stamp
	$(ORFS) clean_synth
	$(ORFS) synth 2>&1 | tee $(RUN_DIR)/logs/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(RUN_DIR)/reports/1_synth_stat.txt
	$(PYTHON_EXE) flow/synth_summary.py $(RUN_DIR)/reports/1_synth_stat.txt \
	  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib | tee $(RUN_DIR)/reports/1_synth_summary.txt

# OWN STAGES
$(RUN_DIR)/2_floorplan.odb: $(RUN_DIR)/2_floorplan.stamp
	$(OPENROAD) flow/2_floorplan.tcl 2>&1 | tee $(RUN_DIR)/logs/2_floorplan.log

$(RUN_DIR)/3_pdn.odb: $(RUN_DIR)/3_pdn.stamp
	$(OPENROAD) flow/3_pdn.tcl 2>&1 | tee $(RUN_DIR)/logs/3_pdn.log

$(RUN_DIR)/4_place.odb: $(RUN_DIR)/4_place.stamp
	$(OPENROAD) flow/4_place.tcl 2>&1 | tee $(RUN_DIR)/logs/4_place.log

# The shift SDC can't share a session with the functional one, so its hold pass and the functional report after it
# run in sessions of their own.
$(RUN_DIR)/5_cts.odb: $(RUN_DIR)/5_cts.stamp
	$(OPENROAD) flow/5_cts.tcl 2>&1 | tee $(RUN_DIR)/logs/5_cts.log
	$(OPENROAD) flow/5_shift.tcl 2>&1 | tee $(RUN_DIR)/logs/5_shift.log
	$(OPENROAD) flow/5_report.tcl 2>&1 | tee $(RUN_DIR)/logs/5_report.log

$(RUN_DIR)/6_1_route.odb: $(RUN_DIR)/6_route.stamp
	$(OPENROAD) flow/6_route.tcl 2>&1 | tee $(RUN_DIR)/logs/6_route.log

# ECO
# Slews, loads and timing are repaired on the extracted routed database in four rounds, and only the touched nets
# are routed again: functional mode, then shift-mode hold, then functional mode again, then setup with the kit's
# Liberty beside the platform's, with the metal fill. Nets that a round changes have no extraction during it, so the
# next round judges them. Each extraction runs in a session of
# its own, since it drops the router's patches, and the shift SDC never shares a session with the functional one.
$(RUN_DIR)/6_1_route_slow.spef: $(RUN_DIR)/6_1_extract.stamp
	EXTRACT_STAGE=6_1_route $(OPENROAD) flow/6_extract.tcl 2>&1 | tee $(RUN_DIR)/logs/6_1_extract.log

$(RUN_DIR)/6_2_eco.odb: $(RUN_DIR)/6_2_eco.stamp
	ECO_INPUT=6_1_route ECO_OUTPUT=6_2_eco ECO_MODE=func ECO_FILL=0 $(OPENROAD) flow/6_eco.tcl 2>&1 \
	  | tee $(RUN_DIR)/logs/6_2_eco.log

$(RUN_DIR)/6_2_eco_slow.spef: $(RUN_DIR)/6_2_extract.stamp
	EXTRACT_STAGE=6_2_eco $(OPENROAD) flow/6_extract.tcl 2>&1 | tee $(RUN_DIR)/logs/6_2_extract.log

$(RUN_DIR)/6_3_shift.odb: $(RUN_DIR)/6_3_shift.stamp
	ECO_INPUT=6_2_eco ECO_OUTPUT=6_3_shift ECO_MODE=shift ECO_FILL=0 $(OPENROAD) flow/6_eco.tcl 2>&1 \
	  | tee $(RUN_DIR)/logs/6_3_shift.log

$(RUN_DIR)/6_3_shift_slow.spef: $(RUN_DIR)/6_3_extract.stamp
	EXTRACT_STAGE=6_3_shift $(OPENROAD) flow/6_extract.tcl 2>&1 | tee $(RUN_DIR)/logs/6_3_extract.log

$(RUN_DIR)/6_4_eco.odb: $(RUN_DIR)/6_4_eco.stamp
	ECO_INPUT=6_3_shift ECO_OUTPUT=6_4_eco ECO_MODE=func ECO_FILL=1 $(OPENROAD) flow/6_eco.tcl 2>&1 \
	  | tee $(RUN_DIR)/logs/6_4_eco.log

$(RUN_DIR)/6_4_eco_slow.spef: $(RUN_DIR)/6_4_extract.stamp
	EXTRACT_STAGE=6_4_eco $(OPENROAD) flow/6_extract.tcl 2>&1 | tee $(RUN_DIR)/logs/6_4_extract.log

$(RUN_DIR)/6_final.odb: $(RUN_DIR)/6_5_kit.stamp
	ECO_INPUT=6_4_eco ECO_OUTPUT=6_final $(OPENROAD) flow/6_kit.tcl 2>&1 | tee $(RUN_DIR)/logs/6_5_kit.log
	EXTRACT_STAGE=6_final $(OPENROAD) flow/6_extract.tcl 2>&1 | tee $(RUN_DIR)/logs/6_5_extract.log
	$(OPENROAD) flow/6_report.tcl 2>&1 | tee $(RUN_DIR)/logs/6_report.log

# FINISHING
# The stream reads the LEFs relative to the DEF's folder. From any other folder the GDS loses its vias with only a
# warning, so the technology file is written beside the DEF and any warning about a LEF or via stops the stream.
$(RUN_DIR)/6_final.gds: $(RUN_DIR)/7_finish.stamp
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(RUN_DIR)/klayout.lyt --reference-dir $(RUN_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
	klayout -zz -rd design_name=asrc_core -rd in_def=$(RUN_DIR)/6_final.def -rd seal_file= \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	  $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds" \
	  -rd tech_file=$(RUN_DIR)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(RUN_DIR)/logs/7_stream.log
	! grep "^Warning.*\(LEF\|[Vv]ia\)" $(RUN_DIR)/logs/7_stream.log

$(RUN_DIR)/6_final.v: $(RUN_DIR)/7_finish.stamp
	QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(NUM_CORES) -gui flow/7_finish.tcl 2>&1 | tee $(RUN_DIR)/logs/7_finish.log
	test -s $@

# TIMING VIEWS
$(RUN_DIR)/asrc_core_%.lib: $(RUN_DIR)/8_views.stamp
	VIEW_CORNER=$* $(OPENROAD) flow/8_views.tcl 2>&1 | tee $(RUN_DIR)/logs/8_views_$*.log

$(RUN_DIR)/asrc_core.lef: $(RUN_DIR)/asrc_core_slow.lib

# CHECKS AND PICTURES
check-floorplan: $(RUN_DIR)/4_place.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(RUN_DIR)/logs/check_floorplan.log

$(RUN_DIR)/reports/4_place.png: $(RUN_DIR)/4_place.odb flow/images.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/images.tcl > $(RUN_DIR)/logs/images.log 2>&1

FORCE:

# CHIP LEVEL
include flow/chip/chip.mk

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash tests/ci.sh

# SIGN-OFF
# Rebuilds both levels to GDS, then runs the sign-off command on each and the project's own checks. Every step
# runs, and the target fails at the end if any of them failed or a level is not SIGNOFF PASS. The chip is built
# while the partition's sign-off runs, and the strict antenna deck runs beside the chip's.
.PHONY: signoff
signoff:
	$(MAKE) final RUN=main
	mkdir -p build/logs
	failed=0; \
	$(MAKE) chip > build/logs/chip.log 2>&1 & chip=$$!; \
	signoff run signoff/asrc_core.toml --record 2>&1 | tee build/logs/signoff_asrc_core.log; \
	grep -q '^SIGNOFF PASS' build/logs/signoff_asrc_core.log || failed=1; \
	$(MAKE) check-floorplan RUN=main || failed=1; \
	bash tests/scan/run.sh build/flow/main/6_final.v build/flow/main/logs/4_place.log || failed=1; \
	bash tests/xprop/run.sh || failed=1; \
	wait $$chip || { tail -20 build/logs/chip.log; echo "chip build failed"; exit 1; }; \
	SCAN_OUT=build/scan/chip bash tests/scan/run.sh build/flow/main/6_final.v build/flow/main/logs/4_place.log \
	  build/chip/asrc_chip.v > build/logs/scan_chip.log 2>&1 & scan_chip=$$!; \
	bash tests/antenna/run.sh build/chip/6_final.gds asrc_chip > build/logs/antenna_strict.log 2>&1 & antenna=$$!; \
	$(MAKE) drc-tiles > build/logs/drc_tiles.log 2>&1 & tiles=$$!; \
	signoff run signoff/asrc_chip.toml --record 2>&1 | tee build/logs/signoff_asrc_chip.log; \
	grep -q '^SIGNOFF PASS' build/logs/signoff_asrc_chip.log || failed=1; \
	for mode in func shift; do for corner in slow fast; do \
	  CHIP_OUT=build/signoff/asrc_chip CORE_OUT=build/signoff/asrc_core MODE=$$mode CORNER=$$corner \
	  sta -no_splash -exit tests/flat/flat_timing.tcl || failed=1; done; done; \
	$(MAKE) current-density || failed=1; \
	wait $$antenna || failed=1; \
	wait $$scan_chip || failed=1; \
	wait $$tiles || failed=1; \
	tail -3 build/logs/scan_chip.log; \
	tail -5 build/logs/antenna_strict.log; \
	tail -1 build/logs/drc_tiles.log; \
	exit $$failed

# DRC IN TILES
# The kit's main deck and extra rules on the chip GDS, cut into 16 overlapping tiles that run six at a time
# (tests/drc/tiles.py). Sign-off's drc at the chip takes the partition as a black box, so it does not judge the chip's
# fill against the partition's, and the partition's release run leaves the extra rules out (over 10,000 cells).
# DRC_TILES_TOP=asrc_core DRC_TILES_GDS=build/flow/main/6_final.gds runs it on the partition's GDS alone.
DRC_TILES_TOP ?= asrc_chip
DRC_TILES_GDS ?= $(CHIP_BUILD)/6_final.gds
DRC_TILES_OUT ?= build/drc_tiles/$(DRC_TILES_TOP)
DRC_TILES_JOBS := 6
.PHONY: drc-tiles
drc-tiles:
	rm -rf $(DRC_TILES_OUT)
	$(PYTHON_EXE) tests/drc/tiles.py $(DRC_TILES_GDS) $(DRC_TILES_TOP) $(DRC_TILES_OUT) --jobs $(DRC_TILES_JOBS)

# KIT LIBERTY MARGIN
# Flat timing of a signed-off run with the kit's standard-cell Liberty (revision 0.1.4) in place of the platform's.
.PHONY: flat-kit
flat-kit:
	failed=0; \
	for mode in func shift; do for corner in slow fast; do \
	  FLAT_LIBRARY=kit CHIP_OUT=$(FLAT_SIGNOFF)/asrc_chip CORE_OUT=$(FLAT_SIGNOFF)/asrc_core MODE=$$mode CORNER=$$corner \
	  sta -no_splash -exit tests/flat/flat_timing.tcl || failed=1; done; done; \
	exit $$failed

# STRAP CURRENTS
# Sign-off's IR analysis writes each supply segment's current; these are held to the technology LEF's limits.
.PHONY: current-density
current-density:
	mkdir -p build/em
	GRID_DB=$(RUN_DIR)/6_final.odb GRID_CSV=build/em/asrc_core_grid.csv $(OPENROAD) tests/em/dump_grid.tcl
	GRID_DB=build/chip/4_route.odb GRID_CSV=build/em/asrc_chip_grid.csv $(OPENROAD) tests/em/dump_grid.tcl
	failed=0; for level in asrc_core asrc_chip; do \
	  echo "$$level:"; \
	  $(PYTHON_EXE) tests/em/check_current.py --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --grid build/em/$${level}_grid.csv \
	    VDD=build/signoff/$$level/ir/VDD.current.csv VSS=build/signoff/$$level/ir/VSS.current.csv || failed=1; \
	done; exit $$failed

# HAND-OFF VIEWS
# The views are taken from the routed databases as they stand, since those are what sign-off judged. A missing
# database is built first, the chip from the partition's views as they are. An existing one is never rebuilt here,
# even where a source has changed since, and the manifest lists such sources instead.
HANDOFF ?= build/handoff
HANDOFF_THREADS := 4
HANDOFF_CORE := $(addprefix $(RUN_DIR)/,6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final_slow.spef \
  asrc_core.lef asrc_core_slow.lib asrc_core_typ.lib asrc_core_fast.lib)
HANDOFF_CHIP := $(addprefix $(CHIP_BUILD)/,1_floorplan.odb 4_route.odb 4_route.v 6_final.gds)
HANDOFF_OPENROAD := openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff pad-list bank-slack
handoff:
	if ! ls $(HANDOFF_CORE) > /dev/null; then $(MAKE) final && $(MAKE) chip; fi
	if ! ls $(HANDOFF_CHIP) > /dev/null; then $(MAKE) chip -o $(CORE_LEF) -o $(CORE_GDS); fi
	HANDOFF=$(HANDOFF) HANDOFF_THREADS=$(HANDOFF_THREADS) bash flow/handoff/collect.sh

# The pad list is committed, and the hand-off stops while it differs from the chip's database.
pad-list:
	PAD_LIST=doc/pad_list.csv CHIP_THREADS=$(HANDOFF_THREADS) $(HANDOFF_OPENROAD) flow/handoff/pad_list.tcl

bank-slack:
	NUM_CORES=$(HANDOFF_THREADS) $(HANDOFF_OPENROAD) flow/handoff/bank_slack.tcl

# POWER GROUPS AND CELL COUNTS
# Both read finished databases and build nothing. POWER_DIR is a sign-off folder of asrc_core, whose power table must
# come from the same layout as POWER_ODB, and COUNT_RUN is a flow folder.
POWER_DIR ?= build/signoff/asrc_core
POWER_ODB ?= $(POWER_DIR)/layout/final.odb
COUNT_RUN ?= $(RUN_DIR)
RECORD_DIR := build/power
RECORD_THREADS := 2
RECORD_OPENROAD := NUM_CORES=$(RECORD_THREADS) openroad -no_splash -no_init -threads $(RECORD_THREADS) -exit

.PHONY: power-groups cell-counts
power-groups:
	mkdir -p $(RECORD_DIR)
	rm -f $(RECORD_DIR)/power_groups.dump
	DUMP_ODB=$(abspath $(POWER_ODB)) DUMP_FILE=$(RECORD_DIR)/power_groups.dump $(RECORD_OPENROAD) flow/power_groups.tcl \
	  2>&1 | tee $(RECORD_DIR)/power_groups.log
	$(PYTHON_EXE) flow/power_groups.py power $(RECORD_DIR)/power_groups.dump $(POWER_DIR) | tee $(RECORD_DIR)/power_groups.txt

cell-counts:
	mkdir -p $(RECORD_DIR)
	for stage in 2_floorplan 6_final; do \
	  rm -f $(RECORD_DIR)/$$stage.dump; \
	  DUMP_ODB=$(abspath $(COUNT_RUN))/$$stage.odb DUMP_FILE=$(RECORD_DIR)/$$stage.dump $(RECORD_OPENROAD) \
	    flow/power_groups.tcl 2>&1 | tee $(RECORD_DIR)/$$stage.log || exit 1; \
	done
	$(PYTHON_EXE) flow/power_groups.py cells $(RECORD_DIR)/6_final.dump $(RECORD_DIR)/2_floorplan.dump \
	  $(COUNT_RUN)/logs/2_floorplan.log | tee $(RECORD_DIR)/cell_counts.txt
