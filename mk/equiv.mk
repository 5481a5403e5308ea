# Sequential equivalence of retimed units against the commit before each retiming

EQUIV_DIR := $(BUILD)/equiv
EQUIV_UNITS := apply shot_link_parse capture control_registers pending ifm_predict \
  zbt_ctrl pending_places pending_lanes pending_counts pending_runs pending_release
EQUIV_PAIR_UNITS := dispatch_tracker dispatch_fetch dispatch_fetch_poison gddr_sync
EQUIV_PROPERTY_UNITS := pending_answer_room
EQUIV_PLANTS := tests/cases/equiv_plants.txt

# Per unit: commit before the retiming, induction depth, parameter overrides,
# models read without SYNTHESIS, and sources taken from that commit
EQUIV_apply_COMMIT := 2cadf7488b41ad4690a57ca299e2f84bf0ef65ba
EQUIV_apply_SEQ := 5
EQUIV_apply_PARAMS :=
EQUIV_apply_MODELS := rtl/dac/dac_mult.sv
EQUIV_apply_FILES := rtl/common/fsc_pkg.sv rtl/dac/apply.sv
# The blanking copies of the range and age flags, each paired with the flag
# it copies on the old side
EQUIV_apply_PAIRS := $(foreach flag,soon_6 soon_7 stale_7 range_bad_6 range_bad_7,$(flag)_gold=$(flag)_blank_gate)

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
# VERSION was raised for releases 2.1 to 2.3 after the retiming. The link
# state window of release 2.2 reads as zero here, as the old side answers there.
# CONTROL[3] became a one-cycle PHY reset start that reads as zero, and the old
# side is given the same.
EQUIV_control_registers_OLD_EDIT := rtl/control/control_registers.sv|s/\(VERSION_VALUE = 32.h0002_000\)0/\13/@@rtl/control/control_registers.sv|s/      if (write_pending) begin/      phy_reset_request <= 1\x27b0;\n&/@@rtl/control/control_registers.sv|s/{28.h0, phy_reset_request, beam_enable, 2.b00}/{29\x27h0, beam_enable, 2\x27b00}/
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

# The manager's rework of release 1.1, commit by commit, and the release 2.1
# manager against release 1.0's. The new side is taken from its commit. Each
# register copy that holds its value is paired with a wire of the new side
# that states what it copies (flow/equiv/relation_*.sv), and that pair is
# proven with the rest. The reduction, sources and ties are the manager's.
EQUIV_MANAGER_FILES := $(EQUIV_pending_FILES)
EQUIV_COLUMNS := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
EQUIV_RUN_FIRST := 0 2 4 6 8 10 12 14 16 18 20 22 24 26 28 30
EQUIV_RUN_SECOND := 1 3 5 7 9 11 13 15 17 19 21 23 25 27 29 31

# A bank's write address now reads zero while the bank is not written. The
# old side's address is read only by the bank's write port under its write
# enable, so it is given the same zero there. The slot compares now hold the
# kept slot rather than the next one, so their old namesakes are not paired.
EQUIV_ADDRESS_EDIT := rtl/pending/pending.sv|s/write_address = bank_address(column_class, direct_column\[3:2\], buffer_write\[direct_column\]);/write_address = direct_valid \&\& direct_column[1:0] == 2'"'"'(b) ? bank_address(column_class, direct_column[3:2], buffer_write[direct_column]) : '"'"'0;/
EQUIV_COMPARE_NAMES := $(foreach b,0 1 2 3,slot_tag_equal[$(b)])

EQUIV_WORD_PAIRS := word_relation.word_third_gate=word_third_gate
EQUIV_PLACE_PAIRS := $(foreach c,$(EQUIV_COLUMNS),place_relation.g_column[$(c)].write_place_gate=write_place[$(c)]_gate) \
  $(foreach l,0 1 2 3,column_relation.g_lane[$(l)].column_hot_gate=top_column_hot[$(l)])
EQUIV_LANE_PAIRS := seg3_req_buffer.lane_relation.spare_hot_gate=seg3_req_buffer.spare_data_gate[7:4] \
  seg3_req_buffer.lane_relation.out_hot_gate=seg3_req_buffer.out_data_gate[7:4] \
  seg3_req_buffer.spare_data_gold=seg3_req_buffer.spare_data_gate[3:0] \
  seg3_req_buffer.out_data_gold=seg3_req_buffer.out_data_gate[3:0]
EQUIV_RUN_PAIRS := $(join $(addprefix run_table[,$(EQUIV_RUN_FIRST)),$(addprefix ]_gold=run_first[,$(addsuffix ]_gate,$(EQUIV_COLUMNS)))) \
  $(join $(addprefix run_table[,$(EQUIV_RUN_SECOND)),$(addprefix ]_gold=run_second[,$(addsuffix ]_gate,$(EQUIV_COLUMNS))))

# The response FIFO's full flag is an input of both sides; pending_answer_room
# proves that no answer is written while it is full, under either flag
EQUIV_ANSWER_CUT := response_fifo.wr_ready

EQUIV_pending_places_TOP := pending
EQUIV_pending_places_COMMIT := 7c74f7c62e515afdd236e63dc63345be870b3956
EQUIV_pending_places_NEW_COMMIT := a9453a67c5782b8b5eace638a3a60e3269686445
EQUIV_pending_places_SEQ := 2
EQUIV_pending_places_FILES := $(EQUIV_MANAGER_FILES)
EQUIV_pending_places_REDUCE := $(EQUIV_pending_REDUCE)
EQUIV_pending_places_OLD_EDIT := $(EQUIV_ADDRESS_EDIT)
EQUIV_pending_places_RELATIONS := flow/equiv/relation_word_third.sv flow/equiv/relation_write_place.sv \
  flow/equiv/relation_top_column.sv
EQUIV_pending_places_PAIRS := $(EQUIV_WORD_PAIRS) $(EQUIV_PLACE_PAIRS)

EQUIV_pending_lanes_TOP := pending
EQUIV_pending_lanes_COMMIT := a9453a67c5782b8b5eace638a3a60e3269686445
EQUIV_pending_lanes_NEW_COMMIT := 4751b9a16ddf02981c68b9d65f138f6e5cb175ac
EQUIV_pending_lanes_SEQ := 2
EQUIV_pending_lanes_FILES := $(EQUIV_MANAGER_FILES)
EQUIV_pending_lanes_REDUCE := $(EQUIV_pending_REDUCE)
EQUIV_pending_lanes_RELATIONS := flow/equiv/relation_segment3_lane.sv
EQUIV_pending_lanes_PAIRS := $(EQUIV_LANE_PAIRS)
EQUIV_pending_lanes_BLACKLIST := $(EQUIV_COMPARE_NAMES)
EQUIV_pending_lanes_CUTS := $(EQUIV_ANSWER_CUT)

EQUIV_pending_counts_TOP := pending
EQUIV_pending_counts_COMMIT := 4751b9a16ddf02981c68b9d65f138f6e5cb175ac
EQUIV_pending_counts_NEW_COMMIT := b59b6f1840a6d6e8000bb16e20292ddca33560da
EQUIV_pending_counts_SEQ := 2
EQUIV_pending_counts_FILES := $(EQUIV_MANAGER_FILES)
EQUIV_pending_counts_REDUCE := $(EQUIV_pending_REDUCE)

EQUIV_pending_runs_TOP := pending
EQUIV_pending_runs_COMMIT := b59b6f1840a6d6e8000bb16e20292ddca33560da
EQUIV_pending_runs_NEW_COMMIT := 085f64963e32e24499c1f2412b81a11c3c1d85f6
EQUIV_pending_runs_SEQ := 2
EQUIV_pending_runs_FILES := $(EQUIV_MANAGER_FILES)
EQUIV_pending_runs_REDUCE := $(EQUIV_pending_REDUCE)
EQUIV_pending_runs_PAIRS := $(EQUIV_RUN_PAIRS)

# Release 1.0's manager before the rework against the release 2.1 manager.
# Release 1.0 has two fault bits fewer, which the manager never sets.
EQUIV_pending_release_TOP := pending
EQUIV_pending_release_COMMIT := 9e9a6b3a5e1bd80457b5b09e41220b3d4e1201d5
EQUIV_pending_release_NEW_COMMIT := f9b4e0f3f209eaf40607a27f3c7b67dcb37c5ed6
EQUIV_pending_release_SEQ := 2
EQUIV_pending_release_FILES := $(EQUIV_MANAGER_FILES)
EQUIV_pending_release_REDUCE := $(EQUIV_pending_REDUCE)
EQUIV_pending_release_OLD_EDIT := rtl/common/fsc_pkg.sv|s/FAULT_BITS         = 24/FAULT_BITS         = 26/@@$(EQUIV_ADDRESS_EDIT)
EQUIV_pending_release_TIES := $(EQUIV_pending_TIES)
EQUIV_pending_release_RELATIONS := flow/equiv/relation_word_third.sv flow/equiv/relation_write_place.sv \
  flow/equiv/relation_top_column.sv flow/equiv/relation_segment3_lane.sv
EQUIV_pending_release_PAIRS := $(EQUIV_WORD_PAIRS) $(EQUIV_PLACE_PAIRS) $(EQUIV_LANE_PAIRS) $(EQUIV_RUN_PAIRS)
EQUIV_pending_release_BLACKLIST := $(EQUIV_COMPARE_NAMES)
EQUIV_pending_release_CUTS := $(EQUIV_ANSWER_CUT)

# The SRAM controller's I/O-cell reset copy, tied to the reset it copies as
# fsc_top drives both from one reset_fanout
EQUIV_zbt_ctrl_COMMIT := 15c1afdb2e117be0a9ea887e14bcee3aae957ba6
EQUIV_zbt_ctrl_NEW_COMMIT := f9b4e0f3f209eaf40607a27f3c7b67dcb37c5ed6
EQUIV_zbt_ctrl_SEQ := 1
EQUIV_zbt_ctrl_MODELS := tests/sim_models/OFS1P3IX.v tests/sim_models/OFS1P3JX.v
EQUIV_zbt_ctrl_FILES := rtl/common/fsc_pkg.sv rtl/common/reset_sync.sv rtl/common/head_buffer.sv \
  rtl/common/async_fifo.sv rtl/pending/zbt_ctrl.sv
EQUIV_zbt_ctrl_TIES := pad_reset=sram_reset

# The predictor's take-over registered from the terms of the cycle before
EQUIV_ifm_predict_COMMIT := 8af5a830ab4180160355f24fcb1ea4a35e7dc562
EQUIV_ifm_predict_SEQ := 1
EQUIV_ifm_predict_PARAMS :=
EQUIV_ifm_predict_MODELS :=
EQUIV_ifm_predict_FILES := rtl/common/fsc_pkg.sv rtl/ifm/ifm_predict.sv

equiv_run = EQUIV_REDUCE='$(EQUIV_$(2)_REDUCE)' EQUIV_TIES='$(EQUIV_$(2)_TIES)' EQUIV_OLD_EDIT='$(EQUIV_$(2)_OLD_EDIT)' \
  EQUIV_NEW_OUTPUTS='$(EQUIV_$(2)_NEW_OUTPUTS)' \
  EQUIV_NEW_COMMIT='$(EQUIV_$(2)_NEW_COMMIT)' EQUIV_RELATIONS='$(EQUIV_$(2)_RELATIONS)' \
  EQUIV_PAIRS='$(EQUIV_$(2)_PAIRS)' EQUIV_BLACKLIST='$(EQUIV_$(2)_BLACKLIST)' EQUIV_CUTS='$(EQUIV_$(2)_CUTS)' \
  flow/equiv/equiv.sh $(1) $(2) $(or $(EQUIV_$(2)_TOP),$(2)) $(EQUIV_$(2)_COMMIT) $(EQUIV_$(2)_SEQ) \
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

# The gearing start-up's one-hot state against the binary state with
# registered controls that Release run 10 placed, in both of its forms
EQUIV_gddr_sync_COMMIT := 970ed6831415909ffd2ea58bd3982d6328c4aa12
EQUIV_gddr_sync_FILE := rtl/top/gddr_sync.sv
EQUIV_gddr_sync_HARNESS := flow/equiv/gddr_sync_pair.sv
EQUIV_gddr_sync_FILES := rtl/common/sync_bit.sv

# Assertions proven on one unit in a harness. The manager's answer room is
# proven with the answer timing of zbt_ctrl and with its choice of operation
# left free, which keeps the proof to the request and answer paths. Its
# lemma groups are proven one per run by k-induction (group:depth), each
# with the groups below it assumed.
EQUIV_pending_answer_room_COMMIT := f9b4e0f3f209eaf40607a27f3c7b67dcb37c5ed6
EQUIV_pending_answer_room_HARNESS := flow/equiv/pending_answer_room.sv
EQUIV_pending_answer_room_FILES := $(EQUIV_MANAGER_FILES)
EQUIV_pending_answer_room_REDUCE := $(EQUIV_pending_REDUCE)
EQUIV_pending_answer_room_CUTS := $(addprefix manager.,write_want refill_want row_want stripe_want \
  right_stripe spill_full stripe_full ring_full top_ring_full)
EQUIV_pending_answer_room_STEPS := 1:1 2:1 3:1 4:4

property_run = EQUIV_REDUCE='$(EQUIV_$(2)_REDUCE)' EQUIV_CUTS='$(EQUIV_$(2)_CUTS)' EQUIV_STEPS='$(EQUIV_$(2)_STEPS)' \
  flow/equiv/property.sh $(1) $(2) $(EQUIV_$(2)_COMMIT) $(EQUIV_$(2)_HARNESS) "$(EQUIV_$(2)_FILES)"

pair_run = flow/equiv/pair.sh $(1) $(2) $(EQUIV_$(2)_COMMIT) $(EQUIV_$(2)_FILE) $(or $(EQUIV_$(2)_MODULE),$(2)) \
  $(EQUIV_$(2)_HARNESS) "$(EQUIV_$(2)_FILES)"

.PHONY: equiv-retimed equiv-retimed-check-test
FULL_TARGETS += equiv-retimed

# Every proof, then every planted fault
equiv-retimed:
	status=0; \
	for unit in $(EQUIV_UNITS); do $(MAKE) --no-print-directory equiv-unit-$$unit || status=1; done; \
	for unit in $(EQUIV_PAIR_UNITS); do $(MAKE) --no-print-directory equiv-pair-$$unit || status=1; done; \
	for unit in $(EQUIV_PROPERTY_UNITS); do $(MAKE) --no-print-directory equiv-property-$$unit || status=1; done; \
	$(MAKE) --no-print-directory equiv-retimed-check-test || status=1; \
	exit $$status

equiv-unit-%:
	mkdir -p $(EQUIV_DIR)
	$(call equiv_run,$(EQUIV_DIR),$*)

equiv-pair-%:
	mkdir -p $(EQUIV_DIR)
	$(call pair_run,$(EQUIV_DIR),$*)

equiv-property-%:
	mkdir -p $(EQUIV_DIR)
	$(call property_run,$(EQUIV_DIR),$*)

# Each unit's proof must fail on its planted fault with unproven cells or a
# failed assertion, not on a crash or a fault that was not planted
equiv-retimed-check-test:
	status=0; \
	for unit in $(EQUIV_UNITS) $(EQUIV_PAIR_UNITS) $(EQUIV_PROPERTY_UNITS); do \
	  $(MAKE) --no-print-directory equiv-planted-$$unit || status=1; \
	done; \
	exit $$status

equiv-planted-%:
	mkdir -p $(EQUIV_DIR)/planted
	line=$$(grep '^$*|' $(EQUIV_PLANTS)) || { echo "equiv-planted-$*: no planted fault listed"; exit 1; }; \
	file=$$(echo "$$line" | cut -d'|' -f2); expression=$$(echo "$$line" | cut -d'|' -f3-); \
	if $(call $(if $(filter $*,$(EQUIV_PAIR_UNITS)),pair_run,$(if $(filter $*,$(EQUIV_PROPERTY_UNITS)),property_run,equiv_run)),$(EQUIV_DIR)/planted,$*) "$$file" "$$expression" \
	  > $(EQUIV_DIR)/planted/$*.txt 2>&1; then \
	  echo "equiv-planted-$*: proven with the planted fault"; exit 1; \
	elif grep -q -e "unproven \$$equiv cells in 'equiv_status -assert'" -e "failed assertion" $(EQUIV_DIR)/planted/$*.txt; then \
	  echo "equiv-planted-$*: fails on $$expression, as it must"; \
	  grep -m1 -e '^ERROR' -e 'failed assertion' $(EQUIV_DIR)/planted/$*.txt; \
	else \
	  echo "equiv-planted-$*: failed without unproven cells"; cat $(EQUIV_DIR)/planted/$*.txt; exit 1; \
	fi
