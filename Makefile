# caddisfly-bte build and test

PYTHON   ?= python3
JOBS     ?= 8
NUSED    ?= 192
SEED     ?= 1
SEEDS    ?= 1 2 3 4
VARIANTS := p2p hub

BUILD    := build
RTL      := $(shell find rtl -name '*.v' | sort)
INCLUDES := $(shell find rtl -name '*.vh' | sort)
INCDIRS  := $(sort $(dir $(INCLUDES)))
SIMPRIMS := $(shell find tests/sim_models -name '*.v' 2>/dev/null | sort)
LPF      := constraints/bte.lpf
FLOOR    := constraints/floorplan.py
STAGE    := $(PYTHON) scripts/stage.py

variant_p2p := 0
variant_hub := 1

export TMPDIR := /tmp

.PHONY: all test lint sim synth pack images release clean model-report
all: test

# tests (the command CI runs)
# A failing or skipped test fails the run unless tests/known_failures.txt lists
# it with its reason, and a listed test that passes fails it too, so the list is
# corrected in the same commit. A run that could not test fails as well.
test:
	mkdir -p $(BUILD)
	rm -f $(BUILD)/test-results.xml
	$(PYTHON) -m pytest -n $(JOBS) -q -p no:cacheprovider --junitxml=$(BUILD)/test-results.xml tests; \
	status=$$?; $(PYTHON) scripts/test_summary.py $(BUILD)/test-results.xml --known tests/known_failures.txt || exit 1; \
	[ $$status -le 1 ]

# top-level testbench, short frames, both variants
sim:
	mkdir -p $(BUILD)
	$(PYTHON) -m pytest -n $(JOBS) -q -p no:cacheprovider tests/test_top.py

# lint of both variants
lint: $(foreach v,$(VARIANTS),lint-$(v))

lint-%:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD $(addprefix -I,$(INCDIRS)) \
	  --top-module bte_top -GVARIANT=$(variant_$*) -GNUSED=$(NUSED) \
	  scripts/lint_waivers.vlt $(SIMPRIMS) $(RTL)

# synthesis and packing
synth: $(foreach v,$(VARIANTS),$(BUILD)/synth/$(v)-$(NUSED).json)
pack: $(foreach v,$(VARIANTS),$(BUILD)/synth/$(v)-$(NUSED).packed)

$(BUILD)/synth/%-$(NUSED).json: $(RTL) $(INCLUDES)
	mkdir -p $(BUILD)/synth
	$(STAGE) --stamp $@.stamp --inputs $(RTL) $(INCLUDES) --outputs $@ -- \
	  yosys -q -l $(BUILD)/synth/$*-$(NUSED).log -p \
	  "'read_verilog -DSYNTHESIS $(addprefix -I,$(INCDIRS)) $(RTL); \
	    chparam -set VARIANT $(variant_$*) -set NUSED $(NUSED) bte_top; \
	    synth_ecp5 -top bte_top -nowidelut -json $@; \
	    tee -o $(BUILD)/synth/$*-$(NUSED).stat stat'"

$(BUILD)/synth/%-$(NUSED).packed: $(BUILD)/synth/%-$(NUSED).json $(LPF)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --lpf $(LPF) \
	  --pack-only --log $(BUILD)/synth/$*-$(NUSED).pack.log
	touch $@

# full place and route, committed seed
images: $(foreach v,$(VARIANTS),$(BUILD)/pnr/$(v)-$(NUSED)-s$(SEED).bit)

$(BUILD)/pnr/%-s$(SEED).bit: $(BUILD)/synth/%.json $(LPF) $(FLOOR) scripts/pnr_image.sh
	mkdir -p $(BUILD)/pnr
	$(STAGE) --stamp $@.stamp --inputs $< $(LPF) $(FLOOR) scripts/pnr_image.sh --outputs $@ -- \
	  scripts/pnr_image.sh $< $(BUILD)/pnr/$*-s$(SEED) $(SEED) $(PYTHON)

# release: images on four seeds
release:
	for s in $(SEEDS); do $(MAKE) images SEED=$$s || exit 1; done

model-report:
	mkdir -p $(BUILD)/model
	$(PYTHON) model/gain_report.py $(BUILD)/model/gain_report.txt

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/tests
