# The hand-off package: both levels' views gathered from the final databases,
# with a manifest, under build/release/. Run after 'make signoff', which builds
# every file that it takes; it builds nothing itself and stops on a file that
# is missing.

RELEASE = $(BUILD)/release
RELEASE_SDC = $(BUILD)/release_sdc
# Release 1.3's levels at 909 ps: the released tile and the reset ECO's top
# (flow/eco_reset.mk)
PACKAGE_BUILD = $(BUILD)/reset_view
PACKAGE_LINKS = $(PACKAGE_BUILD)/.links
.PHONY: release release-sdc release-sdc-check release-sdc-check-fails release-check release-check-fails

# The package's SDC carries the clock arrivals that the sign-off command's
# helper gives on the final layout, so that a chip flow can read it without
# the helper. The check times both SDCs of every level, mode and corner.
release-sdc: $(PACKAGE_LINKS)
	@BUILD=$(PACKAGE_BUILD) SDC_DIR=$(RELEASE_SDC) JOBS=$(THREADS) scripts/release_sdc.sh generate

release-sdc-check: release-sdc
	@BUILD=$(PACKAGE_BUILD) SDC_DIR=$(RELEASE_SDC) JOBS=$(THREADS) scripts/release_sdc.sh check

release: release-sdc-check
	@BUILD=$(PACKAGE_BUILD) OUT=$(RELEASE) SDC_DIR=$(RELEASE_SDC) PYTHON=$(PYTHON_EXE) scripts/release.sh

release-check:
	@$(PYTHON_EXE) scripts/check_release.py $(RELEASE)

# The check must fail on a standalone SDC whose budgets count from the clock's
# edge instead of the reference register: the tile in the functional mode at FF
SDC_DAMAGED = $(BUILD)/tests/release_sdc_damaged
release-sdc-check-fails:
	@test -s $(RELEASE_SDC)/tile/rzfp_tile_func_FF.sdc || { echo "no standalone SDC: run make release-sdc first"; exit 1; }
	@rm -rf $(SDC_DAMAGED) && mkdir -p $(SDC_DAMAGED)/tile
	@sed -f tests/cases/release/drop_reference.sed $(RELEASE_SDC)/tile/rzfp_tile_func_FF.sdc > $(SDC_DAMAGED)/tile/rzfp_tile_func_FF.sdc
	@! cmp -s $(RELEASE_SDC)/tile/rzfp_tile_func_FF.sdc $(SDC_DAMAGED)/tile/rzfp_tile_func_FF.sdc || { echo "no reference pin found to drop"; exit 1; }
	@$(call must_fail,release_sdc,BUILD=$(PACKAGE_BUILD) SDC_DIR=$(SDC_DAMAGED) JOBS=$(THREADS) LEVELS=tile MODES=func CORNERS=FF scripts/release_sdc.sh check,$(SDC_DAMAGED)/check.log,^FAIL tile func FF input_hold_ps: standalone)

# The read-back must fail on a damaged copy of the package, for its reason:
# a pin cut from the tile's abstract, a byte added to the top's GDS, and the
# helper brought back into one of the tile's SDC files. The last copy's
# manifest is renewed, so that the SDC is all that is wrong with it.
DAMAGED = $(BUILD)/tests/release_damaged
HELPER_SDC = tile/rzfp_tile_func_SS.sdc
release-check-fails: release-sdc-check-fails
	@test -f $(RELEASE)/MANIFEST.sha256 || { echo "no package: run make release first"; exit 1; }
	@rm -rf $(DAMAGED) && mkdir -p $(DAMAGED)
	@cp -a $(RELEASE) $(DAMAGED)/pin
	@sed -i -f tests/cases/release/drop_pin.sed $(DAMAGED)/pin/tile/rzfp_tile.lef
	@! cmp -s $(RELEASE)/tile/rzfp_tile.lef $(DAMAGED)/pin/tile/rzfp_tile.lef || { echo "no pin found to cut"; exit 1; }
	@$(call must_fail,check_release,$(PYTHON_EXE) scripts/check_release.py $(DAMAGED)/pin,$(DAMAGED)/pin.log,FAIL tile/rzfp_tile.lef: port ul_valid of the netlist is missing)
	@cp -a $(RELEASE) $(DAMAGED)/gds
	@printf '\0' >> $(DAMAGED)/gds/top/rzfp_top.gds
	@$(call must_fail,check_release,$(PYTHON_EXE) scripts/check_release.py $(DAMAGED)/gds,$(DAMAGED)/gds.log,FAIL top/rzfp_top.gds: sha256 differs)
	@cp -a $(RELEASE) $(DAMAGED)/helper
	@sed -i -f tests/cases/release/source_helper.sed $(DAMAGED)/helper/$(HELPER_SDC)
	@! cmp -s $(RELEASE)/$(HELPER_SDC) $(DAMAGED)/helper/$(HELPER_SDC) || { echo "no arrival found to replace"; exit 1; }
	@sum=$$(sha256sum < $(DAMAGED)/helper/$(HELPER_SDC) | cut -c1-64) && \
	  sed -i "s|^[0-9a-f]\{64\}  $(HELPER_SDC)$$|$$sum  $(HELPER_SDC)|" $(DAMAGED)/helper/MANIFEST.sha256
	@$(call must_fail,check_release,$(PYTHON_EXE) scripts/check_release.py $(DAMAGED)/helper,$(DAMAGED)/helper.log,FAIL $(HELPER_SDC): sources /opt/signoff/sdc.tcl)
	@! grep '^FAIL' $(DAMAGED)/helper.log | grep -v '^FAIL $(HELPER_SDC): ' || { echo "check_release failed the helper's copy for another reason too"; exit 1; }
