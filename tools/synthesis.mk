# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/dpi_slice.v
# func and bist timed as one mode, also the layout's constraints from placement on
SYNTH_SDC := constraints/merged.sdc
SYNTH_READ_SDC := constraints/synthesis.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# LAYOUT BASE
# The layout is built from the netlist of the RTL of 28dd7d2, which flow/layout_base.patch
# restores, and the ECO stage brings it to the current RTL (flow/quiesce_change.tcl). The
# netlist is the same, byte for byte, as the one synthesized at 28dd7d2. Each file that the
# patch names is patched with its own part of the patch.
BASE_DIR := $(SYNTH_DIR)/base
BASE_NETLIST := $(BASE_DIR)/dpi_slice.v
BASE_PATCHED := $(shell sed -n 's|^+++ b/||p' flow/layout_base.patch)
BASE_RTL_FILES := $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(BASE_PATCHED)),$(BASE_DIR)/$(file),$(file)))

.PHONY: synth
synth: $(SYNTH_NETLIST) $(BASE_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl design.json
	@mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl netlist $(SYNTH_DIR) $(SYNTH_READ_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/vt.rpt

$(BASE_DIR)/rtl/%.v: rtl/%.v flow/layout_base.patch
	@mkdir -p $(dir $@)
	awk -v file=rtl/$*.v '/^diff --git /{keep = ($$3 == "a/" file)} keep' flow/layout_base.patch > $@.patch
	patch -s -o - rtl/$*.v $@.patch > $@ || { rm -f $@; exit 1; }

$(BASE_NETLIST): $(BASE_RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
	@mkdir -p $(BASE_DIR)
	gatesyn tools/synth.tcl netlist $(BASE_DIR) $(SYNTH_READ_SDC) $(BASE_RTL_FILES) > $(BASE_DIR)/synth.log 2>&1 || { tail -30 $(BASE_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BASE_DIR)/synth.log

# Cells by unit, from a second build that keeps the module borders
.PHONY: synth-units
synth-units:
	@mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl units $(SYNTH_DIR) $(SYNTH_READ_SDC) $(RTL_FILES) > $(SYNTH_DIR)/units.log 2>&1 || { tail -30 $(SYNTH_DIR)/units.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/units.log
	@sort $(SYNTH_DIR)/units.rpt

# EQUIVALENCE
# eqcheck refuses inputs in its working folder and paths through links, so the job runs in the real
# folder with its inputs one level below. The reference keeps the RTL's unknowns (out-of-range reads,
# FIFO heads while empty, see findings.txt), so they count as don't-care, and both resets are named:
# without them the first job on the full netlist found no relation between the registers in 20 minutes.
EQUIV_DIR := $(SYNTH_DIR)/equiv
EQUIV_RTL = $(RTL_FILES)
EQUIV_HINTS = $(SYNTH_DIR)/stages
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x21,$(LIB_DIR)/$(macro).lib)
comma := ,
empty :=
space := $(empty) $(empty)

# The synthesized netlist is compared as it is. The placed one carries the scan chains, so scan_en
# and test_mode are held at 0 and scan_out, which the RTL ties low, is taken off both sides. In the
# netlist it becomes an inner wire, since a hold buffer of the layout may drive a scan_out bit. test_mode
# must be held too, since the layout ties the test pin of every inferred clock gate to the test enable.
.PHONY: equiv equiv-placed equiv-routed
equiv: $(SYNTH_NETLIST)
	$(call equivalence,$(SYNTH_NETLIST),)

PLACED_NETLIST := $(SYNTH_DIR)/placed.v
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x21,$(KIT_LEF_DIR)/$(macro).lef)

equiv-placed:
	@test -f "$(PLACED_DEF)" || { echo "no placed DEF ($(PLACED_DEF))"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	{ printf 'read_lef %s\n' $(KIT_LEFS); printf 'read_def %s\nwrite_verilog %s\n' $(PLACED_DEF) $(PLACED_NETLIST); } \
	  | openroad -no_init -exit /dev/stdin > $(SYNTH_DIR)/placed_netlist.log 2>&1 || { tail -20 $(SYNTH_DIR)/placed_netlist.log; exit 1; }
	$(call equivalence,$(PLACED_NETLIST),scan)

# The routed netlist is written from the layout after the ECO without its fillers
# and decaps (flow/fill.tcl), which have no function and no timing view.
ROUTED_NETLIST := $(SYNTH_DIR)/routed.v
ROUTED_FILLERS := $(foreach vt,R L SL,$(foreach width,FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(width)_ASAP7_75t_$(vt)))
equiv-placed: EQUIV_DIR := $(SYNTH_DIR)/equiv-placed
equiv-routed: EQUIV_DIR := $(SYNTH_DIR)/equiv-routed

# The placed netlist is that of the layout base and is compared with its RTL, with the register
# hints of the base's synthesis. The routed one carries the ECO stage's change. Against the RTL,
# with the base's hints or the current ones, no relation between the registers was found in
# 30 minutes, so it is compared register by register with the synthesized netlist of the RTL,
# which make equiv proves equal to the RTL. Its clock gates take the names of their twins in the
# layout base's netlist, since synthesis numbers them anew when the RTL changes.
equiv-placed: EQUIV_RTL = $(BASE_RTL_FILES)
equiv-placed: EQUIV_HINTS = $(BASE_DIR)/stages
equiv-placed: $(BASE_RTL_FILES)
equiv-routed: $(SYNTH_NETLIST) $(BASE_NETLIST) scripts/clock_gate_names.py
	@test -f "$(ECO_DEF)" || { echo "no routed DEF ($(ECO_DEF))"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	{ printf 'read_lef %s\n' $(KIT_LEFS); printf 'read_def %s\nwrite_verilog -remove_cells {%s} %s\n' $(ECO_DEF) "$(ROUTED_FILLERS)" $(ROUTED_NETLIST); } \
	  | openroad -no_init -exit /dev/stdin > $(SYNTH_DIR)/routed_netlist.log 2>&1 || { tail -20 $(SYNTH_DIR)/routed_netlist.log; exit 1; }
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	python3 scripts/clock_gate_names.py $(SYNTH_NETLIST) --names-from $(BASE_NETLIST) > $(EQUIV_DIR)/golden_names.v
	$(SCAN_OUT_OFF) $(EQUIV_DIR)/golden_names.v > $(EQUIV_DIR)/in/golden.v
	$(SCAN_OUT_OFF) $(ROUTED_NETLIST) > $(EQUIV_DIR)/in/candidate.v
	@printf '%s\n' \
	  "input_paths: [in/golden.v, in/candidate.v]" \
	  "verilog_design1_top: 'dpi_slice'" \
	  "verilog_design2_top: 'dpi_slice'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "registers: paired" \
	  "clock: [core_clk, ring_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0$(comma) test_mode: 0}" \
	  "ignored_cells: [TAPCELL_ASAP7_75t_R]" \
	  "threads: 4" \
	  "budget_wall_s: 1800" > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; exit $$status; }

# scan_out leaves the port list of either netlist's header and becomes an inner wire
SCAN_OUT_OFF = sed -e '1,/);/{/^ *scan_out$(comma)$$/d;s/ scan_out$(comma)//}' -e 's/^\( *\)output \[23:0\] scan_out;/\1wire [23:0] scan_out;/' -e '/^ *assign scan_out\[/d'

# $(1) netlist, $(2) "scan" for a netlist with stitched chains
define equivalence
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo reference model of the RTL
	@gatesyn ref --top dpi_slice $(addprefix --lib ,$(EQUIV_LIBS)) $(if $(2),--remove-port scan_out) --findings $(EQUIV_DIR)/findings.txt \
	  -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	$(if $(2),$(SCAN_OUT_OFF),cat) $(1) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'dpi_slice'" \
	  "verilog_design2_top: 'dpi_slice'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [core_clk, ring_clk]" \
	  "control_rule: off" \
	  "reset: {core_rst_n: 0, ring_rst_n: 0}" \
	  "reset_cycles: 4" \
	  $(if $(2),"constants: {scan_en: 0$(comma) test_mode: 0}" "ignored_cells: [TAPCELL_ASAP7_75t_R]") \
	  "hints: [in/stages]" \
	  "threads: 4" \
	  "budget_wall_s: 1800" > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; exit $$status; }
endef
