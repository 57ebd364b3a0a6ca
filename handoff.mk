# Erft-HDR hand-off views

HANDOFF_DIR     := build/handoff
HANDOFF_WORK    := build/handoff_work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SDC_CAPTURE     ?= constraints/erft_hdr_capture.sdc
HANDOFF_SDC_shift   = $(SDC_SHIFT)
HANDOFF_SDC_capture = $(SDC_CAPTURE)

.PHONY: handoff
handoff: handoff-a0 handoff-b0 handoff-c0 handoff-d0 handoff-e0

# Run one view of the router's hand-off script on a revision and time it
# $(1) revision, $(2) database folder, $(3) view, $(4) log name, $(5) settings,
# $(6) files to remove on failure
define handoff_run
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	@echo "handoff: $(1) $(4)"
	@start=$$(date +%s); \
	FLOW_BUILD=$(2) FLOW_CONFIG=$(HANDOFF_CONFIG_$(1)) HANDOFF_VIEW=$(3) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) $(5) \
	  $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/$(1)/$(4).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$(4).log; rm -f $(6); exit 1; }; \
	grep -E '^handoff:' $(HANDOFF_WORK)/$(1)/$(4).log; \
	echo "make: handoff $(1) $(4) took $$(( $$(date +%s) - start )) s, log $(HANDOFF_WORK)/$(1)/$(4).log"
endef

# Liberty and SPEF of one corner
# $(1) revision, $(2) database folder, $(3) corner
define handoff_corner
$(HANDOFF_DIR)/$(1)/$(TOP)_$(3).lib $(HANDOFF_DIR)/$(1)/$(TOP)_$(3).spef &: $(HANDOFF_WORK)/$(1)/database.md5 \
    $(HANDOFF_WORK)/$(1)/model.sdc flow/handoff.tcl
	$$(call handoff_run,$(1),$(2),corner,corner_$(3),HANDOFF_CORNER=$(3) HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/model.sdc,$(HANDOFF_DIR)/$(1)/$(TOP)_$(3).*)
endef

# Stand-alone SDC of one mode, read back on its own
# $(1) revision, $(2) database folder, $(3) mode, $(4) the mode's SDC
define handoff_mode
$(HANDOFF_DIR)/$(1)/$(TOP)_$(3).sdc: $(4) $(SDC_INCLUDE_DIR)/sdc.tcl flow/handoff.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(TOP)_$(corner).spef)
	$$(call handoff_run,$(1),$(2),sdc,sdc_$(3),HANDOFF_MODE=$(3) HANDOFF_SDC=$(4),$$@)

$(HANDOFF_WORK)/$(1)/readback_$(3)_%.ok: $(HANDOFF_DIR)/$(1)/$(TOP)_$(3).sdc
	$$(call handoff_run,$(1),$(2),readback,readback_$(3)_$$*,HANDOFF_MODE=$(3) HANDOFF_CORNER=$$* HANDOFF_SDC=$$<,$$@)
	@touch $$@
endef

# Every view of a revision from its final database
# The views follow the checksum of the database and never run the flow, so
# bring the database up to date first where the flow has changed.
# $(1) revision, $(2) database folder, $(3) modes, $(4) flow settings, $(5) functional SDC
define handoff_revision
HANDOFF_CONFIG_$(1) := $(4)
HANDOFF_VIEWS_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(TOP),.gds .lef .v _pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(3),_$(mode).sdc))

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/$(TOP).md5
	@echo "handoff: $(1) views in $(HANDOFF_DIR)/$(1), from $(2)"
	@cd $(HANDOFF_DIR)/$(1) && ls -l $$(notdir $$(HANDOFF_VIEWS_$(1)))

$(HANDOFF_DIR)/$(1)/$(TOP).md5: $$(HANDOFF_VIEWS_$(1)) $(HANDOFF_WORK)/$(1)/models.ok \
    $(foreach mode,$(3),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/readback_$(mode)_$(corner).ok))
	@cd $(HANDOFF_DIR)/$(1) && md5sum $$(notdir $$(HANDOFF_VIEWS_$(1))) > $(TOP).md5

$(HANDOFF_WORK)/$(1)/database.md5: FORCE
	@mkdir -p $$(@D)
	@md5sum $(2)/6_final.odb $(2)/6_final.gds > $$@.new 2> /dev/null || \
	  { rm -f $$@.new; echo "handoff: no final database of $(1) in $(2)"; exit 1; }
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "make: database of $(1) changed"; fi

$(HANDOFF_DIR)/$(1)/$(TOP).gds: $(HANDOFF_WORK)/$(1)/database.md5
	@mkdir -p $$(@D)
	cp $(2)/6_final.gds $$@

$(HANDOFF_DIR)/$(1)/$(TOP).lef: $(HANDOFF_WORK)/$(1)/database.md5 flow/handoff.tcl
	$$(call handoff_run,$(1),$(2),abstract,abstract,,$$@)

$(HANDOFF_DIR)/$(1)/$(TOP).v $(HANDOFF_DIR)/$(1)/$(TOP)_pg.v &: $(HANDOFF_WORK)/$(1)/database.md5 \
    flow/handoff.tcl $(4)
	$$(call handoff_run,$(1),$(2),netlist,netlist,,$(HANDOFF_DIR)/$(1)/$(TOP)*.v)

# Drop the driving cells for the timing models
# A driving cell counts into every arc that starts at its pin, and the chip
# drives the pins with cells of its own.
$(HANDOFF_WORK)/$(1)/model.sdc: $(5)
	@mkdir -p $$(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' $$< > $$@

$(HANDOFF_WORK)/$(1)/models.ok: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(TOP)_$(corner).lib)
	$$(call handoff_run,$(1),$(2),models,models,,$$@)
	@touch $$@

$$(foreach corner,$(HANDOFF_CORNERS),$$(eval $$(call handoff_corner,$(1),$(2),$$(corner))))
$$(foreach mode,$(3),$$(eval $$(call handoff_mode,$(1),$(2),$$(mode),$$(if $$(filter func,$$(mode)),$(5),$$(HANDOFF_SDC_$$(mode))))))
endef

$(eval $(call handoff_revision,a0,build/flow,func shift capture,flow/config.tcl,$(SDC_FUNC)))
$(eval $(call handoff_revision,b0,build/b0/flow,func shift capture,flow/config.tcl,$(SDC_FUNC)))
$(eval $(call handoff_revision,c0,build/c0/flow,func shift capture,flow/config_c0.tcl,$(SDC_FUNC)))
$(eval $(call handoff_revision,d0,build/d0/flow,func shift capture,flow/config_d0.tcl,$(D0_SDC_FUNC)))
$(eval $(call handoff_revision,e0,build/e0/flow,func shift capture,flow/config_e0.tcl,$(SDC_FUNC)))

# XOR of B0 against A0
$(HANDOFF_DIR)/b0/xor_a0.rpt: $(HANDOFF_DIR)/a0/$(TOP).gds $(HANDOFF_DIR)/b0/$(TOP).gds $(wildcard scripts/gds_xor.py)
	@test -f scripts/gds_xor.py || { echo "handoff: scripts/gds_xor.py is missing, so B0 has no XOR against A0"; exit 1; }
	@echo "handoff: b0 XOR against a0"
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/gds_xor.py $(HANDOFF_DIR)/a0/$(TOP).gds $(HANDOFF_DIR)/b0/$(TOP).gds --report $@ \
	  > $(HANDOFF_WORK)/b0/xor.log 2>&1 || { tail -20 $(HANDOFF_WORK)/b0/xor.log; exit 1; }; \
	tail -5 $(HANDOFF_WORK)/b0/xor.log; \
	echo "make: XOR of b0 against a0 took $$(( $$(date +%s) - start )) s, log $(HANDOFF_WORK)/b0/xor.log"

handoff-b0: $(HANDOFF_DIR)/b0/xor_a0.rpt
