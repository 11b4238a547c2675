SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 4
BUILD := build

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
SRAM_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram_256x64.lef
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
RC_FILE := $(PLATFORM_DIR)/setRC.tcl
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# cell libraries by corner
VTS := LVT RVT SLVT
cell_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call cell_libs,SS)
LIBS_TT := $(call cell_libs,TT)
LIBS_FF := $(call cell_libs,FF)

# cells kept out of synthesis
# DFFHQx4 and the latches have no scan twin, and scan and clock gate cells are only placed on purpose
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* SDF* ICG*
# cells kept out of layout repair
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL*

export FLOW_HOME PLATFORM_DIR THREADS

include tools/tools.mk
-include $(wildcard mk/*.mk)

.PHONY: all ci FORCE
FORCE:

# content stamps
# a stamp is rewritten only when the sums of its inputs change, so a stage runs again only on new content
define write_stamp
@mkdir -p $(@D)
@{ md5sum $(filter-out FORCE,$^); echo '$(stamp_settings)' | md5sum; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
