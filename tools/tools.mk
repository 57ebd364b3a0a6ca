# Tool commands

SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= laypnr

# Synthesis reads its settings from the environment
SYNTH        = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_COUNTS = $(SYNTH_TOOL) counts

# The router runs one script and exits
PNR          = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# An SDC that sources the sign-off procedures reads them from here
SDC_INCLUDE_DIR ?= /opt/signoff

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version

# Equivalence of a layout netlist with the RTL
EQUIV        = tools/equiv.sh

# Four-state reset check of the RTL
XCHECK       = tools/xcheck.sh

# Clock tree builder options that only this router has: the skew bound keeps
# the SRAM clocks from arriving far ahead of their capture registers
CTS_OPTIONS ?= -max_skew 0.4

# Hold repair options of this router for an ECO that leaves ends meeting the
# target alone (revision C0)
ECO_HOLD_OPTIONS_C0 ?= -hold_missed_only
