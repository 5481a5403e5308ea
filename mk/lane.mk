# Transform-and-clip lane: lint, smoke test and out-of-context timing

LANE_SOURCES := rtl/common/fsc_pkg.sv rtl/lane/lane_pkg.sv rtl/common/sync_fifo.sv \
  rtl/lane/lane_mult.sv rtl/lane/lane_coef_mult.sv rtl/lane/lane_cut_mult.sv \
  rtl/lane/lane_datapath.sv rtl/lane/lane.sv

.PHONY: lane-lint lane-smoke lane-smoke-trapezoid lane-ooc-check-test lane-ooc

lane-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module lane $(LANE_SOURCES)
	mkdir -p $(BUILD)/lane
	iverilog -g2012 -o $(BUILD)/lane/lane_parse.vvp -s lane $(LANE_SOURCES)

lane-smoke:
	cd tests/lane_smoke && for seed in 1 2 3; do \
	  python3 run_smoke.py --seed $$seed --out $(abspath $(BUILD))/lane/smoke; done
	cd tests/lane_smoke && python3 run_smoke.py --seed 7 --ready 10 --subfields 4 --dense \
	  --out $(abspath $(BUILD))/lane/smoke

# The same with trapezoid terms on every table, judged by the Python
# arithmetic. It compiles its own copy of the bench, because CI runs it
# beside lane-smoke.
lane-smoke-trapezoid:
	cd tests/lane_smoke && for seed in 1 2 3; do \
	  python3 run_smoke.py --seed $$seed --trapezoid --out $(abspath $(BUILD))/lane/smoke_trapezoid; done
	cd tests/lane_smoke && python3 run_smoke.py --seed 7 --ready 10 --subfields 4 --dense --trapezoid \
	  --out $(abspath $(BUILD))/lane/smoke_trapezoid

# The checker must reject a slow report and an unreadable one before its
# verdict on a real run means anything.
lane-ooc-check-test:
	python3 flow/ooc/lane_ooc_check.py tests/cases/lane_ooc_pass.json
	! python3 flow/ooc/lane_ooc_check.py tests/cases/lane_ooc_slow.json
	! python3 flow/ooc/lane_ooc_check.py tests/cases/lane_ooc_over_budget.json
	! python3 flow/ooc/lane_ooc_check.py tests/cases/lane_ooc_over_growth.json
	! python3 flow/ooc/lane_ooc_check.py tests/cases/lane_ooc_no_clock.json
	! python3 flow/ooc/lane_ooc_check.py tests/cases/lane_ooc_missing.json

lane-ooc:
	flow/ooc/lane_ooc.sh $(BUILD)/lane/ooc
	python3 flow/ooc/lane_ooc_check.py $(BUILD)/lane/ooc/seed1.json \
	  $(BUILD)/lane/ooc/seed2.json $(BUILD)/lane/ooc/seed3.json

TEST_TARGETS += lane-lint lane-smoke lane-smoke-trapezoid lane-ooc-check-test
FULL_TARGETS += lane-ooc
