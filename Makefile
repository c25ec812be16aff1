# ------------------------------------------------------------------
# Makefile : demapper block build
# ------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := place

include mk/design.mk
-include mk/lib.mk
include mk/sdc.mk
-include tools/tools.mk
-include tools/equiv.mk
include mk/flow.mk
-include tools/gatesim.mk
include mk/checks.mk
include mk/crosstalk.mk
include mk/ci.mk
include mk/signoff.mk
include mk/eco.mk
-include tools/eco.mk
include mk/handoff.mk

# ------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------

# Hooks: every makefile included above may add its own recipe.
.PHONY: test ci
test::
	@:

ci:: test
