# Sequential equivalence of retimed units against the commit before each retiming

EQUIV_DIR := $(BUILD)/equiv
EQUIV_UNITS := apply shot_link_parse capture control_registers
EQUIV_PLANTS := tests/cases/equiv_plants.txt

# Per unit: commit before the retiming, induction depth, parameter overrides,
# models read without SYNTHESIS, and sources taken from that commit
EQUIV_apply_COMMIT := 2cadf7488b41ad4690a57ca299e2f84bf0ef65ba
EQUIV_apply_SEQ := 5
EQUIV_apply_PARAMS :=
EQUIV_apply_MODELS := rtl/dac/dac_mult.sv
EQUIV_apply_FILES := rtl/common/fsc_pkg.sv rtl/dac/apply.sv

EQUIV_shot_link_parse_COMMIT := d4b44d75a12f00450c1ea1069c7c5627ba64d243
EQUIV_shot_link_parse_SEQ := 5
EQUIV_shot_link_parse_PARAMS :=
EQUIV_shot_link_parse_MODELS :=
EQUIV_shot_link_parse_FILES := rtl/common/fsc_pkg.sv rtl/shot_link/shot_link_parse.sv

# The capture window is cut to 16 words so that it maps to flops
EQUIV_capture_COMMIT := 30da48da77ab4dd5cdf725f7c6827059ec8dd74f
EQUIV_capture_SEQ := 5
EQUIV_capture_PARAMS := DEPTH_LOG2=4
EQUIV_capture_MODELS :=
EQUIV_capture_FILES := rtl/common/fsc_pkg.sv rtl/control/control_pkg.sv rtl/common/sync_bit.sv \
  rtl/common/pulse_sync.sv rtl/capture/capture.sv

EQUIV_control_registers_COMMIT := 73206196f775573076bb89773f61e9cb0f9228d2
EQUIV_control_registers_SEQ := 5
EQUIV_control_registers_PARAMS :=
EQUIV_control_registers_MODELS :=
EQUIV_control_registers_FILES := rtl/common/fsc_pkg.sv rtl/control/control_registers.sv

equiv_run = flow/equiv/equiv.sh $(1) $(2) $(2) $(EQUIV_$(2)_COMMIT) $(EQUIV_$(2)_SEQ) \
  "$(EQUIV_$(2)_PARAMS)" "$(EQUIV_$(2)_MODELS)" "$(EQUIV_$(2)_FILES)"

.PHONY: equiv-retimed equiv-retimed-check-test
FULL_TARGETS += equiv-retimed

# Every proof, then every planted fault
equiv-retimed:
	status=0; \
	for unit in $(EQUIV_UNITS); do $(MAKE) --no-print-directory equiv-unit-$$unit || status=1; done; \
	$(MAKE) --no-print-directory equiv-retimed-check-test || status=1; \
	exit $$status

equiv-unit-%:
	mkdir -p $(EQUIV_DIR)
	$(call equiv_run,$(EQUIV_DIR),$*)

# Each unit's proof must fail on its planted fault with unproven cells, not
# on a crash or a fault that was not planted
equiv-retimed-check-test:
	status=0; \
	for unit in $(EQUIV_UNITS); do $(MAKE) --no-print-directory equiv-planted-$$unit || status=1; done; \
	exit $$status

equiv-planted-%:
	mkdir -p $(EQUIV_DIR)/planted
	line=$$(grep '^$*|' $(EQUIV_PLANTS)) || { echo "equiv-planted-$*: no planted fault listed"; exit 1; }; \
	file=$$(echo "$$line" | cut -d'|' -f2); expression=$$(echo "$$line" | cut -d'|' -f3-); \
	if $(call equiv_run,$(EQUIV_DIR)/planted,$*) "$$file" "$$expression" > $(EQUIV_DIR)/planted/$*.txt 2>&1; then \
	  echo "equiv-planted-$*: proven with the planted fault"; exit 1; \
	elif grep -q "unproven \$$equiv cells in 'equiv_status -assert'" $(EQUIV_DIR)/planted/$*.txt; then \
	  echo "equiv-planted-$*: fails on $$expression, as it must"; grep -m1 '^ERROR' $(EQUIV_DIR)/planted/$*.txt; \
	else \
	  echo "equiv-planted-$*: failed without unproven cells"; cat $(EQUIV_DIR)/planted/$*.txt; exit 1; \
	fi
