# Sequential equivalence of retimed units against the commit before each retiming

EQUIV_DIR := $(BUILD)/equiv
EQUIV_UNITS := apply shot_link_parse capture control_registers pending ifm_predict
EQUIV_PAIR_UNITS := dispatch_tracker dispatch_fetch dispatch_fetch_poison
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
# The packet count gave way to the link event pulses of release 2.2
EQUIV_shot_link_parse_OLD_EDIT := rtl/shot_link/shot_link_parse.sv|/packet_count/d
EQUIV_shot_link_parse_NEW_OUTPUTS := crc_event framing_event format_event packet_event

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
# VERSION was raised for releases 2.1 and 2.2 after the retiming. The link
# state window of release 2.2 reads as zero here, as the old side answers there.
EQUIV_control_registers_OLD_EDIT := rtl/control/control_registers.sv|s/\(VERSION_VALUE = 32.h0002_000\)0/\12/
# The boot confirm's job-start gate came later and is held open here
EQUIV_control_registers_TIES := job_start_allowed=1 link_rdata=0
EQUIV_control_registers_NEW_OUTPUTS := link_read link_address

# The manager's segment-1 ready against the one before its own reset and job
# start copies. Its on-chip FIFOs and banks are cut to 8 and 16 entries on
# both sides so that they map to flops, and the copies are tied to the
# signals they copy, as fsc_top drives them from the same net.
EQUIV_pending_COMMIT := 35e0102026adeff350f33688a02d1cdf4c1fa183
EQUIV_pending_SEQ := 1
EQUIV_pending_PARAMS :=
EQUIV_pending_MODELS :=
EQUIV_pending_FILES := rtl/common/fsc_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
  rtl/common/head_buffer.sv rtl/common/sync_fifo.sv rtl/common/async_fifo.sv rtl/pending/pending.sv
EQUIV_pending_REDUCE := rtl/pending/pending.sv|s/CHIP_LOG2    = 11/CHIP_LOG2    = 3/;s/BANK_LOG2    = 10/BANK_LOG2    = 4/;s/AHEAD_LOG2   = 10/AHEAD_LOG2   = 3/
EQUIV_pending_TIES := seg1_loop_reset=loop_reset seg1_job_start=job_start

# The predictor's take-over registered from the terms of the cycle before
EQUIV_ifm_predict_COMMIT := 8af5a830ab4180160355f24fcb1ea4a35e7dc562
EQUIV_ifm_predict_SEQ := 1
EQUIV_ifm_predict_PARAMS :=
EQUIV_ifm_predict_MODELS :=
EQUIV_ifm_predict_FILES := rtl/common/fsc_pkg.sv rtl/ifm/ifm_predict.sv

equiv_run = EQUIV_REDUCE='$(EQUIV_$(2)_REDUCE)' EQUIV_TIES='$(EQUIV_$(2)_TIES)' EQUIV_OLD_EDIT='$(EQUIV_$(2)_OLD_EDIT)' \
  EQUIV_NEW_OUTPUTS='$(EQUIV_$(2)_NEW_OUTPUTS)' \
  flow/equiv/equiv.sh $(1) $(2) $(2) $(EQUIV_$(2)_COMMIT) $(EQUIV_$(2)_SEQ) \
  "$(EQUIV_$(2)_PARAMS)" "$(EQUIV_$(2)_MODELS)" "$(EQUIV_$(2)_FILES)"

# Units whose registers moved by a cycle, so that signals of one name no
# longer agree, are put side by side in a harness that states what the rest
# of the design guarantees, and every output is compared
EQUIV_dispatch_tracker_COMMIT := 741bc8f6d47a946f55ba68bf68c5cff63b24e98c
EQUIV_dispatch_tracker_FILE := rtl/dispatch/dispatch_tracker.sv
EQUIV_dispatch_tracker_HARNESS := flow/equiv/dispatch_tracker_pair.sv
EQUIV_dispatch_tracker_FILES := rtl/common/fsc_pkg.sv

EQUIV_dispatch_fetch_COMMIT := 741bc8f6d47a946f55ba68bf68c5cff63b24e98c
EQUIV_dispatch_fetch_FILE := rtl/dispatch/dispatch_fetch.sv
EQUIV_dispatch_fetch_HARNESS := flow/equiv/dispatch_fetch_pair.sv
EQUIV_dispatch_fetch_FILES := rtl/common/fsc_pkg.sv

# The fetch's poison set from a register of its own, in the same harness
EQUIV_dispatch_fetch_poison_COMMIT := 8e06d0d977bb21b0736876431ca44b51ac45a3f9
EQUIV_dispatch_fetch_poison_MODULE := dispatch_fetch
EQUIV_dispatch_fetch_poison_FILE := rtl/dispatch/dispatch_fetch.sv
EQUIV_dispatch_fetch_poison_HARNESS := flow/equiv/dispatch_fetch_pair.sv
EQUIV_dispatch_fetch_poison_FILES := rtl/common/fsc_pkg.sv

pair_run = flow/equiv/pair.sh $(1) $(2) $(EQUIV_$(2)_COMMIT) $(EQUIV_$(2)_FILE) $(or $(EQUIV_$(2)_MODULE),$(2)) \
  $(EQUIV_$(2)_HARNESS) "$(EQUIV_$(2)_FILES)"

.PHONY: equiv-retimed equiv-retimed-check-test
FULL_TARGETS += equiv-retimed

# Every proof, then every planted fault
equiv-retimed:
	status=0; \
	for unit in $(EQUIV_UNITS); do $(MAKE) --no-print-directory equiv-unit-$$unit || status=1; done; \
	for unit in $(EQUIV_PAIR_UNITS); do $(MAKE) --no-print-directory equiv-pair-$$unit || status=1; done; \
	$(MAKE) --no-print-directory equiv-retimed-check-test || status=1; \
	exit $$status

equiv-unit-%:
	mkdir -p $(EQUIV_DIR)
	$(call equiv_run,$(EQUIV_DIR),$*)

equiv-pair-%:
	mkdir -p $(EQUIV_DIR)
	$(call pair_run,$(EQUIV_DIR),$*)

# Each unit's proof must fail on its planted fault with unproven cells or a
# failed assertion, not on a crash or a fault that was not planted
equiv-retimed-check-test:
	status=0; \
	for unit in $(EQUIV_UNITS) $(EQUIV_PAIR_UNITS); do $(MAKE) --no-print-directory equiv-planted-$$unit || status=1; done; \
	exit $$status

equiv-planted-%:
	mkdir -p $(EQUIV_DIR)/planted
	line=$$(grep '^$*|' $(EQUIV_PLANTS)) || { echo "equiv-planted-$*: no planted fault listed"; exit 1; }; \
	file=$$(echo "$$line" | cut -d'|' -f2); expression=$$(echo "$$line" | cut -d'|' -f3-); \
	if $(call $(if $(filter $*,$(EQUIV_PAIR_UNITS)),pair_run,equiv_run),$(EQUIV_DIR)/planted,$*) "$$file" "$$expression" \
	  > $(EQUIV_DIR)/planted/$*.txt 2>&1; then \
	  echo "equiv-planted-$*: proven with the planted fault"; exit 1; \
	elif grep -q -e "unproven \$$equiv cells in 'equiv_status -assert'" -e "failed assertion" $(EQUIV_DIR)/planted/$*.txt; then \
	  echo "equiv-planted-$*: fails on $$expression, as it must"; \
	  grep -m1 -e '^ERROR' -e 'failed assertion' $(EQUIV_DIR)/planted/$*.txt; \
	else \
	  echo "equiv-planted-$*: failed without unproven cells"; cat $(EQUIV_DIR)/planted/$*.txt; exit 1; \
	fi
