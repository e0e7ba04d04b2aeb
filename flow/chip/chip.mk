SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

CHIP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHIP_DIR := $(CHIP_ROOT)/flow/chip
CHIP_BUILD ?= $(CHIP_ROOT)/build/chip
CHIP_THREADS ?= 4

# The partition's abstract and GDS come from the core flow.
CORE_LEF ?= $(CHIP_ROOT)/build/flow/main/asrc_core.lef
CORE_GDS ?= $(CHIP_ROOT)/build/flow/main/6_final.gds

# The partition's GDS holds the SRAMs' empty placeholder cells. The top Makefile
# sets the same pattern for the partition's own stream.
GDS_ALLOW_EMPTY ?= RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

export CHIP_ROOT CHIP_DIR CHIP_BUILD CHIP_THREADS CORE_LEF CORE_GDS GDS_ALLOW_EMPTY

DRC_DIR = $(CHIP_BUILD)/drc
DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: chip chip-netlist chip-floorplan chip-pdn chip-place chip-route chip-gds chip-drc chip-image chip-clean

chip: chip-gds

chip-netlist: $(CHIP_BUILD)/asrc_chip.v
chip-floorplan: $(CHIP_BUILD)/1_floorplan.odb
chip-pdn: $(CHIP_BUILD)/2_pdn.odb
chip-place: $(CHIP_BUILD)/3_place.odb
chip-route: $(CHIP_BUILD)/4_route.odb
chip-gds: $(CHIP_BUILD)/6_final.gds
chip-drc: $(DRC_DIR)/drc.stamp
chip-image: $(CHIP_BUILD)/reports/chip.png

# STAMPS
# A stage is redone when the content of one of its inputs changes, not its date. Each stage's stamp holds the
# hashes of its inputs, with paths from the project's root so that another checkout of the same files matches, and
# is rewritten only when one of them differs; the stage's output depends on the stamp alone. The partition's views
# are order-only prerequisites: made when missing, as the top Makefile's rules say, and otherwise judged by their
# hashes. The first line is empty, as in the partition's stamps, and the hand-off checks the other lines against
# the sources.
chip_rel = $(patsubst $(CHIP_ROOT)/%,%,$(1))
define chip_stamp
	@mkdir -p $(CHIP_BUILD)/logs $(CHIP_BUILD)/reports
	@{ echo; cd $(CHIP_ROOT) && sha256sum $(call chip_rel,$(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: chip-force
chip-force:

$(CHIP_BUILD)/0_netlist.stamp: chip-force
	$(call chip_stamp,$(CHIP_ROOT)/rtl/asrc_chip.v $(CHIP_ROOT)/rtl/asrc_core.v $(CHIP_DIR)/netlist.tcl)

$(CHIP_BUILD)/1_floorplan.stamp: chip-force | $(CHIP_BUILD)/asrc_chip.v $(CORE_LEF)
	$(call chip_stamp,$(CHIP_BUILD)/asrc_chip.v $(CORE_LEF) $(CHIP_ROOT)/doc/pads.rst $(CHIP_DIR)/pads.tcl \
	  $(CHIP_DIR)/setup.tcl $(CHIP_DIR)/1_floorplan.tcl)

$(CHIP_BUILD)/2_pdn.stamp: chip-force | $(CHIP_BUILD)/1_floorplan.odb
	$(call chip_stamp,$(CHIP_BUILD)/1_floorplan.odb $(CHIP_DIR)/setup.tcl $(CHIP_DIR)/2_pdn.tcl)

$(CHIP_BUILD)/3_place.stamp: chip-force | $(CHIP_BUILD)/2_pdn.odb
	$(call chip_stamp,$(CHIP_BUILD)/2_pdn.odb $(CHIP_DIR)/setup.tcl $(CHIP_DIR)/3_place.tcl)

$(CHIP_BUILD)/4_route.stamp: chip-force | $(CHIP_BUILD)/3_place.odb
	$(call chip_stamp,$(CHIP_BUILD)/3_place.odb $(CHIP_DIR)/setup.tcl $(CHIP_DIR)/4_route.tcl)

# The stream reads the routed DEF, the partition's LEF for the layer table and its GDS.
$(CHIP_BUILD)/6_final.stamp: chip-force | $(CHIP_BUILD)/4_route.odb $(CORE_LEF) $(CORE_GDS)
	$(call chip_stamp,$(CHIP_BUILD)/4_route.def $(CORE_LEF) $(CORE_GDS) $(CHIP_DIR)/stream.sh $(CHIP_DIR)/fill.py)

$(CHIP_BUILD)/asrc_chip.v: $(CHIP_BUILD)/0_netlist.stamp
	yosys -q -l $(CHIP_BUILD)/logs/0_netlist.log -c $(CHIP_DIR)/netlist.tcl

$(CHIP_BUILD)/%.odb: $(CHIP_BUILD)/%.stamp
	openroad -no_init -no_splash -exit $(CHIP_DIR)/$*.tcl 2>&1 | tee $(CHIP_BUILD)/logs/$*.log

$(CHIP_BUILD)/6_final.gds: $(CHIP_BUILD)/6_final.stamp
	bash $(CHIP_DIR)/stream.sh 2>&1 | tee $(CHIP_BUILD)/logs/5_stream.log

$(CHIP_BUILD)/reports/chip.png: $(CHIP_BUILD)/4_route.odb $(CHIP_DIR)/image.tcl
	mkdir -p $(CHIP_BUILD)/reports
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui $(CHIP_DIR)/image.tcl > $(CHIP_BUILD)/logs/image.log 2>&1

# The kit's deck with the density rules. Without --density_thr every part
# takes a thread for each core.
$(DRC_DIR)/drc.stamp: $(CHIP_BUILD)/6_final.gds
	rm -rf $(DRC_DIR) && mkdir -p $(DRC_DIR)
	$(PYTHON_EXE) $(DRC) --path=$< --topcell=asrc_chip --mp=$(CHIP_THREADS) --density_thr=$(CHIP_THREADS) \
	  --run_dir=$(DRC_DIR) 2>&1 | tee $(DRC_DIR)/drc.log
	touch $@

chip-clean:
	rm -rf $(CHIP_BUILD)/*.odb $(CHIP_BUILD)/*.def $(CHIP_BUILD)/*.gds $(CHIP_BUILD)/*.stamp $(CHIP_BUILD)/asrc_chip.v \
	  $(DRC_DIR)
