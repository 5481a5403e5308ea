# Independent unit testbenches of the SRAM controller and the pending-fragment manager

TB_PENDING_DIR := $(BUILD)/tb_pending

TB_PENDING_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN

# The manager's runs are short, so its C++ is compiled without optimization,
# which cuts that build from about 150 s to 50 s
TB_PENDING_UNOPTIMIZED := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

TB_ZBT_SOURCES := rtl/common/fsc_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv \
  rtl/common/async_fifo.sv rtl/common/sync_fifo.sv rtl/common/head_buffer.sv rtl/pending/zbt_ctrl.sv \
  tests/sim_models/OFS1P3IX.v tests/sim_models/OFS1P3JX.v tests/tb/models/zbt_sram.sv tests/tb/unit/zbt/sram_board.sv tests/tb/unit/zbt/tb_zbt.sv

.PHONY: tb-zbt tb-pending tb-pending-ring tb-pending-bypass tb-pending-stale

$(TB_PENDING_DIR)/zbt/Vtb_zbt: $(TB_ZBT_SOURCES)
	mkdir -p $(TB_PENDING_DIR)/zbt
	$(TB_PENDING_VERILATOR) --top-module tb_zbt -Mdir $(TB_PENDING_DIR)/zbt $(TB_ZBT_SOURCES) \
	  > $(TB_PENDING_DIR)/zbt/build.log 2>&1 || { tail -n 30 $(TB_PENDING_DIR)/zbt/build.log; exit 1; }

TB_PENDING_SOURCES := rtl/common/fsc_pkg.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv \
  rtl/common/async_fifo.sv rtl/common/sync_fifo.sv rtl/common/head_buffer.sv rtl/pending/zbt_ctrl.sv rtl/pending/pending.sv \
  tests/sim_models/OFS1P3IX.v tests/sim_models/OFS1P3JX.v tests/tb/models/zbt_sram.sv tests/tb/unit/zbt/sram_board.sv tests/tb/unit/pending/pending_harness.sv \
  tests/tb/unit/pending/tb_pending.sv

$(TB_PENDING_DIR)/manager/Vtb_pending: $(TB_PENDING_SOURCES)
	mkdir -p $(TB_PENDING_DIR)/manager
	$(TB_PENDING_VERILATOR) $(TB_PENDING_UNOPTIMIZED) --top-module tb_pending -Mdir $(TB_PENDING_DIR)/manager $(TB_PENDING_SOURCES) \
	  > $(TB_PENDING_DIR)/manager/build.log 2>&1 || { tail -n 30 $(TB_PENDING_DIR)/manager/build.log; exit 1; }

# Each run list names the expected outcome of every run, planted faults included
tb-zbt: $(TB_PENDING_DIR)/zbt/Vtb_zbt
	python3 tests/tb/unit/zbt/run_bench.py $< tests/cases/unit_tb_pending_zbt.txt --out $(TB_PENDING_DIR)/zbt/runs --jobs 2

tb-pending: $(TB_PENDING_DIR)/manager/Vtb_pending
	python3 tests/tb/unit/zbt/run_bench.py $< tests/cases/unit_tb_pending_manager.txt --out $(TB_PENDING_DIR)/manager/runs --jobs 2

# The ring limit runs share the build and are listed apart, so that their miss hides no other run
tb-pending-ring: $(TB_PENDING_DIR)/manager/Vtb_pending
	python3 tests/tb/unit/zbt/run_bench.py $< tests/cases/unit_tb_pending_ring.txt --out $(TB_PENDING_DIR)/manager/ring_runs --jobs 2

# Top pieces of two columns in one cycle are held to the direct path here only
tb-pending-bypass: $(TB_PENDING_DIR)/manager/Vtb_pending
	python3 tests/tb/unit/zbt/run_bench.py $< tests/cases/unit_tb_pending_bypass.txt --out $(TB_PENDING_DIR)/manager/bypass_runs --jobs 2

# A loop reset alone swept across the window of a read in flight
tb-pending-stale: $(TB_PENDING_DIR)/manager/Vtb_pending
	python3 tests/tb/unit/zbt/run_bench.py $< tests/cases/unit_tb_pending_stale.txt --out $(TB_PENDING_DIR)/manager/stale_runs --jobs 2

TEST_TARGETS += tb-zbt tb-pending tb-pending-ring tb-pending-bypass tb-pending-stale

# The manager with the hand-written plant of tests/planted/bank_write_place.plant,
# checked by planted-bank_write_place (mk/planted.mk)
TB_PENDING_PLANT_DIR := $(TB_PENDING_DIR)/planted/bank_write_place
TB_PENDING_PLANT := tests/planted/bank_write_place.plant

$(TB_PENDING_PLANT_DIR)/pending.sv: rtl/pending/pending.sv $(TB_PENDING_PLANT) tests/planted/substitute.py
	python3 tests/planted/substitute.py $(TB_PENDING_PLANT) $@

$(TB_PENDING_PLANT_DIR)/Vtb_pending: $(TB_PENDING_PLANT_DIR)/pending.sv $(TB_PENDING_SOURCES)
	rm -rf $(TB_PENDING_PLANT_DIR)/obj
	$(TB_PENDING_VERILATOR) $(TB_PENDING_UNOPTIMIZED) --top-module tb_pending -Mdir $(TB_PENDING_PLANT_DIR)/obj \
	  $(patsubst rtl/pending/pending.sv,$<,$(TB_PENDING_SOURCES)) \
	  > $(TB_PENDING_PLANT_DIR)/build.log 2>&1 || { tail -n 30 $(TB_PENDING_PLANT_DIR)/build.log; exit 1; }
	cp $(TB_PENDING_PLANT_DIR)/obj/Vtb_pending $@
