# Erft-HDR revision D0: B0's function at 125 MHz in C0's outline

D0_DIR       := build/d0
D0_FLOW      := $(D0_DIR)/flow
D0_SYNTH     := $(D0_DIR)/synth
D0_CONFIG    := flow/config_d0.tcl
D0_RTL_PATCH := eco/d0_rtl.patch
D0_SDC_FUNC  := $(D0_DIR)/erft_hdr_d0_func.sdc
D0_SDC_PARTS := constraints/erft_hdr_d0_func.sdc constraints/erft_hdr_d0_multicycle.sdc
# Runs repeat exactly only at one thread count
D0_THREADS   := 6

D0_MAKE = $(MAKE) --no-print-directory THREADS=$(D0_THREADS) FLOW_OUT=$(D0_FLOW) SYNTH_OUT=$(D0_SYNTH) \
          RTL_FILES=$(D0_DIR)/rtl/files.f FLOW_CONFIG=$(D0_CONFIG) SDC_FUNC=$(D0_SDC_FUNC) \
          ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS_C0)"

.PHONY: d0 d0-rtl d0-sdc d0-synth d0-place d0-finish d0-check-floorplan d0-power-sources d0-picture \
        d0-congestion-picture

d0: d0-finish

# B0's RTL with the D0 patch applied on top
d0-rtl: $(D0_DIR)/rtl/files.f

$(D0_DIR)/rtl.md5: FORCE
	$(call stamp,$(RTL_FILES) $(RTL_SOURCES) $(B0_RTL_PATCH) $(D0_RTL_PATCH),)

$(D0_DIR)/rtl/files.f: $(D0_DIR)/rtl.md5
	@rm -rf $(D0_DIR)/rtl
	@cp -r rtl $(D0_DIR)/rtl
	@cd $(D0_DIR) && patch -p0 --quiet --no-backup-if-mismatch < $(CURDIR)/$(B0_RTL_PATCH) \
	  && patch -p0 --quiet --no-backup-if-mismatch < $(CURDIR)/$(D0_RTL_PATCH)
	@sed -i 's|^rtl/|$(D0_DIR)/rtl/|' $@
	@echo "d0: RTL patched in $(D0_DIR)/rtl"

# The functional constraints in one file, multicycle exceptions last
d0-sdc: $(D0_SDC_FUNC)

$(D0_SDC_FUNC): $(D0_SDC_PARTS)
	@mkdir -p $(@D)
	@cat $(D0_SDC_PARTS) > $@

d0-synth: d0-rtl d0-sdc
	@$(D0_MAKE) synth

d0-place: d0-synth
	@$(D0_MAKE) place

d0-finish: d0-synth
	@$(D0_MAKE) finish

d0-check-floorplan: d0-place
	@$(D0_MAKE) check-floorplan

d0-picture: d0-place
	@$(D0_MAKE) picture

d0-congestion-picture: d0-finish
	@$(D0_MAKE) congestion-picture

# Feed points of the IR check from D0's final TopMetal1 straps
d0-power-sources: d0-finish
	$(PYTHON) scripts/power_sources.py $(D0_FLOW)/6_final.def --pitch 150 --core-y 15.12 -o signoff/$(TOP)_d0_sources.toml

# Wrapper read assertions on good and bad schedules
.PHONY: sram-read-selftest
sram-read-selftest: d0-rtl
	tests/cases/sram_read_bad/run.sh tools/sram_read_check.sh

# The own checks of D0 on its layout, with D0's RTL and B0's bench at 8.0 ns
# The clock check reads the layout as for the other revisions, then on the
# routed extraction.
.PHONY: own-checks-d0 d0-pin-check d0-pins pin-check-selftest d0-spare-check d0-outline-check gate-activity-d0
own-checks-d0: d0-rtl b0-tb d0-sdc d0-pin-check d0-spare-check d0-outline-check sram-read-selftest
	@$(D0_MAKE) scan-shift-sim reset-xcheck
	@CLOCK_SDC=$(D0_SDC_FUNC) $(D0_MAKE) clock-check
	@CLOCK_SDC=$(D0_SDC_FUNC) $(D0_MAKE) CLOCK_SPEF=$(D0_FLOW)/6_final.spef clock-check
	OUT=build/own_power_d0 RTL_LIST=$(D0_DIR)/rtl/files.f BENCH_DIR=$(B0_DIR)/tb PERIOD_NS=8.0 POWER_SDC=$(D0_SDC_FUNC) \
	  scripts/idle_power.sh $(D0_FLOW)/6_final.v $(D0_FLOW)/6_final.def
	$(MAKE) --no-print-directory gate-activity-d0
	@echo "own-checks-d0: all passed"

d0-spare-check:
	$(SPARE_CHECK) --def $(D0_FLOW)/6_final.def --gate-groups u_coef,u_second_pass --min-share 2.0

# D0 keeps C0's outline and its bounds
d0-outline-check:
	$(OUTLINE_CHECK) --def $(D0_FLOW)/6_final.def --aspect 1.5 1.8 --target-utilization 67 \
	  --max-utilization 70 --max-die-area 4400000

gate-activity-d0: d0-rtl
	scripts/gate_activity.sh --b0 $(D0_DIR)/rtl/files.f build/own/gate_activity_d0

# Pictures of D0's routed layout and of the congestion estimate of its placed cells
.PHONY: d0-routed-picture
d0-routed-picture: d0-finish
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(D0_FLOW)/6_final.def PICTURE_PNG=$(D0_FLOW)/6_final.png \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(D0_FLOW)/routed_picture.log 2>&1 \
	  || { tail -20 $(D0_FLOW)/routed_picture.log; exit 1; }
	@echo "picture: $(D0_FLOW)/6_final.png"

# A drop-in for C0: the same signal pins and supply straps as C0's layout
d0-pin-check:
	$(PYTHON) scripts/pin_positions.py build/c0/flow/6_final.def --compare $(D0_FLOW)/6_final.def

pin-check-selftest:
	tests/cases/pins_bad/run.sh

# C0's signal pins as placement commands for D0's floorplan
d0-pins: c0-finish
	$(PYTHON) scripts/pin_positions.py build/c0/flow/6_final.def --tcl flow/pins_c0.tcl
