# Release: every full-size result from a clean checkout, side by side

RELEASE_DIR := $(BUILD)/release
RELEASE_SEED_DIR := $(TOP_PNR_DIR)/seed-$(TOP_SEED)

.PHONY: release release-image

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

FULL_TARGETS += seeds release-image tb-top-x golden-image flash pins-same

# Targets that read the committed seed's run wait for the seed runs, and the
# flash image waits for the golden one, which runs beside the seeds
RELEASE_ORDER := release-image:seeds full-top:seeds flash:seeds flash:golden-image

release:
	python3 tools/run_tests.py --jobs $(or $(RELEASE_JOBS),6) --logs $(RELEASE_DIR)/logs \
	  --prepare "$(TOP_NETLIST) $(FSC_MODEL) $(FSC_GEN)" --order "$(RELEASE_ORDER)" \
	  --first "seeds golden-image tb-top-netlist rate-runs long-runs tb-top-coverage" $(FULL_TARGETS)
