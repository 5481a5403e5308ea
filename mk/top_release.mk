# Release: every full-size result from a clean checkout, side by side

RELEASE_DIR := $(BUILD)/release
RELEASE_SEED_DIR := $(TOP_PNR_DIR)/seed-$(TOP_SEED)

.PHONY: release release-image release-record

# The committed seed is packed whatever its timing verdict, which seeds and
# full-top give on their own, so that a listed timing miss still leaves the
# image and its flash layout checked.
$(RELEASE_DIR)/fsc_top.bit: $(RELEASE_SEED_DIR)/pnr.done
	mkdir -p $(RELEASE_DIR)
	ecppack --compress $(RELEASE_SEED_DIR)/fsc_top.config $@.tmp
	mv $@.tmp $@

release-image: $(RELEASE_DIR)/fsc_top.bit
	flow/flash/assemble.sh $< $< $(RELEASE_DIR)/flash_image.bin
	ls -l $< $(RELEASE_DIR)/flash_image.bin

# Tool versions and the SHA-256 of the bitstream that make flash writes, for
# the run record and, at the golden release, for flow/flash/golden.txt
release-record: $(TOP_PNR_DIR)/fsc_top.bit
	python3 flow/flash/golden_record.py write $< $(RELEASE_DIR)/release_record.txt

FULL_TARGETS += seeds release-image tb-top-x flash release-record pins-same

# Targets that read the committed seed's run wait for the seed runs, and
# those that read its bitstream wait for full-top, which packs it. A golden
# rebuild runs beside the seeds once flow/flash/golden.txt names a commit.
RELEASE_ORDER := release-image:seeds full-top:seeds flash:full-top release-record:full-top
RELEASE_FIRST := seeds tb-top-netlist-production tb-top-netlist rate-runs long-runs tb-top-coverage
ifneq ($(GOLDEN_COMMIT),none)
FULL_TARGETS += golden-image
RELEASE_ORDER += flash:golden-image
RELEASE_FIRST := seeds golden-image tb-top-netlist-production tb-top-netlist rate-runs long-runs tb-top-coverage
endif

release:
	python3 tools/run_tests.py --jobs $(or $(RELEASE_JOBS),6) --logs $(RELEASE_DIR)/logs \
	  --prepare "$(TOP_NETLIST) $(FSC_MODEL) $(FSC_GEN)" --order "$(RELEASE_ORDER)" \
	  --first "$(RELEASE_FIRST)" $(FULL_TARGETS)

# Production netlist run
# top_interior on exactly the netlist that the release packs (TOP_NETLIST,
# production parameters), written out as Verilog with every cell kept. The
# testbench (TB_PRODUCTION) waits out the PHY reset of 2^21 sys_clk cycles
# and the full link trainings, and fails unless the reset had that length.
# The yosys statistics of the JSON and of the Verilog read back must agree
# cell for cell, apart from the renamed pads and the escaped name of the
# generic tristate cell.
TB_PRODUCTION_DIR := $(TB_TOP_DIR)/netlist_production
TB_PRODUCTION_VERILOG := $(TB_PRODUCTION_DIR)/fsc_top_netlist.v
TB_PRODUCTION_LOG := $(TB_PRODUCTION_DIR)/cases/$(basename $(notdir $(TB_NETLIST_CASE)))/sim.log
TB_PRODUCTION_TIME_LIMIT := 14400
# Almost all of the run is the PHY reset, in which every clock of the design
# runs. At -O0 the model simulated about 2.2 us per second, over two hours for
# the 17 ms of the run, so the simulation files are compiled at -O1 (about
# 7 us per second) and the slow start-up files at -O0 to keep the build short.
TB_PRODUCTION_VERILATOR := verilator --binary --timing -j 8 --output-groups 0 -MAKEFLAGS OPT_FAST=-O1 \
  -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-DEFPARAM

.PHONY: tb-top-netlist-production

$(TB_PRODUCTION_VERILOG): $(TOP_NETLIST)
	mkdir -p $(TB_PRODUCTION_DIR)
	yosys -q -l $(TB_PRODUCTION_DIR)/netlist_verilog.log \
	  -p "read_json $<; tee -q -o $(TB_PRODUCTION_DIR)/json.stat stat; chtype -map TRELLIS_IO TRELLIS_IO_SIM; \
	  write_verilog -noattr $@.tmp; design -reset; read_verilog $@.tmp; tee -q -o $(TB_PRODUCTION_DIR)/verilog.stat stat"
	diff <(sed -n '/=== fsc_top ===/,$$p' $(TB_PRODUCTION_DIR)/json.stat | sed 's/ TRELLIS_IO$$/ TRELLIS_IO_SIM/') \
	  <(sed -n '/=== fsc_top ===/,$$p' $(TB_PRODUCTION_DIR)/verilog.stat | sed 's/ \\\$$_TBUF_$$/ $$_TBUF_/') \
	  || { echo "tb-top-netlist-production: the Verilog netlist differs from $<"; exit 1; }
	grep -q "cells" $(TB_PRODUCTION_DIR)/verilog.stat
	mv $@.tmp $@

$(TB_PRODUCTION_DIR)/tb_top: $(TB_PRODUCTION_VERILOG) $(TB_NETLIST_OWN_MODELS) $(TB_TOP_PRIMITIVES) rtl/common/fsc_pkg.sv \
  $(TB_TOP_MODELS) tests/tb/top/tb_top.sv
	rm -rf $@ $(TB_PRODUCTION_DIR)/obj
	$(TB_PRODUCTION_VERILATOR) +define+TB_NETLIST +define+TB_PRODUCTION --Mdir $(TB_PRODUCTION_DIR)/obj --top-module tb_top \
	  -o tb_top $(TB_NETLIST_OWN_MODELS) -I$(dir $(TB_NETLIST_CELLS)) $(TB_NETLIST_CELLS) -v $(TB_NETLIST_GENERIC) \
	  $(TB_TOP_PRIMITIVES) $(TB_PRODUCTION_VERILOG) rtl/common/fsc_pkg.sv $(TB_TOP_MODELS) tests/tb/top/tb_top.sv \
	  > $(TB_PRODUCTION_DIR)/build.log 2>&1 || { grep -E '%Error' $(TB_PRODUCTION_DIR)/build.log | head -30; exit 1; }
	cp $(TB_PRODUCTION_DIR)/obj/tb_top $@

# A second copy runs beside the clean one with bit 0 of word 5 inverted in
# its expectation, as in tb-top-netlist, and must fail on that word alone.
# The last two lines are the summary for the run record.
TB_PRODUCTION_PLANTED_LOG := $(TB_PRODUCTION_DIR)/planted/$(basename $(notdir $(TB_NETLIST_CASE)))/sim.log

tb-top-netlist-production: $(TB_PRODUCTION_DIR)/tb_top $(FSC_MODEL)
	rm -rf $(TB_PRODUCTION_DIR)/cases $(TB_PRODUCTION_DIR)/planted
	status=0; \
	$(TB_TOP_RUN) --jobs 1 --time-limit $(TB_PRODUCTION_TIME_LIMIT) --out $(TB_PRODUCTION_DIR)/cases \
	  --sim $(abspath $<) $(TB_NETLIST_CASE) > $(TB_PRODUCTION_DIR)/verdict.txt & clean=$$!; \
	$(TB_TOP_RUN) --jobs 1 --time-limit $(TB_PRODUCTION_TIME_LIMIT) --flip-expected 5:0 \
	  --out $(TB_PRODUCTION_DIR)/planted --sim $(abspath $<) $(TB_NETLIST_CASE) \
	  > $(TB_PRODUCTION_DIR)/planted_verdict.txt & planted=$$!; \
	wait $$clean || status=1; \
	cat $(TB_PRODUCTION_DIR)/verdict.txt; \
	grep -q '^PASS ' $(TB_PRODUCTION_DIR)/verdict.txt || status=1; \
	planted_status=0; wait $$planted || planted_status=$$?; \
	cat $(TB_PRODUCTION_DIR)/planted_verdict.txt; \
	errors=$$(grep -c ' ERROR ' $(TB_PRODUCTION_PLANTED_LOG) || true); \
	planted_wall=$$(grep -E '^(PASS|FAIL) ' $(TB_PRODUCTION_DIR)/planted_verdict.txt | head -n 1 | awk '{print $$3}' || true); \
	if [ $$planted_status -eq 0 ]; then planted_result="PASS, which it must not"; status=1; \
	elif [ "$$errors" = 1 ] && grep -Eq ' ERROR word 5 is [0-9a-f]{16}, expected ' $(TB_PRODUCTION_PLANTED_LOG); then \
	  planted_result="FAIL on word 5 alone, as it must"; \
	else planted_result="FAIL with $${errors:-no} errors, not one on word 5"; status=1; fi; \
	verdict=$$(grep -E '^(PASS|FAIL) ' $(TB_PRODUCTION_DIR)/verdict.txt | head -n 1 | awk '{print $$1 ", " $$3 " s of wall time"}' || true); \
	simulated=$$(grep -Eo '[0-9.]+ us simulated' $(TB_PRODUCTION_LOG) | tail -n 1 || true); \
	wall=$$(grep -E '^(PASS|FAIL) ' $(TB_PRODUCTION_DIR)/verdict.txt | head -n 1 | awk '{print $$3}' || true); \
	[ -z "$$simulated" ] || [ -z "$$wall" ] || simulated="$$simulated at $$(echo "$${simulated%% *} $$wall" \
	  | awk '{printf "%.2f", $$1 / $$2}') us per second"; \
	reset=$$(grep -Eo 'PHY reset released after [0-9]+ sys_clk cycles' $(TB_PRODUCTION_LOG) || true); \
	locked=$$(grep -Eo '^ *[0-9]+ shot link locked' $(TB_PRODUCTION_LOG) | awk '{printf "links locked by %.3f us", $$1 / 1e6}' || true); \
	echo "tb-top-netlist-production: top_interior on $(TOP_NETLIST): $${verdict:-no verdict}," \
	  "$${simulated:-no simulated time}, $${reset:-PHY reset not released}, $${locked:-links not locked}"; \
	echo "tb-top-netlist-production: top_interior with bit 0 of expected word 5 inverted: $$planted_result," \
	  "$${planted_wall:-no} s of wall time"; \
	exit $$status

FULL_TARGETS += tb-top-netlist-production
