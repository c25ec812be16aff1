# ------------------------------------------------------------------
# design.mk : which layout the checks and hand-off judge
# ------------------------------------------------------------------
# Include first: the makefiles after it keep what is set here.

BUILD     ?= build
ECO       ?= 1
ECO_BUILD ?= $(BUILD)/eco
ECO_SRC   ?= $(ECO_BUILD)/src

# Release 1.4 is ECOs 1 and 2 on the frozen layout of release 1.2. The
# sign-off runs, the project's checks and the hand-off judge the ECOs' results;
# ECO=0 turns them back to the frozen release, whose layout is built
# first in either case.
ifeq ($(ECO),1)
result_dir     = $(ECO_BUILD)/$(1)
result_summary = $(ECO_BUILD)/$(1)/reports/eco.summary
signoff_config = signoff/$(1)_eco.toml
else
result_dir     = $(BUILD)/$(1)
result_summary = $(BUILD)/$(1)/reports/route.summary
signoff_config = signoff/$(1).toml
endif

# ------------------------------------------------------------------
# Results of each level
# ------------------------------------------------------------------

# Netlist, layout and parasitics, and the slice's views
result_views = $(call result_dir,$(1))/views
result_model = $(call result_views,$(1))/$(1)_$(2).lib

ifeq ($(ECO),1)
CHECK_SLICE_NETLIST   ?= $(call result_dir,idm_slice)/final.v
CHECK_SLICE_SPEF      ?= $(call result_dir,idm_slice)/final.spef
CHECK_SLICE_DEF       ?= $(call result_dir,idm_slice)/final.def
CHECK_TOP_NETLIST     ?= $(call result_dir,idm_top)/final.v
CHECK_TOP_SPEF        ?= $(call result_dir,idm_top)/final.spef
CHECK_TOP_DEF         ?= $(call result_dir,idm_top)/final.def
CHECK_SLICE_MODEL     ?= $(call result_model,idm_slice,$(1))
CHECK_DIR             ?= $(ECO_BUILD)/checks
XTALK_DEF             ?= $(call result_dir,idm_slice)/final.def
XTALK_TOP_DEF         ?= $(call result_dir,idm_top)/final.def
GATESIM_SLICE_NETLIST ?= $(call result_dir,idm_slice)/final.v
GATESIM_TOP_NETLIST   ?= $(call result_dir,idm_top)/final.v
GATESIM_OUT           ?= $(ECO_BUILD)/gatesim
EQUIV_SLICE_NETLIST   ?= $(call result_dir,idm_slice)/final.v
EQUIV_TOP_NETLIST     ?= $(call result_dir,idm_top)/final.v
EQUIV_SLICE_HINTS     ?= $(ECO_BUILD)/idm_slice/synth/stages
EQUIV_TOP_HINTS       ?= $(ECO_BUILD)/idm_top/synth/stages
EQUIV_OUT             ?= $(ECO_BUILD)/eq
SIGNOFF_DIR           ?= $(ECO_BUILD)/signoff
HANDOFF_DIR           ?= $(ECO_BUILD)/handoff
HANDOFF_WORK          ?= $(ECO_BUILD)/handoff_work
endif

# The equivalence runs compare the ECO'd netlists with the patched RTL.
ifeq ($(ECO),1)
EQUIV_RTL ?= $(addprefix $(ECO_SRC)/,$(SYNTH_RTL))
endif
