export DESIGN_NAME     = pasni_cvt
export DESIGN_NICKNAME = pasni_cvt
export PLATFORM        = ihp-sg13g2

# sources and constraints come from the project's Makefile
export VERILOG_FILES ?=
export SDC_FILE      ?=

export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# The tile is hardened on its own and enters the top as a block.
export SYNTH_BLACKBOXES = hough_tile

export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAMS    = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# slow and fast corners for every repair
export CORNERS           = slow fast
export HOLD_SLACK_MARGIN = 0.03

export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/pasni_cvt/canonicalize.tcl
