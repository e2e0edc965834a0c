# The hand-off package: both levels' views gathered from the final databases,
# with a manifest, under build/release/. Run after 'make signoff', which builds
# every file that it takes; it builds nothing itself and stops on a file that
# is missing.

RELEASE = $(BUILD)/release
.PHONY: release release-check release-check-fails

release:
	@BUILD=$(BUILD) OUT=$(RELEASE) PYTHON=$(PYTHON_EXE) scripts/release.sh

release-check:
	@$(PYTHON_EXE) scripts/check_release.py $(RELEASE)

# The read-back must fail on a damaged copy of the package, for its reason:
# a pin cut from the tile's abstract, and a byte added to the top's GDS
DAMAGED = $(BUILD)/tests/release_damaged
release-check-fails:
	@test -f $(RELEASE)/MANIFEST.sha256 || { echo "no package: run make release first"; exit 1; }
	@rm -rf $(DAMAGED) && mkdir -p $(DAMAGED)
	@cp -a $(RELEASE) $(DAMAGED)/pin
	@sed -i -f tests/cases/release/drop_pin.sed $(DAMAGED)/pin/tile/rzfp_tile.lef
	@! cmp -s $(RELEASE)/tile/rzfp_tile.lef $(DAMAGED)/pin/tile/rzfp_tile.lef || { echo "no pin found to cut"; exit 1; }
	@$(call must_fail,check_release,$(PYTHON_EXE) scripts/check_release.py $(DAMAGED)/pin,$(DAMAGED)/pin.log,FAIL tile/rzfp_tile.lef: port ul_valid of the netlist is missing)
	@cp -a $(RELEASE) $(DAMAGED)/gds
	@printf '\0' >> $(DAMAGED)/gds/top/rzfp_top.gds
	@$(call must_fail,check_release,$(PYTHON_EXE) scripts/check_release.py $(DAMAGED)/gds,$(DAMAGED)/gds.log,FAIL top/rzfp_top.gds: sha256 differs)
