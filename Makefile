SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
export FLOW_THREADS := $(THREADS)

level_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

# stage:previous
hough_tile_stages := 1_floorplan:synth 2_pins:1_floorplan 3_macros:2_pins 4_scan:3_macros 5_grid:4_scan \
  6_bitslice:5_grid 7_global:6_bitslice 8_stitch:7_global 9_placed:8_stitch
pasni_cvt_stages  := 1_floorplan:synth 2_pins:1_floorplan 3_macros:2_pins 4_scan:3_macros 5_grid:4_scan \
  7_global:5_grid 8_stitch:7_global 9_placed:8_stitch
product = $(if $(filter synth,$(2)),build/$(1)/synth.v,build/$(1)/$(2).odb)
TILE_VIEWS := build/hough_tile/views/hough_tile.lef $(foreach corner,slow typ fast,build/hough_tile/views/hough_tile_$(corner).lib)

.PHONY: all ci FORCE clean-hough_tile clean-pasni_cvt
all: pasni_cvt-timing

FORCE:

# synthesis in ORFS
define synthesis
build/$(1)/stamps/synth.sha: FORCE
	@flow/stamp.sh $$@ $(call level_files,$(1)) $(wildcard flow/$(1)/config.mk flow/$(1)/canonicalize.tcl) constraints/$(1).func.sdc

build/$(1)/synth.v: build/$(1)/stamps/synth.sha
	mkdir -p build/$(1)/orfs
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs PROJECT_ROOT=$(CURDIR) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(call level_files,$(1)))" \
	  SDC_FILE=$(CURDIR)/constraints/$(1).func.sdc NUM_CORES=$(THREADS) \
	  clean_synth $(CURDIR)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v > build/$(1)/synth.log 2>&1 || { tail -n 30 build/$(1)/synth.log; exit 1; }
	cp build/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v $$@
	grep -A3 "cells$$$$" build/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/synth_stat.txt | head -n 1

$(1)-synth: build/$(1)/synth.v
.PHONY: $(1)-synth
endef

# one project stage in OpenROAD: $(1) level, $(2) stage, $(3) the stage before
define stage
build/$(1)/stamps/$(2).sha: $(3) FORCE
	@flow/stamp.sh $$@ $(3) flow/common.tcl flow/stamp.sh flow/run_stage.sh flow/$(word 2,$(subst _, ,$(2))).tcl \
	  flow/$(1)/settings.tcl constraints/$(1).func.sdc $(if $(filter pasni_cvt,$(1)),$(TILE_VIEWS))

build/$(1)/$(2).odb: build/$(1)/stamps/$(2).sha
	flow/run_stage.sh $(1) $(word 2,$(subst _, ,$(2)))

$(1)-$(word 2,$(subst _, ,$(2))): build/$(1)/$(2).odb
.PHONY: $(1)-$(word 2,$(subst _, ,$(2)))
endef

define level
$(call synthesis,$(1))
$(foreach pair,$($(1)_stages),$(eval $(call stage,$(1),$(word 1,$(subst :, ,$(pair))),$(call product,$(1),$(word 2,$(subst :, ,$(pair)))))))

build/$(1)/stamps/timing.sha: build/$(1)/9_placed.odb FORCE
	@flow/stamp.sh $$@ build/$(1)/9_placed.odb flow/common.tcl flow/timing.tcl constraints/$(1).func.sdc

build/$(1)/stamps/timing.passed: build/$(1)/stamps/timing.sha
	flow/run_stage.sh $(1) timing
	touch $$@

build/$(1)/placed.png: build/$(1)/9_placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen flow/run_stage.sh $(1) picture
	mkdir -p runs/pictures
	cp build/$(1)/placed_small.png runs/pictures/$(1)_placed.png

$(1)-picture: build/$(1)/placed.png
.PHONY: $(1)-picture

$(1)-timing: build/$(1)/stamps/timing.passed
	@cat build/$(1)/reports/placed_figures.tcl

clean-$(1):
	rm -rf build/$(1)/stamps build/$(1)/*.odb build/$(1)/orfs
.PHONY: $(1)-timing
endef

# the tile's views for the top, one corner a session
build/hough_tile/views/hough_tile_%.lib: build/hough_tile/placed.odb flow/views.tcl
	CORNER=$* flow/run_stage.sh hough_tile views

build/hough_tile/views/hough_tile.lef: build/hough_tile/views/hough_tile_slow.lib

hough_tile-views: $(TILE_VIEWS)
.PHONY: hough_tile-views

$(eval $(call level,hough_tile))
$(eval $(call level,pasni_cvt))

build/%/placed.odb: build/%/9_placed.odb ;

# checks on every landing: sources and bench, the tile through placement, constraints of both levels.
# Every step runs, so that one failure does not hide the next, and any failure fails the target.
ci:
	@failed=""; \
	signoff run signoff/hough_tile.toml -j $(THREADS) --only lock,design,bench --out build/signoff/hough_tile.function || failed="$$failed hough_tile.function"; \
	signoff run signoff/pasni_cvt.toml -j $(THREADS) --only lock,design,bench --out build/signoff/pasni_cvt.function || failed="$$failed pasni_cvt.function"; \
	$(MAKE) --no-print-directory hough_tile-timing || failed="$$failed hough_tile.flow"; \
	$(MAKE) --no-print-directory pasni_cvt-synth || failed="$$failed pasni_cvt.synth"; \
	signoff run signoff/hough_tile.toml -j $(THREADS) --early build/hough_tile/placed.odb || failed="$$failed hough_tile.early"; \
	signoff run signoff/pasni_cvt.toml -j $(THREADS) --early build/pasni_cvt/synth.v || failed="$$failed pasni_cvt.early"; \
	LEVEL=hough_tile openroad -no_init -no_splash -exit tests/check_floorplan.tcl > build/hough_tile/check_floorplan.log 2>&1 \
	  || { cat build/hough_tile/check_floorplan.log; failed="$$failed hough_tile.floorplan"; }; \
	tail -n 1 build/hough_tile/check_floorplan.log; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; \
	echo "ci passed"
