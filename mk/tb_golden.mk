# The golden image's control unit, built from the release 2.1 commit
# The control unit's sources are taken from that commit into the build
# folder and driven over RGMII, so the bench shows what release 2.1 answers
# at 0x080 to 0x0FC, where release 2.2 adds its registers. A clone without
# the commit (a shallow one) fails the target, and CI does not fetch the
# history, so it runs in the full set.

GOLDEN_REGISTERS_COMMIT := f9b4e0f3f209eaf40607a27f3c7b67dcb37c5ed6
GOLDEN_REGISTERS_DIR := $(BUILD)/tb_golden
GOLDEN_REGISTERS_RELEASE := $(GOLDEN_REGISTERS_DIR)/release
GOLDEN_REGISTERS_FILES := rtl/common/fsc_pkg.sv rtl/control/control_pkg.sv \
  rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv \
  rtl/common/async_fifo.sv rtl/common/sync_fifo.sv rtl/common/cfg_sync.sv \
  rtl/common/skid_buffer.sv rtl/common/head_buffer.sv \
  rtl/control/rgmii_rx.sv rtl/control/rgmii_tx.sv rtl/control/udp_engine.sv \
  rtl/control/fault_crossing.sv rtl/control/supervisor.sv rtl/control/watchdog.sv \
  rtl/control/flash_updater.sv rtl/control/mdio_master.sv rtl/control/control_registers.sv \
  rtl/control/control.sv tests/control/io_cells.sv tests/control/primitives.sv
GOLDEN_REGISTERS_BENCH := tests/tb/models/rgmii_host.sv tests/tb/unit/golden_registers/tb_golden_registers.sv

.PHONY: tb-golden-registers planted-golden_register_alias
FULL_TARGETS += tb-golden-registers planted-golden_register_alias

$(GOLDEN_REGISTERS_RELEASE)/sources.txt: mk/tb_golden.mk
	git cat-file -e $(GOLDEN_REGISTERS_COMMIT)^{commit} 2>/dev/null || { \
	  echo "tb-golden-registers: commit $(GOLDEN_REGISTERS_COMMIT) (release 2.1) is not in this clone; a shallow clone needs a full fetch"; \
	  exit 1; }
	rm -rf $(GOLDEN_REGISTERS_RELEASE)
	for file in $(GOLDEN_REGISTERS_FILES); do \
	  mkdir -p $(GOLDEN_REGISTERS_RELEASE)/$$(dirname $$file); \
	  git show $(GOLDEN_REGISTERS_COMMIT):$$file > $(GOLDEN_REGISTERS_RELEASE)/$$file || exit 1; \
	done
	printf '%s\n' $(addprefix $(GOLDEN_REGISTERS_RELEASE)/,$(GOLDEN_REGISTERS_FILES)) > $@

# Bench binary in a folder, from the release sources with one file replaced or none
define golden_registers_build
	rm -rf $(1)/obj
	mkdir -p $(1)
	$(TB_UNIT_VERILATOR) --top-module tb_golden_registers -Mdir $(1)/obj \
	  $$(sed 's|^$(GOLDEN_REGISTERS_RELEASE)/$(2)$$|$(3)|' $(GOLDEN_REGISTERS_RELEASE)/sources.txt) \
	  $(GOLDEN_REGISTERS_BENCH) > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
	cp $(1)/obj/Vtb_golden_registers $(1)/Vtb_golden_registers
endef

$(GOLDEN_REGISTERS_DIR)/clean/Vtb_golden_registers: $(GOLDEN_REGISTERS_RELEASE)/sources.txt $(GOLDEN_REGISTERS_BENCH)
	$(call golden_registers_build,$(GOLDEN_REGISTERS_DIR)/clean,none,none)

tb-golden-registers: $(GOLDEN_REGISTERS_DIR)/clean/Vtb_golden_registers
	@$(call tb_unit_run,$<,,$(GOLDEN_REGISTERS_DIR)/clean/run.log,tb_golden_registers)

# Plant: the release 2.1 decode widened to 0x000 to 0x0FC, so each address
# from 0x080 aliases the register 0x080 below it. The bench must see a
# nonzero read or a moved release 2.1 register.
GOLDEN_REGISTERS_PLANT := tests/planted/golden_register_alias.plant
GOLDEN_REGISTERS_PLANT_DIR := $(GOLDEN_REGISTERS_DIR)/planted/golden_register_alias

$(GOLDEN_REGISTERS_PLANT_DIR)/control_registers.sv: $(GOLDEN_REGISTERS_RELEASE)/sources.txt $(GOLDEN_REGISTERS_PLANT) \
  tests/planted/substitute.py
	python3 tests/planted/substitute.py --root $(GOLDEN_REGISTERS_RELEASE) $(GOLDEN_REGISTERS_PLANT) $@

$(GOLDEN_REGISTERS_PLANT_DIR)/Vtb_golden_registers: $(GOLDEN_REGISTERS_PLANT_DIR)/control_registers.sv \
  $(GOLDEN_REGISTERS_BENCH)
	$(call golden_registers_build,$(GOLDEN_REGISTERS_PLANT_DIR),rtl/control/control_registers.sv,$<)

planted-golden_register_alias: $(GOLDEN_REGISTERS_PLANT_DIR)/Vtb_golden_registers
	if $(call tb_unit_run,$<,,$(GOLDEN_REGISTERS_PLANT_DIR)/run.log,tb_golden_registers with the plant); then \
	  echo "tb_golden_registers passes with the release 2.1 decode widened"; exit 1; fi
	grep -Eq '^FAIL: (0[89a-f][0-9a-f] reads [0-9a-f]+|block READ: |register 0[0-7][0-9a-f] read )' \
	  $(GOLDEN_REGISTERS_PLANT_DIR)/run.log || { echo "tb_golden_registers failed, but not on a read of the new addresses"; exit 1; }
	@echo "tb_golden_registers fails with the release 2.1 decode widened, as it must"
