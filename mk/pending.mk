# Pending-fragment manager and ZBT controller: lint, smoke test and out-of-context timing

PENDING_BUILD := $(BUILD)/pending
PENDING_COMMON := rtl/common/fsc_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv rtl/common/head_buffer.sv \
                  rtl/common/async_fifo.sv rtl/common/sync_fifo.sv
PENDING_RTL := rtl/pending/zbt_ctrl.sv rtl/pending/pending.sv
# Models of the I/O cell flops that zbt_ctrl instantiates; out of context they
# synthesize to fabric flops
PENDING_PRIMITIVES := tests/sim_models/OFS1P3IX.v tests/sim_models/OFS1P3JX.v
PENDING_LINT := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM

.PHONY: pending-lint pending-ooc
TEST_TARGETS += pending-lint
FULL_TARGETS += pending-ooc

pending-lint:
	mkdir -p $(PENDING_BUILD)
	$(PENDING_LINT) $(PENDING_COMMON) $(PENDING_RTL) $(PENDING_PRIMITIVES) --top-module zbt_ctrl
	$(PENDING_LINT) $(PENDING_COMMON) $(PENDING_RTL) $(PENDING_PRIMITIVES) --top-module pending
	iverilog -g2012 -o $(PENDING_BUILD)/zbt_ctrl.vvp -s zbt_ctrl $(PENDING_COMMON) $(PENDING_RTL) $(PENDING_PRIMITIVES)
	iverilog -g2012 -o $(PENDING_BUILD)/pending.vvp -s pending $(PENDING_COMMON) $(PENDING_RTL) $(PENDING_PRIMITIVES)

# Out of context the I/O flops have no pads, so their syn_useioff mark is removed
# and they are timed as fabric flops.
$(PENDING_BUILD)/%.json: $(PENDING_COMMON) $(PENDING_RTL) $(PENDING_PRIMITIVES)
	mkdir -p $(PENDING_BUILD)
	yosys -q -l $(PENDING_BUILD)/synth_$*.log -p "read_slang $(PENDING_COMMON) $(PENDING_RTL) $(PENDING_PRIMITIVES) --top $*; \
	  synth_ecp5 -top $*; setattr -unset syn_useioff; write_json $@; stat"

# Unit clocks plus a third: loop_clk logic at 125 MHz, sram_clk logic at 200 MHz
$(PENDING_BUILD)/clocks_zbt_ctrl.py:
	mkdir -p $(PENDING_BUILD)
	printf 'ctx.addClock("sram_clk", 200)\nctx.addClock("sram_rd_clk", 200)\nctx.addClock("sys_clk", 166.7)\n' > $@

$(PENDING_BUILD)/clocks_pending.py:
	mkdir -p $(PENDING_BUILD)
	printf 'ctx.addClock("loop_clk", 125)\nctx.addClock("sram_clk", 200)\n' > $@

# Seeds 1 to 3 side by side, each in its own folder
PENDING_SEEDS := 1 2 3
PENDING_UNITS := zbt_ctrl pending

$(PENDING_BUILD)/seed%/pnr_zbt_ctrl.log: $(PENDING_BUILD)/zbt_ctrl.json $(PENDING_BUILD)/clocks_zbt_ctrl.py
	mkdir -p $(dir $@)
	-nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed $* \
	  --json $< --pre-pack $(PENDING_BUILD)/clocks_zbt_ctrl.py --log $@.tmp > /dev/null
	mv $@.tmp $@

$(PENDING_BUILD)/seed%/pnr_pending.log: $(PENDING_BUILD)/pending.json $(PENDING_BUILD)/clocks_pending.py
	mkdir -p $(dir $@)
	-nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed $* \
	  --json $< --pre-pack $(PENDING_BUILD)/clocks_pending.py --log $@.tmp > /dev/null
	mv $@.tmp $@

# A seed that fails still leaves its log, so the verdict names every miss
pending-ooc: $(PENDING_BUILD)/zbt_ctrl.json $(PENDING_BUILD)/pending.json
	rm -f $(foreach s,$(PENDING_SEEDS),$(foreach u,$(PENDING_UNITS),$(PENDING_BUILD)/seed$(s)/pnr_$(u).log))
	$(MAKE) --no-print-directory -k -j4 \
	  $(foreach s,$(PENDING_SEEDS),$(foreach u,$(PENDING_UNITS),$(PENDING_BUILD)/seed$(s)/pnr_$(u).log)) || true
	$(MAKE) --no-print-directory pending-ooc-verdict PENDING_OOC_DIR=$(PENDING_BUILD)

# Only the figures after routing count. Every seed must meet every clock, and a
# missing log, clock line or completion line fails like a missed clock.
PENDING_CLOCKS_zbt_ctrl := sram_clk sys_clk
PENDING_CLOCKS_pending := loop_clk sram_clk

.PHONY: pending-ooc-verdict
pending-ooc-verdict:
	status=0; \
	for seed in $(PENDING_SEEDS); do \
	  for unit in $(PENDING_UNITS); do \
	    log=$(PENDING_OOC_DIR)/seed$$seed/pnr_$$unit.log; \
	    [ -f $$log ] || { echo "seed $$seed $$unit: no log"; status=1; continue; }; \
	    sed -n '/Routing complete/,$$p' $$log | grep "Max frequency" > $(PENDING_OOC_DIR)/seed$$seed/ooc_$$unit.txt || true; \
	    clocks="$(PENDING_CLOCKS_zbt_ctrl)"; [ $$unit = pending ] && clocks="$(PENDING_CLOCKS_pending)"; \
	    for clock in $$clocks; do \
	      line=$$(grep "'$$clock'" $(PENDING_OOC_DIR)/seed$$seed/ooc_$$unit.txt | tail -n 1 || true); \
	      echo "seed $$seed $$unit: $${line:-no figure after routing for $$clock}"; \
	      echo "$$line" | grep -q "PASS at" || status=1; \
	    done; \
	    ! grep -v PASS $(PENDING_OOC_DIR)/seed$$seed/ooc_$$unit.txt || status=1; \
	    grep -q "Program finished normally" $$log || { echo "seed $$seed $$unit: unfinished"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Smoke test of the manager with the SRAM controller and the ZBT model
PENDING_SMOKE := $(PENDING_BUILD)/smoke/tb_pending_smoke

.PHONY: pending-smoke
TEST_TARGETS += pending-smoke

$(PENDING_SMOKE): $(PENDING_COMMON) $(PENDING_RTL) $(PENDING_PRIMITIVES) tests/tb/models/zbt_sram.sv \
                  tests/pending_smoke/tb_pending_smoke.sv
	rm -rf $(PENDING_BUILD)/smoke
	mkdir -p $(PENDING_BUILD)/smoke
	verilator --binary --timing -j 2 -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_pending_smoke --Mdir $(PENDING_BUILD)/smoke/obj -o tb_pending_smoke \
	  $(PENDING_COMMON) $(PENDING_RTL) $(PENDING_PRIMITIVES) tests/tb/models/zbt_sram.sv tests/pending_smoke/tb_pending_smoke.sv \
	  > $(PENDING_BUILD)/smoke/build.log 2>&1 || { grep -E '%Error' $(PENDING_BUILD)/smoke/build.log | head -20; exit 1; }
	cp $(PENDING_BUILD)/smoke/obj/tb_pending_smoke $@

pending-smoke: $(PENDING_SMOKE)
	$(PENDING_SMOKE) | tee $(PENDING_BUILD)/smoke/run.log
	grep -q "^1 passed, 0 failed" $(PENDING_BUILD)/smoke/run.log
