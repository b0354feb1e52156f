# LAYOUT FROM CLOCK TREE TO GDS
# The place-and-route tool runs the plain OpenROAD scripts in flow/, each stage
# reading the previous stage's database in LAYOUT_DIR and writing its own.
LAYOUT_DIR ?= $(BUILD)/layout
ROUTE_TOOL := laypnr
ROUTE_SDC ?= constraints/merged.sdc
TEST_SDC ?= constraints/shift.sdc
PLACED_STAGE := 9_detail_place
ROUTE_COMMON := flow/settings.tcl flow/open.tcl
ROUTE_HOOKS := tools/backend_hooks.tcl
FINAL_DEF := $(LAYOUT_DIR)/final.def
ECO_DEF := $(LAYOUT_DIR)/final_eco.def
ECO_SUMMARY := $(LAYOUT_DIR)/final_eco.txt
FINAL_GDS := $(LAYOUT_DIR)/final.gds

define route_stage
	LAYOUT_DIR=$(LAYOUT_DIR) SDC=$(ROUTE_SDC) TEST_SDC=$(TEST_SDC) PLACED_STAGE=$(PLACED_STAGE) LAYOUT_HOOKS=$(ROUTE_HOOKS) \
	  $(ROUTE_TOOL) -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(2).log 2>&1 || { tail -30 $(LAYOUT_DIR)/$(2).log; exit 1; }
endef

.PHONY: cts global-route detail-route route gds eco congestion-picture ci-route

cts: $(LAYOUT_DIR)/10_cts.odb
global-route: $(LAYOUT_DIR)/11_global_route.odb
detail-route: $(LAYOUT_DIR)/12_detail_route.odb
route: $(FINAL_GDS)
gds: $(FINAL_GDS)

$(LAYOUT_DIR)/10_cts.odb: $(LAYOUT_DIR)/$(PLACED_STAGE).odb flow/cts.tcl scripts/clock_report.tcl $(ROUTE_COMMON) $(ROUTE_HOOKS)
	$(call route_stage,cts,10_cts)

# The reset removal checks of shift, repaired with the shift constraints alone
$(LAYOUT_DIR)/10_test_hold.odb: $(LAYOUT_DIR)/10_cts.odb flow/test_hold.tcl $(TEST_SDC) $(ROUTE_HOOKS)
	$(call route_stage,test_hold,10_test_hold)

$(LAYOUT_DIR)/11_global_route.odb: $(LAYOUT_DIR)/10_test_hold.odb flow/global_route.tcl $(ROUTE_HOOKS)
	$(call route_stage,global_route,11_global_route)

$(LAYOUT_DIR)/12_detail_route.odb: $(LAYOUT_DIR)/11_global_route.odb flow/detail_route.tcl $(ROUTE_HOOKS)
	$(call route_stage,detail_route,12_detail_route)

$(FINAL_DEF): $(LAYOUT_DIR)/12_detail_route.odb flow/finish.tcl flow/fill.tcl
	$(call route_stage,finish,final)

# ECO
# A repair round on the routed database for the last violations. Give
# SIGNOFF_PARASITICS the parasitics folder of a sign-off run to repair on its
# extraction. Its DEF is the layout that sign-off reads and the GDS is made of.
eco: $(ECO_DEF)

$(ECO_DEF): $(FINAL_DEF) flow/eco.tcl flow/quiesce_change.tcl flow/fill.tcl $(ROUTE_HOOKS)
	$(call route_stage,eco,final_eco)

# GDS
# KLayout streams the routed DEF with the platform's layer map and fills each
# cell from the kit's GDS. The SRAMs have no layout and stay black boxes.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_LEFS := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x21,$(KIT_DIR)/lef/$(macro).lef)
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
KIT_GDS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

$(FINAL_GDS): $(ECO_DEF) scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO_DEF) --lyt $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) --allow-empty 'fakeram.*' --out $@ \
	  > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/gds.log

# CONGESTION PICTURE
# Drawn from the guides and the overflow report of the global route stage.
congestion-picture: $(LAYOUT_DIR)/11_global_route.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py --def $(LAYOUT_DIR)/11_global_route.def --guide $(LAYOUT_DIR)/11_global_route.guide \
	  --report $(LAYOUT_DIR)/11_congestion.rpt $(addprefix --lef ,$(MACRO_LEFS)) --out $(LAYOUT_DIR)/congestion.png
	cp $(LAYOUT_DIR)/congestion.png doc/congestion.png

# ROUTING CHECK FOR CI
# Router violations and wiring faults (unrouted or open nets) of the layout after
# the ECO fail unless signoff/pending lists them under router_violations or
# wiring_faults.
ci-route:
	@test -f $(ECO_SUMMARY) || { echo "no routing summary ($(ECO_SUMMARY))"; exit 1; }
	@status=0; \
	for item in router_violations wiring_faults; do \
	  count=$$(awk -v key=$$item '$$1 == key { print $$2 }' $(ECO_SUMMARY)); \
	  echo "$$item $${count:-missing}"; \
	  if [ -z "$$count" ] || [ "$$count" != 0 ]; then \
	    grep -q "^$$item " signoff/pending 2>/dev/null || { echo "ci-route: $$item is $${count:-missing} and signoff/pending has no $$item row"; status=1; }; \
	  fi; \
	done; \
	exit $$status
