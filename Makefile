# Batur-CAL build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := $(CURDIR)/build/flow
SHELL := /bin/bash

.PHONY: all synth floorplan place abstract check-floorplan check-floorplan-bad-input FORCE
all: place

# Run ORFS steps for one block, with every result under build/flow/BLOCK.
# Steps after placement read the block's route.mk, which adds to config.mk.
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/$(or $(3),config.mk) \
	WORK_HOME=$(BUILD)/$(1) RESULTS_DIR=$(BUILD)/$(1) LOG_DIR=$(BUILD)/$(1)/logs \
	REPORTS_DIR=$(BUILD)/$(1)/reports OBJECTS_DIR=$(BUILD)/$(1)/objects \
	NUM_CORES=$(NUM_CORES) $(2)

# Record the content of a stage's inputs; the record changes only when they do.
define inputs
$(BUILD)/$(1)/$(2).inputs: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

COMMON_RTL := rtl/batur_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
CHAN_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/chan/*.sv))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
FLOORPLAN_LIB := flow/lib/scan_swap.tcl flow/lib/tracks.tcl flow/lib/routing_layers.tcl flow/lib/check_grid.tcl
PLACE_LIB := flow/lib/scan_stitch.tcl flow/lib/post_global_place.tcl flow/lib/post_detail_place.tcl \
	flow/lib/buffer_chains.tcl flow/lib/check_grid.tcl
ROUTE_LIB := flow/lib/pre_clock.tcl flow/lib/post_clock.tcl flow/lib/buffer_chains.tcl flow/lib/layer_rc.tcl \
	flow/lib/diodes.tcl
# Scripts that only the top's clock tree and repair stages read
ROUTE_EXTRA_batur_cal := flow/lib/clock_balance.tcl
ECO_EXTRA_batur_cal := flow/lib/clock_balance.tcl flow/batur_cal/eco_round.tcl flow/lib/repair_parasitics.tcl

# Synthesis, floorplan and placement of one block. The flow's SDC is the
# functional one with scan_en free, and it replaces ORFS's rewrite of it
# after each step that writes one, because that rewrite drops case analysis,
# derates and port drivers.
define block_rules
$(eval $(call inputs,$(1),synth,$(2) constraints/$(1)_func.sdc constraints/flow_scan_enable.sdc flow/$(1)/config.mk))

$(BUILD)/$(1)/flow.sdc: constraints/$(1)_func.sdc constraints/flow_scan_enable.sdc
	@mkdir -p $$(@D)
	sed '/^set_case_analysis 0 \[get_ports scan_en\]/d' constraints/$(1)_func.sdc >$$@
	cat constraints/flow_scan_enable.sdc >>$$@

$(eval $(call inputs,$(1),floorplan,flow/$(1)/config.mk \
	$(wildcard flow/$(1)/floorplan.tcl flow/$(1)/tapcell.tcl flow/$(1)/pdn.tcl flow/$(1)/post_pdn.tcl) $(FLOORPLAN_LIB)))
$(eval $(call inputs,$(1),place,flow/$(1)/config.mk $(wildcard flow/$(1)/post_global_place.tcl) $(PLACE_LIB)))

$(BUILD)/$(1)/1_synth.odb: $(BUILD)/$(1)/synth.inputs $(BUILD)/$(1)/flow.sdc $(3)
	$$(call orfs,$(1),do-yosys-canonicalize do-yosys do-1_synth)
	cp $(BUILD)/$(1)/1_2_yosys.v $(BUILD)/$(1)/1_synth.v
	cp $(BUILD)/$(1)/flow.sdc $(BUILD)/$(1)/1_synth.sdc

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.odb $(BUILD)/$(1)/floorplan.inputs
	$$(call orfs,$(1),do-2_1_floorplan)
	@if grep -E "WARNING STA-[0-9]+.* not found" $(BUILD)/$(1)/logs/2_1_floorplan.log; then \
		echo "$(1): a constraint matches nothing"; exit 1; fi
	cp $(BUILD)/$(1)/flow.sdc $(BUILD)/$(1)/2_1_floorplan.sdc
	$$(call orfs,$(1),do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
		do-2_floorplan do-2_floorplan.sdc)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/place.inputs
	$$(call orfs,$(1),do-place)

.PHONY: synth-$(1) floorplan-$(1) place-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.odb
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
endef

# Hold repair in shift on the repaired layout (flow/lib/eco_shift.tcl)
SHIFT_HOLD_LEVELS := batur_cal
define shift_hold
{ echo 'set ::clock_tree_built 1'; cat constraints/$(1)_shift.sdc; } >$(BUILD)/$(1)/5_shift.sdc
$(call orfs,$(1),RUN_SCRIPT=$(CURDIR)/flow/lib/eco_shift.tcl RUN_LOG_NAME_STEM=5_5_shift_hold run,route.mk)
grep -q -E "^(Shift hold met|Shift hold repaired, extracted)" $(BUILD)/$(1)/logs/5_5_shift_hold.log
endef

# Clock tree, routing, fill and GDS of one block. After the tree, the flow's
# SDC is read with the tree marked as built, so that every later step times
# port budgets from the registers' mean clock arrival.
define route_rules
$(eval $(call inputs,$(1),route,flow/$(1)/route.mk $(wildcard flow/$(1)/global_route.tcl) $(ROUTE_LIB) \
	$(ROUTE_EXTRA_$(1))))

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/route.inputs
	$$(call orfs,$(1),do-cts,route.mk)
	{ echo 'set ::clock_tree_built 1'; cat $(BUILD)/$(1)/flow.sdc; } >$(BUILD)/$(1)/4_cts.sdc

$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/4_cts.odb
	$$(call orfs,$(1),do-5_1_grt,route.mk)
	cp $(BUILD)/$(1)/4_cts.sdc $(BUILD)/$(1)/5_1_grt.sdc

$(BUILD)/$(1)/5_3_fillcell.odb: $(BUILD)/$(1)/5_1_grt.odb
	$$(call orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route.mk)

# Repair what extraction of the routed wires shows, and route the touched
# nets again. A level in SHIFT_HOLD_LEVELS then has its hold repaired with
# the shift constraints too, on the same extraction.
$(eval $(call inputs,$(1),eco,flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/diodes.tcl $(ECO_EXTRA_$(1)) \
	$(if $(filter $(1),$(SHIFT_HOLD_LEVELS)),flow/lib/eco_shift.tcl flow/lib/repair_parasitics.tcl constraints/$(1)_shift.sdc)))
$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_3_fillcell.odb $(BUILD)/$(1)/eco.inputs
	$$(call orfs,$(1),RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run,route.mk)
	grep -q "^Repaired, extracted" $(BUILD)/$(1)/logs/5_4_eco.log
	test $(BUILD)/$(1)/5_route.odb -nt $(BUILD)/$(1)/5_3_fillcell.odb
	$(if $(filter $(1),$(SHIFT_HOLD_LEVELS)),$$(call shift_hold,$(1)))

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/5_route.odb
	$$(call orfs,$(1),do-finish,route.mk)

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb
	$$(call orfs,$(1),do-gds,route.mk)

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
cts-$(1): $(BUILD)/$(1)/4_cts.odb
grt-$(1): $(BUILD)/$(1)/5_1_grt.odb
route-$(1): $(BUILD)/$(1)/5_route.odb
final-$(1): $(BUILD)/$(1)/6_final.gds
endef

# Channel partition
CHAN := $(BUILD)/chan_cal
$(eval $(call block_rules,chan_cal,$(CHAN_RTL)))
$(eval $(call route_rules,chan_cal))

# Write a block's views in one session a corner, so that each view keeps
# its own corner's delays, and from an SDC without the port driving cell,
# which the timing model would count into every arc. Views of the routed
# block also keep the extracted parasitics of each corner.
define view_rules
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(2).odb flow/lib/views.tcl flow/lib/extract.tcl constraints/$(1)_func.sdc
	sed '/^set_driving_cell/d' constraints/$(1)_func.sdc >$(BUILD)/$(1)/views.sdc
	for corner in slow fast typ; do \
		$$(call orfs,$(1),CORNERS=$$$$corner ABSTRACT_SOURCE=$(2) \
			RUN_SCRIPT=$(CURDIR)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner run,$(3)) || exit 1; \
		test -s $(BUILD)/$(1)/$(1)_$$$$corner.lib || exit 1; \
	done
	test -s $$@

.PHONY: views-$(1)
views-$(1): $(BUILD)/$(1)/$(1).lef
endef

# The top is built on the routed partition's views; placed views serve to
# try the top early.
CHAN_VIEW_SOURCE ?= 6_final
$(eval $(call view_rules,chan_cal,$(CHAN_VIEW_SOURCE),$(if $(filter 3_place,$(CHAN_VIEW_SOURCE)),config.mk,route.mk)))
abstract-chan_cal: views-chan_cal

# Top level, on the partition's views
TOP := $(BUILD)/batur_cal
CHAN_VIEWS := $(CHAN)/chan_cal.lef $(foreach corner,slow fast typ,$(CHAN)/chan_cal_$(corner).lib)
$(eval $(call inputs,batur_cal,views,$(CHAN_VIEWS)))
$(TOP)/views.inputs: $(CHAN)/chan_cal.lef
$(eval $(call block_rules,batur_cal,$(TOP_RTL),$(TOP)/views.inputs))
$(eval $(call route_rules,batur_cal))
$(eval $(call view_rules,batur_cal,6_final,route.mk))

synth: synth-chan_cal synth-batur_cal
floorplan: floorplan-chan_cal floorplan-batur_cal
place: place-chan_cal place-batur_cal
abstract: views-chan_cal

# Small layout pictures of the placed levels
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
IMAGE_LEFS_chan_cal := $(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
IMAGE_LEFS_batur_cal := $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(CHAN)/chan_cal.lef
IMAGE_SHAPE_chan_cal := wide
IMAGE_SHAPE_batur_cal := tall

$(BUILD)/%_placed.png: $(BUILD)/%/3_place.odb flow/lib/layout_image.py
	echo "read_db $<; write_def $(BUILD)/$*/3_place.def" | openroad -no_init -exit
	klayout -zz -r flow/lib/layout_image.py -rd def_file=$(BUILD)/$*/3_place.def \
		-rd "lefs=$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(IMAGE_LEFS_$*)" \
		-rd png=$@ -rd width=900 -rd shape=$(IMAGE_SHAPE_$*)
	test -s $@

$(BUILD)/%_routed.png: $(BUILD)/%/6_final.odb flow/lib/layout_image.py
	klayout -zz -r flow/lib/layout_image.py -rd def_file=$(BUILD)/$*/6_final.def \
		-rd "lefs=$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(IMAGE_LEFS_$*)" \
		-rd png=$@ -rd width=900 -rd shape=$(IMAGE_SHAPE_$*)
	test -s $@

.PHONY: images
images: $(BUILD)/chan_cal_placed.png $(BUILD)/batur_cal_placed.png $(BUILD)/chan_cal_routed.png \
	$(BUILD)/batur_cal_routed.png

# Floorplan and scan targets of the placed levels
check-floorplan: $(CHAN)/3_place.odb $(TOP)/3_place.odb
	CHECK_CONFIG=flow/chan_cal/config.mk CHECK_ODB=$(CHAN)/3_3_place_gp.odb \
		openroad -exit -no_init scripts/check_floorplan.tcl
	CHECK_CONFIG=flow/batur_cal/config.mk CHECK_ODB=$(TOP)/3_3_place_gp.odb \
		openroad -exit -no_init scripts/check_top_floorplan.tcl

# Show that the checks fail on a configuration with another outline, and on
# the top before its chains are stitched.
check-floorplan-bad-input: $(CHAN)/3_place.odb $(TOP)/3_place.odb
	@mkdir -p $(BUILD)/scratch
	sed 's/^export DIE_AREA = .*/export DIE_AREA = 0 0 1700.0 580.0/' flow/chan_cal/config.mk \
		>$(BUILD)/scratch/chan_cal_bad.mk
	! CHECK_CONFIG=$(BUILD)/scratch/chan_cal_bad.mk CHECK_ODB=$(CHAN)/3_3_place_gp.odb \
		openroad -exit -no_init scripts/check_floorplan.tcl >$(BUILD)/scratch/chan_cal_bad.log
	grep "^FAIL DIE_AREA is '0 0 1700.0 580.0'" $(BUILD)/scratch/chan_cal_bad.log
	! CHECK_CONFIG=flow/batur_cal/config.mk CHECK_ODB=$(TOP)/3_2_place_iop.odb \
		openroad -exit -no_init scripts/check_top_floorplan.tcl >$(BUILD)/scratch/batur_cal_bad.log
	grep "^FAIL chain 0 " $(BUILD)/scratch/batur_cal_bad.log

# Hold-repair area of the routed partition, by cause
.PHONY: check-hold-area check-hold-area-bad-input
check-hold-area: $(CHAN)/6_final.gds
	CHECK_ODB=$(CHAN)/6_final.odb openroad -exit -no_init scripts/hold_repair_area.tcl

# Show that the check fails on a limit below the repair that was needed.
check-hold-area-bad-input: $(CHAN)/6_final.gds
	@mkdir -p $(BUILD)/scratch
	! HOLD_LIMIT_PERCENT=0.1 CHECK_ODB=$(CHAN)/6_final.odb \
		openroad -exit -no_init scripts/hold_repair_area.tcl >$(BUILD)/scratch/hold_area_bad.log
	grep "^FAIL hold repair" $(BUILD)/scratch/hold_area_bad.log

# Sign-off of both routed levels, with the project's own checks
.PHONY: signoff
# The top is built inside the sign-off script, beside the partition's
# sign-off. Its make command is named through TOP_MAKE, so that make -n
# does not run the script.
TOP_MAKE := $(MAKE)
signoff: $(CHAN)/6_final.gds $(CHAN)/chan_cal.lef $(CHAN_VIEWS)
	TOP_BUILD="$(TOP_MAKE) --no-print-directory NUM_CORES=$(NUM_CORES) $(TOP)/6_final.gds $(TOP)/batur_cal.lef" \
		scripts/signoff_all.sh

# Tests and checks
include mk/tests.mk
include mk/handoff.mk
