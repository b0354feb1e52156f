BUILD ?= build
SIGNOFF := signoff/dpi_slice.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all rtl-lint bench rate-bench rate-bench-bad rate-window-bad ci signoff
all: synth

# Synthesis first: later includes name its netlist in their prerequisites.
include tools/synthesis.mk
include $(filter-out tools/synthesis.mk,$(wildcard tools/*.mk))

# MODELS
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model/model.mk is missing" >&2; exit 1
endif

# RTL LINT
# The kit's cell and SRAM models only resolve instances, so their own warnings are switched off.
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
KIT_MODELS := $(addprefix $(KIT_VERILOG)/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x21,$(KIT_VERILOG)/$(macro).v)
rtl-lint:
	@mkdir -p $(BUILD)/lint
	@printf '`verilator_config\nlint_off -file "$(KIT_VERILOG)/*"\n' > $(BUILD)/lint/kit.vlt
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  --top-module dpi_slice $(BUILD)/lint/kit.vlt $(RTL_FILES) $(addprefix -v ,$(KIT_MODELS))

# TESTBENCH
bench:
	signoff run $(SIGNOFF) --only design,bench --out $(SIGNOFF_OUT)/bench

# The workload run with the turn and buffer probe bound in. It fails on a turn lost to a full
# event queue in the in-order window, or when that window's ends differ in buffered bytes. The bad
# variants must fail with the old depth of 8 and with the window started 1,000 cycles after the
# fourteenth first beat.
rate-bench:
	scripts/rate_bench.sh $(BUILD)/rate

rate-bench-bad:
	@if scripts/rate_bench.sh $(BUILD)/rate-bad 8; then echo "the rate harness passed with an event queue of 8"; exit 1; fi
	@grep -q "^BENCH FAIL: .* full event queue" $(BUILD)/rate-bad/workload.log
	@echo "the rate harness failed on lost turns with an event queue of 8, as it must"

rate-window-bad:
	@if scripts/rate_bench.sh $(BUILD)/rate-window-bad "" 1000; then echo "the rate harness passed with the window at 1,000 cycles"; exit 1; fi
	@grep -q "^BENCH FAIL: the inorder window's buffered bytes change" $(BUILD)/rate-window-bad/workload.log
	@echo "the rate harness failed on the buffered bytes of the window at 1,000 cycles, as it must"

# CONTINUOUS INTEGRATION
# Steps in one group run side by side, and every group runs even after a step fails, so a landing
# shows all that is broken at once. Only the synth step may build the netlist, so that a failed
# synthesis is not started again by two later steps at once. Each step's log stays in build/ci.
CI_LOGS := $(BUILD)/ci
CI_GROUPS := ci-bench,synth equiv,route,ci-mutants ci-early,ci-equiv-placed,ci-equiv-routed,ci-layout,ci-floorplan,ci-route,ci-slack,ci-slack-bad
SIGNOFF_CORES ?= 4
ci:
	@mkdir -p $(CI_LOGS); passed=0; failed=0; \
	for group in $(CI_GROUPS); do \
	  steps=$$(echo $$group | tr , ' '); \
	  for step in $$steps; do \
	    keep="-o $(SYNTH_NETLIST) -o $(BASE_NETLIST)"; [ $$step = synth ] && keep=""; \
	    ( $(MAKE) --no-print-directory $$keep $$step > $(CI_LOGS)/$$step.log 2>&1; echo $$? > $(CI_LOGS)/$$step.status ) & \
	  done; \
	  wait; \
	  for step in $$steps; do \
	    echo "== $$step ($(CI_LOGS)/$$step.log)"; tail -n 12 $(CI_LOGS)/$$step.log; \
	    if [ "$$(cat $(CI_LOGS)/$$step.status)" = 0 ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci-bench

# Mutants take about half an hour on four cores, so they run beside placement.
ci-mutants:
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) --only mutants --out $(SIGNOFF_OUT)/ci-mutants

# Unconstrained endpoints, constraints that match nothing and exceptions without a reason, on the
# placed design, or on the synthesized netlist while placement does not run
ci-early:
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) --early $(or $(wildcard $(PLACED_DEF)),$(SYNTH_NETLIST)) --out $(SIGNOFF_OUT)/ci-early

ci-floorplan:
	python3 scripts/check_floorplan.py

# Illegal macros and unconnected supplies
ci-layout:
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) --only macros,grid -D def=$(ECO_DEF) --out $(SIGNOFF_OUT)/ci-layout

# A proof of the placed netlist that fails or ends without an answer stops CI unless signoff/pending
# lists it under placed_equivalence.
ci-equiv-placed:
	@$(MAKE) --no-print-directory equiv-placed || { \
	  grep -q '^placed_equivalence ' signoff/pending || { echo "the placed netlist is not proved, and signoff/pending has no placed_equivalence row"; exit 1; }; \
	  echo "the placed netlist is not proved: open in signoff/pending"; }

# A proof of the routed netlist that fails or ends without an answer stops CI unless signoff/pending
# lists it under routed_equivalence.
ci-equiv-routed:
	@$(MAKE) --no-print-directory equiv-routed || { \
	  grep -q '^routed_equivalence ' signoff/pending || { echo "the routed netlist is not proved, and signoff/pending has no routed_equivalence row"; exit 1; }; \
	  echo "the routed netlist is not proved: open in signoff/pending"; }

# Negative setup or hold slack of the routed layout after the ECO, on the flow's own extraction,
# fails unless signoff/pending lists it under routed_slack (setup) or routed_hold_slack (hold).
# A missing summary or figure fails too. ci-slack-bad runs the gate on a summary with negative
# hold and no pending rows, and passes only if the gate fails there.
SLACK_SUMMARY ?= $(ECO_SUMMARY)
SLACK_PENDING ?= signoff/pending
ci-slack:
	@test -f "$(SLACK_SUMMARY)" || { echo "no routed timing summary ($(SLACK_SUMMARY))"; exit 1; }
	@failed=0; \
	for gate in wns_ps:routed_slack:setup hold_wns_ps:routed_hold_slack:hold; do \
	  key=$${gate%%:*}; row=$$(echo $$gate | cut -d: -f2); kind=$${gate##*:}; \
	  slack=$$(awk -v key=$$key '$$1 == key { print $$2 }' $(SLACK_SUMMARY)); \
	  echo "routed $$kind WNS $${slack:-missing} ps"; \
	  if awk -v slack="$$slack" 'BEGIN { exit !(slack == "" || slack !~ /^-?[0-9.]+$$/ || slack < 0) }'; then \
	    if grep -q "^$$row " $(SLACK_PENDING); then echo "negative or missing $$kind WNS: open in $(SLACK_PENDING)"; \
	    else echo "negative or missing $$kind WNS, and no $$row row in $(SLACK_PENDING)"; failed=1; fi; \
	  fi; \
	done; \
	test $$failed -eq 0

ci-slack-bad:
	@mkdir -p $(BUILD)/slack-bad
	@printf 'wns_ps 6.5\ntns_ps 0.0\nhold_wns_ps -3.2\n' > $(BUILD)/slack-bad/final_eco.txt
	@printf '# no rows\n' > $(BUILD)/slack-bad/pending
	@if $(MAKE) --no-print-directory ci-slack SLACK_SUMMARY=$(BUILD)/slack-bad/final_eco.txt SLACK_PENDING=$(BUILD)/slack-bad/pending \
	  > $(BUILD)/slack-bad/gate.log 2>&1; then cat $(BUILD)/slack-bad/gate.log; echo "the slack gate passed a hold WNS of -3.2 ps"; exit 1; fi
	@grep -q "negative or missing hold WNS, and no routed_hold_slack row" $(BUILD)/slack-bad/gate.log
	@echo "the slack gate failed on a hold WNS of -3.2 ps, as it must"

.PHONY: ci-bench ci-mutants ci-early ci-equiv-placed ci-equiv-routed ci-floorplan ci-layout ci-slack ci-slack-bad

# SIGN-OFF
# Every step runs even after one has failed, and the target fails at the end if any did.
# The own checks and the hand-off views are made from the layout after the ECO, and the BIST mux
# check runs again on each mode's constraints as the timer applied them there. They need only the
# routed layout, so they run beside the whole sign-off run (four threads more than SIGNOFF_CORES),
# with their output in $(RELEASE_SIDE_LOG), printed when the sign-off run has ended.
# Note that make -n runs this recipe, sign-off included, because it calls make.
RELEASE_SIDE_LOG := $(BUILD)/release_side.log
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory synth route || failed="$$failed build"; \
	rm -f $(RELEASE_SIDE_LOG) $(RELEASE_SIDE_LOG).failed; \
	( side=""; \
	  $(MAKE) --no-print-directory own-checks CHECK_LAYOUT=routed || side="$$side own-checks"; \
	  $(MAKE) --no-print-directory handoff HANDOFF_LAYOUT=routed HANDOFF_DEF=$(ECO_DEF) HANDOFF_SPEF=$(ECO_DEF:.def=.spef) || side="$$side handoff"; \
	  $(MAKE) --no-print-directory own-bist-mux CHECK_LAYOUT=routed BIST_MUX_SDC="$(HANDOFF_MODES:%=$(HANDOFF_DIR)/dpi_slice_%.sdc)" \
	    || side="$$side bist-mux-applied"; \
	  echo "$$side" > $(RELEASE_SIDE_LOG).failed ) > $(RELEASE_SIDE_LOG) 2>&1 & side_pid=$$!; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) --record -D def=$(ECO_DEF) --out $(SIGNOFF_OUT)/full || failed="$$failed sign-off"; \
	wait $$side_pid; cat $(RELEASE_SIDE_LOG); \
	test -f $(RELEASE_SIDE_LOG).failed || { echo "the own checks and hand-off stopped without a result"; failed="$$failed side"; }; \
	failed="$$failed $$(cat $(RELEASE_SIDE_LOG).failed 2>/dev/null)"; \
	test -z "$$(echo $$failed)" || { echo "make signoff failed:$$failed"; exit 1; }
