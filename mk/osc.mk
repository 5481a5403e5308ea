# Units on osc_clk out of context: resets, activity detectors, gearing start-ups, watchdog and boot confirm

OSC_BUILD := $(BUILD)/osc
OSC_RTL := rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/top/osc_hold.sv rtl/top/fsc_resets.sv \
  rtl/top/clock_activity.sv rtl/top/gddr_sync.sv rtl/control/watchdog.sv rtl/control/boot_confirm.sv \
  rtl/top/ooc/osc_ooc_top.sv

# Every seed in OSC_SEEDS is placed and routed, three at a time, with the
# clocks of flow/ooc/osc_ooc.py. The check passes when OSC_SEED and at least
# one other seed meet every clock.
OSC_SEED ?= 1
OSC_SEEDS ?= 1 2 3

.PHONY: osc-ooc
FULL_TARGETS += osc-ooc

$(OSC_BUILD)/ooc/osc.json: $(OSC_RTL)
	mkdir -p $(dir $@)
	yosys -q -l $(OSC_BUILD)/ooc/osc_synth.log -p "read_slang $(OSC_RTL) --top osc_ooc_top; \
	  synth_ecp5 -top osc_ooc_top -nowidelut -json $@; tee -q -o $(OSC_BUILD)/ooc/osc_stat.txt stat"

$(OSC_BUILD)/ooc/osc_seed%.log: $(OSC_BUILD)/ooc/osc.json flow/ooc/osc_ooc.py
	status=0; nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
	  --seed $* --json $< --pre-pack flow/ooc/osc_ooc.py \
	  --report $(OSC_BUILD)/ooc/osc_seed$*.report.json \
	  -l $@.tmp > $(OSC_BUILD)/ooc/osc_seed$*.out 2>&1 || status=$$?; echo $$status > $(OSC_BUILD)/ooc/osc_seed$*.status
	mv $@.tmp $@

OSC_OOC_LOGS := $(foreach seed,$(OSC_SEEDS),$(OSC_BUILD)/ooc/osc_seed$(seed).log)

osc-ooc:
	rm -f $(OSC_OOC_LOGS)
	$(MAKE) --no-print-directory -j3 $(OSC_OOC_LOGS)
	grep -h "osc harness" $(OSC_BUILD)/ooc/osc_seed*.out
	python3 tests/control/check_timing.py --seed $(OSC_SEED) $(OSC_OOC_LOGS)
