# LAYOUT THROUGH DETAILED PLACEMENT
# Each stage reads the previous stage's database and writes its own .odb and
# DEF into LAYOUT_DIR. The place-and-route tool runs the plain OpenROAD scripts
# in flow/.
LAYOUT_DIR := $(BUILD)/layout
LAYOUT_TOOL := laypnr
LAYOUT_NETLIST ?= $(BASE_NETLIST)
LAYOUT_SDC ?= $(SYNTH_SDC)
LAYOUT_COMMON := flow/settings.tcl flow/open.tcl
LAYOUT_HOOKS := tools/layout_hooks.tcl
PLACED_DEF := $(LAYOUT_DIR)/9_detail_place.def
PLACE_TIMING := $(LAYOUT_DIR)/9_timing.txt

define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  $(LAYOUT_TOOL) -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(2).log 2>&1 || { tail -30 $(LAYOUT_DIR)/$(2).log; exit 1; }
endef

.PHONY: floorplan place layout-picture check-floorplan

floorplan: $(LAYOUT_DIR)/5_pdn.odb

place: $(LAYOUT_DIR)/9_detail_place.odb
	@cat $(PLACE_TIMING)

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST) $(wildcard constraints/*.sdc) flow/floorplan.tcl $(LAYOUT_COMMON)
	$(call layout_stage,floorplan,1_floorplan)

$(LAYOUT_DIR)/2_macros.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/macros.tcl
	$(call layout_stage,macros,2_macros)

$(LAYOUT_DIR)/3_pins.odb: $(LAYOUT_DIR)/2_macros.odb flow/pins.tcl $(wildcard views/dpi_slice.pins)
	$(call layout_stage,pins,3_pins)

$(LAYOUT_DIR)/4_taps.odb: $(LAYOUT_DIR)/3_pins.odb flow/taps.tcl
	$(call layout_stage,taps,4_taps)

$(LAYOUT_DIR)/5_pdn.odb: $(LAYOUT_DIR)/4_taps.odb flow/pdn.tcl
	$(call layout_stage,pdn,5_pdn)

$(LAYOUT_DIR)/6_scan_swap.odb: $(LAYOUT_DIR)/5_pdn.odb flow/scan_swap.tcl
	$(call layout_stage,scan_swap,6_scan_swap)

$(LAYOUT_DIR)/7_global_place.odb: $(LAYOUT_DIR)/6_scan_swap.odb flow/global_place.tcl
	$(call layout_stage,global_place,7_global_place)

$(LAYOUT_DIR)/8_scan_stitch.odb: $(LAYOUT_DIR)/7_global_place.odb flow/scan_stitch.tcl
	$(call layout_stage,scan_stitch,8_scan_stitch)

$(LAYOUT_DIR)/9_detail_place.odb: $(LAYOUT_DIR)/8_scan_stitch.odb flow/detail_place.tcl $(LAYOUT_HOOKS)
	$(call layout_stage,detail_place,9_detail_place)

# PICTURE
# The place-and-route tool draws no picture, so OpenROAD renders the placed DEF,
# or with PICTURE_LAYOUT=routed the layout after the ECO.
PICTURE_DEF := $(if $(filter routed,$(PICTURE_LAYOUT)),$(LAYOUT_DIR)/final_eco.def,$(PLACED_DEF))
layout-picture: $(PICTURE_DEF)
	LAYOUT_DIR=$(LAYOUT_DIR) PICTURE_DEF=$(PICTURE_DEF) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }
	convert $(LAYOUT_DIR)/layout.png -resize 900x doc/layout.png

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(LAYOUT_DIR)/9_detail_place.odb
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(LAYOUT_DIR)/1_floorplan.def --settings flow/settings.tcl
