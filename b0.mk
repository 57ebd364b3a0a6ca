# Erft-HDR revision B0: the A0 database changed by a metal-only ECO

B0_DIR   := build/b0
B0_FLOW  := $(B0_DIR)/flow
B0_SYNTH := $(B0_DIR)/synth
B0_RTL_PATCH := eco/b0_rtl.patch
B0_TB_PATCH  := eco/b0_tb.patch

.PHONY: b0 b0-rtl b0-tb b0-synth b0-eco b0-spares b0-xor spare-usage-selftest gds-xor-selftest

b0: $(B0_FLOW)/6_final.gds

# Copy the RTL and the testbench and apply the B0 patches to the copies
b0-rtl: $(B0_DIR)/rtl/files.f
b0-tb: $(B0_DIR)/tb/erft_hdr_tb.sv

$(B0_DIR)/rtl.md5: FORCE
	$(call stamp,$(RTL_FILES) $(RTL_SOURCES) $(B0_RTL_PATCH),)

$(B0_DIR)/rtl/files.f: $(B0_DIR)/rtl.md5
	@rm -rf $(B0_DIR)/rtl
	@cp -r rtl $(B0_DIR)/rtl
	@cd $(B0_DIR) && patch -p0 --quiet --no-backup-if-mismatch < $(CURDIR)/$(B0_RTL_PATCH)
	@sed -i 's|^rtl/|$(B0_DIR)/rtl/|' $@
	@echo "b0: RTL patched in $(B0_DIR)/rtl"

$(B0_DIR)/tb.md5: FORCE
	$(call stamp,$(wildcard tb/*.sv tb/models/*.v) $(B0_TB_PATCH),)

$(B0_DIR)/tb/erft_hdr_tb.sv: $(B0_DIR)/tb.md5
	@rm -rf $(B0_DIR)/tb
	@cp -r tb $(B0_DIR)/tb
	@cd $(B0_DIR) && patch -p0 --quiet --no-backup-if-mismatch < $(CURDIR)/$(B0_TB_PATCH)
	@echo "b0: testbench patched in $(B0_DIR)/tb"

# Synthesis of the B0 RTL, the reference of the equivalence check
b0-synth: $(B0_DIR)/rtl/files.f
	@$(MAKE) --no-print-directory synth SYNTH_OUT=$(B0_SYNTH) RTL_FILES=$(B0_DIR)/rtl/files.f

# Spare-cell ECO on the final A0 database
B0_ECO_INPUTS = $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.spef $(SDC_FUNC) flow/b0_eco.tcl \
                flow/corners.tcl flow/checks.tcl flow/config.tcl tools/tools.mk

b0-eco: $(B0_FLOW)/6_final.odb

$(B0_FLOW)/eco.md5: $(FLOW_OUT)/6_final.gds FORCE
	$(call stamp,$(B0_ECO_INPUTS),)

$(B0_FLOW)/6_final.odb: $(B0_FLOW)/eco.md5
	@echo "b0: running the router's ECO script on $(FLOW_OUT)/6_final.odb"
	@start=$$(date +%s); \
	A0_BUILD=$(FLOW_OUT) FLOW_BUILD=$(B0_FLOW) $(PNR) flow/b0_eco.tcl > $(B0_FLOW)/b0_eco.log 2>&1 \
	  || { tail -30 $(B0_FLOW)/b0_eco.log; rm -f $@; exit 1; }; \
	grep -E '^(b0|check):' $(B0_FLOW)/b0_eco.log; \
	echo "make: the B0 ECO took $$(( $$(date +%s) - start )) s, log $(B0_FLOW)/b0_eco.log"

$(B0_FLOW)/6_final.gds: $(B0_FLOW)/6_final.odb flow/gds_merge.py
	@echo "gds: merging the cells' layouts into $@"
	@$(PYTHON_EXE) flow/gds_merge.py --def $(B0_FLOW)/6_final.def --out $@ \
	  $(addprefix --lef ,$(LEFS)) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  $(foreach m,1024x64 1024x32,--gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(m)_c2_bm_bist.gds) \
	  --map $(PLATFORM_DIR)/sg13g2.map > $(B0_FLOW)/6_final_gds.log 2>&1 || { tail -20 $(B0_FLOW)/6_final_gds.log; rm -f $@; exit 1; }
	@grep -E '^gds:' $(B0_FLOW)/6_final_gds.log

# Checks of the ECO against A0: spare cells used by each change, and the
# XOR of the base layers
b0-spares: $(B0_FLOW)/6_final.odb
	$(PYTHON) scripts/spare_usage.py $(FLOW_OUT)/6_final.def $(B0_FLOW)/6_final.def --report $(B0_DIR)/spares.rpt

b0-xor: $(B0_FLOW)/6_final.gds
	$(PYTHON_EXE) scripts/gds_xor.py $(FLOW_OUT)/6_final.gds $(B0_FLOW)/6_final.gds --report $(B0_DIR)/xor.rpt

spare-usage-selftest:
	scripts/spare_usage_selftest.sh

gds-xor-selftest:
	scripts/gds_xor_selftest.sh $(FLOW_OUT)/6_final.gds
