# Reorder, stage-error apply, predictor and DAC link: lint, smoke test, synthesis and out-of-context timing

DAC_BUILD := $(BUILD)/dac

DAC_COMMON := rtl/common/fsc_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
  rtl/common/pulse_sync.sv rtl/common/async_fifo.sv rtl/common/sync_fifo.sv
DAC_RTL := rtl/ifm/ifm_predict.sv rtl/common/skid_buffer.sv rtl/common/head_buffer.sv rtl/dac/reorder.sv rtl/dac/dac_mult.sv rtl/dac/apply.sv \
  rtl/dac/reorder_apply.sv rtl/dac/dac_link_gearbox.sv rtl/dac/dac_link_tx.sv
DAC_OOC_RTL := $(DAC_RTL) rtl/dac/ooc/dac_ooc_top.sv
DAC_MODELS := tests/sim_models/ODDRX2F.v
DAC_TB := rtl/dac/tb/dac_smoke_tb.sv

DAC_LINT := verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM rtl/dac/tb/lint.vlt
DAC_TOPS := ifm_predict reorder_apply dac_link_tx dac_ooc_top

.PHONY: dac-lint dac-smoke dac-synth dac-ooc dac-ooc-verdict dac-ooc-check-test dac-mutants

TEST_TARGETS += dac-lint dac-smoke dac-synth dac-ooc-check-test
FULL_TARGETS += dac-ooc dac-mutants

# Lint
dac-lint:
	for top in $(DAC_TOPS); do \
	  $(DAC_LINT) -v $(DAC_CELLS) $(DAC_COMMON) $(DAC_OOC_RTL) \
	    --top-module $$top || exit 1; \
	done
	mkdir -p $(DAC_BUILD)/iverilog
	for top in $(DAC_TOPS); do \
	  iverilog -g2012 -o $(DAC_BUILD)/iverilog/$$top.vvp -s $$top \
	    $(DAC_COMMON) $(DAC_MODELS) $(DAC_OOC_RTL) || exit 1; \
	done

# Smoke test
# Passes only on its PASS line; the simulator's own exit status is checked too.
$(DAC_BUILD)/smoke/obj/Vdac_smoke_tb: $(DAC_COMMON) $(DAC_MODELS) $(DAC_OOC_RTL) $(DAC_TB)
	mkdir -p $(DAC_BUILD)/smoke
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
	  --top-module dac_smoke_tb -Mdir $(DAC_BUILD)/smoke/obj \
	  $(DAC_COMMON) $(DAC_MODELS) $(DAC_OOC_RTL) $(DAC_TB) > $(DAC_BUILD)/smoke/build.log 2>&1 \
	  || { tail -n 20 $(DAC_BUILD)/smoke/build.log; exit 1; }

dac-smoke: $(DAC_BUILD)/smoke/obj/Vdac_smoke_tb
	$< > $(DAC_BUILD)/smoke/run.log 2>&1 || { tail -n 20 $(DAC_BUILD)/smoke/run.log; exit 1; }
	grep -v '^-' $(DAC_BUILD)/smoke/run.log | tail -n 4
	grep -qx 'PASS' $(DAC_BUILD)/smoke/run.log

# Planted faults, each of which the smoke test must catch
dac-mutants: $(DAC_BUILD)/smoke/obj/Vdac_smoke_tb
	status=0; \
	while IFS='|' read -r name file expression; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  dir=$(DAC_BUILD)/mutants/$$name; rm -rf $$dir; mkdir -p $$dir; \
	  sed "$$expression" $$file > $$dir/$$(basename $$file); \
	  if cmp -s $$file $$dir/$$(basename $$file); then echo "$$name: fault not planted"; status=1; continue; fi; \
	  sources=$$(echo $(DAC_COMMON) $(DAC_MODELS) $(DAC_OOC_RTL) $(DAC_TB) | sed "s#$$file#$$dir/$$(basename $$file)#"); \
	  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
	      --top-module dac_smoke_tb -Mdir $$dir/obj $$sources > $$dir/build.log 2>&1; then \
	    echo "$$name: does not build"; status=1; continue; fi; \
	  if $$dir/obj/Vdac_smoke_tb > $$dir/run.log 2>&1 && grep -qx PASS $$dir/run.log; then \
	    echo "$$name: NOT caught"; status=1; \
	  else \
	    echo "$$name: caught ($$(grep -m1 -E 'mismatch|bad|carried|toggling|stage_valid|accepted|no F_DAC|F_BEAM_WITHDRAWN is|FAIL' $$dir/run.log))"; \
	  fi; \
	done < rtl/dac/tb/mutants.txt; \
	exit $$status

# Synthesis and resource check
# The unit table allows 32 block RAMs and 6 multipliers for reorder, apply and
# DAC link, and 12 multipliers for the receiver and predictor. LUTs are
# counted as LUT4 plus two per CCU2C and per TRELLIS_DPR16X4.
# The apply multipliers are MULT18X18D instances, so the cell library is read first.
DAC_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
DAC_SYNTH_READ := read_slang -v $(DAC_CELLS) --empty-blackboxes $(DAC_COMMON) $(DAC_RTL)

$(DAC_BUILD)/synth/%.stat: $(DAC_COMMON) $(DAC_RTL)
	mkdir -p $(dir $@)
	yosys -q -l $(DAC_BUILD)/synth/$*.log -p "$(DAC_SYNTH_READ) --top $*; \
	  synth_ecp5 -top $*; tee -q -o $@.tmp stat"
	mv $@.tmp $@

dac-synth: $(DAC_BUILD)/synth/reorder_apply.stat $(DAC_BUILD)/synth/dac_link_tx.stat $(DAC_BUILD)/synth/ifm_predict.stat
	for unit in reorder_apply dac_link_tx ifm_predict; do \
	  grep -q 'cells' $(DAC_BUILD)/synth/$$unit.stat || { echo "$$unit: no statistics"; exit 1; }; \
	done
	awk -v unit=dac 'FNR == 1 { file = FILENAME } \
	  $$2 == "LUT4" { lut[file] = $$1 } $$2 == "CCU2C" { carry[file] = $$1 } \
	  $$2 == "TRELLIS_DPR16X4" { dpr[file] = $$1 } $$2 == "DP16KD" { ebr[file] = $$1 } \
	  $$2 == "MULT18X18D" { mult[file] = $$1 } \
	  END { \
	    for (f in lut) { \
	      luts = lut[f] + 2 * carry[f] + 2 * dpr[f]; \
	      printf "%-40s %6d LUTs %3d EBR %3d MULT\n", f, luts, ebr[f], mult[f]; \
	      if (f ~ /ifm_predict/) { pm = mult[f] } else { total += luts; ebrs += ebr[f]; mults += mult[f] } \
	    } \
	    printf "reorder, apply and DAC link: %d LUTs of 4500, %d EBR of 32, %d MULT of 6\n", total, ebrs, mults; \
	    printf "predictor: %d MULT of 12\n", pm; \
	    if (total > 4500 || ebrs > 32 || mults > 6 || pm > 12 || total == 0) exit 1 \
	  }' $(DAC_BUILD)/synth/reorder_apply.stat $(DAC_BUILD)/synth/dac_link_tx.stat $(DAC_BUILD)/synth/ifm_predict.stat

# Out-of-context place and route
# dac_sclk is timed a third above its 125 MHz, and loop_clk likewise above
# 93.75 MHz. Seed 1 is the committed seed and must pass, with at least one of
# seeds 2 to 4.
DAC_OOC_SEEDS := 1 2 3 4

$(DAC_BUILD)/ooc/dac_ooc_top.json: $(DAC_COMMON) $(DAC_OOC_RTL)
	mkdir -p $(dir $@)
	yosys -q -l $(DAC_BUILD)/ooc/synth.log -p "read_slang -v $(DAC_CELLS) --empty-blackboxes $(DAC_COMMON) $(DAC_OOC_RTL) --top dac_ooc_top; \
	  synth_ecp5 -top dac_ooc_top -json $@; tee -q -o $(DAC_BUILD)/ooc/stat.txt stat"

$(DAC_BUILD)/ooc/clocks.py:
	mkdir -p $(dir $@)
	printf 'ctx.addClock("dac_sclk", 166.0)\nctx.addClock("loop_clk", 125.0)\n' > $@

$(DAC_BUILD)/ooc/seed%.log: $(DAC_BUILD)/ooc/dac_ooc_top.json $(DAC_BUILD)/ooc/clocks.py
	-nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $* \
	  --json $< --pre-pack $(DAC_BUILD)/ooc/clocks.py \
	  --report $(DAC_BUILD)/ooc/seed$*.json -l $@.tmp > /dev/null 2>&1
	mv $@.tmp $@

dac-ooc:
	rm -f $(foreach s,$(DAC_OOC_SEEDS),$(DAC_BUILD)/ooc/seed$(s).log)
	$(MAKE) --no-print-directory -j3 $(foreach s,$(DAC_OOC_SEEDS),$(DAC_BUILD)/ooc/seed$(s).log)
	$(MAKE) --no-print-directory dac-ooc-verdict DAC_OOC_DIR=$(DAC_BUILD)/ooc

# Verdict on the logs seed1.log to seed4.log in DAC_OOC_DIR. A missing log,
# frequency line or completion line fails like a missed clock.
dac-ooc-verdict:
	passed=0; seed1=0; \
	for seed in $(DAC_OOC_SEEDS); do \
	  log=$(DAC_OOC_DIR)/seed$$seed.log; ok=1; \
	  [ -f $$log ] || { echo "seed $$seed: no log"; ok=0; log=/dev/null; }; \
	  for clock in dac_sclk loop_clk; do \
	    line=$$(grep "Max frequency for clock '$$clock'" $$log | tail -n 1 || true); \
	    echo "seed $$seed: $${line:-no frequency line for $$clock}"; \
	    echo "$$line" | grep -q "PASS at" || ok=0; \
	  done; \
	  grep -q "Program finished normally" $$log || ok=0; \
	  ! grep -q "^ERROR" $$log || ok=0; \
	  if [ $$ok = 1 ]; then passed=$$((passed + 1)); [ $$seed = 1 ] && seed1=1; echo "seed $$seed: pass"; \
	  else echo "seed $$seed: FAIL"; fi; \
	done; \
	[ $$seed1 = 1 ] && [ $$passed -ge 2 ]

# The verdict must pass a good set of logs and fail each bad one
DAC_LOG_DAC_PASS := Info: Max frequency for clock 'dac_sclk': 168.27 MHz (PASS at 166.00 MHz)
DAC_LOG_DAC_FAIL := ERROR: Max frequency for clock 'dac_sclk': 158.53 MHz (FAIL at 166.00 MHz)
DAC_LOG_LOOP_PASS := Info: Max frequency for clock 'loop_clk': 145.41 MHz (PASS at 125.00 MHz)
DAC_LOG_END := Info: Program finished normally.

dac-ooc-check-test:
	rm -rf $(DAC_BUILD)/ooc-check
	for case in good missed_clock no_loop_line crashed one_seed; do \
	  mkdir -p $(DAC_BUILD)/ooc-check/$$case; \
	  for seed in $(DAC_OOC_SEEDS); do \
	    printf '%s\n' "$(DAC_LOG_DAC_PASS)" "$(DAC_LOG_LOOP_PASS)" "$(DAC_LOG_END)" \
	      > $(DAC_BUILD)/ooc-check/$$case/seed$$seed.log; \
	  done; \
	done
	printf '%s\n' "$(DAC_LOG_DAC_FAIL)" "$(DAC_LOG_LOOP_PASS)" "$(DAC_LOG_END)" > $(DAC_BUILD)/ooc-check/missed_clock/seed1.log
	printf '%s\n' "$(DAC_LOG_DAC_PASS)" "$(DAC_LOG_END)" > $(DAC_BUILD)/ooc-check/no_loop_line/seed1.log
	printf '%s\n' "$(DAC_LOG_DAC_PASS)" "$(DAC_LOG_LOOP_PASS)" > $(DAC_BUILD)/ooc-check/crashed/seed1.log
	for seed in 2 3 4; do \
	  printf '%s\n' "$(DAC_LOG_DAC_FAIL)" "$(DAC_LOG_LOOP_PASS)" "$(DAC_LOG_END)" > $(DAC_BUILD)/ooc-check/one_seed/seed$$seed.log; \
	done
	$(MAKE) --no-print-directory dac-ooc-verdict DAC_OOC_DIR=$(DAC_BUILD)/ooc-check/good > /dev/null
	for case in missed_clock no_loop_line crashed one_seed; do \
	  if $(MAKE) --no-print-directory dac-ooc-verdict DAC_OOC_DIR=$(DAC_BUILD)/ooc-check/$$case > /dev/null 2>&1; then \
	    echo "verdict passed the bad case $$case"; exit 1; \
	  fi; \
	  echo "verdict fails $$case as it should"; \
	done
