# Control, capture and link state units: lint, testbenches, out-of-context timing, flash image

CONTROL_BUILD := $(BUILD)/control

CONTROL_COMMON := rtl/common/fsc_pkg.sv rtl/control/control_pkg.sv \
  rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv \
  rtl/common/async_fifo.sv rtl/common/sync_fifo.sv rtl/common/cfg_sync.sv \
  rtl/common/skid_buffer.sv rtl/common/head_buffer.sv

CONTROL_RTL := rtl/control/rgmii_rx.sv rtl/control/rgmii_tx.sv rtl/control/udp_engine.sv \
  rtl/control/fault_crossing.sv rtl/control/supervisor.sv rtl/control/watchdog.sv \
  rtl/control/flash_updater.sv rtl/control/mdio_master.sv rtl/control/control_registers.sv \
  rtl/control/control.sv

CAPTURE_RTL := rtl/capture/capture.sv

LINK_STATUS_RTL := rtl/control/link_status.sv

CONTROL_PRIMITIVES := tests/control/io_cells.sv tests/control/primitives.sv

VERILATOR_LINT := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM

.PHONY: control-lint control-test control-ooc control-flash-image control-flash-layout control-mutants

# Lint
control-lint:
	$(VERILATOR_LINT) --top-module control $(CONTROL_COMMON) $(CONTROL_RTL) $(CONTROL_PRIMITIVES)
	$(VERILATOR_LINT) --top-module capture $(CONTROL_COMMON) $(CAPTURE_RTL)
	$(VERILATOR_LINT) --top-module link_status $(CONTROL_COMMON) $(LINK_STATUS_RTL)
	mkdir -p $(CONTROL_BUILD)/iverilog
	iverilog -g2012 -o $(CONTROL_BUILD)/iverilog/parse_control.vvp -s control \
	  $(CONTROL_COMMON) $(CONTROL_RTL) $(CONTROL_PRIMITIVES)
	iverilog -g2012 -o $(CONTROL_BUILD)/iverilog/parse_capture.vvp -s capture \
	  $(CONTROL_COMMON) $(CAPTURE_RTL)
	iverilog -g2012 -o $(CONTROL_BUILD)/iverilog/parse_link_status.vvp -s link_status \
	  $(CONTROL_COMMON) $(LINK_STATUS_RTL)

# Testbenches
CONTROL_TESTS := tb_supervisor tb_flash tb_mdio tb_link_status
CONTROL_TB_MODELS := tests/control/flash_model.sv tests/tb/top/mdio_phy.sv

$(CONTROL_BUILD)/sim/%.vvp: tests/control/%.sv $(CONTROL_TB_MODELS) $(CONTROL_COMMON) $(CONTROL_RTL) $(CAPTURE_RTL) \
  $(LINK_STATUS_RTL) $(CONTROL_PRIMITIVES)
	mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s $* $(CONTROL_COMMON) $(CONTROL_RTL) $(CAPTURE_RTL) $(LINK_STATUS_RTL) \
	  $(CONTROL_PRIMITIVES) $(CONTROL_TB_MODELS) $<

# The Ethernet testbench uses queues of frames, which Icarus does not
# support, so it runs in Verilator.
CONTROL_VERILATOR := verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

$(CONTROL_BUILD)/sim/tb_ethernet/Vtb_ethernet: tests/control/tb_ethernet.sv $(CONTROL_COMMON) $(CONTROL_RTL) $(CONTROL_PRIMITIVES)
	mkdir -p $(dir $@)
	$(CONTROL_VERILATOR) --top-module tb_ethernet -Mdir $(dir $@) $(CONTROL_COMMON) $(CONTROL_RTL) \
	  $(CONTROL_PRIMITIVES) $< > $(dir $@)build.log 2>&1 || { tail -n 20 $(dir $@)build.log; exit 1; }

control-test: $(foreach t,$(CONTROL_TESTS),$(CONTROL_BUILD)/sim/$(t).vvp) $(CONTROL_BUILD)/sim/tb_ethernet/Vtb_ethernet
	@status=0; \
	for t in $(CONTROL_TESTS) tb_ethernet; do \
	  if [ $$t = tb_ethernet ]; then run="$(CONTROL_BUILD)/sim/tb_ethernet/Vtb_ethernet"; \
	  else run="vvp -n $(CONTROL_BUILD)/sim/$$t.vvp"; fi; \
	  $$run > $(CONTROL_BUILD)/sim/$$t.log 2>&1 || status=1; \
	  grep -E "FAIL|passed, [0-9]+ failed" $(CONTROL_BUILD)/sim/$$t.log | sed "s/^/$$t: /"; \
	  grep -qE '^[0-9]+ passed, 0 failed$$' $(CONTROL_BUILD)/sim/$$t.log || status=1; \
	  if grep -q '^ERROR' $(CONTROL_BUILD)/sim/$$t.log; then \
	    grep -m 3 '^ERROR' $(CONTROL_BUILD)/sim/$$t.log | sed "s/^/$$t: /"; status=1; \
	  fi; \
	done; \
	exit $$status

# Out-of-context synthesis and place and route
# Every seed in CONTROL_SEEDS is placed and routed, three at a time. The
# check passes when CONTROL_SEED and at least one other seed meet every
# clock. A log is kept whatever nextpnr returns, and its exit status goes
# beside it for the check.
CONTROL_SEED ?= 1
CONTROL_SEEDS ?= 1 2 3

# The DDR I/O cells are fabric models here, because nextpnr places IOLOGIC
# only beside a pad and an out-of-context build has none. USRMCLK stays a
# black box.

$(CONTROL_BUILD)/ooc/control.json: $(CONTROL_COMMON) $(CONTROL_RTL) $(CONTROL_PRIMITIVES)
	mkdir -p $(dir $@)
	yosys -q -l $(CONTROL_BUILD)/ooc/control_synth.log -p "read_slang --top control \
	  -G TXC_DELAY_TAPS=0 -G RX_DELAY_TAPS=0 --empty-blackboxes \
	  $(CONTROL_COMMON) $(CONTROL_RTL) $(CONTROL_PRIMITIVES); \
	  synth_ecp5 -top control -json $@; tee -o $(CONTROL_BUILD)/ooc/control_stat.txt stat"

$(CONTROL_BUILD)/ooc/capture.json: $(CONTROL_COMMON) $(CAPTURE_RTL)
	mkdir -p $(dir $@)
	yosys -q -l $(CONTROL_BUILD)/ooc/capture_synth.log -p "read_slang --top capture \
	  $(CONTROL_COMMON) $(CAPTURE_RTL); \
	  synth_ecp5 -top capture -json $@; tee -o $(CONTROL_BUILD)/ooc/capture_stat.txt stat"

$(CONTROL_BUILD)/ooc/link_status.json: $(CONTROL_COMMON) $(LINK_STATUS_RTL)
	mkdir -p $(dir $@)
	yosys -q -l $(CONTROL_BUILD)/ooc/link_status_synth.log -p "read_slang --top link_status \
	  $(CONTROL_COMMON) $(LINK_STATUS_RTL); \
	  synth_ecp5 -top link_status -json $@; tee -o $(CONTROL_BUILD)/ooc/link_status_stat.txt stat"

define control_ooc_seed
$(CONTROL_BUILD)/ooc/$(1)_seed$(2).log: $(CONTROL_BUILD)/ooc/$(1).json tests/control/ooc_clocks.py
	status=0; nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
	  --seed $(2) --json $$< --pre-pack tests/control/ooc_clocks.py \
	  --report $(CONTROL_BUILD)/ooc/$(1)_seed$(2).report.json \
	  -l $$@.tmp > /dev/null 2>&1 || status=$$$$?; echo $$$$status > $(CONTROL_BUILD)/ooc/$(1)_seed$(2).status
	mv $$@.tmp $$@
endef

CONTROL_OOC_UNITS := control capture link_status

$(foreach unit,$(CONTROL_OOC_UNITS),$(foreach seed,$(CONTROL_SEEDS),$(eval $(call control_ooc_seed,$(unit),$(seed)))))

CONTROL_OOC_LOGS := $(foreach unit,$(CONTROL_OOC_UNITS),$(foreach seed,$(CONTROL_SEEDS),$(CONTROL_BUILD)/ooc/$(unit)_seed$(seed).log))

control-ooc:
	$(MAKE) -j3 $(CONTROL_OOC_LOGS)
	python3 tests/control/check_timing.py --seed $(CONTROL_SEED) $(CONTROL_OOC_LOGS)

# Flash image
GOLDEN_BIT ?= $(BUILD)/golden/fsc_top.bit
UPDATE_BIT ?= $(BUILD)/update/fsc_top.bit

control-flash-image:
	flow/flash/assemble.sh $(GOLDEN_BIT) $(UPDATE_BIT) $(CONTROL_BUILD)/flash/flash_image.bin

# Flash layout of the control page against the updater and the image scripts,
# then the checker against planted faults
control-flash-layout:
	python3 flow/flash/check_layout.py
	python3 flow/flash/check_layout.py --self-test

TEST_TARGETS += control-lint control-test control-flash-layout
FULL_TARGETS += control-ooc

# Each testbench must fail on a planted bug: file, original text, replacement, testbench
CONTROL_MUTANTS := \
  "supervisor.sv|assign clear_bits = flushed ?|assign clear_bits = 1'b1 ?|tb_supervisor" \
  "supervisor.sv|level[F_POWER_UP]   = sys_reset;|level[F_POWER_UP]   = 1'b0;|tb_supervisor" \
  "watchdog.sv|SILENT_LIMIT = 16|SILENT_LIMIT = 40|tb_supervisor" \
  "flash_updater.sv|(address >= 24'hC0_0000)|(address >= 24'hFF_FFFF)|tb_flash" \
  "flash_updater.sv|command[31:16] == RECONFIGURE_KEY && verified|command[31:16] == RECONFIGURE_KEY|tb_flash" \
  "mdio_master.sv|flush       <= 1'b1;|flush       <= 1'b0;|tb_mdio" \
  "udp_engine.sv|repeat_flag <= op_write && sequence_match;|repeat_flag <= sequence_match;|tb_ethernet" \
  "flash_updater.sv|phase == 2'd2 && bit_count == 3'd7;|phase == 2'd1 && bit_count == 3'd7;|tb_flash" \
  "flash_updater.sv|last_data_byte <= byte_index + 1'b1 == data_bytes;|last_data_byte <= byte_index == data_bytes;|tb_flash" \
  "flash_updater.sv|sent_byte      <= next_byte;|sent_byte      <= buffer_word[7:0];|tb_flash" \
  "link_status.sv|? 32'hFFFF_FFFF : difference;|? difference : difference;|tb_link_status" \
  "link_status.sv|snapshot_peak   <= (age_in > age_peak) ? age_in : age_peak;|snapshot_peak   <= age_in;|tb_link_status" \
  "link_status.sv|base           <= count_now;|base           <= '0;|tb_link_status"

control-mutants:
	@status=0; index=0; \
	for mutant in $(CONTROL_MUTANTS); do \
	  index=$$((index + 1)); \
	  IFS='|' read -r file original replacement bench <<< "$$mutant"; \
	  dir=$(CONTROL_BUILD)/mutant$$index; rm -rf $$dir; mkdir -p $$dir; \
	  cp rtl/control/*.sv $$dir/; \
	  python3 -c 'import sys; p, a, b = sys.argv[1:]; s = open(p).read(); assert a in s, "mutation site missing"; open(p, "w").write(s.replace(a, b, 1))' \
	    $$dir/$$file "$$original" "$$replacement" || { echo "mutant $$index: site missing"; status=1; continue; }; \
	  sources="$(CONTROL_COMMON:rtl/control/control_pkg.sv=$$dir/control_pkg.sv) \
	    $(patsubst rtl/control/%,$$dir/%,$(CONTROL_RTL) $(LINK_STATUS_RTL)) $(CONTROL_PRIMITIVES)"; \
	  if [ $$bench = tb_ethernet ]; then \
	    $(CONTROL_VERILATOR) --top-module $$bench -Mdir $$dir/obj $$sources tests/control/$$bench.sv \
	      > $$dir/build.log 2>&1 || { echo "mutant $$index: does not build"; status=1; continue; }; \
	    $$dir/obj/V$$bench > $$dir/$$bench.log 2>&1; \
	  else \
	    iverilog -g2012 -o $$dir/$$bench.vvp -s $$bench $$sources $(CONTROL_TB_MODELS) \
	      tests/control/$$bench.sv 2>/dev/null || { echo "mutant $$index: does not build"; status=1; continue; }; \
	    vvp -n $$dir/$$bench.vvp > $$dir/$$bench.log 2>&1; \
	  fi; \
	  if grep -qE '^[0-9]+ passed, 0 failed$$' $$dir/$$bench.log; then \
	    echo "mutant $$index ($$file): not caught by $$bench"; status=1; \
	  else \
	    echo "mutant $$index ($$file): caught by $$bench, $$(grep -E 'passed, [0-9]+ failed' $$dir/$$bench.log)"; \
	  fi; \
	done; \
	exit $$status

FULL_TARGETS += control-mutants
