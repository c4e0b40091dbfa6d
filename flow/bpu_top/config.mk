# Top level synthesis

export DESIGN_NAME = bpu_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# The top's own RTL. The partitions come as black boxes from their Liberty views, since their RTL names the SRAM,
# whose views only the partitions read.
export RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(foreach module, \
  bpu_top bpu_ahb_slave bpu_handshake_source bpu_handshake_sink bpu_sync bpu_reset_sync bpu_clock_gate, \
  $(RTL_DIR)/$(module).sv)
export SYNTH_BLACKBOXES = bpu_bank bpu_index

# Partition views in place of the SRAM's, each from VIEWS_DIR_<level> where a revision reuses another build's
export VIEWS_ROOT ?= $(PROJECT_ROOT)/build
partition_dir = $(or $(VIEWS_DIR_$(1)),$(VIEWS_ROOT)/$(1))
export ADDITIONAL_LEFS = $(foreach level, bpu_bank bpu_index, $(call partition_dir,$(level))/views/$(level).lef)
export ADDITIONAL_LIBS = $(foreach level, bpu_bank bpu_index, $(call partition_dir,$(level))/views/$(level)_slow.lib)
export ADDITIONAL_GDS = $(foreach level, bpu_bank bpu_index, $(call partition_dir,$(level))/6_final.gds)
