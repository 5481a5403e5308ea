# Planted faults that CI must catch
# Every row of the table is its own target, so that CI runs the rows side by
# side with the other checks. An empty or unreadable table leaves only
# planted-faults in the set, and that target fails on it.
PLANTED_ROWS := $(shell python3 tools/plant.py list 2>/dev/null)

.PHONY: planted-faults $(addprefix planted-,$(PLANTED_ROWS))
planted-faults:
	python3 tools/plant.py run

$(addprefix planted-,$(PLANTED_ROWS)): planted-%:
	python3 tools/plant.py run --only $*

TEST_TARGETS += $(if $(PLANTED_ROWS),$(addprefix planted-,$(PLANTED_ROWS)),planted-faults)

# Hand-written plant: the golden image's reserved-bit check taken out of the
# table fetch (tests/planted/table_reserved_check.plant, built in
# mk/tb_top.mk). Both table cases must fail on it, with bit 24 missing from
# FAULT or a word of the bad subfield not blanked. A plant that no longer
# matches its line fails the target.
.PHONY: planted-table_reserved_check
planted-table_reserved_check:
	$(MAKE) --no-print-directory $(TB_TOP_PLANT_DIR)/tb_top $(FSC_MODEL)
	if $(TB_TOP_RUN) --out $(TB_TOP_PLANT_DIR)/cases --sim $(abspath $(TB_TOP_PLANT_DIR)/tb_top) \
	  $(TB_TOP_PLANT_CASES) > $(TB_TOP_PLANT_DIR)/verdicts.txt 2>&1; then \
	  cat $(TB_TOP_PLANT_DIR)/verdicts.txt; echo "the table cases pass without the reserved-bit check"; exit 1; fi
	cat $(TB_TOP_PLANT_DIR)/verdicts.txt
	status=0; for case in $(TB_TOP_PLANT_CASES); do \
	  log=$(TB_TOP_PLANT_DIR)/cases/$$(basename $$case .case)/sim.log; \
	  if grep -Eq 'ERROR (fault bit 24 not latched|word [0-9]+ is [0-9a-f]+, must be BLANK)' $$log; then \
	    echo "$$case catches the plant"; \
	  else echo "$$case does not fail on the missing F_TABLE_RESERVED"; status=1; fi; \
	done; exit $$status

TEST_TARGETS += planted-table_reserved_check

# Hand-written plants of the DAC start-up's reset, built in mk/tb_top.mk:
# every ODDRX2F on dac_eclk with RST tied low
# (tests/planted/serializer_rst_low.plant), and the beat, window and pattern
# registers without their asynchronous clear
# (tests/planted/serializer_feed_kept.plant). The lock-drop cases with the
# PLL outputs running or stopped pass on the design, and each case listed
# for a plant must fail on it with every message listed for it. With the
# outputs running the domain reset clears the pattern before the clock
# stops, so the second plant shows only in the data, and not in the IDLE
# stretch of bit 2. With the outputs stopped every plant, the gearbox's
# restart hold removed among them (serializer_restart_hold_off.plant), puts a
# pulse on beam_enable_p.
SERIALIZER_RST_LOW_CASES := $(addprefix tests/cases/,top_u1_lock_drop_bit0.case top_u1_lock_drop_bit1.case \
  top_u1_lock_drop_bit2.case top_u1_lock_drop_bit3.case)
SERIALIZER_RST_LOW_MESSAGES := "ERROR beam_enable_p rose" "ERROR data pairs carried"
SERIALIZER_FEED_KEPT_CASES := $(addprefix tests/cases/,top_u1_lock_drop_bit0.case top_u1_lock_drop_bit1.case \
  top_u1_lock_drop_bit3.case)
SERIALIZER_FEED_KEPT_MESSAGES := "ERROR data pairs carried"
SERIALIZER_STOPPED_CASES := $(addprefix tests/cases/,top_u1_pll_drop_bit0.case top_u1_pll_drop_bit1.case \
  top_u1_pll_drop_bit2.case top_u1_pll_drop_bit3.case)

define serializer_plant_target
.PHONY: planted-$(1)
planted-$(1):
	$$(MAKE) --no-print-directory $$(TB_TOP_DIR)/planted/$(1)/tb_top $$(FSC_MODEL)
	if $$(TB_TOP_RUN) --out $$(TB_TOP_DIR)/planted/$(1)/cases --sim $$(abspath $$(TB_TOP_DIR)/planted/$(1)/tb_top) \
	  $(2) $$(SERIALIZER_STOPPED_CASES) > $$(TB_TOP_DIR)/planted/$(1)/verdicts.txt 2>&1; then \
	  cat $$(TB_TOP_DIR)/planted/$(1)/verdicts.txt; echo "the lock-drop cases pass with the plant $(1)"; exit 1; fi
	cat $$(TB_TOP_DIR)/planted/$(1)/verdicts.txt
	status=0; for case in $(2); do \
	  log=$$(TB_TOP_DIR)/planted/$(1)/cases/$$$$(basename $$$$case .case)/sim.log; \
	  for message in $(3); do \
	    if grep -q "$$$$message" $$$$log; then echo "$$$$case catches the plant: $$$$message"; \
	    else echo "$$$$case does not fail with \"$$$$message\" on the plant $(1)"; status=1; fi; \
	  done; \
	done; \
	for case in $$(SERIALIZER_STOPPED_CASES); do \
	  log=$$(TB_TOP_DIR)/planted/$(1)/cases/$$$$(basename $$$$case .case)/sim.log; \
	  if grep -q "ERROR beam_enable_p rose" $$$$log; then echo "$$$$case catches the plant: ERROR beam_enable_p rose"; \
	  else echo "$$$$case does not fail with \"ERROR beam_enable_p rose\" on the plant $(1)"; status=1; fi; \
	done; exit $$$$status

TEST_TARGETS += planted-$(1)
endef

$(eval $(call serializer_plant_target,serializer_rst_low,$(SERIALIZER_RST_LOW_CASES),$(SERIALIZER_RST_LOW_MESSAGES)))
$(eval $(call serializer_plant_target,serializer_feed_kept,$(SERIALIZER_FEED_KEPT_CASES),$(SERIALIZER_FEED_KEPT_MESSAGES)))
$(eval $(call serializer_plant_target,serializer_restart_hold_off,,))

# Hand-written plant: the manager's bank write address registered without its
# step on a write (tests/planted/bank_write_place.plant, built in
# mk/tb_pending.mk). The row_refill run writes a column in two consecutive
# cycles, and the bank write-address assertion must stop it there.
.PHONY: planted-bank_write_place
planted-bank_write_place:
	$(MAKE) --no-print-directory $(TB_PENDING_PLANT_DIR)/Vtb_pending
	status=0; $(TB_PENDING_PLANT_DIR)/Vtb_pending +scenario=row_refill > $(TB_PENDING_PLANT_DIR)/row_refill.log 2>&1 \
	  || status=$$?; grep -a -m 4 -E '%Error|passed, [0-9]+ failed' $(TB_PENDING_PLANT_DIR)/row_refill.log || true; \
	if [ $$status -eq 0 ]; then echo "row_refill passes with the bank write address not stepped"; exit 1; fi; \
	grep -aqE 'next-row bank [0-9]+ written at a stale address' $(TB_PENDING_PLANT_DIR)/row_refill.log || \
	  { echo "row_refill failed, but not on the bank write-address assertion"; exit 1; }

TEST_TARGETS += planted-bank_write_place

# Hand-written plants in the control unit (built in mk/tb_unit.mk). The
# Ethernet bench must stop on the assertion that each plant names, which it
# reaches in its request as the receiver leaves a sys_clk reset and in its
# replies behind a stopped transmitter.
define planted_control
.PHONY: planted-$(1)
planted-$(1):
	$$(MAKE) --no-print-directory $$(TB_UNIT_DIR)/planted/$(1)/Vtb_control_eth
	status=0; $$(TB_UNIT_DIR)/planted/$(1)/Vtb_control_eth +verilator+error+limit+100 > $$(TB_UNIT_DIR)/planted/$(1)/run.log 2>&1 \
	  || status=$$$$?; grep -a -m 4 -E '%Error|passed, [0-9]+ failed' $$(TB_UNIT_DIR)/planted/$(1)/run.log || true; \
	if [ $$$$status -eq 0 ]; then echo "tb_control_eth passes with the plant $(1)"; exit 1; fi; \
	grep -aq '$(2)' $$(TB_UNIT_DIR)/planted/$(1)/run.log || \
	  { echo "tb_control_eth failed, but not on the assertion '$(2)'"; exit 1; }

TEST_TARGETS += planted-$(1)
endef

$(eval $(call planted_control,engine_reset_stretch,receive byte offered to the engine in reset))
$(eval $(call planted_control,reply_fill_ignored,reply byte pushed into a full FIFO))
$(eval $(call planted_control,arp_byte_unloaded,sent from a stale register))

# Hand-written plants of the boot confirm, all in one copy of the whole
# design (BOOT_PLANT_DIR, built in mk/tb_top.mk). Each planted line tests for
# its own +plant=NAME, so the copy runs as the design unless a run names one.
# Each row's cases must fail on its plant with the message given, which comes
# from a job start, a fault clear or the reconfig_n pin rather than from a
# BOOT_CONFIRM read. The unit's own time-out assertion would stop a timer
# plant first, so these runs raise Verilator's error limit and the
# testbench's check must still report it.
define boot_plant_target
.PHONY: planted-$(1)
planted-$(1):
	$$(MAKE) --no-print-directory $$(BOOT_PLANT_DIR)/tb_top $$(FSC_MODEL)
	rm -rf $$(BOOT_PLANT_DIR)/runs/$(1)
	mkdir -p $$(BOOT_PLANT_DIR)/runs
	if $$(TB_TOP_RUN) --out $$(BOOT_PLANT_DIR)/runs/$(1) --sim "$$(abspath $$(BOOT_PLANT_DIR)/tb_top) +plant=$(1) +verilator+error+limit+100" \
	  $(addprefix tests/cases/,$(2)) > $$(BOOT_PLANT_DIR)/runs/$(1).txt 2>&1; then \
	  cat $$(BOOT_PLANT_DIR)/runs/$(1).txt; echo "the boot cases pass with the plant $(1)"; exit 1; fi
	cat $$(BOOT_PLANT_DIR)/runs/$(1).txt
	status=0; for case in $(2); do \
	  log=$$(BOOT_PLANT_DIR)/runs/$(1)/$$$${case%.case}/sim.log; \
	  if grep -q "$(3)" $$$$log; then echo "$$$$case catches the plant $(1): $(3)"; \
	  else echo "$$$$case does not fail with \"$(3)\" on the plant $(1)"; status=1; fi; \
	done; exit $$$$status

TEST_TARGETS += planted-$(1)
endef

$(eval $(call boot_plant_target,boot_gate_removed,top_boot_silent.case,silent host: .*before the confirm))
$(eval $(call boot_plant_target,boot_timeout_early,top_boot_silent.case,before the time-out of))
$(eval $(call boot_plant_target,boot_timeout_missed,top_boot_silent.case,reconfig_n not asserted by))
$(eval $(call boot_plant_target,boot_version_skipped,top_boot_key_before_version.case,after the key refused for VERSION: .*before the confirm))
$(eval $(call boot_plant_target,boot_read_skipped,top_boot_key_before_read.case,after the key refused for the flash READ: .*before the confirm))
$(eval $(call boot_plant_target,boot_key_unchecked,top_boot_key_before_version.case top_boot_key_before_read.case,after the wrong keys: .*before the confirm))
$(eval $(call boot_plant_target,boot_timer_reset,top_boot_sys_reset.case,reconfig_n asserted at osc_clk edge))

# The copy is built once, by the first row
TEST_ORDER += $(foreach plant,boot_timeout_early boot_timeout_missed boot_version_skipped boot_read_skipped \
  boot_key_unchecked boot_timer_reset,planted-$(plant):planted-boot_gate_removed)

# Hand-written plants of the link state registers, built in mk/tb_top.mk:
# the shot link's CRC event kept from its count, COUNTER_CLEAR not loading
# the base, the shot link's counts reset with the link, and the stage age
# read as zero during an interferometer reset. Each case must fail with the
# message given for its plant. The count reset also trips link_status's
# own Gray step assertion, so the runs raise Verilator's error limit and
# look for the case's own check in the log. Each needs a build of the whole
# design, so they run in the full set.
define link_plant_target
.PHONY: planted-$(1)
FULL_TARGETS += planted-$(1)
planted-$(1):
	$$(MAKE) --no-print-directory $$(TB_TOP_DIR)/planted/$(1)/tb_top $$(FSC_MODEL)
	if $$(TB_TOP_RUN) --out $$(TB_TOP_DIR)/planted/$(1)/cases \
	  --sim "$$(abspath $$(TB_TOP_DIR)/planted/$(1)/tb_top) +verilator+error+limit+100000" \
	  tests/cases/$(2).case > $$(TB_TOP_DIR)/planted/$(1)/verdicts.txt 2>&1; then \
	  cat $$(TB_TOP_DIR)/planted/$(1)/verdicts.txt; echo "$(2) passes with the plant $(1)"; exit 1; fi
	cat $$(TB_TOP_DIR)/planted/$(1)/verdicts.txt
	if grep -Eq '$(3)' $$(TB_TOP_DIR)/planted/$(1)/cases/$(2)/sim.log; then \
	  echo "$(2) catches the plant $(1): $$$$(grep -Em1 '$(3)' $$(TB_TOP_DIR)/planted/$(1)/cases/$(2)/sim.log)"; \
	else echo "$(2) fails on the plant $(1), but not with '$(3)'"; exit 1; fi
endef

$(eval $(call link_plant_target,link_crc_dropped,top_link_shot,ERROR shot crc error [0-9]+: SHOT_CRC_ERRORS reads 0[^0-9]))
$(eval $(call link_plant_target,link_base_unloaded,top_link_shot,ERROR after the first clear: SHOT_TRAININGS reads [1-9]))
$(eval $(call link_plant_target,link_count_reset,top_link_shot,ERROR shot restart [0-9]+: SHOT_[A-Z_]+ reads 4294967295))
$(eval $(call link_plant_target,link_age_reset,top_v3_ifm_age,ERROR STAGE_AGE (reads [0-9]+ ns, [0-9]+ ns after the last sample|read at most)))
