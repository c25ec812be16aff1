# ------------------------------------------------------------------
# lib.mk : approved cell libraries derived from the kit
# ------------------------------------------------------------------
PYTHON     ?= python3
KIT_DIR    ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR    := build/lib

# Liberty by corner
# One file per kit library, because the kit's groups differ in their
# library defaults (default_max_transition is 320 ps in AO, 4000 ps in
# SIMPLE), which a merged file would change. No SLVT sequential cell is
# approved, so SEQ has no SL file.
LIB_GROUPS := AO OA SIMPLE INVBUF SEQ
LIB_VTS    := R L SL
lib_files   = $(filter-out %_SEQ_SL_$(1).lib.gz,$(foreach vt,$(LIB_VTS),$(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7_$(group)_$(vt)_$(1).lib.gz)))
LIB_SS     := $(call lib_files,SS)
LIB_TT     := $(call lib_files,TT)
LIB_FF     := $(call lib_files,FF)

# Macros
# The views are typical only; every corner reads the same file.
LIB_MACROS     := fakeram_256x128 fakeram7_64x256 fakeram7_256x256
LIB_MACRO_LIB  := $(LIB_MACROS:%=$(LIB_DIR)/%.lib)
LIB_MACRO_LEF  := $(LIB_MACROS:%=$(LIB_DIR)/%.lef)

# Physical views and lists
LIB_TECH_LEF   := $(LIB_DIR)/asap7_tech.lef
LIB_CELL_LEF   := $(LIB_DIR)/asap7_cells.lef
LIB_APPROVED   := $(LIB_DIR)/approved_cells.txt
LIB_REMOVED    := $(LIB_DIR)/removed_cells.txt

LIB_OUTPUTS := $(LIB_SS) $(LIB_TT) $(LIB_FF) $(LIB_MACRO_LIB) $(LIB_MACRO_LEF) \
               $(LIB_TECH_LEF) $(LIB_CELL_LEF) $(LIB_APPROVED) $(LIB_REMOVED)

# Derivation
# The libraries are derived again when the content of the script or of
# the kit's Liberty and LEF folders changes, not their dates. The stamp
# holds the command and their sums and is rewritten only when that text
# differs, as the layout stages' (mk/flow.mk).
LIB_KIT_FILES := $(sort $(wildcard $(KIT_DIR)/lib/NLDM/*) $(wildcard $(KIT_DIR)/lef/*))
lib_command    = $(PYTHON) scripts/cell_list.py --kit $(KIT_DIR) --out $(LIB_DIR)

STAMPS              += lib
stamp_file_lib       = $(LIB_DIR)/stamps/lib.sha256
stamp_header_lib     = echo '$(lib_command)';
stamp_inputs_lib    := scripts/cell_list.py $(LIB_KIT_FILES)
stamp_outputs_lib    = $(LIB_OUTPUTS)

$(LIB_DIR)/stamps/lib.sha256: $(stamp_inputs_lib) FORCE
	$(call stamp_update,lib)

$(LIB_OUTPUTS) &: $(LIB_DIR)/stamps/lib.sha256
	$(lib_command)
	ls $(LIB_OUTPUTS) > /dev/null
