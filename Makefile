BUILD ?= build
SIGNOFF := signoff/dpi_slice.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all rtl-lint bench ci signoff
all: synth

include $(wildcard tools/*.mk)

# MODELS
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model/model.mk is missing" >&2; exit 1
endif

# RTL LINT
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MACROS := $(FLOW_HOME)/platforms/asap7/verilog
rtl-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  --top-module dpi_slice $(RTL_FILES) \
	  -v $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	  -v $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v -v $(KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	  -v $(KIT_MACROS)/fakeram_256x128.v -v $(KIT_MACROS)/fakeram_256x64.v \
	  -v $(KIT_MACROS)/fakeram7_256x32.v -v $(KIT_MACROS)/fakeram7_64x21.v

# TESTBENCH
bench:
	signoff run $(SIGNOFF) --only design,bench --out $(SIGNOFF_OUT)/bench

# CONTINUOUS INTEGRATION
# Every step runs even after one fails, so a landing shows all that is broken at once.
CI_STEPS := ci-bench synth equiv place ci-early ci-floorplan ci-layout ci-slack
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	signoff run $(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-bench

# Unconstrained endpoints, constraints that match nothing and exceptions without a reason, on the placed design
ci-early:
	signoff run $(SIGNOFF) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/ci-early

ci-floorplan:
	python3 scripts/check_floorplan.py

# Illegal macros and unconnected supplies
ci-layout:
	signoff run $(SIGNOFF) --only macros,grid -D def=$(PLACED_DEF) --out $(SIGNOFF_OUT)/ci-layout

# Negative slack after placement fails unless signoff/pending lists it under placed_slack.
ci-slack:
	@test -f $(PLACE_TIMING) || { echo "$(PLACE_TIMING) is missing"; exit 1; }
	@wns=$$(awk '$$1 == "wns_ps" { print $$2 }' $(PLACE_TIMING)); \
	echo "placed setup WNS $$wns ps"; \
	if awk -v wns="$$wns" 'BEGIN { exit !(wns == "" || wns < 0) }'; then \
	  grep -q '^placed_slack ' signoff/pending || { echo "negative or missing WNS, and no placed_slack row in signoff/pending"; exit 1; }; \
	fi

.PHONY: ci-bench ci-early ci-floorplan ci-layout ci-slack

# SIGN-OFF
signoff: synth route
	signoff run $(SIGNOFF) --out $(SIGNOFF_OUT)/full
