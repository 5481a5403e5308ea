# Top-level testbench: models, the CI case set, long cases, four-state run and coverage

TB_TOP_DIR := $(BUILD)/tb_top
TB_TOP_RTL := $(filter-out %/tb/%,$(shell python3 flow/sources.py))
TB_TOP_PRIMITIVES := $(sort $(wildcard tests/sim_models/*.v))
TB_TOP_LINK_MODELS := tests/tb/models/ref_clock.sv tests/tb/models/shot_link_sender.sv \
  tests/tb/models/ifm_sender.sv tests/tb/models/dac_link_receiver.sv \
  tests/tb/models/beam_monitor.sv tests/tb/models/zbt_sram.sv tests/tb/models/transport_delay.sv \
  tests/tb/models/serializer_restart_monitor.sv tests/tb/top/mdio_phy.sv tests/tb/top/spi_flash.sv
TB_TOP_MODELS := $(TB_TOP_LINK_MODELS) tests/tb/models/rgmii_host.sv
TB_TOP_RUN := python3 tests/tb/top/run_cases.py --model $(FSC_MODEL) --jobs 3

TB_TOP_VERILATOR := verilator --binary --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-DEFPARAM

# CI set: small cases of every kind, each well under a minute
TB_TOP_CASES := $(addprefix tests/cases/,top_interior.case top_edges.case top_stripe_edge.case \
  top_hold_stall.case top_r1_two_columns.case top_r1_three_columns.case top_r1_long_segment3.case \
  top_close_reassign.case \
  top_r3_crc_first_record.case top_r4_ref_stop.case top_r4_lock_drop.case top_r5_table_parity.case \
  top_r7_stripe_lengths.case top_r8_bank_switch.case top_ifm_stop.case top_network.case \
  top_reset_shot.case top_reset_ifm.case top_reset_loop.case top_reset_sram.case \
  top_reset_dac.case top_reset_sys.case top_reset_rgmii.case top_mdio.case top_flash_update.case \
  top_flash_reset.case top_beam_request.case top_s5_fault_new_mask.case top_table_reserved_word.case \
  top_table_reserved_check.case top_beam_withdrawn_job.case top_beam_withdrawn_idle.case \
  top_capture_window.case top_capture_restart.case top_capture_full.case \
  top_trap_corner.case top_trap_stripe_16col.case top_trap_bank_switch.case top_trap_margin_inside.case \
  top_trap_margin_over_right.case top_trap_margin_over_top.case top_trap_t1_worst.case \
  top_u1_lock_drop_bit0.case top_u1_lock_drop_bit1.case top_u1_lock_drop_bit2.case top_u1_lock_drop_bit3.case \
  top_u2_shot_clock_stop.case)
# Link state registers over RGMII, against the testbench's own counts
TB_TOP_LINK_CASES := $(addprefix tests/cases/,top_link_shot.case top_link_ifm.case top_link_dac.case \
  top_v3_ifm_age.case)
# PLL_LR losing lock with its outputs stopped, at each bit of a DAC beat
TB_TOP_SERIALIZER_CASES := $(addprefix tests/cases/,top_u1_pll_drop_bit0.case top_u1_pll_drop_bit1.case \
  top_u1_pll_drop_bit2.case top_u1_pll_drop_bit3.case)
# Boot confirm: a silent host, a confirming one, keys refused before each
# condition, and a sys_clk reset after the confirm
TB_TOP_BOOT_CASES := $(addprefix tests/cases/,top_boot_silent.case top_boot_confirm.case \
  top_boot_key_before_version.case top_boot_key_before_read.case top_boot_sys_reset.case)
# Job start after a cut job and after a header fault: the first clear is
# taken, nothing of the scrapped job leaves, and the next job runs clean
TB_TOP_JOB_START_CASES := $(addprefix tests/cases/,top_job_start_cut.case top_job_start_header_column.case \
  top_job_start_header_order.case top_job_start_header_row.case)
# Loss of PLL lock, alone and with an ifm_clk stop inside it, and board reset
# with FAULT cleared: every domain reset latches its fault
TB_TOP_RESET_FAULT_CASES := $(addprefix tests/cases/,top_reset_faults_lock.case top_reset_faults_board.case \
  top_reset_faults_ifm_lock.case)
# The ring limit cases need a build with the next-stripe ring cut to 16 pieces
TB_TOP_RING_LIMIT := 16
TB_TOP_RING_CASES := $(addprefix tests/cases/,top_r6_ring_limit.case top_r6_ring_over.case)
# Restarts at the pins: status_led across link clock stops, a PHY reset
# from the host, and the first DAC training frames after a DAC reset
TB_TOP_STATUS_CASES := tests/cases/top_status_clock_stop.case
TB_TOP_PHY_CASES := tests/cases/top_phy_reset_request.case
TB_TOP_TRAINING_CASES := $(addprefix tests/cases/,top_dac_training_lock_drop.case top_dac_training_board_reset.case)
TB_TOP_FULL_CASES := $(sort $(wildcard tests/cases/top_full_*.case)) tests/cases/top_flash_update_pages.case
TB_TOP_MODEL_CASE := tests/cases/top_models_dense.case

.PHONY: tb-top tb-top-link tb-top-ring tb-top-models tb-top-full tb-top-x tb-top-coverage tb-top-coverage-check-test \
  tb-top-netlist tb-top-x-check-test tb-top-serializer tb-top-boot tb-top-job-start tb-top-reset-faults \
  tb-top-status tb-top-phy-reset tb-top-dac-training

TEST_TARGETS += tb-top tb-top-ring tb-top-coverage-check-test tb-top-x tb-top-x-check-test tb-top-serializer \
  tb-top-boot tb-top-link tb-top-job-start tb-top-reset-faults tb-top-status tb-top-phy-reset tb-top-dac-training
TEST_ORDER += tb-top-serializer:tb-top tb-top-boot:tb-top tb-top-link:tb-top tb-top-job-start:tb-top \
  tb-top-reset-faults:tb-top tb-top-status:tb-top tb-top-phy-reset:tb-top tb-top-dac-training:tb-top
FULL_TARGETS += tb-top-full tb-top-coverage tb-top-netlist

# Models against the link units, before they meet the whole design
$(TB_TOP_DIR)/models/tb_models: $(TB_TOP_PRIMITIVES) $(TB_TOP_MODELS) tests/tb/top/tb_models.sv $(TB_TOP_RTL)
	rm -rf $@ $(TB_TOP_DIR)/models/obj
	mkdir -p $(TB_TOP_DIR)/models
	$(TB_TOP_VERILATOR) --Mdir $(TB_TOP_DIR)/models/obj --top-module tb_models -o tb_models \
	  $(TB_TOP_PRIMITIVES) $(filter rtl/common/% rtl/shot_link/% rtl/ifm/ifm_rx% rtl/dac/dac_link%,$(TB_TOP_RTL)) \
	  $(TB_TOP_MODELS) tests/tb/top/tb_models.sv > $(TB_TOP_DIR)/models/build.log 2>&1 \
	  || { grep -E '%Error' $(TB_TOP_DIR)/models/build.log | head -20; exit 1; }
	cp $(TB_TOP_DIR)/models/obj/tb_models $@

tb-top-models: $(TB_TOP_DIR)/models/tb_models $(FSC_MODEL)
	$(TB_TOP_RUN) --out $(TB_TOP_DIR)/models/cases --sim $(abspath $<) \
	  --pass-line '^tb_models: PASS' $(TB_TOP_MODEL_CASE)

# Whole design
$(TB_TOP_DIR)/sim/tb_top: $(TB_TOP_PRIMITIVES) $(TB_TOP_MODELS) tests/tb/top/tb_top.sv $(TB_TOP_RTL)
	rm -rf $@ $(TB_TOP_DIR)/sim/obj
	mkdir -p $(TB_TOP_DIR)/sim
	$(TB_TOP_VERILATOR) --Mdir $(TB_TOP_DIR)/sim/obj --top-module tb_top -o tb_top \
	  $(TB_TOP_PRIMITIVES) $(TB_TOP_RTL) $(TB_TOP_MODELS) tests/tb/top/tb_top.sv \
	  > $(TB_TOP_DIR)/sim/build.log 2>&1 || { grep -E '%Error' $(TB_TOP_DIR)/sim/build.log | head -30; \
	  echo "tb-top: fsc_top does not build with the testbench"; exit 1; }
	cp $(TB_TOP_DIR)/sim/obj/tb_top $@

$(TB_TOP_DIR)/ring/tb_top: $(TB_TOP_PRIMITIVES) $(TB_TOP_MODELS) tests/tb/top/tb_top.sv $(TB_TOP_RTL)
	rm -rf $@ $(TB_TOP_DIR)/ring/obj
	mkdir -p $(TB_TOP_DIR)/ring
	$(TB_TOP_VERILATOR) -GSTRIPE_LIMIT=$(TB_TOP_RING_LIMIT) --Mdir $(TB_TOP_DIR)/ring/obj --top-module tb_top -o tb_top \
	  $(TB_TOP_PRIMITIVES) $(TB_TOP_RTL) $(TB_TOP_MODELS) tests/tb/top/tb_top.sv \
	  > $(TB_TOP_DIR)/ring/build.log 2>&1 || { grep -E '%Error' $(TB_TOP_DIR)/ring/build.log | head -30; \
	  echo "tb-top: fsc_top does not build with STRIPE_LIMIT $(TB_TOP_RING_LIMIT)"; exit 1; }
	cp $(TB_TOP_DIR)/ring/obj/tb_top $@

# The whole design with one planted fault (planted-table_reserved_check in
# mk/planted.mk). A plant that does not apply stops the build.
TB_TOP_PLANT_DIR := $(TB_TOP_DIR)/planted/table_reserved_check
TB_TOP_PLANT := tests/planted/table_reserved_check.plant
TB_TOP_PLANT_FILE := rtl/dispatch/dispatch_fetch.sv
TB_TOP_PLANT_CASES := tests/cases/top_table_reserved_word.case tests/cases/top_table_reserved_check.case

$(TB_TOP_PLANT_DIR)/$(notdir $(TB_TOP_PLANT_FILE)): $(TB_TOP_PLANT_FILE) $(TB_TOP_PLANT) tests/planted/substitute.py
	python3 tests/planted/substitute.py $(TB_TOP_PLANT) $@

$(TB_TOP_PLANT_DIR)/tb_top: $(TB_TOP_PLANT_DIR)/$(notdir $(TB_TOP_PLANT_FILE)) $(TB_TOP_PRIMITIVES) $(TB_TOP_MODELS) \
  tests/tb/top/tb_top.sv $(TB_TOP_RTL)
	rm -rf $@ $(TB_TOP_PLANT_DIR)/obj
	$(TB_TOP_VERILATOR) --Mdir $(TB_TOP_PLANT_DIR)/obj --top-module tb_top -o tb_top $(TB_TOP_PRIMITIVES) \
	  $(filter-out $(TB_TOP_PLANT_FILE),$(TB_TOP_RTL)) $< $(TB_TOP_MODELS) tests/tb/top/tb_top.sv \
	  > $(TB_TOP_PLANT_DIR)/build.log 2>&1 || { grep -E '%Error' $(TB_TOP_PLANT_DIR)/build.log | head -30; \
	  echo "tb-top: the planted copy does not build"; exit 1; }
	cp $(TB_TOP_PLANT_DIR)/obj/tb_top $@

# The whole design with a planted fault of the DAC start-up's reset
# (planted-serializer_* in mk/planted.mk), one RTL file replaced by its copy
define tb_top_serializer_plant
$(TB_TOP_DIR)/planted/$(1)/$(notdir $(2)): $(2) tests/planted/$(1).plant tests/planted/substitute.py
	python3 tests/planted/substitute.py tests/planted/$(1).plant $$@

$(TB_TOP_DIR)/planted/$(1)/tb_top: $(TB_TOP_DIR)/planted/$(1)/$(notdir $(2)) $$(TB_TOP_PRIMITIVES) $$(TB_TOP_MODELS) \
  tests/tb/top/tb_top.sv $$(TB_TOP_RTL)
	rm -rf $$@ $(TB_TOP_DIR)/planted/$(1)/obj
	$$(TB_TOP_VERILATOR) --Mdir $(TB_TOP_DIR)/planted/$(1)/obj --top-module tb_top -o tb_top $$(TB_TOP_PRIMITIVES) \
	  $$(filter-out $(2),$$(TB_TOP_RTL)) $$< $$(TB_TOP_MODELS) tests/tb/top/tb_top.sv \
	  > $(TB_TOP_DIR)/planted/$(1)/build.log 2>&1 || { grep -E '%Error' $(TB_TOP_DIR)/planted/$(1)/build.log | head -30; \
	  echo "tb-top: the planted copy $(1) does not build"; exit 1; }
	cp $(TB_TOP_DIR)/planted/$(1)/obj/tb_top $$@
endef

$(eval $(call tb_top_serializer_plant,serializer_rst_low,rtl/dac/dac_link_tx.sv))
$(eval $(call tb_top_serializer_plant,serializer_feed_kept,rtl/dac/dac_link_gearbox.sv))
$(eval $(call tb_top_serializer_plant,serializer_restart_hold_off,rtl/dac/dac_link_gearbox.sv))
$(foreach plant,link_crc_dropped link_base_unloaded link_count_reset link_age_reset,\
  $(eval $(call tb_top_serializer_plant,$(plant),rtl/control/link_status.sv)))

# The whole design with every plant of the boot confirm (planted-boot_* in
# mk/planted.mk), one build for all of them. The plants are placed in the
# order listed, because boot_timeout_missed rewrites the compare that
# boot_timeout_early has already changed, and boot_timer_reset takes two.
BOOT_PLANT_DIR := $(TB_TOP_DIR)/planted/boot
BOOT_PLANT_FILES := rtl/control/boot_confirm.sv rtl/control/control_registers.sv
BOOT_PLANTS := boot_timeout_early boot_timeout_missed boot_version_skipped boot_read_skipped boot_key_unchecked \
  boot_timer_reset boot_timer_reset_request boot_gate_removed

$(BOOT_PLANT_DIR)/tb_top: $(BOOT_PLANT_FILES) $(addprefix tests/planted/,$(addsuffix .plant,$(BOOT_PLANTS))) \
  tests/planted/substitute.py $(TB_TOP_PRIMITIVES) $(TB_TOP_MODELS) tests/tb/top/tb_top.sv $(TB_TOP_RTL)
	rm -rf $@ $(BOOT_PLANT_DIR)/src $(BOOT_PLANT_DIR)/obj
	mkdir -p $(BOOT_PLANT_DIR)/src/rtl/control
	cp $(BOOT_PLANT_FILES) $(BOOT_PLANT_DIR)/src/rtl/control/
	for plant in $(BOOT_PLANTS); do \
	  file=$$(sed -n 's/^file\t//p' tests/planted/$$plant.plant); \
	  python3 tests/planted/substitute.py --root $(BOOT_PLANT_DIR)/src tests/planted/$$plant.plant \
	    $(BOOT_PLANT_DIR)/src/$$file || exit 1; \
	done
	$(TB_TOP_VERILATOR) --Mdir $(BOOT_PLANT_DIR)/obj --top-module tb_top -o tb_top $(TB_TOP_PRIMITIVES) \
	  $(filter-out $(BOOT_PLANT_FILES),$(TB_TOP_RTL)) $(addprefix $(BOOT_PLANT_DIR)/src/,$(BOOT_PLANT_FILES)) \
	  $(TB_TOP_MODELS) tests/tb/top/tb_top.sv > $(BOOT_PLANT_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(BOOT_PLANT_DIR)/build.log | head -30; echo "the boot plant copy does not build"; exit 1; }
	cp $(BOOT_PLANT_DIR)/obj/tb_top $@

# The cases still run when the design does not build, so each one is listed as failing
tb-top: $(FSC_MODEL)
	status=0; $(MAKE) --no-print-directory tb-top-models || status=1; \
	$(MAKE) --no-print-directory $(TB_TOP_DIR)/sim/tb_top || status=1; \
	$(TB_TOP_RUN) --out $(TB_TOP_DIR)/cases --sim $(abspath $(TB_TOP_DIR)/sim/tb_top) $(TB_TOP_CASES) || status=1; \
	exit $$status

# Uses the build of tb-top, after which it runs in CI
tb-top-serializer: $(FSC_MODEL)
	status=0; $(MAKE) --no-print-directory $(TB_TOP_DIR)/sim/tb_top || status=1; \
	$(TB_TOP_RUN) --out $(TB_TOP_DIR)/serializer --sim $(abspath $(TB_TOP_DIR)/sim/tb_top) $(TB_TOP_SERIALIZER_CASES) \
	  || status=1; \
	exit $$status

# Uses the build of tb-top, with its boot time-out of BOOT_TIMEOUT_CYCLES
tb-top-boot: $(FSC_MODEL)
	status=0; $(MAKE) --no-print-directory $(TB_TOP_DIR)/sim/tb_top || status=1; \
	$(TB_TOP_RUN) --out $(TB_TOP_DIR)/boot --sim $(abspath $(TB_TOP_DIR)/sim/tb_top) $(TB_TOP_BOOT_CASES) || status=1; \
	exit $$status

tb-top-link: $(FSC_MODEL)
	status=0; $(MAKE) --no-print-directory $(TB_TOP_DIR)/sim/tb_top || status=1; \
	$(TB_TOP_RUN) --out $(TB_TOP_DIR)/link --sim $(abspath $(TB_TOP_DIR)/sim/tb_top) $(TB_TOP_LINK_CASES) || status=1; \
	exit $$status

tb-top-job-start: $(FSC_MODEL)
	status=0; $(MAKE) --no-print-directory $(TB_TOP_DIR)/sim/tb_top || status=1; \
	$(TB_TOP_RUN) --out $(TB_TOP_DIR)/job_start --sim $(abspath $(TB_TOP_DIR)/sim/tb_top) $(TB_TOP_JOB_START_CASES) \
	  || status=1; \
	exit $$status

tb-top-reset-faults: $(FSC_MODEL)
	status=0; $(MAKE) --no-print-directory $(TB_TOP_DIR)/sim/tb_top || status=1; \
	$(TB_TOP_RUN) --out $(TB_TOP_DIR)/reset_faults --sim $(abspath $(TB_TOP_DIR)/sim/tb_top) \
	  $(TB_TOP_RESET_FAULT_CASES) || status=1; \
	exit $$status

# Uses the build of tb-top, one target for each group of restart cases
tb-top-status: $(FSC_MODEL)
	status=0; $(MAKE) --no-print-directory $(TB_TOP_DIR)/sim/tb_top || status=1; \
	$(TB_TOP_RUN) --out $(TB_TOP_DIR)/status --sim $(abspath $(TB_TOP_DIR)/sim/tb_top) $(TB_TOP_STATUS_CASES) || status=1; \
	exit $$status

tb-top-phy-reset: $(FSC_MODEL)
	status=0; $(MAKE) --no-print-directory $(TB_TOP_DIR)/sim/tb_top || status=1; \
	$(TB_TOP_RUN) --out $(TB_TOP_DIR)/phy_reset --sim $(abspath $(TB_TOP_DIR)/sim/tb_top) $(TB_TOP_PHY_CASES) || status=1; \
	exit $$status

tb-top-dac-training: $(FSC_MODEL)
	status=0; $(MAKE) --no-print-directory $(TB_TOP_DIR)/sim/tb_top || status=1; \
	$(TB_TOP_RUN) --out $(TB_TOP_DIR)/dac_training --sim $(abspath $(TB_TOP_DIR)/sim/tb_top) $(TB_TOP_TRAINING_CASES) \
	  || status=1; \
	exit $$status

tb-top-ring: $(FSC_MODEL)
	status=0; $(MAKE) --no-print-directory $(TB_TOP_DIR)/ring/tb_top || status=1; \
	$(TB_TOP_RUN) --out $(TB_TOP_DIR)/ring/cases --sim $(abspath $(TB_TOP_DIR)/ring/tb_top) $(TB_TOP_RING_CASES) || status=1; \
	exit $$status

tb-top-full: $(TB_TOP_DIR)/sim/tb_top $(FSC_MODEL)
	@[ -n "$(TB_TOP_FULL_CASES)" ] || { echo "no tests/cases/top_full_*.case"; exit 1; }
	$(TB_TOP_RUN) --time-limit 7200 --out $(TB_TOP_DIR)/full --sim $(abspath $<) $(TB_TOP_FULL_CASES)

# Four-state run in Icarus: no control output may be unknown after reset
$(TB_TOP_DIR)/x/tb_top.vvp: $(TB_TOP_PRIMITIVES) $(TB_TOP_LINK_MODELS) tests/tb/top/tb_top.sv $(TB_TOP_RTL)
	mkdir -p $(TB_TOP_DIR)/x
	iverilog -g2012 -DTB_FOUR_STATE -o $@ -s tb_top $(TB_TOP_PRIMITIVES) $(TB_TOP_RTL) \
	  $(TB_TOP_LINK_MODELS) tests/tb/top/tb_top.sv

tb-top-x: $(TB_TOP_DIR)/x/tb_top.vvp $(FSC_MODEL)
	$(TB_TOP_RUN) --out $(TB_TOP_DIR)/x/cases --sim "vvp -n $(abspath $<) +xcheck" tests/cases/top_interior.case

# The same run with the beam pattern forced unknown must fail
tb-top-x-check-test: $(TB_TOP_DIR)/x/tb_top.vvp $(FSC_MODEL)
	if $(TB_TOP_RUN) --out $(TB_TOP_DIR)/x/planted --sim "vvp -n $(abspath $<) +xcheck +xplant" \
	  tests/cases/top_interior.case > $(TB_TOP_DIR)/x/planted.log 2>&1; then \
	  cat $(TB_TOP_DIR)/x/planted.log; echo "tb-top-x passed with the beam pattern forced unknown"; exit 1; fi
	grep -q "control output unknown" $(TB_TOP_DIR)/x/planted/top_interior/*.log \
	  || { echo "tb-top-x failed the planted run for another reason"; cat $(TB_TOP_DIR)/x/planted.log; exit 1; }
	@echo "tb-top-x fails with the beam pattern forced unknown, as it should"

# Line coverage of the RTL over the CI set
$(TB_TOP_DIR)/coverage/tb_top: $(TB_TOP_PRIMITIVES) $(TB_TOP_MODELS) tests/tb/top/tb_top.sv $(TB_TOP_RTL)
	rm -rf $@ $(TB_TOP_DIR)/coverage/obj
	mkdir -p $(TB_TOP_DIR)/coverage
	$(TB_TOP_VERILATOR) --coverage-line --Mdir $(TB_TOP_DIR)/coverage/obj --top-module tb_top -o tb_top \
	  $(TB_TOP_PRIMITIVES) $(TB_TOP_RTL) $(TB_TOP_MODELS) tests/tb/top/tb_top.sv \
	  > $(TB_TOP_DIR)/coverage/build.log 2>&1 || { grep -E '%Error' $(TB_TOP_DIR)/coverage/build.log | head -30; exit 1; }
	cp $(TB_TOP_DIR)/coverage/obj/tb_top $@

# The coverage script must pass a good count file and fail a low, an
# unreadable, a missing and an RTL-less one.
TB_TOP_COVERAGE_SCRIPT := python3 tests/tb/top/line_coverage.py --minimum 90

tb-top-coverage-check-test:
	$(TB_TOP_COVERAGE_SCRIPT) tests/cases/coverage_pass.info > /dev/null
	for bad in low unparsed no_rtl missing; do \
	  if $(TB_TOP_COVERAGE_SCRIPT) tests/cases/coverage_$$bad.info > /dev/null 2>&1; then \
	    echo "line_coverage.py passed the bad file coverage_$$bad.info"; exit 1; \
	  fi; \
	  echo "line_coverage.py fails coverage_$$bad.info as it should"; \
	done

# Every case must leave its counts, or the figure would leave that case out.
# TB_TOP_COVERAGE_CASES=... measures another set (the long cases, say).
TB_TOP_COVERAGE_CASES ?= $(TB_TOP_CASES) $(TB_TOP_LINK_CASES)

tb-top-coverage: $(TB_TOP_DIR)/coverage/tb_top $(FSC_MODEL)
	rm -rf $(TB_TOP_DIR)/coverage/cases $(TB_TOP_DIR)/coverage/rtl.info
	status=0; \
	$(TB_TOP_RUN) --out $(TB_TOP_DIR)/coverage/cases --sim $(abspath $<) $(TB_TOP_COVERAGE_CASES) || status=1; \
	counts=""; \
	for case in $(TB_TOP_COVERAGE_CASES); do \
	  data=$(TB_TOP_DIR)/coverage/cases/$$(basename $$case .case)/coverage.dat; \
	  if [ -s $$data ]; then counts="$$counts $$data"; else echo "no coverage counts from $$case"; status=1; fi; \
	done; \
	[ -z "$$counts" ] || verilator_coverage --write-info $(TB_TOP_DIR)/coverage/rtl.info $$counts || status=1; \
	$(TB_TOP_COVERAGE_SCRIPT) --regions $(TB_TOP_DIR)/coverage/uncovered.txt \
	  $(TB_TOP_DIR)/coverage/rtl.info || status=1; \
	exit $$status

# Long runs: whole stripes through the pins with measured rates
# The cases are generated into the build folder, because each holds a few
# hundred thousand shots, and the #tb lines are appended. Every run writes
# rates.txt in its folder (+rates), and the target gathers them with the
# verdicts into summary.txt.
TB_TOP_LONG_DIR := $(TB_TOP_DIR)/long
TB_TOP_LONG_NOMINAL := --split 0.2 --corner 0 --packet 64
TB_TOP_LONG_COMMA := ,

# name, fsc_gen options, testbench lines separated by semicolons
define top_long_case
TB_TOP_LONG_NAMES += $(1)
TB_TOP_LONG_GEN_$(1) := $(2)
TB_TOP_LONG_TB_$(1) := $(3)
endef

TB_TOP_LONG_NAMES :=
$(eval $(call top_long_case,nominal_16col,--seed 61 --columns 16 --stripes 2 --rows 64 --shots 100 $(TB_TOP_LONG_NOMINAL),timeout_us 20000))

# The ring cases load the last column of stripe 0 with right-edge shots in
# rows 0 to 249 and leave its last four rows empty. Those rows hold every
# lane in the chain behind the last writer, so the next stripe cannot read
# the ring before its last piece is written and the live count reaches the
# total, which RING_HIGH_WATER must then read. ring_over has one piece more
# than the ring holds.
$(eval $(call top_long_case,ring_fill,--seed 62 --columns 2 --stripes 2 --rows 254 --shots 0 --edge-shots 250000 --edge-rows 0$(TB_TOP_LONG_COMMA)249 --split 1 --packet 64,timeout_us 60000;high_water))
$(eval $(call top_long_case,ring_over,--seed 63 --columns 2 --stripes 2 --rows 254 --shots 0 --edge-shots 250001 --edge-rows 0$(TB_TOP_LONG_COMMA)249 --split 1 --packet 64,timeout_us 60000;high_water))

# Trapezoid tables from the generator's range, with the link and reference
# clocks drifting. nominal_16col_trap has a stationary stage term and is
# compared with the model as it stands. In the motion cases the stage moves
# (stage_motion), so every word is compared with the model's word moved by
# the term it took, and every term with the samples sent.
# The reference, and with it every device clock, drifts against both links.
# A positive setting lengthens the period, so in set A the links run slow
# and the device fast, and in set B the other way round.
TB_TOP_LONG_DRIFT_A := shot_ppm 250;shot_wander 20;ifm_ppm 500;ifm_wander 15;ref_ppm -125;ref_wander 10
TB_TOP_LONG_DRIFT_B := shot_ppm -250;shot_wander 20;ifm_ppm -500;ifm_wander 15;ref_ppm 125;ref_wander 10
$(eval $(call top_long_case,nominal_16col_trap,--seed 64 --columns 16 --stripes 2 --rows 64 --shots 100 $(TB_TOP_LONG_NOMINAL) --trapezoid --stage,timeout_us 20000;$(TB_TOP_LONG_DRIFT_A)))
$(eval $(call top_long_case,nominal_16col_trap_motion,--seed 65 --columns 16 --stripes 2 --rows 64 --shots 100 $(TB_TOP_LONG_NOMINAL) --trapezoid,timeout_us 20000;$(TB_TOP_LONG_DRIFT_B);stage_motion 24 24 1048576))
$(eval $(call top_long_case,nominal_16col_trap_motion_a,--seed 68 --columns 16 --stripes 2 --rows 64 --shots 100 $(TB_TOP_LONG_NOMINAL) --trapezoid,timeout_us 20000;$(TB_TOP_LONG_DRIFT_A);stage_motion 24 24 1048576))
$(eval $(call top_long_case,ring_fill_trap,--seed 66 --columns 2 --stripes 2 --rows 254 --shots 0 --edge-shots 250000 --edge-rows 0$(TB_TOP_LONG_COMMA)249 --split 1 --packet 64 --trapezoid,timeout_us 60000;high_water;$(TB_TOP_LONG_DRIFT_A)))

TB_TOP_LONG_CASES := $(foreach name,$(TB_TOP_LONG_NAMES),$(TB_TOP_LONG_DIR)/cases/top_long_$(name).case)

.PHONY: long-runs long-runs-check-test
FULL_TARGETS += long-runs

$(TB_TOP_LONG_DIR)/cases/top_long_%.case: $(FSC_GEN) mk/tb_top.mk
	mkdir -p $(dir $@)
	$(FSC_GEN) $(TB_TOP_LONG_GEN_$*) > $@.tmp
	printf '%s\n' "$(TB_TOP_LONG_TB_$*)" | tr ';' '\n' | sed 's/^ */#tb /' >> $@.tmp
	mv $@.tmp $@

long-runs: $(TB_TOP_DIR)/sim/tb_top $(FSC_MODEL) $(TB_TOP_LONG_CASES)
	rm -rf $(TB_TOP_LONG_DIR)/runs
	mkdir -p $(TB_TOP_LONG_DIR)
	status=0; \
	python3 tests/tb/top/run_cases.py --model $(FSC_MODEL) --jobs 2 --time-limit 14400 --out $(TB_TOP_LONG_DIR)/runs \
	  --sim "$(abspath $<) +rates" $(TB_TOP_LONG_CASES) > $(TB_TOP_LONG_DIR)/verdicts.txt || status=1; \
	{ cat $(TB_TOP_LONG_DIR)/verdicts.txt; \
	  for name in $(TB_TOP_LONG_NAMES); do \
	    rates=$(TB_TOP_LONG_DIR)/runs/top_long_$$name/rates.txt; \
	    echo; echo "top_long_$$name"; \
	    if [ -s $$rates ]; then cat $$rates; else echo "no rates.txt, the run gave no figures"; status=1; fi; \
	  done; } > $(TB_TOP_LONG_DIR)/summary.txt; \
	cat $(TB_TOP_LONG_DIR)/summary.txt; \
	$(MAKE) --no-print-directory long-runs-check-test || status=1; \
	exit $$status

# The moving-stage checks on a short case: it must pass as it is, and fail
# with the right message on a changed expected word, on samples sent 25
# frames late, on samples one grid unit off in x, on a path that does not
# move and on a case with a STAGE line.
TB_TOP_MOTION_CASE := tests/cases/top_stage_motion.case
TB_TOP_MOTION_DIR := $(TB_TOP_LONG_DIR)/check

long-runs-check-test: $(TB_TOP_DIR)/sim/tb_top $(FSC_MODEL)
	rm -rf $(TB_TOP_MOTION_DIR)
	mkdir -p $(TB_TOP_MOTION_DIR)/still $(TB_TOP_MOTION_DIR)/stage_line
	sed 's/^#tb stage_motion .*/#tb stage_motion 0 0 0/' $(TB_TOP_MOTION_CASE) \
	  > $(TB_TOP_MOTION_DIR)/still/top_stage_motion.case
	{ cat $(TB_TOP_MOTION_CASE); echo "STAGE ex=1.5"; } > $(TB_TOP_MOTION_DIR)/stage_line/top_stage_motion.case
	status=0; \
	$(TB_TOP_RUN) --out $(TB_TOP_MOTION_DIR)/clean --sim $(abspath $<) $(TB_TOP_MOTION_CASE) || status=1; \
	planted() { \
	  name=$$1; message=$$2; shift 2; \
	  if $(TB_TOP_RUN) --out $(TB_TOP_MOTION_DIR)/$$name "$$@" > $(TB_TOP_MOTION_DIR)/$$name.txt 2>&1; then \
	    echo "long-runs-check-test: $$name passed"; status=1; \
	  elif grep -q "$$message" $(TB_TOP_MOTION_DIR)/$$name/top_stage_motion/sim.log; then \
	    echo "long-runs-check-test: $$name fails with \"$$message\", as it must"; \
	  else echo "long-runs-check-test: $$name failed without \"$$message\""; status=1; fi; \
	}; \
	planted flip "before the stage term" --flip-expected 40:30 --sim $(abspath $<) $(TB_TOP_MOTION_CASE); \
	planted late "which no pair of samples" --sim "$(abspath $<) +plant=motion_late" $(TB_TOP_MOTION_CASE); \
	planted offset "which no pair of samples" --sim "$(abspath $<) +plant=motion_offset" $(TB_TOP_MOTION_CASE); \
	planted still "the stage did not move" --sim $(abspath $<) $(TB_TOP_MOTION_DIR)/still/top_stage_motion.case; \
	planted stage_line "without a STAGE line" --sim $(abspath $<) $(TB_TOP_MOTION_DIR)/stage_line/top_stage_motion.case; \
	exit $$status

# Netlist smoke test
# The netlist is synthesized by flow/synth.tcl with the testbench's link
# training and PHY reset settings, because the production ones
# keep the RGMII receiver in reset for 16.8 ms, longer than the host waits.
# Written out as Verilog, it runs one short case in the same testbench on the
# yosys ECP5 cell models. The project's models stand in for the clock and I/O
# primitives that those lack. DP16KD (a blackbox there) and MULT18X18D have
# their own models here, read first because Verilator keeps the first of two
# definitions. The SRAM data pads become TRELLIS_IO_SIM because Verilator
# cannot build the yosys pad model with a registered T. The MDIO tristate
# cell comes from the yosys generic cell library. The testbench takes its
# constants from fsc_pkg.
TB_NETLIST_DIR := $(TB_TOP_DIR)/netlist
TB_NETLIST_PARAMETERS := SHOT_OBSERVE_BEATS=4 DAC_TRAIN_FRAMES=64 PHY_RESET_CYCLES=256
TB_NETLIST_JSON := $(TB_NETLIST_DIR)/fsc_top.json
TB_NETLIST_VERILOG := $(TB_NETLIST_DIR)/fsc_top_netlist.v
TB_NETLIST_CELLS := /usr/local/share/yosys/ecp5/cells_sim.v
TB_NETLIST_GENERIC := /usr/local/share/yosys/simcells.v
TB_NETLIST_OWN_MODELS := $(addprefix tests/tb/top/netlist/,DP16KD.v MULT18X18D.v TRELLIS_IO_SIM.v)
TB_NETLIST_CASE := tests/cases/top_interior.case
# A table with trapezoid terms on both axes, corner shots included
TB_NETLIST_TRAP_CASE := tests/cases/top_trap_corner.case
# Verilator 5.036 and later join the C++ files into one per build job, and
# the netlist's larger group was still compiling at -Os after 20 minutes.
# Each file alone still took about two minutes at -Os, so the model is
# compiled at -O0, which builds every file in a few minutes.
TB_NETLIST_VERILATOR := verilator --binary --timing -j 2 --output-groups 0 -MAKEFLAGS OPT_FAST=-O0 \
  --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-DEFPARAM
TB_NETLIST_RUN := $(TB_TOP_RUN) --jobs 1 --time-limit 3600

$(TB_NETLIST_DIR)/synth.key: FORCE
	python3 flow/stage_key.py $@ --setting "$$(yosys -V) $(TB_NETLIST_PARAMETERS)" flow/synth.tcl $(TOP_SOURCES)

$(TB_NETLIST_JSON): $(TB_NETLIST_DIR)/synth.key
	FSC_SOURCES="$(TOP_SOURCES)" FSC_NETLIST=$@.tmp FSC_STAT=$(TB_NETLIST_DIR)/fsc_top.stat \
	  FSC_PARAMETERS="$(TB_NETLIST_PARAMETERS)" yosys -q -l $(TB_NETLIST_DIR)/synth.log -c flow/synth.tcl
	mv $@.tmp $@

$(TB_NETLIST_VERILOG): $(TB_NETLIST_JSON)
	yosys -q -l $(TB_NETLIST_DIR)/netlist_verilog.log \
	  -p "read_json $<; chtype -map TRELLIS_IO TRELLIS_IO_SIM; write_verilog -noattr $@.tmp"
	mv $@.tmp $@

$(TB_NETLIST_DIR)/tb_top: $(TB_NETLIST_VERILOG) $(TB_NETLIST_OWN_MODELS) $(TB_TOP_PRIMITIVES) rtl/common/fsc_pkg.sv \
  $(TB_TOP_MODELS) tests/tb/top/tb_top.sv
	rm -rf $@ $(TB_NETLIST_DIR)/obj
	mkdir -p $(TB_NETLIST_DIR)
	$(TB_NETLIST_VERILATOR) +define+TB_NETLIST --Mdir $(TB_NETLIST_DIR)/obj --top-module tb_top -o tb_top \
	  $(TB_NETLIST_OWN_MODELS) -I$(dir $(TB_NETLIST_CELLS)) $(TB_NETLIST_CELLS) -v $(TB_NETLIST_GENERIC) \
	  $(TB_TOP_PRIMITIVES) $(TB_NETLIST_VERILOG) rtl/common/fsc_pkg.sv $(TB_TOP_MODELS) tests/tb/top/tb_top.sv \
	  > $(TB_NETLIST_DIR)/build.log 2>&1 || { grep -E '%Error' $(TB_NETLIST_DIR)/build.log | head -30; exit 1; }
	cp $(TB_NETLIST_DIR)/obj/tb_top $@

# The second run inverts bit 0 of word 5 (a shot word) in the expectation.
# It must fail on that word alone, so a netlist run that compares nothing, or
# fails everywhere, is caught.
TB_NETLIST_PLANTED_LOG := $(TB_NETLIST_DIR)/planted/$(basename $(notdir $(TB_NETLIST_CASE)))/sim.log

tb-top-netlist: $(TB_NETLIST_DIR)/tb_top $(FSC_MODEL)
	rm -rf $(TB_NETLIST_DIR)/cases $(TB_NETLIST_DIR)/planted
	status=0; \
	$(TB_NETLIST_RUN) --out $(TB_NETLIST_DIR)/cases --sim $(abspath $<) $(TB_NETLIST_CASE) \
	  $(TB_NETLIST_TRAP_CASE) \
	  > $(TB_NETLIST_DIR)/verdict.txt & clean=$$!; \
	$(TB_NETLIST_RUN) --flip-expected 5:0 --out $(TB_NETLIST_DIR)/planted --sim $(abspath $<) \
	  $(TB_NETLIST_CASE) > $(TB_NETLIST_DIR)/planted_verdict.txt & planted=$$!; \
	wait $$clean || status=1; \
	cat $(TB_NETLIST_DIR)/verdict.txt; \
	wait $$planted && { echo "tb-top-netlist: the run with a changed expected word passed"; status=1; }; \
	cat $(TB_NETLIST_DIR)/planted_verdict.txt; \
	errors=$$(grep -c ' ERROR ' $(TB_NETLIST_PLANTED_LOG)); \
	if [ "$$errors" = 1 ] && grep -Eq ' ERROR word 5 is [0-9a-f]{16}, expected ' $(TB_NETLIST_PLANTED_LOG); then \
	  echo "tb-top-netlist: the run with a changed expected word fails on that word alone, as it must"; \
	else echo "tb-top-netlist: the changed expected word gave $$errors errors, not one on word 5"; status=1; fi; \
	exit $$status
