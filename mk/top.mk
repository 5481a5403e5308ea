# Pin plan, top level and the full-size flow

TOP_DIR := $(BUILD)/top
TOP_LPF := constraints/fsc_top.lpf
TOP_SEED ?= 1
TOP_OTHER_SEEDS ?= 2 3 4
# Folder of placeholder units, used only for modules that no RTL file defines
TOP_STUBS ?=

TOP_SOURCES := $(shell python3 flow/sources.py $(if $(TOP_STUBS),--stubs $(TOP_STUBS)))
TOP_NETLIST := $(TOP_DIR)/fsc_top.json
TOP_NEXTPNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --router router1
# Pre-place script with the floorplan regions; empty leaves placement free
TOP_FLOORPLAN ?=
TOP_PNR_DIR ?= $(TOP_DIR)
TOP_PRIMITIVES := /usr/local/share/yosys/ecp5/cells_bb.v

.PHONY: pins-check top-lint top-reset-sim synth-check full-top seeds golden-image flash pins-same \
  golden-record-check-test clock-controls-check-test FORCE
FORCE:
.PRECIOUS: $(TOP_PNR_DIR)/seed-%/pnr.key

TEST_TARGETS += pins-check top-lint top-reset-sim synth-check golden-record-check-test clock-controls-check-test
FULL_TARGETS += full-top

# Pin plan against the package database, the LPF against the plan, and the
# checker against known bad plans
pins-check:
	python3 pins/check_pins.py
	python3 pins/gen_lpf.py --check
	python3 pins/test_check_pins.py

# Lint of the top level within the whole design. Warnings in other units'
# files belong to their own lint targets, so only rtl/top is judged here.
top-lint:
	@mkdir -p $(TOP_DIR)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-fatal \
	  --top-module fsc_top $(TOP_SOURCES) -v $(TOP_PRIMITIVES) -v tests/sim_models/BB.v \
	  -v tests/sim_models/OFS1P3IX.v -v tests/sim_models/OFS1P3JX.v > $(TOP_DIR)/lint.log 2>&1 || true
	@if grep -E '%Error' $(TOP_DIR)/lint.log; then exit 1; fi
	@if grep -E '%Warning[^:]*: rtl/top/' $(TOP_DIR)/lint.log; then exit 1; fi
	@echo "top-lint: rtl/top is lint-clean"

# Four-state run of the clock and reset block on the primitive models. The
# second run keeps the board in reset and must fail.
TOP_RESET_SIM := tests/top/clock_reset_tb.sv rtl/top/fsc_clocking.sv rtl/top/fsc_clocks.sv \
  rtl/top/fsc_resets.sv rtl/top/osc_hold.sv rtl/top/gddr_sync.sv rtl/top/clock_activity.sv rtl/common/reset_sync.sv \
  rtl/common/sync_bit.sv \
  tests/sim_models/EHXPLLL.v tests/sim_models/OSCG.v tests/sim_models/ECLKSYNCB.v \
  tests/sim_models/CLKDIVF.v

top-reset-sim:
	@mkdir -p $(TOP_DIR)
	iverilog -g2012 -o $(TOP_DIR)/clock_reset_tb.vvp $(TOP_RESET_SIM)
	vvp -n $(TOP_DIR)/clock_reset_tb.vvp | tee $(TOP_DIR)/clock_reset_tb.log
	@if grep '^ERROR' $(TOP_DIR)/clock_reset_tb.log; then exit 1; fi
	@if vvp -n $(TOP_DIR)/clock_reset_tb.vvp +stuck_reset > $(TOP_DIR)/clock_reset_stuck.log 2>&1; then \
	  echo "FAIL the check passed with the board held in reset"; exit 1; \
	else echo "top-reset-sim: the stuck-reset run fails as it must"; fi

# Synthesis, keyed on the content of every source and the script
$(TOP_DIR)/synth.key: FORCE
	python3 flow/stage_key.py $@ --setting "$$(yosys -V)" flow/synth.tcl $(TOP_SOURCES)

$(TOP_NETLIST): $(TOP_DIR)/synth.key
	FSC_SOURCES="$(TOP_SOURCES)" FSC_NETLIST=$@.tmp FSC_STAT=$(TOP_DIR)/fsc_top.stat \
	  yosys -q -l $(TOP_DIR)/synth.log -c flow/synth.tcl
	mv $@.tmp $@

# Every DDR cell's RST must come from the start-up of its own edge clock,
# and every ECLKSYNCB.STOP and CLKDIVF.RST straight from a flip-flop. The
# packing runs whatever the netlist checks find.
synth-check: $(TOP_NETLIST)
	status=0; \
	python3 flow/ddr_resets.py --netlist $(TOP_NETLIST) || status=1; \
	python3 flow/clock_controls.py --netlist $(TOP_NETLIST) || status=1; \
	$(TOP_NEXTPNR) --json $(TOP_NETLIST) --lpf $(TOP_LPF) --pack-only --log $(TOP_DIR)/pack.log > /dev/null || status=1; \
	if grep -E '^ERROR' $(TOP_DIR)/pack.log; then status=1; fi; \
	grep -E 'TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO:' $(TOP_DIR)/pack.log || status=1; \
	exit $$status

# The clock control check on small netlists: it must pass a good one and
# fail a LUT-driven STOP, one without the cells, a cut-off file and a STOP
# from a cell type it does not know, each with its own message
CLOCK_CONTROLS := python3 flow/clock_controls.py --counts ECLKSYNCB=1,CLKDIVF=1
CLOCK_CONTROLS_DIR := $(BUILD)/clock-controls-check

clock-controls-check-test:
	@mkdir -p $(CLOCK_CONTROLS_DIR)
	$(CLOCK_CONTROLS) --netlist tests/cases/clock_controls_pass.json | grep -q 'PASS$$'
	$(CLOCK_CONTROLS) --routed --netlist tests/cases/clock_controls_routed.json | grep -q 'PASS$$'
	head -c 600 tests/cases/clock_controls_pass.json > $(CLOCK_CONTROLS_DIR)/cut.json
	sed 's/"TRELLIS_FF"/"OFS1P3DX"/' tests/cases/clock_controls_pass.json > $(CLOCK_CONTROLS_DIR)/unknown.json
	sed 's/"TRELLIS_FF"/"TRELLIS_COMB"/' tests/cases/clock_controls_routed.json > $(CLOCK_CONTROLS_DIR)/routed_comb.json
	status=0; \
	bad() { \
	  if $(CLOCK_CONTROLS) "$$@" > $(CLOCK_CONTROLS_DIR)/out.txt 2>&1; then \
	    echo "clock_controls.py passed $${@: -1}"; status=1; \
	  elif ! grep -qF "$$message" $(CLOCK_CONTROLS_DIR)/out.txt; then \
	    echo "clock_controls.py failed $${@: -1} without \"$$message\""; cat $(CLOCK_CONTROLS_DIR)/out.txt; status=1; \
	  else echo "clock_controls.py fails $${@: -1} as it should"; fi; \
	}; \
	message="STOP (clock_reset.shot_gearing.stop) is driven by clock_reset.shot_gearing.stop_LUT4_Z (LUT4)"; \
	bad --netlist tests/cases/clock_controls_lut_stop.json; \
	message="FAIL no ECLKSYNCB or CLKDIVF in"; \
	bad --netlist tests/cases/clock_controls_no_cells.json; \
	message="FAIL cannot read module fsc_top"; \
	bad --netlist $(CLOCK_CONTROLS_DIR)/cut.json; \
	message="of unknown type OFS1P3DX"; \
	bad --netlist $(CLOCK_CONTROLS_DIR)/unknown.json; \
	message="(TRELLIS_COMB), logic, not a flip-flop"; \
	bad --routed --netlist $(CLOCK_CONTROLS_DIR)/routed_comb.json; \
	exit $$status

# Place and route of one seed, keyed on the netlist, the LPF and the options.
# A run that misses timing still ends here with its report and netlist, and
# the report step below judges it.
$(TOP_PNR_DIR)/seed-%/pnr.key: $(TOP_NETLIST) FORCE
	python3 flow/stage_key.py $@ --setting "$(TOP_NEXTPNR) --seed $*" \
	  --setting "$$(nextpnr-ecp5 --version 2>&1)" $(TOP_NETLIST) $(TOP_LPF) $(TOP_FLOORPLAN)

$(TOP_PNR_DIR)/seed-%/pnr.done: $(TOP_PNR_DIR)/seed-%/pnr.key
	rm -f $@ $(@D)/routed.json $(@D)/report.json
	$(TOP_NEXTPNR) --seed $* --json $(TOP_NETLIST) --lpf $(TOP_LPF) $(if $(TOP_FLOORPLAN),--pre-place $(TOP_FLOORPLAN)) \
	  --report $(@D)/report.json --write $(@D)/routed.json --textcfg $(@D)/fsc_top.config \
	  --log $(@D)/pnr.log > /dev/null 2>&1 || true
	test -s $(@D)/routed.json -a -s $(@D)/report.json
	python3 flow/placement_png.py $(@D)/routed.json $(@D)/placement.png --title "seed $*"
	touch $@

# Report of one seed; fails on any missed clock, missing section or clock
# crossing beyond its bound. The crossings are judged on nextpnr's own delay
# model of the routed design, written out as SDF, and both checks always run.
TOP_REPORT = (status=0; \
  python3 flow/report.py --report $(1)/report.json --log $(1)/pnr.log \
    --stat $(TOP_DIR)/fsc_top.stat --routed $(1)/routed.json --out $(1)/summary.md || status=1; \
  rm -f $(1)/routed.sdf $(1)/crossings.md; \
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(1)/routed.json --run /dev/null \
    --sdf $(1)/routed.sdf --log $(1)/sdf.log > /dev/null 2>&1 || status=1; \
  python3 flow/crossings.py --sdf $(1)/routed.sdf --routed $(1)/routed.json --out $(1)/crossings.md || status=1; \
  python3 flow/ddr_resets.py --routed --netlist $(1)/routed.json > $(1)/ddr_resets.txt || status=1; \
  cat $(1)/ddr_resets.txt; \
  python3 flow/clock_controls.py --routed --netlist $(1)/routed.json > $(1)/clock_controls.txt 2>&1 || status=1; \
  cat $(1)/clock_controls.txt; \
  exit $$status)

$(TOP_PNR_DIR)/fsc_top.bit: $(TOP_PNR_DIR)/seed-$(TOP_SEED)/pnr.done
	$(call TOP_REPORT,$(TOP_PNR_DIR)/seed-$(TOP_SEED))
	ecppack --compress $(TOP_PNR_DIR)/seed-$(TOP_SEED)/fsc_top.config $@

full-top: $(TOP_PNR_DIR)/fsc_top.bit
	$(call TOP_REPORT,$(TOP_PNR_DIR)/seed-$(TOP_SEED)) > /dev/null
	@echo "full-top: seed $(TOP_SEED) meets every clock and crossing bound; bitstream $<"

# Field flash image
# flow/flash/golden.txt is written by hand after the golden release. Until it
# names a commit, the golden region takes this checkout's own bitstream, so
# both regions hold one image. Once it does, the golden bitstream is rebuilt
# from that commit with its committed seed in a clone, and a rebuild whose
# SHA-256 differs from the record is refused before any image is written.
# Each bitstream is packed only when its seed meets every clock.
GOLDEN_RECORD ?= flow/flash/golden.txt
GOLDEN_COMMIT := $(shell python3 flow/flash/golden_record.py commit $(GOLDEN_RECORD) 2>/dev/null || echo invalid)
GOLDEN_DIR := $(abspath $(BUILD))/golden
FLASH_IMAGE := $(TOP_DIR)/flash/flash_image.bin

ifeq ($(GOLDEN_COMMIT),none)

golden-image:
	@echo "golden-image: $(GOLDEN_RECORD) names no golden commit, so make flash puts this checkout's bitstream in both regions"
	@exit 1

flash: $(TOP_PNR_DIR)/fsc_top.bit
	rm -f $(FLASH_IMAGE)
	flow/flash/assemble.sh $< $< $(FLASH_IMAGE)
	python3 flow/flash/check_image.py $(FLASH_IMAGE) --golden $< --update $< --same
	@echo "flash: no golden release recorded, $< is in the golden and the update region"

else ifeq ($(GOLDEN_COMMIT),invalid)

# A record that does not parse stops these targets before anything is built
golden-image:
	python3 flow/flash/golden_record.py commit $(GOLDEN_RECORD)

flash:
	rm -f $(FLASH_IMAGE)
	python3 flow/flash/golden_record.py commit $(GOLDEN_RECORD)

else

$(GOLDEN_DIR)/golden.key: FORCE
	mkdir -p $(GOLDEN_DIR)
	python3 flow/stage_key.py $@ --setting "$(GOLDEN_COMMIT)" --setting "$$(yosys -V)" \
	  --setting "$$(nextpnr-ecp5 --version 2>&1)" --setting "$$(ecppack --version 2>&1)"

$(GOLDEN_DIR)/fsc_top.bit: $(GOLDEN_DIR)/golden.key
	rm -rf $(GOLDEN_DIR)/src $(GOLDEN_DIR)/build $@
	git clone -q --no-checkout $(CURDIR) $(GOLDEN_DIR)/src
	git -C $(GOLDEN_DIR)/src checkout -q $(GOLDEN_COMMIT)
	$(MAKE) --no-print-directory -C $(GOLDEN_DIR)/src BUILD=$(GOLDEN_DIR)/build $(GOLDEN_DIR)/build/top/fsc_top.bit
	cp $(GOLDEN_DIR)/build/top/fsc_top.bit $@

golden-image: $(GOLDEN_DIR)/fsc_top.bit
	python3 flow/flash/golden_record.py check $(GOLDEN_RECORD) $<

# The record check, the image and its check. golden-record-check-test runs
# planted copies of the script through this recipe.
FLASH_WRITE ?= flow/flash/write_image.sh

flash: $(TOP_PNR_DIR)/fsc_top.bit $(GOLDEN_DIR)/fsc_top.bit
	$(FLASH_WRITE) $(GOLDEN_RECORD) $(GOLDEN_DIR)/fsc_top.bit $(TOP_PNR_DIR)/fsc_top.bit $(FLASH_IMAGE)

endif

# The golden checksum check on a bitstream-sized stand-in, one byte of it
# changed and records that must be refused, then make flash in both modes
golden-record-check-test:
	python3 flow/flash/test_golden_record.py $(BUILD)/golden-record-check

# The committed seed and three others side by side; the release needs the
# committed seed and at least one other to meet every clock
TOP_ALL_SEEDS = $(TOP_SEED) $(TOP_OTHER_SEEDS)

seeds: $(TOP_NETLIST)
	$(MAKE) --no-print-directory -k -j4 $(foreach s,$(TOP_ALL_SEEDS),$(TOP_PNR_DIR)/seed-$(s)/pnr.done) || true
	$(foreach s,$(TOP_ALL_SEEDS),$(call TOP_REPORT,$(TOP_PNR_DIR)/seed-$(s)) > /dev/null || true;)
	python3 flow/seeds.py --committed $(TOP_SEED) $(foreach s,$(TOP_ALL_SEEDS),$(TOP_PNR_DIR)/seed-$(s))

# CI schedule
# Files that several targets build are made first, and a target that builds
# what another one also builds waits for it, so that no file is built twice
# or by two targets at once. The longest targets start first.
TEST_PREPARE += $(FSC_MODEL) $(FSC_GEN) $(FSC_MODEL_TEST)
TEST_ORDER += tb-loop-check-test:tb-loop tb-top-x-check-test:tb-top-x
TEST_FIRST += planted-P002 tb-top synth-check links-smoke tb-pending tb-zbt tb-loop control-test \
  tb-control-eth

# Same pinout as release 1.1 (tag release-1.1), whose pins every later
# release keeps: the pin plan and every pin line of the constraints must
# match its commit
PINS_COMMIT := 8d98e7351487df59ca1bbb8ba8159ce3d4e25fd4

pins-same:
	git cat-file -e $(PINS_COMMIT)^{commit}
	git diff --exit-code $(PINS_COMMIT) -- pins/pinplan.csv
	diff <(git show $(PINS_COMMIT):$(TOP_LPF) | grep -E '^(LOCATE|IOBUF)') <(grep -E '^(LOCATE|IOBUF)' $(TOP_LPF))
	@echo "pins-same: the pin plan and the $$(grep -cE '^(LOCATE|IOBUF)' $(TOP_LPF)) pin lines of $(TOP_LPF) match $(PINS_COMMIT)"
