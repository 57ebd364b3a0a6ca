# Erft-HDR physical design flow

include tools/tools.mk

TOP          := erft_hdr
THREADS      ?= 4
GUIDE_BITS   ?= 9
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD     ?= openroad
PYTHON       ?= python3

SYNTH_OUT := build/synth
FLOW_OUT  := build/flow
NETLIST   := $(SYNTH_OUT)/$(TOP).v

# RTL and constraints
RTL_FILES ?= rtl/files.f
SDC_FUNC  ?= constraints/erft_hdr_func.sdc
SDC_SHIFT ?= constraints/erft_hdr_shift.sdc
FLOW_CONFIG ?= flow/config.tcl
RTL_LISTED  = $(shell sed -e 's/\#.*//' -e '/^ *\/\//d' -e '/^ *+/d' $(RTL_FILES))
RTL_SOURCES = $(foreach f,$(RTL_LISTED),$(firstword $(wildcard $(f) $(dir $(RTL_FILES))$(f)) $(f)))

export THREADS GUIDE_BITS PLATFORM_DIR PDK_ROOT RTL_FILES SDC_FUNC SDC_INCLUDE_DIR SYNTH_OUT NETLIST FLOW_CONFIG
export FLOW_BUILD := $(FLOW_OUT)

SYNTH_INPUTS     = $(RTL_FILES) $(RTL_SOURCES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS = $(NETLIST) $(SDC_FUNC) flow/setup.tcl $(FLOW_CONFIG) flow/floorplan.tcl \
                   flow/pdn.tcl flow/scan.tcl flow/pins_c0.tcl tools/tools.mk
PLACE_INPUTS     = $(FLOW_OUT)/1_floorplan.odb $(SDC_FUNC) flow/setup.tcl $(FLOW_CONFIG) \
                   flow/place.tcl flow/scan.tcl flow/spares.tcl flow/checks.tcl tools/tools.mk

LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
       $(foreach m,1024x64 1024x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_slow_1p08V_125C.lib)
LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
       $(foreach m,1024x64 1024x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef)

.PHONY: all synth floorplan place picture early-def check-floorplan check-floorplan-selftest \
        check-stage-selftest equiv signoff-function signoff-early signoff-early-c0 signoff-function-d0 \
        signoff-early-d0 signoff-early-e0 model-test ci clean FORCE
all: place

# Rewrite a stage's stamp only when the checksum of its inputs changes, so
# that a stage reruns on new content and never on a new date alone
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "make: inputs of $(@F) changed"; fi
endef

# Synthesis
synth: $(NETLIST)

$(SYNTH_OUT)/synth.md5: FORCE
	$(call stamp,$(SYNTH_INPUTS),GUIDE_BITS=$(GUIDE_BITS))

$(NETLIST): $(SYNTH_OUT)/synth.md5
	@echo "synth: $(RTL_FILES), GUIDE_BITS=$(GUIDE_BITS)"
	@start=$$(date +%s); \
	$(SYNTH) > $(SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }; \
	echo "make: synthesis took $$(( $$(date +%s) - start )) s, log $(SYNTH_OUT)/synth.log"
	@$(SYNTH_COUNTS) $(addprefix --lib ,$(LIBS)) --top $(TOP) -o $(SYNTH_OUT)/cells.txt $@ > $(SYNTH_OUT)/counts.log 2>&1
	@awk '$$3 ~ /^(sg13g2_|RM_)/ { all += $$1; if ($$3 ~ /^sg13g2_(buf|tie)/) spare += $$1; if ($$3 ~ /^RM_/) macros += $$1 } \
	  END { if (all == 0) exit 1; print "synth_cells", all; print "logic_cells", all - spare; print "macros", macros }' \
	  $(SYNTH_OUT)/cells.txt > $(SYNTH_OUT)/counts.txt || { echo "synth: no cell counts"; exit 1; }
	@cat $(SYNTH_OUT)/counts.txt

# Floorplan, pins, scan swap and power grid
floorplan: $(FLOW_OUT)/1_floorplan.odb

$(FLOW_OUT)/floorplan.md5: $(NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),)

$(FLOW_OUT)/1_floorplan.odb: $(FLOW_OUT)/floorplan.md5
	@echo "floorplan: running the router's floorplan script"
	@start=$$(date +%s); \
	$(PNR) flow/floorplan.tcl > $(FLOW_OUT)/1_floorplan.log 2>&1 || { tail -30 $(FLOW_OUT)/1_floorplan.log; exit 1; }; \
	grep -E '^(floorplan|scan|pdn):' $(FLOW_OUT)/1_floorplan.log; \
	echo "make: floorplan took $$(( $$(date +%s) - start )) s, log $(FLOW_OUT)/1_floorplan.log"

# Global placement, spares, scan stitch, repair and detailed placement
place: $(FLOW_OUT)/2_place.odb

$(FLOW_OUT)/place.md5: $(FLOW_OUT)/1_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),)

$(FLOW_OUT)/2_place.odb: $(FLOW_OUT)/place.md5
	@echo "place: running the router's placement script"
	@start=$$(date +%s); \
	$(PNR) flow/place.tcl > $(FLOW_OUT)/2_place.log 2>&1 || { tail -30 $(FLOW_OUT)/2_place.log; exit 1; }; \
	grep -E '^(place|scan|spares|check):|^(worst slack|tns|Design area)|GRT-(9038|9011)|^Total ' $(FLOW_OUT)/2_place.log; \
	if grep -E 'STA-(0349|0350|0351|0352|0366|0471|9740)|not found' $(FLOW_OUT)/2_place.log; then \
	  echo "place: a constraint matches nothing"; rm -f $@; exit 1; fi; \
	echo "make: placement took $$(( $$(date +%s) - start )) s, log $(FLOW_OUT)/2_place.log"

# The placed DEF for the early sign-off run
early-def: $(FLOW_OUT)/2_place.odb
	@echo "early-def: $(FLOW_OUT)/2_place.def"

# Picture of the placed layout
picture: $(FLOW_OUT)/2_place.png

$(FLOW_OUT)/2_place.png: $(FLOW_OUT)/2_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/2_place.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(FLOW_OUT)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/picture.log; exit 1; }
	@echo "picture: $@"

# Congestion estimate of the placed cells after the tree
.PHONY: congestion-picture
congestion-picture: $(FLOW_OUT)/3_cts_congestion.png

$(FLOW_OUT)/3_cts_congestion.png: $(FLOW_OUT)/3_cts.odb flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/3_cts.def PICTURE_PNG=$@ \
	  $(OPENROAD) -no_init -no_splash -exit flow/congestion_picture.tcl > $(FLOW_OUT)/congestion_picture.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/congestion_picture.log; exit 1; }
	@echo "picture: $@"

# Floorplan and scan check on the placed DEF
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --config $(FLOW_CONFIG) $(addprefix --lef ,$(LEFS))

check-floorplan: $(FLOW_OUT)/2_place.odb
	$(CHECK_FLOORPLAN) --def $(FLOW_OUT)/2_place.def

check-floorplan-selftest: $(FLOW_OUT)/2_place.odb
	$(PYTHON) tests/cases/floorplan_bad/run.py --def $(FLOW_OUT)/2_place.def --out $(FLOW_OUT)/selftest \
	  -- $(CHECK_FLOORPLAN)

# The placement stage must stop on a constraint that matches nothing
check-stage-selftest: $(NETLIST)
	@rm -rf build/selftest_stage && mkdir -p build/selftest_stage
	@{ cat $(SDC_FUNC); echo 'set_false_path -from [get_ports in_no_such_port]'; } > build/selftest_stage/bad.sdc
	@if $(MAKE) --no-print-directory FLOW_OUT=build/selftest_stage SDC_FUNC=build/selftest_stage/bad.sdc \
	    build/selftest_stage/2_place.odb > build/selftest_stage/make.log 2>&1; then \
	  echo "check-stage-selftest: the bad constraint went through"; exit 1; fi
	@grep -q "a constraint matches nothing" build/selftest_stage/make.log || \
	  { tail -5 build/selftest_stage/make.log; echo "check-stage-selftest: failed for another reason"; exit 1; }
	@echo "check-stage-selftest: the placement stage stopped on the bad constraint"

# Equivalence of the placed netlist with the RTL
equiv: $(FLOW_OUT)/2_place.odb
	$(EQUIV) $(FLOW_OUT)/2_place.v place

# Sign-off checks that need only the sources
signoff-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(THREADS)

signoff-function-b0: b0-rtl b0-tb
	signoff run signoff/$(TOP)_b0.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-b0 -j $(THREADS)

# Constraints and taps on the placed layout
signoff-early: $(FLOW_OUT)/2_place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_OUT)/2_place.def --out build/signoff/ci-early -j $(THREADS)

signoff-early-c0: c0-place
	signoff run signoff/$(TOP)_c0.toml --early build/c0/flow/2_place.def --out build/signoff/ci-early-c0 -j $(THREADS)

signoff-function-d0: d0-rtl b0-tb
	signoff run signoff/$(TOP)_d0.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-d0 -j $(THREADS)

signoff-early-d0: d0-place
	signoff run signoff/$(TOP)_d0.toml --early build/d0/flow/2_place.def --out build/signoff/ci-early-d0 -j $(THREADS)

signoff-early-e0: e0-place
	signoff run signoff/$(TOP)_e0.toml --early build/e0/flow/2_place.def --out build/signoff/ci-early-e0 -j $(THREADS)

model-test:
	$(PYTHON) model/test_model.py

# The test command of the README
# The RTL checks of A0, B0 and D0 run side by side, each with its own folder;
# E0 shares C0's synthesis and B0's RTL, so its placement and checks follow
ci: model-test
	@$(MAKE) --no-print-directory -j 3 signoff-function signoff-function-b0 signoff-function-d0
	@$(MAKE) --no-print-directory gate-activity gate-activity-b0 gate-activity-d0 gate-activity-selftest \
	  spare-usage-selftest spare-check-selftest sram-read-selftest pin-check-selftest place check-floorplan check-floorplan-selftest \
	  check-stage-selftest equiv signoff-early d0-check-floorplan signoff-early-d0 \
	  e0-check-floorplan e0-check-floorplan-selftest outline-check-selftest route-overflow-selftest \
	  lef-compare-selftest signoff-early-e0
	@echo "ci: all checks passed"

# Stages after placement
.PHONY: cts route eco finish gds signoff power-sources

STAGE_SETUP  = $(SDC_FUNC) flow/corners.tcl $(FLOW_CONFIG) flow/checks.tcl tools/tools.mk
CTS_INPUTS   = $(FLOW_OUT)/2_place.odb $(STAGE_SETUP) flow/clock.tcl flow/spares.tcl flow/scan.tcl
ROUTE_INPUTS = $(FLOW_OUT)/3_cts.odb $(STAGE_SETUP) flow/route.tcl
ECO_INPUTS   = $(FLOW_OUT)/4_route.odb $(STAGE_SETUP) flow/eco.tcl flow/spares.tcl flow/scan.tcl
FINISH_INPUTS = $(FLOW_OUT)/5_eco.odb $(STAGE_SETUP) flow/finish.tcl
PYTHON_EXE  ?= python3
export CTS_OPTIONS ECO_HOLD_OPTIONS

# Run a router stage script, show its progress lines and time it
# A failed stage loses its database, since some checks come after it is written.
define run_stage
	@echo "$(1): running the router's $(2) script"
	@start=$$(date +%s); \
	$(PNR) flow/$(2).tcl > $(FLOW_OUT)/$(3).log 2>&1 || { tail -30 $(FLOW_OUT)/$(3).log; rm -f $@; exit 1; }; \
	grep -E '^($(1)|check):' $(FLOW_OUT)/$(3).log; \
	echo "make: $(1) took $$(( $$(date +%s) - start )) s, log $(FLOW_OUT)/$(3).log"
endef

# Clock tree, repair and legalization
cts: $(FLOW_OUT)/3_cts.odb

$(FLOW_OUT)/cts.md5: $(FLOW_OUT)/2_place.odb FORCE
	$(call stamp,$(CTS_INPUTS),CTS_OPTIONS=$(CTS_OPTIONS))

$(FLOW_OUT)/3_cts.odb: $(FLOW_OUT)/cts.md5
	$(call run_stage,cts,clock,3_cts)

# Global route, antenna and timing repair, detailed route
route: $(FLOW_OUT)/4_route.odb

$(FLOW_OUT)/route.md5: $(FLOW_OUT)/3_cts.odb FORCE
	$(call stamp,$(ROUTE_INPUTS),)

$(FLOW_OUT)/4_route.odb: $(FLOW_OUT)/route.md5
	$(call run_stage,route,route,4_route)

# Last timing repair on the routed wires
eco: $(FLOW_OUT)/5_eco.odb

$(FLOW_OUT)/eco.md5: $(FLOW_OUT)/4_route.odb FORCE
	$(call stamp,$(ECO_INPUTS),)

$(FLOW_OUT)/5_eco.odb: $(FLOW_OUT)/eco.md5
	$(call run_stage,eco,eco,5_eco)

# Fill, extracted timing and the final views
finish: $(FLOW_OUT)/6_final.gds
gds: finish

$(FLOW_OUT)/finish.md5: $(FLOW_OUT)/5_eco.odb FORCE
	$(call stamp,$(FINISH_INPUTS),)

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/finish.md5
	$(call run_stage,finish,finish,6_final)

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.odb flow/gds_merge.py
	@echo "gds: merging the cells' layouts into $@"
	@$(PYTHON_EXE) flow/gds_merge.py --def $(FLOW_OUT)/6_final.def --out $@ \
	  $(addprefix --lef ,$(LEFS)) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  $(foreach m,1024x64 1024x32,--gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(m)_c2_bm_bist.gds) \
	  --map $(PLATFORM_DIR)/sg13g2.map > $(FLOW_OUT)/6_final_gds.log 2>&1 || { tail -20 $(FLOW_OUT)/6_final_gds.log; rm -f $@; exit 1; }
	@grep -E '^gds:' $(FLOW_OUT)/6_final_gds.log

# Whole sign-off on an up-to-date build; it reads the files under build/flow
# The revisions' sign-off runs go side by side, each with its own log
# and output folder. The own checks share work folders, so they run one
# revision at a time after them.
REVISIONS       := a0 b0 c0 d0 e0
SIGNOFF_THREADS ?= 3
SIGNOFF_CONFIG_a0 := signoff/$(TOP).toml
SIGNOFF_CONFIG_b0 := signoff/$(TOP)_b0.toml
SIGNOFF_CONFIG_c0 := signoff/$(TOP)_c0.toml
SIGNOFF_CONFIG_d0 := signoff/$(TOP)_d0.toml
SIGNOFF_CONFIG_e0 := signoff/$(TOP)_e0.toml

.PHONY: signoff release-signoff $(addprefix signoff-run-,$(REVISIONS)) $(addprefix release-run-,$(REVISIONS))
signoff:
	@test "$(FLOW_OUT)" = build/flow || { echo "signoff: reads build/flow, not $(FLOW_OUT)"; exit 1; }
	$(MAKE) --no-print-directory FLOW_OUT=$(FLOW_OUT) finish
	$(MAKE) --no-print-directory FLOW_OUT=$(FLOW_OUT) b0 b0-synth b0-tb
	$(MAKE) --no-print-directory c0
	$(MAKE) --no-print-directory d0
	$(MAKE) --no-print-directory e0
	@status=0; \
	$(MAKE) --no-print-directory -k -j 5 $(addprefix signoff-run-,$(REVISIONS)) || status=1; \
	for revision in $(REVISIONS); do \
	  case $$revision in a0) target=own-checks;; *) target=own-checks-$$revision;; esac; \
	  echo "signoff: own checks of $$revision"; \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

$(addprefix signoff-run-,$(REVISIONS)): signoff-run-%:
	@mkdir -p build/signoff
	@echo "signoff: $* started, log build/signoff/$*.log"
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_$*) --out build/signoff/$* -j $(SIGNOFF_THREADS) --record \
	  > build/signoff/$*.log 2>&1 || status=1; \
	grep -E '^(FAIL|SIGNOFF)|^ +fail ' build/signoff/$*.log; \
	exit $$status

# The release bars of every revision on the layouts that make signoff built
release-signoff:
	@$(MAKE) --no-print-directory -k -j 5 $(addprefix release-run-,$(REVISIONS))

$(addprefix release-run-,$(REVISIONS)): release-run-%:
	@mkdir -p build/signoff
	@echo "release: $* started, log build/signoff/$*_release.log"
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_$*) --release --out build/signoff/$*_release -j $(SIGNOFF_THREADS) \
	  > build/signoff/$*_release.log 2>&1 || status=1; \
	grep -E '^(FAIL|SIGNOFF)|^ +fail ' build/signoff/$*_release.log; \
	exit $$status

# Feed points of the IR check from the final layout's TopMetal1 straps
power-sources: $(FLOW_OUT)/6_final.odb
	$(PYTHON) scripts/power_sources.py $(FLOW_OUT)/6_final.def --pitch 150 --core-y 15.12 -o signoff/$(TOP)_sources.toml

clean:
	rm -rf $(SYNTH_OUT) $(FLOW_OUT)

FORCE:

# Own checks of what sign-off does not measure
# They read the layout files that exist and never run a flow stage.
.PHONY: own-checks own-checks-b0 gate-activity gate-activity-b0 gate-activity-selftest own-selftests scan-shift-sim scan-shift-sim-selftest reset-xcheck reset-xcheck-selftest \
        spare-check spare-check-selftest outline-check outline-check-selftest \
        clock-check clock-check-selftest idle-power idle-power-selftest

OWN_NETLIST   ?= $(firstword $(wildcard $(FLOW_OUT)/6_final.v) $(FLOW_OUT)/2_place.v)
OWN_DEF       ?= $(firstword $(wildcard $(FLOW_OUT)/6_final.def) $(FLOW_OUT)/2_place.def)
CLOCK_LAYOUT  ?= $(firstword $(wildcard $(FLOW_OUT)/6_final.def $(FLOW_OUT)/3_cts.odb) $(FLOW_OUT)/2_place.odb)
CLOCK_SPEF    ?=
POWER_SPEF    ?=
SPARE_CHECK   = $(PYTHON) scripts/spare_check.py $(addprefix --lef ,$(LEFS))
OUTLINE_CHECK = $(PYTHON) scripts/outline_check.py $(addprefix --lef ,$(LEFS))
CLOCK_CHECK   = $(PNR) scripts/clock_check.tcl
export CLOCK_SPEF POWER_SPEF

own-checks: scan-shift-sim reset-xcheck spare-check outline-check clock-check idle-power gate-activity
	@echo "own-checks: all passed"

own-selftests: scan-shift-sim-selftest reset-xcheck-selftest spare-check-selftest outline-check-selftest \
               clock-check-selftest idle-power-selftest gate-activity-selftest spare-usage-selftest \
               gds-xor-selftest sram-read-selftest pin-check-selftest
	@echo "own-selftests: all passed"

# The own checks of B0 on its layout, RTL and bench, and its checks against A0
own-checks-b0: b0-rtl b0-tb
	$(MAKE) --no-print-directory FLOW_OUT=$(B0_FLOW) RTL_FILES=$(B0_DIR)/rtl/files.f \
	  scan-shift-sim reset-xcheck outline-check clock-check
	OUT=build/own_power_b0 RTL_LIST=$(B0_DIR)/rtl/files.f BENCH_DIR=$(B0_DIR)/tb \
	  scripts/idle_power.sh $(B0_FLOW)/6_final.v $(B0_FLOW)/6_final.def
	$(MAKE) --no-print-directory gate-activity-b0 b0-spares b0-xor
	@echo "own-checks-b0: all passed"

gate-activity:
	scripts/gate_activity.sh $(RTL_FILES) build/own/gate_activity

gate-activity-selftest:
	scripts/gate_activity_selftest.sh

gate-activity-b0: b0-rtl
	scripts/gate_activity.sh --b0 $(B0_DIR)/rtl/files.f build/own/gate_activity_b0

scan-shift-sim:
	scripts/scan_shift_sim.sh $(OWN_NETLIST)

scan-shift-sim-selftest:
	tests/cases/scan_bad/run.sh $(OWN_NETLIST)

reset-xcheck:
	$(XCHECK) $(RTL_FILES) build/own/xcheck

reset-xcheck-selftest:
	tests/cases/xcheck_bad/run.sh $(XCHECK)

# A0's spares: at least 2% of the cell area and a small set in every square of logic
spare-check:
	$(SPARE_CHECK) --def $(OWN_DEF) --min-share 2.0

spare-check-selftest:
	tests/cases/spare_bad/run.sh $(SPARE_CHECK)

outline-check:
	$(OUTLINE_CHECK) --def $(OWN_DEF)

outline-check-selftest:
	tests/cases/outline_bad/run.sh $(OUTLINE_CHECK)

# The global-route overflow check of the route stage, on written reports
.PHONY: route-overflow-selftest
route-overflow-selftest:
	$(PYTHON) tests/cases/route_overflow/run.py

# The abstract's outline, pins and obstructions against a released one
# (ABSTRACT_REF, such as E0's LEF of release 1.3)
.PHONY: e0-abstract-compare lef-compare-selftest
e0-abstract-compare:
	@test -n "$(ABSTRACT_REF)" || { echo "e0-abstract-compare: give ABSTRACT_REF=released LEF"; exit 1; }
	$(PYTHON) scripts/lef_compare.py $(ABSTRACT_REF) $(HANDOFF_DIR)/e0/$(TOP).lef

lef-compare-selftest:
	tests/cases/lef_compare/run.sh

clock-check:
	CLOCK_LAYOUT=$(CLOCK_LAYOUT) $(CLOCK_CHECK)

clock-check-selftest:
	tests/cases/clock_bad/run.sh $(CLOCK_CHECK)

idle-power:
	scripts/idle_power.sh $(OWN_NETLIST) $(OWN_DEF)

idle-power-selftest:
	tests/cases/power_bad/run.sh $(OWN_NETLIST) $(OWN_DEF)

# Worst paths of the final layout from a whole sign-off run, for the run record
WORST_RUN ?= build/signoff/a0
.PHONY: worst-paths worst-paths-selftest
worst-paths: $(FLOW_OUT)/6_final.odb
	@test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "worst-paths: give RUN=rNN and COMMIT=hash"; exit 1; }
	@mkdir -p build/paths_work
	PATHS_OUT=build/paths_work/final $(PNR) flow/report_paths.tcl > build/paths_work/final.log 2>&1 \
	  || { tail -20 build/paths_work/final.log; exit 1; }
	$(PYTHON) scripts/worst_paths.py $(WORST_RUN) --paths build/paths_work/final --record r10 \
	  --run $(RUN) --commit $(COMMIT) -o runs/r10_worst_paths.rst

worst-paths-selftest:
	tests/cases/worst_paths_bad/run.sh $(WORST_RUN) build/paths_work/final

# Revisions B0 and C0 and the hand-off views
include b0.mk
include c0.mk
include d0.mk
include e0.mk
include handoff.mk

.PHONY: handoff-selftest
handoff-selftest:
	PNR="$(PNR)" tests/cases/handoff_bad/run.sh
