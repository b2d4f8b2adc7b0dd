# caddisfly-bte build and test

PYTHON   ?= python3
JOBS     ?= 8
NUSED    ?= 208
SEED     ?= 3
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

.PHONY: all test lint sim synth pack images images-all release clean model-report fullsize netlist-smoke coverage ooc
all: test

# a variable as make resolves it (make -s print-NUSED), for the scripts and tests that follow the Makefile
print-%:
	@echo $($*)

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

# lint of both variants (CI runs it at 192 and 208)
lint: $(foreach v,$(VARIANTS),lint-$(v))

lint-%:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-TIMESCALEMOD $(addprefix -I,$(INCDIRS)) \
	  --top-module bte_top -GVARIANT=$(variant_$*) -GNUSED=$(NUSED) \
	  scripts/lint_waivers.vlt $(SIMPRIMS) $(RTL)

# synthesis and packing
# The default abc9 script less its last step, &mfs, which aborts with an assertion on
# a LUT that it reduces to a buffer of a LUT RAM output (record of the fourth images).
ABC9_SCRIPT := \"+&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,{W},{D},{R},-v\"

synth: $(foreach v,$(VARIANTS),$(BUILD)/synth/$(v)-$(NUSED).json)
pack: $(foreach v,$(VARIANTS),$(BUILD)/synth/$(v)-$(NUSED).packed)

# A netlist is named variant-NUSED, so images of several NUSED values can sit side by side.
$(BUILD)/synth/%.json: $(RTL) $(INCLUDES)
	mkdir -p $(BUILD)/synth
	$(STAGE) --stamp $@.stamp --inputs $(RTL) $(INCLUDES) --outputs $@ -- \
	  yosys -q -l $(BUILD)/synth/$*.log -p \
	  "'read_verilog -DSYNTHESIS $(addprefix -I,$(INCDIRS)) $(RTL); \
	    chparam -set VARIANT $(variant_$(firstword $(subst -, ,$*))) -set NUSED $(lastword $(subst -, ,$*)) bte_top; \
	    scratchpad -set abc9.script $(ABC9_SCRIPT); \
	    synth_ecp5 -top bte_top -nowidelut -json $@; \
	    tee -o $(BUILD)/synth/$*.stat stat'"

$(BUILD)/synth/%.packed: $(BUILD)/synth/%.json $(LPF)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $< --lpf $(LPF) \
	  --pack-only --log $(BUILD)/synth/$*.pack.log
	touch $@

# full place and route, committed seed (images) or every seed (images-all, one
# nextpnr process per image and seed, so run it with -j)
PNR_INPUTS := $(LPF) $(FLOOR) scripts/pnr_image.sh

images: $(foreach v,$(VARIANTS),$(BUILD)/pnr/$(v)-$(NUSED)-s$(SEED).bit)
images-all: $(foreach s,$(SEEDS),$(foreach v,$(VARIANTS),$(BUILD)/pnr/$(v)-$(NUSED)-s$(s).bit))

define pnr_rule
$(BUILD)/pnr/%-s$(1).bit: $(BUILD)/synth/%.json $(PNR_INPUTS)
	mkdir -p $(BUILD)/pnr
	$(STAGE) --stamp $$@.stamp --inputs $$< $(PNR_INPUTS) --outputs $$@ -- \
	  scripts/pnr_image.sh $$< $(BUILD)/pnr/$$*-s$(1) $(1) $(PYTHON)
endef
$(foreach s,$(sort $(SEEDS) $(SEED)),$(eval $(call pnr_rule,$(s))))

# release: every seed of both images, the full-size runs, line coverage, the
# netlist smoke test and both images synthesized and packed at the kept NUSED
# values side by side, then one summary; every part runs even when another
# fails, and the summary fails if any did. A failing full-size check counts only
# if tests/known_fullsize_failures.txt does not list it, and a listed check that
# passes or is missing from the report fails the summary too.
RELEASE_JOBS ?= 12
KEPT_NUSED   := 192
KEPT_PACKED  := $(foreach n,$(KEPT_NUSED),$(foreach v,$(VARIANTS),$(BUILD)/synth/$(v)-$(n).packed))

release:
	$(MAKE) -k -j$(RELEASE_JOBS) images-all fullsize netlist-smoke coverage $(KEPT_PACKED); \
	status=$$?; $(PYTHON) scripts/release_report.py $(BUILD) --seeds "$(SEEDS)" --committed $(SEED) \
	  --nused $(NUSED) --kept-nused "$(KEPT_NUSED)" || status=1; \
	exit $$status

model-report:
	mkdir -p $(BUILD)/model
	$(PYTHON) model/gain_report.py $(BUILD)/model/gain_report.txt

# full-size runs of both images in Verilator, outside CI: NUSED subcarriers,
# 10,000-sample frames, captures from the register and the pin, a lane dropout,
# SNR reads, a prec reset, rates against the specification, ending with
# FULLSIZE PASS or FAIL (FULLSIZE=folder puts the runs elsewhere)
FULLSIZE ?= $(BUILD)/fullsize
FULLSIZE_TIMEOUT ?= 5400
FULLSIZE_BENCH := tests/tb/top/tb_top_converter.v tests/tb/top/tb_top_link_rx.v \
                  tests/tb/top/tb_top_beamformer.v tests/fullsize/tb_fullsize.v

fullsize:
	mkdir -p $(FULLSIZE)
	$(PYTHON) model/gen_fullsize_stream.py --out $(FULLSIZE)/stream --nused $(NUSED)
	samples=$$($(PYTHON) -c "import json; print(json.load(open('$(FULLSIZE)/stream/stream.json'))['samples'])"); \
	nused=$$($(PYTHON) -c "import json; print(json.load(open('$(FULLSIZE)/stream/stream.json'))['nused'])"); \
	for image in p2p:0 hub:1; do \
	  name=$${image%:*}; run=$(abspath $(FULLSIZE))/$$name; binary=$(abspath $(FULLSIZE))/obj_$$name/Vtb_fullsize; \
	  rm -rf $$run; mkdir -p $$run; rm -f $$binary; start=$$(date +%s); \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 -j 4 \
	    --top-module tb_fullsize -GVARIANT=$${image#*:} -GNUSED=$$nused -Mdir $(FULLSIZE)/obj_$$name \
	    $(addprefix -I,$(INCDIRS)) -Itests/tb/top $(SIMPRIMS) $(RTL) $(FULLSIZE_BENCH) > $$run/build.log 2>&1; \
	  echo $$(( $$(date +%s) - start )) > $$run/build.seconds; start=$$(date +%s); \
	  (cd $$run && timeout $(FULLSIZE_TIMEOUT) $$binary +out=. +stim=$(abspath $(FULLSIZE))/stream +samples=$$samples \
	     > sim.log 2>&1; \
	   echo $$? > sim.rc); \
	  echo $$(( $$(date +%s) - start )) > $$run/sim.seconds; \
	  timeout 1800 $(PYTHON) model/check_top.py $$run --stream $(FULLSIZE)/stream --summary $$run/summary.json \
	    > $$run/check.log 2>&1; \
	  echo "$$name: build $$(cat $$run/build.seconds) s, simulation $$(cat $$run/sim.seconds) s, exit $$(cat $$run/sim.rc)"; \
	done
	$(PYTHON) scripts/fullsize_report.py $(FULLSIZE)/p2p $(FULLSIZE)/hub --stream $(FULLSIZE)/stream --json $(FULLSIZE)/report.json \
	  > $(FULLSIZE)/report.txt; status=$$?; cat $(FULLSIZE)/report.txt; exit $$status

# clean scenario of the top-level testbench on the synthesized netlist of both
# images, outside CI, ending with NETLIST SMOKE PASS or FAIL
netlist-smoke:
	mkdir -p $(BUILD)/netlist
	scripts/netlist_smoke.sh $(BUILD)/netlist $(PYTHON) > $(BUILD)/netlist/report.txt 2>&1; \
	status=$$?; cat $(BUILD)/netlist/report.txt; exit $$status

# line coverage of the RTL over every top-level run of both images and the sweep
# unit testbench, outside CI: build/coverage/report.md and unreached.md, ending
# with COVERAGE PASS or FAIL against 90% in summary.txt. A failing run that
# tests/known_failures.txt does not list fails it as well.
COVERAGE ?= $(BUILD)/coverage
COVERAGE_JOBS ?= 3

coverage:
	rm -rf $(COVERAGE)/top-tb/runs $(COVERAGE)/unit/runs $(COVERAGE)/summary.txt
	mkdir -p $(COVERAGE)
	grep -E '^tests/test_top[a-z_]*\.py::' tests/known_failures.txt > $(COVERAGE)/known_failures.txt; \
	BTE_COVERAGE=$(abspath $(COVERAGE)) $(PYTHON) -m pytest -n $(COVERAGE_JOBS) -q -p no:cacheprovider \
	  --junitxml=$(COVERAGE)/results.xml tests/test_top*.py > $(COVERAGE)/pytest.log 2>&1; \
	tests=$$?; \
	$(PYTHON) scripts/test_summary.py $(COVERAGE)/results.xml --known $(COVERAGE)/known_failures.txt \
	  > $(COVERAGE)/gate.txt; gate=$$?; \
	$(PYTHON) scripts/coverage_report.py $(COVERAGE)/top-tb/runs $(COVERAGE)/unit/runs --out $(COVERAGE) \
	  --target 90 > $(COVERAGE)/summary.txt; status=$$?; \
	if [ $$gate -ne 0 ] || [ $$tests -gt 1 ]; then \
	  cat $(COVERAGE)/gate.txt >> $(COVERAGE)/summary.txt; \
	  echo "COVERAGE FAIL the runs did not end as tests/known_failures.txt says" >> $(COVERAGE)/summary.txt; \
	  status=1; \
	fi; \
	cat $(COVERAGE)/summary.txt; exit $$status

# one unit alone out of context, a third above its clock (the receive front by
# default), on each of OOC_SEEDS: build/ooc/TOP-sSEED.summary.txt
OOC_TOP   ?= bte_proc_front
OOC_MHZ   ?= 133
OOC_SEEDS ?= 1 2

ooc: $(foreach s,$(OOC_SEEDS),$(BUILD)/ooc/$(OOC_TOP)-s$(s).summary.txt)

$(BUILD)/ooc/$(OOC_TOP).json: $(RTL) $(INCLUDES)
	mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/$(OOC_TOP).log -p \
	  "read_verilog -DSYNTHESIS $(addprefix -I,$(INCDIRS)) $(RTL); \
	   scratchpad -set abc9.script $(ABC9_SCRIPT); \
	   synth_ecp5 -top $(OOC_TOP) -nowidelut -json $@; \
	   tee -o $(BUILD)/ooc/$(OOC_TOP).stat stat"

$(BUILD)/ooc/$(OOC_TOP)-s%.summary.txt: $(BUILD)/ooc/$(OOC_TOP).json scripts/ooc_unit.sh
	scripts/ooc_unit.sh $< $(OOC_MHZ) $* $(BUILD)/ooc/$(OOC_TOP)-s$* $(PYTHON)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/tests
