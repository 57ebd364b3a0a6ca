# Erft-HDR revision E0: B0's function at 106 MHz in a portrait outline

E0_DIR    := build/e0
E0_FLOW   := $(E0_DIR)/flow
E0_CONFIG := flow/config_e0.tcl
# Runs repeat exactly only at one thread count
E0_THREADS := 6

# E0 takes C0's synthesis of B0's RTL
E0_MAKE = $(MAKE) --no-print-directory THREADS=$(E0_THREADS) FLOW_OUT=$(E0_FLOW) SYNTH_OUT=$(C0_SYNTH) \
          RTL_FILES=$(B0_DIR)/rtl/files.f FLOW_CONFIG=$(E0_CONFIG) ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS_C0)"

.PHONY: e0 e0-place e0-cts e0-route e0-finish e0-check-floorplan e0-check-floorplan-selftest e0-picture \
        e0-congestion-picture

e0: e0-finish

e0-place: c0-synth
	@$(E0_MAKE) place

e0-cts: c0-synth
	@$(E0_MAKE) cts

e0-route: c0-synth
	@$(E0_MAKE) route

e0-finish: c0-synth
	@$(E0_MAKE) finish

e0-check-floorplan: e0-place
	@$(E0_MAKE) check-floorplan

e0-picture: e0-place
	@$(E0_MAKE) picture

# The portrait pictures are drawn narrower than the others to keep them small
e0-congestion-picture: e0-finish
	@PICTURE_WIDTH=480 $(E0_MAKE) congestion-picture

e0-check-floorplan-selftest: e0-place
	$(PYTHON) tests/cases/floorplan_bad/run.py --spans --def $(E0_FLOW)/2_place.def --out $(E0_FLOW)/selftest \
	  -- $(PYTHON) scripts/check_floorplan.py --config $(E0_CONFIG) $(addprefix --lef ,$(LEFS))

# Feed points of the IR check from E0's final TopMetal1 straps
.PHONY: e0-power-sources
e0-power-sources: e0-finish
	$(PYTHON) scripts/power_sources.py $(E0_FLOW)/6_final.def --pitch 150 --core-y 15.12 -o signoff/$(TOP)_e0_sources.toml

# The own checks of E0 on its layout, with B0's RTL and bench
# The clock check reads the layout as for the other revisions, then on the
# routed extraction.
.PHONY: own-checks-e0 e0-spare-check e0-outline-check e0-pin-check
own-checks-e0: b0-rtl b0-tb e0-pin-check e0-spare-check e0-outline-check
	@$(E0_MAKE) scan-shift-sim reset-xcheck clock-check
	@$(E0_MAKE) CLOCK_SPEF=$(E0_FLOW)/6_final.spef clock-check
	OUT=build/own_power_e0 RTL_LIST=$(B0_DIR)/rtl/files.f BENCH_DIR=$(B0_DIR)/tb \
	  scripts/idle_power.sh $(E0_FLOW)/6_final.v $(E0_FLOW)/6_final.def
	$(MAKE) --no-print-directory gate-activity-b0
	@echo "own-checks-e0: all passed"

e0-spare-check:
	$(SPARE_CHECK) --def $(E0_FLOW)/6_final.def --gate-groups u_coef,u_second_pass --min-share 2.0

# Portrait: the die's height over its width
e0-outline-check:
	$(OUTLINE_CHECK) --def $(E0_FLOW)/6_final.def --portrait --aspect 1.5 1.7 --target-utilization 67 \
	  --max-utilization 70 --max-die-area 4400000

# Every pin on its edge and within its span, macros and chains, on the routed layout
e0-pin-check:
	$(PYTHON) scripts/check_floorplan.py --config $(E0_CONFIG) $(addprefix --lef ,$(LEFS)) \
	  --routed --def $(E0_FLOW)/6_final.def > $(E0_FLOW)/pin_check.log 2>&1 \
	  || { grep -E "^FAIL|cannot run" $(E0_FLOW)/pin_check.log; exit 1; }
	@grep -E "pin sides|^check_floorplan: [0-9]+ failed" $(E0_FLOW)/pin_check.log

# Picture of E0's routed layout
.PHONY: e0-routed-picture
e0-routed-picture: e0-finish
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=640 PICTURE_DEF=$(E0_FLOW)/6_final.def PICTURE_PNG=$(E0_FLOW)/6_final.png \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(E0_FLOW)/routed_picture.log 2>&1 \
	  || { tail -20 $(E0_FLOW)/routed_picture.log; exit 1; }
	@echo "picture: $(E0_FLOW)/6_final.png"
