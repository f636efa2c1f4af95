# ==============================================================================
# Makefile : pdec build entry
# ==============================================================================
.DEFAULT_GOAL := place

include mk/flow.mk
-include $(filter-out mk/flow.mk,$(wildcard mk/*.mk))
