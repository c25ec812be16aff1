# ------------------------------------------------------------------
# sdc.mk : SDC files that each entry SDC reads
# ------------------------------------------------------------------
# Include before tools/tools.mk and mk/flow.mk, whose rules expand
# sdc_files when read.

# $(call sdc_files,SDC): the SDC and every file that it sources, read
# from its source lines and those of the files it reaches. The sign-off
# timing procedures are one of them. Each list is read once a make run.
sdc_files = $(or $(sdc_list_$(1)),$(eval sdc_list_$(1) := $(call sdc_read,$(1)))$(sdc_list_$(1)))

# A source line that cannot be resolved stops make, because a missing
# file would leave a stage blind to its constraints.
sdc_read = $(shell python3 scripts/sdc_sources.py $(1))$(if $(filter 0,$(.SHELLSTATUS)),,\
  $(error $(1): the files that it sources cannot be listed))
