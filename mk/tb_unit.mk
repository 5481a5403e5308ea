# Unit testbenches: common blocks, lane, Ethernet register path of the control unit

TB_UNIT_DIR := $(BUILD)/tb_unit
TB_UNIT_VERILATOR := verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD
TB_UNIT_TALLY := '^[0-9]+ passed, [0-9]+ failed$$'

.PHONY: tb-common tb-lane tb-lane-trapezoid tb-control-eth tb-unit-coverage tb-unit-mutants

# Sources
TB_COMMON_SOURCES := rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv \
  rtl/common/cfg_sync.sv rtl/common/async_fifo.sv rtl/common/sync_fifo.sv \
  tests/tb/unit/common/tally.sv $(sort $(wildcard tests/tb/unit/common/*_bench.sv)) \
  tests/tb/unit/common/tb_common.sv

TB_LANE_SOURCES := rtl/common/fsc_pkg.sv rtl/lane/lane_pkg.sv rtl/common/sync_fifo.sv \
  rtl/lane/lane_mult.sv rtl/lane/lane_coef_mult.sv rtl/lane/lane_cut_mult.sv \
  rtl/lane/lane_datapath.sv rtl/lane/lane.sv tests/tb/unit/lane/tb_lane.sv

# The control unit's own source list (mk/control.mk), so the two never drift apart
TB_CONTROL_SOURCES := $(CONTROL_COMMON) $(CONTROL_RTL) $(CONTROL_PRIMITIVES) \
  tests/tb/unit/control_eth/rgmii_host.sv tests/tb/unit/control_eth/tb_control_eth.sv

# Plain and coverage builds of one testbench: name, top module, sources
define tb_unit_build
$(TB_UNIT_DIR)/$(1)/obj/V$(2): $(3)
	mkdir -p $(TB_UNIT_DIR)/$(1)
	$(TB_UNIT_VERILATOR) --top-module $(2) -Mdir $(TB_UNIT_DIR)/$(1)/obj $(3) \
	  > $(TB_UNIT_DIR)/$(1)/build.log 2>&1 || { tail -n 20 $(TB_UNIT_DIR)/$(1)/build.log; exit 1; }

$(TB_UNIT_DIR)/$(1)/cover/V$(2): $(3)
	mkdir -p $(TB_UNIT_DIR)/$(1)
	$(TB_UNIT_VERILATOR) --coverage-line +define+TB_COVERAGE --top-module $(2) \
	  -Mdir $(TB_UNIT_DIR)/$(1)/cover $(3) \
	  > $(TB_UNIT_DIR)/$(1)/cover_build.log 2>&1 || { tail -n 20 $(TB_UNIT_DIR)/$(1)/cover_build.log; exit 1; }
endef

$(eval $(call tb_unit_build,common,tb_common,$(TB_COMMON_SOURCES)))
$(eval $(call tb_unit_build,lane,tb_lane,$(TB_LANE_SOURCES)))
$(eval $(call tb_unit_build,control_eth,tb_control_eth,$(TB_CONTROL_SOURCES)))

# The Ethernet bench on copies of one control file with the hand-written
# plants of tests/planted, checked in mk/planted.mk
TB_CONTROL_PLANTS := engine_reset_stretch reply_fill_ignored arp_byte_unloaded
TB_CONTROL_PLANT_FILE_arp_byte_unloaded := rtl/control/udp_engine.sv

define tb_control_plant
$(TB_UNIT_DIR)/planted/$(1)/$(notdir $(2)): $(2) tests/planted/$(1).plant tests/planted/substitute.py
	python3 tests/planted/substitute.py tests/planted/$(1).plant $$@

$(TB_UNIT_DIR)/planted/$(1)/Vtb_control_eth: $(TB_UNIT_DIR)/planted/$(1)/$(notdir $(2)) $(TB_CONTROL_SOURCES)
	rm -rf $(TB_UNIT_DIR)/planted/$(1)/obj
	$(TB_UNIT_VERILATOR) --top-module tb_control_eth -Mdir $(TB_UNIT_DIR)/planted/$(1)/obj \
	  $$(patsubst $(2),$$<,$(TB_CONTROL_SOURCES)) \
	  > $(TB_UNIT_DIR)/planted/$(1)/build.log 2>&1 || { tail -n 20 $(TB_UNIT_DIR)/planted/$(1)/build.log; exit 1; }
	cp $(TB_UNIT_DIR)/planted/$(1)/obj/Vtb_control_eth $$@
endef

$(foreach plant,$(TB_CONTROL_PLANTS),$(eval $(call tb_control_plant,$(plant),$(or $(TB_CONTROL_PLANT_FILE_$(plant)),rtl/control/control.sv))))

# Run a testbench binary and pass only on its closing tally with no failure
define tb_unit_run
	status=0; $(1) $(2) > $(3) 2>&1 || status=$$?; \
	grep -E '^FAIL|^failures of kind' $(3) | head -n 40 || true; \
	tally=$$(grep -E $(TB_UNIT_TALLY) $(3) | tail -n 1); \
	echo "$(4): $${tally:-no tally line}"; \
	[ $$status -eq 0 ] && echo "$$tally" | grep -qE '^[0-9]+ passed, 0 failed$$'
endef

# Common blocks
tb-common: $(TB_UNIT_DIR)/common/obj/Vtb_common
	@$(call tb_unit_run,$<,,$(TB_UNIT_DIR)/common/run.log,tb_common)

# Lane: vectors from the model library, then the bench on each seed. Cases
# with trapezoid terms have benches of their own.
TB_LANE_VECTORS := $(TB_UNIT_DIR)/lane/lane_vectors
TB_LANE_TRAP_CASES := $(sort $(wildcard tests/cases/unit_trap_*.case tests/cases/gen_trap_*.case))
TB_LANE_CASES := $(filter-out $(TB_LANE_TRAP_CASES),$(sort $(wildcard tests/cases/unit_*.case tests/cases/gen_*.case)))
TB_LANE_TABLES := $(filter-out $(TB_LANE_TRAP_CASES),$(sort $(wildcard tests/cases/gen_*.case)))
TB_LANE_SEEDS ?= 1 2
TB_LANE_RANDOM ?= 200

$(TB_LANE_VECTORS): tests/tb/unit/lane/lane_vectors.cpp model/fsc_model.h $(REFMODEL_LIB_OBJ)
	mkdir -p $(dir $@)
	$(REFMODEL_CXX) -std=c++17 -O2 -Wall -Wextra -Werror -Imodel $< $(REFMODEL_LIB_OBJ) -o $@

$(TB_UNIT_DIR)/lane/vectors_%.txt: $(TB_LANE_VECTORS) $(TB_LANE_CASES)
	$(TB_LANE_VECTORS) --seed $* --random $(TB_LANE_RANDOM) $(addprefix --case ,$(TB_LANE_CASES)) \
	  $(addprefix --tables ,$(TB_LANE_TABLES)) $@

tb-lane: $(TB_UNIT_DIR)/lane/obj/Vtb_lane $(foreach s,$(TB_LANE_SEEDS),$(TB_UNIT_DIR)/lane/vectors_$(s).txt)
	@status=0; \
	for seed in $(TB_LANE_SEEDS); do \
	  $(call tb_unit_run,$<,+vectors=$(TB_UNIT_DIR)/lane/vectors_$$seed.txt +verilator+seed+$$seed,$(TB_UNIT_DIR)/lane/run_$$seed.log,tb_lane seed $$seed) || status=1; \
	done; \
	exit $$status

# Trapezoid terms: the trapezoid cases replayed, random subfields on their
# tables with terms over the whole 13-bit range on three in ten, wild tables,
# and the coordinate corners. 9,000 subfields per table case give about 1.4 M
# pieces and shots in one run of about a minute.
TB_LANE_TRAP_SEED ?= 3
TB_LANE_TRAP_RANDOM ?= 9000

$(TB_UNIT_DIR)/lane/vectors_trap_%.txt: $(TB_LANE_VECTORS) $(TB_LANE_TRAP_CASES)
	$(TB_LANE_VECTORS) --seed $* --trapezoid --random $(TB_LANE_TRAP_RANDOM) \
	  $(addprefix --case ,$(TB_LANE_TRAP_CASES)) $(addprefix --tables ,$(TB_LANE_TRAP_CASES)) $@

tb-lane-trapezoid: $(TB_UNIT_DIR)/lane/obj/Vtb_lane $(TB_UNIT_DIR)/lane/vectors_trap_$(TB_LANE_TRAP_SEED).txt
	@$(call tb_unit_run,$<,+vectors=$(TB_UNIT_DIR)/lane/vectors_trap_$(TB_LANE_TRAP_SEED).txt +verilator+seed+$(TB_LANE_TRAP_SEED),$(TB_UNIT_DIR)/lane/run_trap_$(TB_LANE_TRAP_SEED).log,tb_lane trapezoid seed $(TB_LANE_TRAP_SEED))

# Ethernet register path of the control unit
tb-control-eth: $(TB_UNIT_DIR)/control_eth/obj/Vtb_control_eth
	@$(call tb_unit_run,$<,,$(TB_UNIT_DIR)/control_eth/run.log,tb_control_eth)

# Line coverage per unit. A failing bench still gives its counts, and its tally is shown.
TB_UNIT_COVER := $(TB_UNIT_DIR)/coverage

tb-unit-coverage: $(TB_UNIT_DIR)/common/cover/Vtb_common $(TB_UNIT_DIR)/lane/cover/Vtb_lane \
  $(TB_UNIT_DIR)/control_eth/cover/Vtb_control_eth $(TB_UNIT_DIR)/lane/vectors_1.txt
	rm -rf $(TB_UNIT_COVER)
	mkdir -p $(TB_UNIT_COVER)
	$(TB_UNIT_DIR)/common/cover/Vtb_common +verilator+coverage+file+$(TB_UNIT_COVER)/common.dat \
	  > $(TB_UNIT_COVER)/common.log 2>&1 || true
	$(TB_UNIT_DIR)/lane/cover/Vtb_lane +vectors=$(TB_UNIT_DIR)/lane/vectors_1.txt \
	  +verilator+coverage+file+$(TB_UNIT_COVER)/lane.dat > $(TB_UNIT_COVER)/lane.log 2>&1 || true
	$(TB_UNIT_DIR)/control_eth/cover/Vtb_control_eth +verilator+coverage+file+$(TB_UNIT_COVER)/control_eth.dat \
	  > $(TB_UNIT_COVER)/control_eth.log 2>&1 || true
	for bench in common lane control_eth; do \
	  echo "$$bench: $$(grep -E $(TB_UNIT_TALLY) $(TB_UNIT_COVER)/$$bench.log | tail -n 1)"; \
	  verilator_coverage --write-info $(TB_UNIT_COVER)/$$bench.info $(TB_UNIT_COVER)/$$bench.dat > /dev/null; \
	  python3 tests/tb/unit/line_coverage.py $(TB_UNIT_COVER)/$$bench.info; \
	done


# Each planted bug must raise a failure that the unchanged design does not show:
# testbench, file, original text, replacement
TB_UNIT_MUTANTS := \
  "common|rtl/common/async_fifo.sv|.clk(rd_clk), .arst(any_reset)|.clk(rd_clk), .arst(rd_reset)" \
  "common|rtl/common/async_fifo.sv|assign wr_ready = !wr_side_reset &&|assign wr_ready = 1'b1 &&" \
  "common|rtl/common/sync_fifo.sv|assign level = stored + {{DEPTH_LOG2{1'b0}}, rd_valid};|assign level = stored;" \
  "common|rtl/common/cfg_sync.sv|dst_data    <= hold;|dst_data    <= {hold[WIDTH-1:8], dst_data[7:0]};" \
  "common|rtl/common/reset_sync.sv|assign reset = stages[2];|assign reset = stages[1];" \
  "common|rtl/common/sync_bit.sv|assign q = stages[STAGES-1];|assign q = stages[0];" \
  "lane|rtl/lane/lane.sv|assign ctx_ready = !slot_valid[1] && !flush;|assign ctx_ready = !slot_valid[1];" \
  "lane|rtl/lane/lane.sv|STATE_OWN_DRAIN:   if (own_drained) begin|STATE_OWN_DRAIN:   if (1'b1) begin" \
  "lane|rtl/lane/lane.sv|STATE_CLOSE_DRAIN: if (all_drained) begin|STATE_CLOSE_DRAIN: if (1'b1) begin" \
  "lane|rtl/lane/lane.sv|seg3_piece.poison;|1'b0;" \
  "lane|rtl/lane/lane_datapath.sv|px_round <= px_partial + x_offset;|px_round <= px_partial + x_offset + 40'd65536;" \
  "control_eth|rtl/control/udp_engine.sv|repeat_flag <= op_write && sequence_match;|repeat_flag <= 1'b0 && sequence_match;" \
  "control_eth|rtl/control/udp_engine.sv|ethertype == 16'h0806 &&|ethertype == 16'h0807 &&" \
  "control_eth|rtl/control/control_registers.sv|rejects  <= rejects + |rejects  <= rejects + 0 * "

TB_UNIT_MUTANT_SETTINGS := TB_LANE_SEEDS=1 TB_LANE_RANDOM=60

tb-unit-mutants: $(REFMODEL_LIB_OBJ)
	@status=0; index=0; \
	for bench in common lane control_eth; do \
	  $(MAKE) --no-print-directory $(TB_UNIT_MUTANT_SETTINGS) TB_UNIT_DIR=$(TB_UNIT_DIR)/mutant_base \
	    tb-$${bench/_/-} > /dev/null 2>&1 || true; \
	done; \
	for mutant in $(TB_UNIT_MUTANTS); do \
	  index=$$((index + 1)); \
	  IFS='|' read -r bench file original replacement <<< "$$mutant"; \
	  dir=$(TB_UNIT_DIR)/mutant$$index; rm -rf $$dir; mkdir -p $$dir; \
	  cp $$file $$dir/; \
	  python3 -c 'import sys; p, a, b = sys.argv[1:]; s = open(p).read(); assert a in s, "site missing"; open(p, "w").write(s.replace(a, b, 1))' \
	    $$dir/$$(basename $$file) "$$original" "$$replacement" || { echo "mutant $$index: site missing"; status=1; continue; }; \
	  case $$bench in \
	    common) sources="$(TB_COMMON_SOURCES)"; variable=TB_COMMON_SOURCES ;; \
	    lane) sources="$(TB_LANE_SOURCES)"; variable=TB_LANE_SOURCES ;; \
	    *) sources="$(TB_CONTROL_SOURCES)"; variable=TB_CONTROL_SOURCES ;; \
	  esac; \
	  $(MAKE) --no-print-directory $(TB_UNIT_MUTANT_SETTINGS) TB_UNIT_DIR=$$dir \
	    "$$variable=$${sources//$$file/$$dir/$$(basename $$file)}" tb-$${bench/_/-} > $$dir/make.log 2>&1 || true; \
	  if python3 tests/tb/unit/new_failures.py $(TB_UNIT_DIR)/mutant_base/$$bench $$dir/$$bench > $$dir/new.txt; then \
	    echo "mutant $$index ($$file): caught, $$(head -n 1 $$dir/new.txt)"; \
	  else \
	    echo "mutant $$index ($$file): not caught"; status=1; \
	  fi; \
	done; \
	exit $$status

TEST_TARGETS += tb-common tb-lane tb-lane-trapezoid tb-control-eth

# tb-lane and tb-lane-trapezoid share the bench and the vector program, which
# are built before the targets start so that no two builds meet
TEST_PREPARE += $(TB_LANE_VECTORS) $(TB_UNIT_DIR)/lane/obj/Vtb_lane
