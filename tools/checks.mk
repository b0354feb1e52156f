# PROJECT CHECKS
# The layout checks read the placed DEF unless CHECK_DEF names the routed one.
# BIST_NETLIST=$(DEF_NETLIST) runs the BIST session on the netlist written from
# that DEF instead of the synthesized one. CHECK_LAYOUT=routed sets both, and
# X_NETLIST too, for the layout after the ECO, as make signoff runs them.
CHECKS_DIR ?= $(BUILD)/checks
DEF_NETLIST = $(CHECKS_DIR)/scan/netlist.v
ifeq ($(CHECK_LAYOUT),routed)
CHECK_DEF ?= $(ECO_DEF)
BIST_NETLIST ?= $(DEF_NETLIST)
X_NETLIST ?= $(DEF_NETLIST)
endif
CHECK_DEF ?= $(PLACED_DEF)
BIST_NETLIST ?= $(SYNTH_NETLIST)
CHECK_SDC := constraints/func.sdc constraints/bist.sdc constraints/shift.sdc
BIST_RECORD ?= runs/bist_record.rst
OWN_CHECKS := own-scan-shift own-x-reset own-through-bus own-vt-share own-power-layers own-clocks own-bist-netlist own-bist-mux

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

# Every check runs even after one has failed, one after the other so that no
# more than four threads are busy.
own-checks:
	@mkdir -p $(CHECKS_DIR); failed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS_DIR)/$$check.log 2>&1; then echo "$$check: pass"; \
	  else echo "$$check: FAIL ($(CHECKS_DIR)/$$check.log)"; tail -n 8 $(CHECKS_DIR)/$$check.log; failed="$$failed $$check"; fi; \
	done; \
	test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }

# Each check must fail on its bad input, with the fault it was given named in its output.
own-checks-bad:
	@mkdir -p $(CHECKS_DIR)/bad; failed=""; \
	for check in $(addsuffix -bad,$(OWN_CHECKS)); do \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS_DIR)/$$check.log 2>&1; then echo "$$check: failed as it should"; \
	  else echo "$$check: NOT SEEN TO FAIL ($(CHECKS_DIR)/$$check.log)"; tail -n 8 $(CHECKS_DIR)/$$check.log; failed="$$failed $$check"; fi; \
	done; \
	test -z "$$failed" || { echo "checks not seen to fail:$$failed"; exit 1; }

# $(1) command that must fail, $(2) text its output must hold
define expect_failure
	@( $(1) ) > $(CHECKS_DIR)/bad/$@.out 2>&1; status=$$?; tail -n 12 $(CHECKS_DIR)/bad/$@.out; \
	if [ $$status -eq 0 ]; then echo "$@: the check passed on a bad input"; exit 1; fi; \
	grep -q -- '$(2)' $(CHECKS_DIR)/bad/$@.out || { echo "$@: failed, but without naming '$(2)'"; exit 1; }
endef

# SIMULATION SET-UP
# The kit ships its cell models for RVT only. Copies renamed for LVT and SLVT are
# made in the build folder, without the UDPs, which the RVT files already declare.
CHECK_SIM := poppy sim --timescale 1ns/1ps -nospecify --threads 4
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v
CHECK_MODELS = $(CHECKS_DIR)/models/cells.f
SRAM_MODELS := $(abspath tb/models/memory_model.v $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x21,tb/models/$(macro).v))
RTL_CELL_MODELS := $(addprefix -v $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

$(CHECK_MODELS): $(CELL_MODELS)
	@mkdir -p $(dir $@)
	for vt in L SL; do \
	  for model in $(CELL_MODELS); do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(dir $@)$${vt}_$$(basename $$model); \
	  done; \
	done
	ls $(CELL_MODELS) $(abspath $(dir $@))/*.v | sed 's/^/-v /' > $@

# SCAN SHIFT
# The netlist is written from the DEF, since the chains exist only in the layout.
SCAN_DIR = $(CHECKS_DIR)/scan
CHECK_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef \
	fakeram7_256x32.lef fakeram7_64x21.lef)

$(DEF_NETLIST): $(CHECK_DEF)
	@mkdir -p $(SCAN_DIR)
	{ printf 'read_lef %s\n' $(CHECK_LEFS); printf 'read_def %s\nwrite_verilog %s\n' $(CHECK_DEF) $@; } \
	  | openroad -no_init -exit /dev/stdin > $(SCAN_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }

$(SCAN_DIR)/chains.hex: $(CHECK_DEF) scripts/check_scan_shift.py
	@mkdir -p $(SCAN_DIR)
	python3 scripts/check_scan_shift.py chains --def $(CHECK_DEF) --out $@

# $(1) netlist, $(2) log
define scan_shift
	cd $(SCAN_DIR) && $(CHECK_SIM) --top scan_shift_tb -f $(abspath $(CHECK_MODELS)) $(SRAM_MODELS) $(abspath $(1)) \
	  $(abspath tb/scan_shift_tb.sv) +chains=$(abspath $(SCAN_DIR)/chains.hex) > $(abspath $(2)) 2>&1; status=$$?; \
	grep 'scan_shift_tb: ' $(abspath $(2)) | tail -n 40; \
	test $$status -eq 0 && grep -q '^scan_shift_tb: PASS' $(abspath $(2))
endef

own-scan-shift: $(DEF_NETLIST) $(SCAN_DIR)/chains.hex $(CHECK_MODELS)
	$(call scan_shift,$(DEF_NETLIST),$(SCAN_DIR)/shift.log)

own-scan-shift-bad: $(DEF_NETLIST) $(SCAN_DIR)/chains.hex $(CHECK_MODELS)
	@mkdir -p $(CHECKS_DIR)/bad
	python3 scripts/check_scan_shift.py break --netlist $(DEF_NETLIST) --out $(CHECKS_DIR)/bad/broken_chain.v
	$(call expect_failure,$(call scan_shift,$(CHECKS_DIR)/bad/broken_chain.v,$(CHECKS_DIR)/bad/shift.log),chains do not shift)

# UNKNOWNS AFTER RESET
# The RTL is checked with the synthesized netlist, or with the routed one under
# CHECK_LAYOUT=routed. In a stitched netlist each scan_out leaves its chain
# through an AND with scan_en, so it stays low in func mode as in the RTL.
X_DIR = $(CHECKS_DIR)/x_reset
X_NETLIST ?= $(SYNTH_NETLIST)

# $(1) Verilog files, $(2) log, $(3) cell models
define x_reset
	mkdir -p $(X_DIR) && cd $(X_DIR) && $(CHECK_SIM) --top x_reset_tb $(3) $(SRAM_MODELS) $(abspath $(1)) \
	  $(abspath tb/x_reset_tb.sv) > $(abspath $(2)) 2>&1 || true
endef

own-x-reset: $(CHECK_MODELS) | $(X_NETLIST)
	$(call x_reset,$(RTL_FILES),$(X_DIR)/rtl.log,$(RTL_CELL_MODELS))
	$(call x_reset,$(X_NETLIST),$(X_DIR)/netlist.log,-f $(abspath $(CHECK_MODELS)))
	python3 scripts/check_x_after_reset.py judge --log $(X_DIR)/rtl.log --log $(X_DIR)/netlist.log

own-x-reset-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	python3 scripts/check_x_after_reset.py break --rtl rtl --out $(CHECKS_DIR)/bad/rtl
	$(call x_reset,$(patsubst rtl/%,$(CHECKS_DIR)/bad/rtl/%,$(RTL_FILES)),$(CHECKS_DIR)/bad/x_reset.log,$(RTL_CELL_MODELS))
	$(call expect_failure,python3 scripts/check_x_after_reset.py judge --log $(CHECKS_DIR)/bad/x_reset.log,seg_ready is x)

# THROUGH BUS
own-through-bus:
	python3 scripts/check_through_bus.py --def $(CHECK_DEF)

own-through-bus-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	sed -e '/^PINS/,/^END PINS/{s/- pbuf_out_data\[3\] + NET pbuf_out_data\[3\]/- SWAP + NET SWAP/;s/- pbuf_out_data\[4\] + NET pbuf_out_data\[4\]/- pbuf_out_data[3] + NET pbuf_out_data[3]/;s/- SWAP + NET SWAP/- pbuf_out_data[4] + NET pbuf_out_data[4]/}' \
	  $(CHECK_DEF) > $(CHECKS_DIR)/bad/swapped_pins.def
	$(call expect_failure,python3 scripts/check_through_bus.py --def $(CHECKS_DIR)/bad/swapped_pins.def,pbuf_out_data\[3\] at x)

# SLVT SHARE
own-vt-share:
	python3 scripts/check_vt_share.py --def $(CHECK_DEF)

own-vt-share-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	$(call expect_failure,python3 scripts/check_vt_share.py --def $(CHECK_DEF) --limit 1,above the limit of 1%)

# SUPPLY LAYERS
own-power-layers:
	python3 scripts/check_power_layers.py --def $(CHECK_DEF) --lef $(firstword $(CHECK_LEFS))

# One VDD strap on M7, 58.65 um long and over no via, is added after the first wire of the first
# supply net, so that it is the first offender listed.
own-power-layers-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	awk '/^SPECIALNETS/ { inside = 1 } inside && !added && /\+ ROUTED/ { print; print "      NEW M7 544 + SHAPE STRIPE ( 12288 1350 ) ( 12288 60000 )"; added = 1; next } { print }' \
	  $(CHECK_DEF) > $(CHECKS_DIR)/bad/m7_strap.def
	$(call expect_failure,python3 scripts/check_power_layers.py --def $(CHECKS_DIR)/bad/m7_strap.def --lef $(firstword $(CHECK_LEFS)),M7 STRIPE 0.544 x 58.650 um from (12.016, 1.350))

# CLOCK FIGURES
# The routed database is read with its SPEF at both corners. The placed design
# has no clock tree yet, so the tree stage's database stands in for it, with
# estimated wires.
CLOCK_DIR = $(CHECKS_DIR)/clocks
CLOCK_DB ?= $(patsubst %/$(PLACED_STAGE).odb,%/10_cts.odb,$(CHECK_DEF:.def=.odb))
CLOCK_SPEF ?= $(wildcard $(CHECK_DEF:.def=.spef))

# $(1) log, $(2) further settings
define clock_report
	mkdir -p $(dir $(1)) && DB=$(abspath $(CLOCK_DB)) SPEF=$(abspath $(CLOCK_SPEF)) SDC=$(abspath $(ROUTE_SDC)) $(2) \
	  $(ROUTE_TOOL) -threads 4 -exit $(abspath scripts/clock_report.tcl) > $(1) 2>&1; status=$$?; \
	grep -E '^(corner|slow|fast) |^clock_report: ' $(1); \
	grep -q '^corner ' $(1) || { tail -5 $(1); exit 1; }; \
	exit $$status
endef

own-clocks:
	$(call clock_report,$(CLOCK_DIR)/clocks.log)

# The same layout against a lead window of 60 to 62 ps must fail on the SRAM lead.
own-clocks-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	$(call expect_failure,$(call clock_report,$(CHECKS_DIR)/bad/clocks.log,LEAD_WINDOW='60.0 62.0'),SRAM lead .* outside 60.0 62.0)

# BIST SESSION ON THE NETLIST
BIST_DIR = $(CHECKS_DIR)/bist

# $(1) log, $(2) plusargs
define bist_session
	mkdir -p $(BIST_DIR) && cd $(BIST_DIR) && $(CHECK_SIM) --top bist_netlist_tb -f $(abspath $(CHECK_MODELS)) $(SRAM_MODELS) \
	  $(abspath $(BIST_NETLIST)) $(abspath tb/bist_netlist_tb.sv) $(2) > $(abspath $(1)) 2>&1 || true
endef

# The record also says where the netlist came from (with the layout's SHA-256) and at which commit.
BIST_SOURCE = $(if $(filter $(DEF_NETLIST),$(BIST_NETLIST)),$(if $(filter $(notdir $(ECO_DEF)),$(notdir $(CHECK_DEF))),the routed netlist,the netlist) \
	written from the layout ``$(CHECK_DEF)`` (SHA-256 $(shell sha256sum $(CHECK_DEF) 2>/dev/null | cut -c1-16)...),the synthesized netlist)
BIST_NOTE = The netlist simulated is $(BIST_SOURCE), and the check ran at commit $(shell git rev-parse --short HEAD).

# One stuck bit in a macro of each type, as path text:word:bit:value. The first
# takes the plain plusargs and the others the same ones numbered 2 to 4.
BIST_FAULTS := engine[5].scanner.transition_bank[1]:141:99:0 tracker.nodes_high:13:63:1 \
	tracker.list_heads:255:31:0 engine[2].scanner.class_map:42:20:1
fault_field = $(word $(2),$(subst :, ,$(1)))
fault_plusargs = '+stuck_macro$(2)=$(call fault_field,$(1),1)' +stuck_address$(2)=$(call fault_field,$(1),2) \
	+stuck_bit$(2)=$(call fault_field,$(1),3) +stuck_value$(2)=$(call fault_field,$(1),4)
BIST_FAULT_PLUSARGS := $(call fault_plusargs,$(word 1,$(BIST_FAULTS)),) \
	$(foreach number,2 3 4,$(call fault_plusargs,$(word $(number),$(BIST_FAULTS)),$(number)))
BIST_FAULT_CHECK := $(foreach fault,$(BIST_FAULTS),--fault '$(fault)')

own-bist-netlist: $(CHECK_MODELS) | $(BIST_NETLIST)
	$(call bist_session,$(BIST_DIR)/session.log,)
	$(call bist_session,$(BIST_DIR)/faults.log,$(BIST_FAULT_PLUSARGS))
	python3 scripts/check_bist_netlist.py --log $(BIST_DIR)/session.log --fault-log $(BIST_DIR)/faults.log $(BIST_FAULT_CHECK) \
	  --netlist $(BIST_NETLIST) --record $(BIST_RECORD) \
	  --command 'make own-bist-netlist$(if $(CHECK_LAYOUT), CHECK_LAYOUT=$(CHECK_LAYOUT))'; status=$$?; \
	sed -i '/Do not edit by hand\./a $(BIST_NOTE)' $(BIST_RECORD); grep -h 'The netlist simulated' $(BIST_RECORD); exit $$status

# A stuck-at-1 bit at word 77 of engine 3's bank 2 (macro 17) must fail with that address.
# The same log, judged as the session with the four stuck bits, must fail on macro 17,
# which has a stuck bit that was not asked for.
own-bist-netlist-bad: $(CHECK_MODELS) | $(BIST_NETLIST)
	@mkdir -p $(CHECKS_DIR)/bad
	$(call bist_session,$(CHECKS_DIR)/bad/bist_session.log,+stuck_macro=engine[3].scanner.transition_bank[2] +stuck_address=77 +stuck_bit=5 +stuck_value=1)
	$(call expect_failure,python3 scripts/check_bist_netlist.py --log $(CHECKS_DIR)/bad/bist_session.log --netlist $(BIST_NETLIST) \
	  --record $(CHECKS_DIR)/bad/bist_record.rst --command 'make own-bist-netlist-bad',MBIST_RESULT\[17\] (engine 3 transition bank 2).*first failing address 77)
	$(call expect_failure,python3 scripts/check_bist_netlist.py --log $(CHECKS_DIR)/bad/bist_session.log \
	  --fault-log $(CHECKS_DIR)/bad/bist_session.log $(BIST_FAULT_CHECK) --netlist $(BIST_NETLIST) \
	  --record $(CHECKS_DIR)/bad/bist_faults_record.rst --command 'make own-bist-netlist-bad',MBIST_RESULT\[17\] (engine 3 transition bank 2).*where no stuck bit was asked for)

# BIST MUX IN EVERY MACRO PATH
# BIST_MUX_SDC can name each mode's SDC as the timer applied it, which make handoff
# writes as $(BUILD)/handoff/dpi_slice_<mode>.sdc. The mode is the end of the file name.
BIST_MUX_SDC ?= $(CHECK_SDC)
BIST_MUX_BAD_SDC = $(CHECKS_DIR)/bad/constraints/$(notdir $(firstword $(BIST_MUX_SDC)))

own-bist-mux:
	python3 scripts/check_bist_mux.py --def $(CHECK_DEF) $(addprefix --sdc ,$(BIST_MUX_SDC))

# The functional file gets a false path to one address pin of a macro.
own-bist-mux-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	rm -rf $(CHECKS_DIR)/bad/constraints && cp -r constraints $(CHECKS_DIR)/bad/constraints
	cp $(firstword $(BIST_MUX_SDC)) $(BIST_MUX_BAD_SDC)
	echo 'set_false_path -to [get_pins {engine[2].scanner.transition_bank[1].memory.memory/addr_in[3]}]' >> $(BIST_MUX_BAD_SDC)
	$(call expect_failure,python3 scripts/check_bist_mux.py --def $(CHECK_DEF) --sdc $(BIST_MUX_BAD_SDC) \
	  $(addprefix --sdc ,$(wordlist 2,3,$(BIST_MUX_SDC))),func: set_false_path names memory objects)

# TIMING BY MODE AND CORNER
# The flow's own look at every mode and corner of the routed layout, one corner a
# session. Sign-off's timing check is the judge; this only reports.
MODE_TIMING_DB ?= $(LAYOUT_DIR)/final_eco.odb
MODE_TIMING_SPEF ?= $(LAYOUT_DIR)/final_eco.spef
.PHONY: mode-timing
mode-timing:
	@for mode in func bist shift; do for corner in slow fast; do \
	  DB=$(MODE_TIMING_DB) SPEF=$(MODE_TIMING_SPEF) SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner LAYOUT_DIR=$(LAYOUT_DIR) \
	    laypnr -exit scripts/mode_timing.tcl 2>&1 | grep '^mode_timing:' || exit 1; \
	done; done
