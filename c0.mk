# Erft-HDR revision C0: B0's function laid out again in a smaller die

C0_DIR    := build/c0
C0_FLOW   := $(C0_DIR)/flow
C0_SYNTH  := $(C0_DIR)/synth
C0_CONFIG := flow/config_c0.tcl
# Runs repeat exactly only at one thread count
C0_THREADS := 6

C0_MAKE = $(MAKE) --no-print-directory THREADS=$(C0_THREADS) FLOW_OUT=$(C0_FLOW) SYNTH_OUT=$(C0_SYNTH) \
          RTL_FILES=$(B0_DIR)/rtl/files.f FLOW_CONFIG=$(C0_CONFIG) ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS_C0)"

.PHONY: c0 c0-synth c0-place c0-finish c0-check-floorplan c0-power-sources c0-picture c0-congestion-picture

c0: c0-finish

# Synthesis of B0's RTL, which is C0's
c0-synth: b0-rtl
	@$(C0_MAKE) synth

c0-place: c0-synth
	@$(C0_MAKE) place

c0-finish: c0-synth
	@$(C0_MAKE) finish

c0-check-floorplan: c0-place
	@$(C0_MAKE) check-floorplan

c0-picture: c0-place
	@$(C0_MAKE) picture

c0-congestion-picture: c0-finish
	@$(C0_MAKE) congestion-picture

# Feed points of the IR check from C0's final TopMetal1 straps
c0-power-sources: c0-finish
	$(PYTHON) scripts/power_sources.py $(C0_FLOW)/6_final.def --pitch 150 --core-y 15.12 -o signoff/$(TOP)_c0_sources.toml

# The own checks of C0 on its layout, with B0's RTL and bench
.PHONY: own-checks-c0 c0-spare-check c0-outline-check
own-checks-c0: b0-rtl b0-tb c0-spare-check c0-outline-check
	@$(C0_MAKE) scan-shift-sim reset-xcheck clock-check
	OUT=build/own_power_c0 RTL_LIST=$(B0_DIR)/rtl/files.f BENCH_DIR=$(B0_DIR)/tb \
	  scripts/idle_power.sh $(C0_FLOW)/6_final.v $(C0_FLOW)/6_final.def
	$(MAKE) --no-print-directory gate-activity-b0
	@echo "own-checks-c0: all passed"

c0-spare-check:
	$(SPARE_CHECK) --def $(C0_FLOW)/6_final.def --gate-groups u_coef,u_second_pass --min-share 2.0

# C0's outline: the die goal replaces the 54% utilization, and the aspect band is 1.5 to 1.8
c0-outline-check:
	$(OUTLINE_CHECK) --def $(C0_FLOW)/6_final.def --aspect 1.5 1.8 --target-utilization 67 \
	  --max-utilization 70 --max-die-area 4400000
