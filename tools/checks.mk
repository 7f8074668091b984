# tool commands for the project's own checks; the targets are in scripts/checks.mk

# check_simulate FILE_LIST,TOPS: a four-state run from X, without timing, that exits nonzero on $error
# A run that hangs is stopped after 15 minutes and fails.
check_simulate = timeout 900 poppy sim -f $(1) $(foreach top,$(2),--top $(top)) --timescale 1ns/1ps -nospecify --threads 2

# check_synthesize NETLIST,SOURCES: a plain mapping of a faulty RTL copy, at the slow corner in RVT
# The bad netlists need to simulate, not to meet timing, so no constraints are read.
CHECK_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CHECK_SYNTH_LIBS = \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach macro,$(MACRO_MASTERS),$(CHECK_LIB_DIR)/$(macro).lib)
check_synthesize = gatesyn --top kookaburra $(foreach lib,$(CHECK_SYNTH_LIBS),--lib $(lib)) --threads 4 \
  --clock-gating --clock-gate ICGx1_ASAP7_75t_R --same-polarity --dont-use 'DFFHQx4*' \
  -o $(1) $(2) -y $(CHECK_RTL_DIR) +libext+.sv

# the layout tool runs the OpenROAD scripts of the timing checks and writes the stitched netlist
LAYOUT ?= laypnr -exit

include scripts/checks.mk
