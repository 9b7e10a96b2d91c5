export DESIGN_NAME     = hough_tile
export DESIGN_NICKNAME = hough_tile
export PLATFORM        = ihp-sg13g2

# sources and constraints come from the project's Makefile
export VERILOG_FILES ?=
export SDC_FILE      ?=

export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# slow and fast corners for every repair
export CORNERS           = slow fast
export HOLD_SLACK_MARGIN = 0.03

export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/hough_tile/canonicalize.tcl
