# Loop-level testbench and the rate runs

TB_LOOP_DIR := $(BUILD)/tb_loop

TB_LOOP_RTL := rtl/common/fsc_pkg.sv rtl/lane/lane_pkg.sv \
  rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv \
  rtl/common/async_fifo.sv rtl/common/sync_fifo.sv rtl/common/cfg_sync.sv \
  $(sort $(wildcard rtl/dispatch/*.sv)) \
  $(filter-out rtl/lane/lane_pkg.sv,$(sort $(wildcard rtl/lane/*.sv))) \
  rtl/common/skid_buffer.sv rtl/common/head_buffer.sv rtl/dac/reorder.sv rtl/dac/dac_mult.sv rtl/dac/apply.sv rtl/dac/reorder_apply.sv
TB_LOOP_PENDING := $(sort $(wildcard rtl/pending/*_pkg.sv)) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/pending/*.sv))) \
  tests/sim_models/OFS1P3IX.v tests/sim_models/OFS1P3JX.v
TB_LOOP_BENCH := tests/tb/models/zbt_sram.sv tests/tb/loop/tb_loop.sv

# A port that the testbench leaves open or names wrongly fails the build,
# because the units' interfaces are still moving.
TB_LOOP_VERILATOR := verilator --binary --timing -j 2 -O3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Werror-PINMISSING -Werror-PINNOTFOUND

TB_LOOP_IDEAL := $(TB_LOOP_DIR)/ideal/tb_loop
TB_LOOP_REAL := $(TB_LOOP_DIR)/pending/tb_loop
RATE_JOBS ?= 2
TB_LOOP_RUN := python3 tests/tb/loop/run_loop.py --model $(FSC_MODEL) --jobs $(RATE_JOBS) \
  --sim ideal=$(TB_LOOP_IDEAL) --sim pending=$(TB_LOOP_REAL)

.PHONY: tb-loop tb-loop-check-test rate-runs

TEST_TARGETS += tb-loop tb-loop-check-test
FULL_TARGETS += rate-runs

# Builds
# The ideal build replaces the manager and SRAM controller with a testbench
# stand-in, which is the manager that the specification's size limits assume.
$(TB_LOOP_IDEAL): $(TB_LOOP_RTL) $(TB_LOOP_BENCH) tests/tb/loop/ideal_manager.sv
	rm -rf $(dir $@)obj
	mkdir -p $(dir $@)
	$(TB_LOOP_VERILATOR) -DLOOP_IDEAL_MANAGER --top-module tb_loop --Mdir $(dir $@)obj -o tb_loop \
	  $(TB_LOOP_RTL) tests/tb/models/zbt_sram.sv tests/tb/loop/ideal_manager.sv tests/tb/loop/tb_loop.sv \
	  > $(dir $@)build.log 2>&1 || { grep -E '%Error' $(dir $@)build.log | head -20; exit 1; }
	cp $(dir $@)obj/tb_loop $@

$(TB_LOOP_REAL): $(TB_LOOP_RTL) $(TB_LOOP_PENDING) $(TB_LOOP_BENCH)
	@[ -n "$(strip $(TB_LOOP_PENDING))" ] || { echo "tb-loop: rtl/pending holds no RTL, the real manager cannot be built"; exit 1; }
	rm -rf $(dir $@)obj
	mkdir -p $(dir $@)
	$(TB_LOOP_VERILATOR) --top-module tb_loop --Mdir $(dir $@)obj -o tb_loop \
	  $(TB_LOOP_RTL) $(TB_LOOP_PENDING) $(TB_LOOP_BENCH) \
	  > $(dir $@)build.log 2>&1 || { grep -E '%Error' $(dir $@)build.log | head -20; exit 1; }
	cp $(dir $@)obj/tb_loop $@

# CI: the short nominal case, word for word, with both managers. The case
# still runs when one build fails, so that build is listed as failing.
tb-loop: $(FSC_MODEL)
	status=0; \
	$(MAKE) --no-print-directory $(TB_LOOP_IDEAL) || status=1; \
	$(MAKE) --no-print-directory $(TB_LOOP_REAL) || status=1; \
	$(TB_LOOP_RUN) --out $(TB_LOOP_DIR)/ci tests/cases/rate_nominal.case || status=1; \
	exit $$status

# The testbench must catch a changed, lost, doubled and missing word, and the
# rate rules must reject every kind of bad report.
tb-loop-check-test: $(FSC_MODEL) $(TB_LOOP_IDEAL)
	python3 tests/tb/loop/check_bench.py --model $(FSC_MODEL) --sim $(TB_LOOP_IDEAL) \
	  --out $(TB_LOOP_DIR)/check tests/cases/rate_nominal.case
	python3 tests/tb/loop/run_loop.py --self-test

# Rate runs
# Each mix is generated into the build folder, because the full-length cases
# are several MB. The committed rate_*.case files are short forms of the
# mixes and are compared word for word only. A mix is named by its kind, its
# columns and its mean subfield size, and every one is long enough (at least
# 120,000 shots) for the rate to settle between 10% and 90% of its shots.
# Expectations: hold (90 M shots per second), dac (the DAC link must be full)
# or report (rate recorded, only the words are checked).
RATE_SPLIT := --split 0.2 --corner 0 --packet 64

# name, seed, columns, stripes, rows, shots per subfield, split options, expectation
define rate_mix
RATE_MIXES += $(1)
RATE_GEN_$(1) := --seed $(2) --columns $(3) --stripes $(4) --rows $(5) --shots $(6) $(7)
RATE_MIX_$(1) := $(firstword $(subst _, ,$(1))), $(6) shots per subfield at $(3) columns, $(if $(findstring corner 1,$(7)),corners wherever a subfield has both hard edges,a fifth split)
RATE_EXPECT_$(1) := $(8)
endef

RATE_MIXES :=
$(eval $(call rate_mix,nominal_4col_100,31,4,4,100,100,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,small_4col_16,33,4,4,500,16,$(RATE_SPLIT),report))
$(eval $(call rate_mix,small_4col_21,32,4,4,400,21,$(RATE_SPLIT),report))
$(eval $(call rate_mix,small_4col_22,65,4,4,364,22,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,small_4col_24,42,4,4,340,24,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,small_4col_28,43,4,4,290,28,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,small_3col_22,35,3,4,500,22,$(RATE_SPLIT),report))
$(eval $(call rate_mix,small_3col_28,74,3,4,381,28,$(RATE_SPLIT),report))
$(eval $(call rate_mix,small_3col_29,34,3,4,380,29,$(RATE_SPLIT),report))
$(eval $(call rate_mix,small_3col_30,88,3,4,356,30,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,small_3col_33,44,3,4,330,33,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,small_2col_48,37,2,4,340,48,$(RATE_SPLIT),report))
$(eval $(call rate_mix,small_2col_62,36,2,4,270,62,$(RATE_SPLIT),report))
$(eval $(call rate_mix,small_2col_63,73,2,4,254,63,$(RATE_SPLIT),report))
$(eval $(call rate_mix,small_2col_64,61,2,4,250,64,$(RATE_SPLIT),report))
$(eval $(call rate_mix,small_2col_65,86,2,4,247,65,$(RATE_SPLIT),report))
$(eval $(call rate_mix,small_2col_66,87,2,4,243,66,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,small_2col_70,45,2,4,240,70,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,small_2col_80,46,2,4,210,80,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,small_16col_21,70,16,4,96,21,$(RATE_SPLIT),report))
$(eval $(call rate_mix,small_16col_22,71,16,4,91,22,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,small_16col_24,72,16,4,84,24,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,mid_4col_40,49,4,4,200,40,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,mid_4col_50,50,4,4,160,50,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,mid_4col_60,51,4,4,140,60,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,mid_4col_80,52,4,4,100,80,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,mid_4col_200,53,4,4,150,200,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,mid_4col_500,54,4,2,120,500,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,mid_3col_100,75,3,4,107,100,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,mid_2col_100,76,2,4,160,100,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,nominal_16col_100,77,16,4,20,100,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,dense_4col_1000,47,4,2,50,1000,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,dense_4col_2000,48,4,2,27,2000,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,dense_4col_4000,38,4,2,5,4000,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,dense_4col_6000,55,4,2,4,6000,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,dense_4col_10000,56,4,2,3,10000,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,dense_4col_15000,39,4,2,3,15000,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,dense_4col_20000,40,4,2,3,20000,$(RATE_SPLIT),report))
$(eval $(call rate_mix,dense_3col_1000,78,3,2,21,1000,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,dense_3col_4000,79,3,2,5,4000,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,dense_3col_10000,80,3,2,3,10000,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,dense_2col_1000,81,2,2,32,1000,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,dense_2col_4000,82,2,2,8,4000,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,dense_2col_10000,83,2,2,4,10000,$(RATE_SPLIT),report))
$(eval $(call rate_mix,dense_16col_1000,84,16,2,4,1000,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,dense_16col_4000,85,16,2,2,4000,$(RATE_SPLIT),hold))
$(eval $(call rate_mix,corner_4col_100,41,4,4,100,100,--split 0.2 --corner 1 --packet 64,dac))

# Trapezoid mixes: the command of every mix above with --trapezoid added, so
# each table gets terms drawn up to the generator's limit for the pitch,
# margin and largest shot. Seed, size and expectation stay those of the mix.
define rate_trap_mix
RATE_MIXES += $(1)_trap
RATE_GEN_$(1)_trap := $(RATE_GEN_$(1)) --trapezoid
RATE_MIX_$(1)_trap := $(RATE_MIX_$(1)), trapezoid tables
RATE_EXPECT_$(1)_trap := $(RATE_EXPECT_$(1))
endef

$(foreach mix,$(RATE_MIXES),$(eval $(call rate_trap_mix,$(mix))))

RATE_CASES := $(foreach mix,$(RATE_MIXES),$(TB_LOOP_DIR)/rate/cases/rate_full_$(mix).case)

$(TB_LOOP_DIR)/rate/cases/rate_full_%.case: $(FSC_GEN) mk/tb_loop.mk
	mkdir -p $(dir $@)
	$(FSC_GEN) $(RATE_GEN_$*) > $@.tmp
	printf '#rate mix %s\n#rate expect %s\n' "$(RATE_MIX_$*)" "$(RATE_EXPECT_$*)" >> $@.tmp
	mv $@.tmp $@

# The table goes to the next free runs/rate-<n>.md
rate-runs: $(FSC_MODEL)
	status=0; \
	$(MAKE) --no-print-directory $(TB_LOOP_IDEAL) || status=1; \
	$(MAKE) --no-print-directory $(TB_LOOP_REAL) || status=1; \
	$(MAKE) --no-print-directory $(RATE_CASES) || status=1; \
	number=1; while [ -e runs/rate-$$number.md ]; do number=$$((number + 1)); done; \
	$(TB_LOOP_RUN) --time-limit 3600 --out $(TB_LOOP_DIR)/rate/runs --record runs/rate-$$number.md \
	  --command "make rate-runs" $(RATE_CASES) $(sort $(wildcard tests/cases/rate_*.case)) || status=1; \
	exit $$status
