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
  6_bitslice:5_grid 7_global:6_bitslice 8_stitch:7_global 9_placed:8_stitch \
  10_cts:9_placed 11_groute:10_cts 12_fill:11_groute 13_droute:12_fill
pasni_cvt_stages  := 1_floorplan:synth 2_pins:1_floorplan 3_macros:2_pins 4_scan:3_macros 5_grid:4_scan \
  6_anchor:5_grid 7_global:6_anchor 8_stitch:7_global 9_placed:8_stitch \
  10_cts:9_placed 11_groute:10_cts 12_fill:11_groute 13_droute:12_fill 14_eco:13_droute 15_eco2:14_eco 16_eco3:15_eco2 \
  17_skew:16_eco3 18_skew2:17_skew 19_eco4:18_skew2
# the stage that the final database is written from
hough_tile_last := 13_droute
pasni_cvt_last := 19_eco4
# scripts that a stage sources beside its own
eco_sources := flow/scaled_spef.tcl
eco2_sources := flow/eco.tcl flow/scaled_spef.tcl
eco3_sources := flow/eco.tcl flow/scaled_spef.tcl
eco4_sources := flow/eco.tcl flow/scaled_spef.tcl
skew_sources := flow/eco.tcl flow/scaled_spef.tcl flow/clock_tree_paths.tcl
skew2_sources := flow/skew.tcl flow/pasni_cvt/skew.tcl flow/eco.tcl flow/scaled_spef.tcl flow/clock_tree_paths.tcl
# level-specific: LEVEL_STAGE_sources
pasni_cvt_cts_sources := flow/clock_tree_paths.tcl
product = $(if $(filter synth,$(2)),build/$(1)/synth.v,build/$(1)/$(2).odb)
TILE_VIEWS := build/hough_tile/views/hough_tile.lef $(foreach corner,slow typ fast,build/hough_tile/views/hough_tile_$(corner).lib)

# layouts merged into each level's GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
hough_tile_lefs := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
hough_tile_gds := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
pasni_cvt_lefs := $(hough_tile_lefs) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) build/hough_tile/views/hough_tile.lef
pasni_cvt_gds := $(hough_tile_gds) $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) build/hough_tile/final.gds

.PHONY: all ci FORCE clean-hough_tile clean-pasni_cvt
all: pasni_cvt-gds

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
build/$(1)/stamps/$(2).sha: $(3) $(if $(filter pasni_cvt,$(1)),$(TILE_VIEWS)) FORCE
	@flow/stamp.sh $$@ $(3) flow/common.tcl flow/stamp.sh flow/run_stage.sh flow/$(word 2,$(subst _, ,$(2))).tcl \
	  flow/$(1)/settings.tcl $(wildcard flow/$(1)/$(word 2,$(subst _, ,$(2))).tcl) $($(word 2,$(subst _, ,$(2)))_sources) $($(1)_$(word 2,$(subst _, ,$(2)))_sources) constraints/$(1).func.sdc $(if $(filter pasni_cvt,$(1)),$(TILE_VIEWS))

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
	QT_QPA_PLATFORM=offscreen flow/run_stage.sh $(1) picture -gui
	mkdir -p runs/pictures
	cp build/$(1)/placed_small.png runs/pictures/$(1)_placed.png

$(1)-picture: build/$(1)/placed.png
.PHONY: $(1)-picture

$(1)-timing: build/$(1)/stamps/timing.passed
	@cat build/$(1)/reports/placed_figures.tcl

# routed database, DEF, netlist and parasitics
build/$(1)/stamps/final.sha: build/$(1)/$($(1)_last).odb FORCE
	@flow/stamp.sh $$@ build/$(1)/$($(1)_last).odb flow/common.tcl flow/final.tcl flow/scaled_spef.tcl flow/$(1)/settings.tcl constraints/$(1).func.sdc

build/$(1)/final.odb: build/$(1)/stamps/final.sha
	FINAL_FROM=$($(1)_last) flow/run_stage.sh $(1) final
	@cat build/$(1)/reports/final_figures.tcl

$(1)-final: build/$(1)/final.odb
.PHONY: $(1)-final

# The technology file names its LEFs relative to the DEF's folder, or the GDS loses its vias.
# The stream's dates are cleared, so that a database streams to the same bytes every time.
build/$(1)/stamps/gds.sha: build/$(1)/final.odb $($(1)_gds) $($(1)_lefs) FORCE
	@flow/stamp.sh $$@ build/$(1)/final.def $($(1)_gds) $($(1)_lefs) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
	  $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py flow/gds_dates.py

build/$(1)/final.gds: build/$(1)/stamps/gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output build/$(1)/klayout.lyt --lef-files $(abspath $($(1)_lefs)) --reference-dir build/$(1) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def -rd in_files="$($(1)_gds)" \
	  -rd seal_file= -rd out_file=$$@ -rd tech_file=build/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/stream.log 2>&1 || { tail -n 20 build/$(1)/logs/stream.log; rm -f $$@; exit 1; }
	@grep -E "ERROR|WARN" build/$(1)/logs/stream.log | head -n 20 || true
	python3 flow/gds_dates.py $$@ || { rm -f $$@; exit 1; }
	sha256sum $$@

$(1)-gds: build/$(1)/final.gds
.PHONY: $(1)-gds

build/$(1)/routed.png: build/$(1)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=routed flow/run_stage.sh $(1) picture -gui
	mkdir -p runs/pictures
	cp build/$(1)/routed.png runs/pictures/$(1)_routed.png

$(1)-routed-picture: build/$(1)/routed.png
.PHONY: $(1)-routed-picture

# the routed level with its blocks told apart by colour, for review
$(1)-review-picture: build/$(1)/final.odb flow/review_pictures.tcl
	mkdir -p build/review runs/pictures
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) openroad -gui -no_init -no_splash -threads $(THREADS) -exit flow/review_pictures.tcl \
	  > build/review/$(1)_review.log 2>&1 || { tail -n 20 build/review/$(1)_review.log; exit 1; }
.PHONY: $(1)-review-picture

clean-$(1):
	rm -rf build/$(1)/stamps build/$(1)/*.odb build/$(1)/orfs
.PHONY: $(1)-timing
endef

# A level's views, one corner a session. The slow session also writes the abstract with its
# antenna areas, the netlist and the constraints. The top's views read the tile's.
define views
build/$(1)/stamps/views_$(2).sha: build/$(1)/final.odb $(if $(filter pasni_cvt,$(1)),$(TILE_VIEWS)) FORCE
	@flow/stamp.sh $$@ build/$(1)/final.odb build/$(1)/final.spef flow/common.tcl flow/stamp.sh flow/run_stage.sh \
	  flow/views.tcl flow/tile_clock_pin.tcl flow/scaled_spef.tcl flow/antenna_lef.tcl flow/$(1)/settings.tcl constraints/$(1).func.sdc \
	  $(if $(filter pasni_cvt,$(1)),$(TILE_VIEWS))

build/$(1)/views/$(1)_$(2).lib: build/$(1)/stamps/views_$(2).sha
	CORNER=$(2) flow/run_stage.sh $(1) views
	mv build/$(1)/logs/views.log build/$(1)/logs/views_$(2).log
endef

$(foreach level,hough_tile pasni_cvt,$(foreach corner,slow typ fast,$(eval $(call views,$(level),$(corner)))))

build/hough_tile/views/hough_tile.lef: build/hough_tile/views/hough_tile_slow.lib
build/pasni_cvt/views/pasni_cvt.lef: build/pasni_cvt/views/pasni_cvt_slow.lib
TOP_VIEWS := build/pasni_cvt/views/pasni_cvt.lef $(foreach corner,slow typ fast,build/pasni_cvt/views/pasni_cvt_$(corner).lib)

hough_tile-views: $(TILE_VIEWS)
pasni_cvt-views: $(TOP_VIEWS)
.PHONY: hough_tile-views pasni_cvt-views

$(eval $(call level,hough_tile))
$(eval $(call level,pasni_cvt))

# the top's routing congestion at global route
.PHONY: pasni_cvt-congestion-picture
pasni_cvt-congestion-picture: build/pasni_cvt/11_groute.odb flow/review_pictures.tcl
	mkdir -p build/review runs/pictures
	QT_QPA_PLATFORM=offscreen LEVEL=pasni_cvt PICTURE=congestion openroad -gui -no_init -no_splash -threads $(THREADS) -exit \
	  flow/review_pictures.tcl > build/review/pasni_cvt_congestion.log 2>&1 || { tail -n 20 build/review/pasni_cvt_congestion.log; exit 1; }

# Clock tree figures of each level's tree stage on placement parasitics: cells by role,
# insertion delay and spread, and clock power at a stated activity (reports/clock_tree.rpt)
.PHONY: tree-report
tree-report: build/hough_tile/10_cts.odb build/pasni_cvt/10_cts.odb
	@for level in hough_tile pasni_cvt; do \
	  LEVEL=$$level openroad -no_init -no_splash -threads $(THREADS) -exit flow/tree_report.tcl > build/$$level/logs/tree_report.log 2>&1 \
	    || { tail -n 20 build/$$level/logs/tree_report.log; exit 1; }; \
	  sed -n '/^level/,/^worst/p' build/$$level/reports/clock_tree.rpt; grep -E '^(Clock|Sequential) ' build/$$level/reports/clock_tree.rpt; \
	done

# Worst paths of the last sign-off runs, as tables for runs/. The top's setup paths are timed
# again from the run's inputs, because its setup.rpt holds only five paths of each path group.
.PHONY: worst-paths
WORST_PATHS_FLAGS ?=
worst-paths:
	mkdir -p build/review
	LEVEL=pasni_cvt SIGNOFF=build/signoff/pasni_cvt CORNER=slow_1p08V_125C MODE=func COUNT=10 OUT=build/review/pasni_cvt_setup_paths.rpt \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/path_report.tcl > build/review/pasni_cvt_setup_paths.log 2>&1 \
	  || { tail -n 20 build/review/pasni_cvt_setup_paths.log; exit 1; }
	python3 flow/worst_paths.py --top-setup-report build/review/pasni_cvt_setup_paths.rpt $(WORST_PATHS_FLAGS) \
	  build/signoff/pasni_cvt build/signoff/hough_tile

# The hand-off constraints of one level and corner, both modes: the committed SDC with the mean
# clock arrival written in as figures from the routed database and the corner's extraction.
define handoff_sdc
build/$(1)/stamps/handoff_sdc_$(2).sha: build/$(1)/views/$(1)_$(2).lib FORCE
	@flow/stamp.sh $$@ build/$(1)/final.odb build/$(1)/views/$(1)_$(2).spef flow/common.tcl flow/run_stage.sh flow/handoff_sdc.tcl \
	  flow/$(1)/settings.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(if $(filter pasni_cvt,$(1)),$(TILE_VIEWS))

build/$(1)/views/$(1)_$(2).func.sdc: build/$(1)/stamps/handoff_sdc_$(2).sha
	for mode in func shift; do \
	  CORNER=$(2) MODE=$$$$mode flow/run_stage.sh $(1) handoff_sdc; \
	  mv build/$(1)/logs/handoff_sdc.log build/$(1)/logs/handoff_sdc_$(2)_$$$$mode.log; \
	done

build/$(1)/views/$(1)_$(2).shift.sdc: build/$(1)/views/$(1)_$(2).func.sdc
endef

$(foreach level,hough_tile pasni_cvt,$(foreach corner,slow typ fast,$(eval $(call handoff_sdc,$(level),$(corner)))))
HANDOFF_SDC := $(foreach level,hough_tile pasni_cvt,$(foreach corner,slow typ fast,build/$(level)/views/$(level)_$(corner).func.sdc))

# Hand-off: each level's layout, abstract, timing views, netlist, extraction and constraints,
# with a manifest of their checksums and of the database and commit that they came from
HANDOFF_FILES := $(foreach level,hough_tile pasni_cvt,build/$(level)/final.gds) $(TILE_VIEWS) $(TOP_VIEWS) $(HANDOFF_SDC)
.PHONY: handoff
handoff: $(HANDOFF_FILES)
	python3 flow/handoff.py --out build/handoff hough_tile pasni_cvt

build/%/placed.odb: build/%/9_placed.odb ;

# The points where the routed top's TopMetal1 straps feed the tile's Metal5 straps end the tile's
# sign-off configuration as its [power] section, rewritten here from the layouts.
.PHONY: tile-power-sources
tile-power-sources: build/pasni_cvt/final.odb build/hough_tile/final.odb
	TOP=build/pasni_cvt/final.odb TILE=build/hough_tile/final.odb openroad -no_init -no_splash -exit \
	  flow/tile_power_sources.tcl > build/hough_tile/power_sources.log 2>&1 || { cat build/hough_tile/power_sources.log; exit 1; }
	sed -n '/^# generated by flow\/tile_power_sources.tcl/,$$p' build/hough_tile/power_sources.log > build/hough_tile/power_sources.toml
	grep -q '^sources.VSS' build/hough_tile/power_sources.toml
	python3 -c "import re,sys; t=open('signoff/hough_tile.toml').read(); \
	  i=min(k for k in (t.find('# generated by flow/tile_power_sources.tcl'), t.find('# The top feeds')) if k >= 0); \
	  open('signoff/hough_tile.toml','w').write(t[:i] + open('build/hough_tile/power_sources.toml').read())"

# The figures that the tile's views assume at its clock pin, rewritten from the routed top as built:
# the midpoint between the fastest and the slowest of the four tiles' pins at each corner. The views
# and the top are rebuilt after it.
.PHONY: tile-clock-pin
TILE_CLOCK_PIN ?= flow/tile_clock_pin.tcl
tile-clock-pin:
	@mkdir -p build/pasni_cvt/tile_clock_pin
	for corner in slow typ fast; do \
	  LEVEL=pasni_cvt CORNER=$$corner DATABASE=build/pasni_cvt/final.odb SPEF=build/pasni_cvt/final.spef \
	    WRITE=build/pasni_cvt/tile_clock_pin/$$corner.txt $(OPENROAD_CHECK) tests/tile_clock_pins.tcl \
	    > build/pasni_cvt/tile_clock_pin/$$corner.log 2>&1 || { grep -v '^\[INFO' build/pasni_cvt/tile_clock_pin/$$corner.log; exit 1; }; \
	  grep -E '^u_tile|^fastest' build/pasni_cvt/tile_clock_pin/$$corner.log; \
	  grep -qxE '[0-9]+\.[0-9]{3}' build/pasni_cvt/tile_clock_pin/$$corner.txt || { echo "FAIL no figure for the $$corner corner"; exit 1; }; \
	done
	{ echo "# generated by make tile-clock-pin (tests/tile_clock_pins.tcl) from build/pasni_cvt/final.odb, in ns"; \
	  echo "array set clock_pin_transition {slow $$(cat build/pasni_cvt/tile_clock_pin/slow.txt) typ $$(cat build/pasni_cvt/tile_clock_pin/typ.txt) fast $$(cat build/pasni_cvt/tile_clock_pin/fast.txt)}"; \
	} > $(TILE_CLOCK_PIN)
	cat $(TILE_CLOCK_PIN)

# checks on every landing: sources and bench, the tile through placement, constraints of both levels,
# and the formal checks of the top's surviving mutants.
# Every step runs, so that one failure does not hide the next, and any failure fails the target.
ci:
	@failed=""; \
	signoff run signoff/hough_tile.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/hough_tile.function || failed="$$failed hough_tile.function"; \
	signoff run signoff/pasni_cvt.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/pasni_cvt.function || failed="$$failed pasni_cvt.function"; \
	$(MAKE) --no-print-directory hough_tile-timing || failed="$$failed hough_tile.flow"; \
	$(MAKE) --no-print-directory pasni_cvt-synth || failed="$$failed pasni_cvt.synth"; \
	signoff run signoff/hough_tile.toml -j $(THREADS) --early build/hough_tile/placed.odb || failed="$$failed hough_tile.early"; \
	signoff run signoff/pasni_cvt.toml -j $(THREADS) --early build/pasni_cvt/synth.v || failed="$$failed pasni_cvt.early"; \
	LEVEL=hough_tile openroad -no_init -no_splash -exit tests/check_floorplan.tcl > build/hough_tile/check_floorplan.log 2>&1 \
	  || { cat build/hough_tile/check_floorplan.log; failed="$$failed hough_tile.floorplan"; }; \
	tail -n 1 build/hough_tile/check_floorplan.log; \
	$(MAKE) --no-print-directory check-formal || failed="$$failed formal"; \
	if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; \
	echo "ci passed"

# The kit's extra DRC rules (maximum rule set, latch-up) on the top, which its sign-off
# configuration leaves out above 10,000 cells: a run of its own, of several hours on this die.
.PHONY: drc-extra
drc-extra:
	signoff run signoff/pasni_cvt.toml -D decks=extra --only drc -j $(THREADS) --out build/signoff/pasni_cvt.extra

# Own checks of both levels, beside signoff. Until the layout is routed they read the placed
# databases and netlists written from them. The signoff target passes the routed files.
CHECKS := build/checks
HOUGH_TILE_DB ?= build/hough_tile/placed.odb
PASNI_CVT_DB ?= build/pasni_cvt/placed.odb
HOUGH_TILE_NETLIST ?= $(CHECKS)/hough_tile/$(notdir $(HOUGH_TILE_DB:.odb=.v))
PASNI_CVT_NETLIST ?= $(CHECKS)/pasni_cvt/$(notdir $(PASNI_CVT_DB:.odb=.v))
HOUGH_TILE_SPEF ?=
PASNI_CVT_SPEF ?=
OPENROAD_CHECK := timeout 3600 openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: check-formal
# the top's surviving mutants 24 and 102 against the RTL, by k-induction, with bad inputs that must fail
check-formal:
	@failed=""; \
	for mutant in mutant24 mutant102; do \
	  tests/formal/run.sh $$mutant $(CHECKS)/formal/$$mutant || failed="$$failed $$mutant"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-formal failed:$$failed"; exit 1; fi

.PHONY: checks check-floorplan check-gds check-scan check-xprop check-grid check-clocks check-flat check-antenna check-antenna-bad signoff
.PHONY: check-flat-bad check-tile-clock-pins check-tile-clock-pins-bad check-handoff check-handoff-bad

# The checks build nothing: a database that is missing fails them.
$(CHECKS)/%.v: FORCE
	@test -f build/$*.odb || { echo "missing build/$*.odb"; exit 1; }
	mkdir -p $(@D)
	DATABASE=build/$*.odb NETLIST=$@ $(OPENROAD_CHECK) tests/scan/write_netlist.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }

# the floorplan and scan targets and the flow's settings, on each level's database
check-floorplan:
	@failed=""; \
	for level in hough_tile pasni_cvt; do \
	  database=$$([ $$level = hough_tile ] && echo $(HOUGH_TILE_DB) || echo $(PASNI_CVT_DB)); \
	  mkdir -p $(CHECKS)/floorplan; \
	  LEVEL=$$level DATABASE=$$database $(OPENROAD_CHECK) tests/check_floorplan.tcl > $(CHECKS)/floorplan/$$level.log 2>&1 \
	    || { cat $(CHECKS)/floorplan/$$level.log; failed="$$failed $$level"; }; \
	  echo "$$level ($$database): $$(tail -n 1 $(CHECKS)/floorplan/$$level.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-floorplan failed:$$failed"; exit 1; fi

# the tile GDS in the top's stream is the one that the tile's sign-off report names
check-gds:
	python3 tests/check_gds_inputs.py build/pasni_cvt/stamps/gds.sha build/signoff/hough_tile/report.json \
	  build/signoff/pasni_cvt/report.json

check-scan: $(HOUGH_TILE_NETLIST) $(PASNI_CVT_NETLIST)
	python3 tests/scan/run_scan.py --level hough_tile --netlist $(HOUGH_TILE_NETLIST) \
	  --chains build/hough_tile/reports/scan_chains.tsv --out $(CHECKS)/scan/hough_tile
	python3 tests/scan/run_scan.py --level pasni_cvt --netlist $(PASNI_CVT_NETLIST) \
	  --chains build/pasni_cvt/reports/scan_chains.tsv --tile-netlist $(HOUGH_TILE_NETLIST) \
	  --tile-chains build/hough_tile/reports/scan_chains.tsv --out $(CHECKS)/scan/pasni_cvt

check-xprop: $(HOUGH_TILE_NETLIST) $(PASNI_CVT_NETLIST)
	python3 tests/xprop/run_xprop.py --design designs/pasni_cvt.json --netlist $(PASNI_CVT_NETLIST) \
	  --tile-netlist $(HOUGH_TILE_NETLIST) --out $(CHECKS)/xprop

check-grid:
	TILE=$(HOUGH_TILE_DB) TOP=$(PASNI_CVT_DB) LOCATIONS=build/hough_tile/bitslice_locations.tsv \
	  $(OPENROAD_CHECK) tests/check_grid.tcl

# one session a level and corner; every session runs, and any failure fails the target
check-clocks:
	@failed=""; \
	for corner in slow fast; do \
	  LEVEL=hough_tile CORNER=$$corner DATABASE=$(HOUGH_TILE_DB) SPEF=$(HOUGH_TILE_SPEF) \
	    $(OPENROAD_CHECK) tests/check_clocks.tcl || failed="$$failed hough_tile.$$corner"; \
	  LEVEL=pasni_cvt CORNER=$$corner DATABASE=$(PASNI_CVT_DB) SPEF=$(PASNI_CVT_SPEF) \
	    $(OPENROAD_CHECK) tests/check_clocks.tcl || failed="$$failed pasni_cvt.$$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-clocks failed:$$failed"; exit 1; fi

check-flat: $(HOUGH_TILE_NETLIST) $(PASNI_CVT_NETLIST)
	@failed=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner TOP_NETLIST=$(PASNI_CVT_NETLIST) TILE_NETLIST=$(HOUGH_TILE_NETLIST) \
	      TOP_SPEF=$(PASNI_CVT_SPEF) TILE_SPEF=$(HOUGH_TILE_SPEF) OUT=$(CHECKS)/flat \
	      timeout 3600 sta -no_init -no_splash -threads $(THREADS) -exit tests/flat_timing.tcl || failed="$$failed $$mode.$$corner"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "check-flat failed:$$failed"; exit 1; fi

# the flat clock figures must fail when the clock wire into one tile is slow
check-flat-bad: $(HOUGH_TILE_NETLIST) $(PASNI_CVT_NETLIST)
	@test -n "$(PASNI_CVT_SPEF)" -a -n "$(HOUGH_TILE_SPEF)" || { echo "FAIL check-flat-bad needs both levels' SPEF"; exit 1; }
	@mkdir -p $(CHECKS)/flat_bad
	python3 tests/bad_clock_branch.py $(PASNI_CVT_SPEF) $(CHECKS)/flat_bad/pasni_cvt.spef --pin u_tile0/core_clk --ohm 600 --pf 0.1
	@status=0; \
	MODE=func CORNER=slow TOP_NETLIST=$(PASNI_CVT_NETLIST) TILE_NETLIST=$(HOUGH_TILE_NETLIST) \
	  TOP_SPEF=$(CHECKS)/flat_bad/pasni_cvt.spef TILE_SPEF=$(HOUGH_TILE_SPEF) OUT=$(CHECKS)/flat_bad \
	  timeout 3600 sta -no_init -no_splash -threads $(THREADS) -exit tests/flat_timing.tcl > $(CHECKS)/flat_bad/func_slow.log 2>&1 || status=$$?; \
	grep -E "^FAIL|core_clk: (spread|path skew) [0-9]|^flat_timing" $(CHECKS)/flat_bad/func_slow.log | sed 's/^/  /'; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL core_clk skew .* between registers that a path joins" $(CHECKS)/flat_bad/func_slow.log; then \
	  echo "FAIL check-flat-bad: exit $$status, expected exit 1 with the core_clk path skew over its limit"; exit 1; \
	fi; \
	echo "check-flat-bad: the slow clock wire into u_tile0 failed the path skew, as it must"

# the edge at each tile's clock pin on the routed top, against the figures that the tile's views are written with
check-tile-clock-pins:
	@mkdir -p $(CHECKS); \
	failed=""; \
	for corner in slow typ fast; do \
	  LEVEL=pasni_cvt CORNER=$$corner DATABASE=$(PASNI_CVT_DB) SPEF=$(PASNI_CVT_SPEF) ASSUMED=$(TILE_CLOCK_PIN) \
	    $(OPENROAD_CHECK) tests/tile_clock_pins.tcl > $(CHECKS)/tile_clock_pins_$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  grep -v '^\[INFO' $(CHECKS)/tile_clock_pins_$$corner.log || true; \
	done; \
	if [ -n "$$failed" ]; then echo "check-tile-clock-pins failed:$$failed"; exit 1; fi

# a slow figure 0.05 ns above the committed one must fail at the slow corner
check-tile-clock-pins-bad:
	@mkdir -p $(CHECKS)/tile_clock_pins_bad
	@python3 -c "import re,sys; t=open('$(TILE_CLOCK_PIN)').read(); \
	  t,n=re.subn(r'slow ([0-9.]+)', lambda m: 'slow %.3f' % (float(m.group(1)) + 0.05), t); \
	  sys.exit('no slow figure in $(TILE_CLOCK_PIN)') if n != 1 else open('$(CHECKS)/tile_clock_pins_bad/tile_clock_pin.tcl','w').write(t)"
	@grep clock_pin_transition $(CHECKS)/tile_clock_pins_bad/tile_clock_pin.tcl | sed 's/^/  assumed: /'
	@status=0; \
	LEVEL=pasni_cvt CORNER=slow DATABASE=$(PASNI_CVT_DB) SPEF=$(PASNI_CVT_SPEF) ASSUMED=$(CHECKS)/tile_clock_pins_bad/tile_clock_pin.tcl \
	  $(OPENROAD_CHECK) tests/tile_clock_pins.tcl > $(CHECKS)/tile_clock_pins_bad/slow.log 2>&1 || status=$$?; \
	grep -E "^FAIL|^tile_clock_pins" $(CHECKS)/tile_clock_pins_bad/slow.log | sed 's/^/  /'; \
	if [ $$status -ne 1 ] || [ $$(grep -c "^FAIL u_tile[0-3]/core_clk transition" $(CHECKS)/tile_clock_pins_bad/slow.log) -ne 4 ]; then \
	  echo "FAIL check-tile-clock-pins-bad: exit $$status, expected exit 1 with all four pins off"; exit 1; \
	fi; \
	echo "check-tile-clock-pins-bad: the doctored slow figure failed at all four pins, as it must"

# the kit's antenna deck without the credit for diodes that only a higher metal reaches
check-antenna:
	@failed=""; \
	for level in hough_tile pasni_cvt; do \
	  tests/antenna/strict_antenna.sh build/$$level/final.gds $$level $(CHECKS)/antenna/$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-antenna failed:$$failed"; exit 1; fi

# the strict deck must fail a diode that only Metal3 joins, and pass it once joined on Metal2
check-antenna-bad:
	tests/antenna/bad_input.sh $(CHECKS)/antenna/bad

# Each hand-off folder read alone in sta, as a chip flow reads it, and its constraints' port
# delays against those of the committed constraints at the slow corner.
check-handoff:
	@failed=""; \
	python3 tests/handoff/check_handoff.py --handoff build/handoff/hough_tile --out $(CHECKS)/handoff/hough_tile \
	  || failed="$$failed hough_tile"; \
	python3 tests/handoff/check_handoff.py --handoff build/handoff/pasni_cvt --block hough_tile=build/handoff/hough_tile \
	  --out $(CHECKS)/handoff/pasni_cvt || failed="$$failed pasni_cvt"; \
	if [ -n "$$failed" ]; then echo "check-handoff failed:$$failed"; exit 1; fi

# the tile's hand-off with an SDC that sources a file from outside, one with an arrival 2 ps off
# and one that names a port that does not exist: the check must fail each
check-handoff-bad:
	python3 tests/handoff/bad_input.py --handoff build/handoff/hough_tile --out $(CHECKS)/handoff/bad

# each fault of tests/bench_bad, on a copy of the sources, must fail the runs that
# tests/bench_bad/expected.tsv names, with the message given there
.PHONY: check-bench-bad
check-bench-bad:
	tests/bench_bad/run.sh $(CHECKS)/bench_bad $(THREADS)

checks:
	@failed=""; \
	for check in floorplan gds scan xprop grid clocks flat flat-bad tile-clock-pins tile-clock-pins-bad antenna antenna-bad formal handoff handoff-bad bench-bad; do \
	  $(MAKE) --no-print-directory check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed"

# sign-off of the built design: both levels in full, the tile first because the top reads its
# report, then the own checks on the routed files
ROUTED_FILES := HOUGH_TILE_DB=build/hough_tile/final.odb PASNI_CVT_DB=build/pasni_cvt/final.odb \
  HOUGH_TILE_NETLIST=build/hough_tile/final.v PASNI_CVT_NETLIST=build/pasni_cvt/final.v \
  HOUGH_TILE_SPEF=build/hough_tile/final.spef PASNI_CVT_SPEF=build/pasni_cvt/final.spef

# The sub-make stands on a line of its own, because make -n runs such a line.
# A release passes SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
signoff: all handoff
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/signoff.failed
	signoff run signoff/hough_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS) || echo hough_tile >> $(CHECKS)/signoff.failed
	signoff run signoff/pasni_cvt.toml -j $(THREADS) $(SIGNOFF_FLAGS) || echo pasni_cvt >> $(CHECKS)/signoff.failed
	$(MAKE) --no-print-directory checks $(ROUTED_FILES) || echo checks >> $(CHECKS)/signoff.failed
	@if [ -s $(CHECKS)/signoff.failed ]; then echo "signoff failed:" $$(cat $(CHECKS)/signoff.failed); exit 1; fi
	@echo "signoff passed"
