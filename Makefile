# ==========================================================================
# Makefile  Build flow of the Abelia-FIM slice
# ==========================================================================
# A stage reruns when the hash of its inputs differs from its stamp, so
# dates never decide. Each stage target (synth, floorplan, place, cts,
# route, final) keeps the ORFS databases of its steps in
# build/flow/results/asap7/abelia_fim/base.

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -euo pipefail -c

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 8
LEVELS     ?= 4
PYTHON_EXE ?= python3
VARIANT    ?= base

# The flow's clock period in ps, for the scripts that read the functional
# constraints outside ORFS
export CLOCK_PERIOD_PS := $(shell sed -n 's/^export CLOCK_PERIOD_PS *= *//p' flow/config.mk)

WORK        := $(CURDIR)/build/flow
RESULTS     := $(WORK)/results/asap7/abelia_fim/$(VARIANT)
STAMPS      := $(WORK)/stamps/$(VARIANT)
PLATFORM    := build/platform/asap7

# DFFHQx4 has no scan twin, and SLVT is kept for repair after synthesis.
# The platform overwrites DONT_USE_CELLS, so it is given here.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE_SYNTH := $(DONT_USE) *_ASAP7_75t_SL

ORFS = env OMP_NUM_THREADS=$(NUM_CORES) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
       NUM_CORES=$(NUM_CORES) LEVELS=$(LEVELS)

# Settings of one stage: the Common block and that stage's block of config.mk
settings = awk '/^\# (Common|Synthesis|Floorplan|Placement|Clock|Routing|ECO|Finishing)( tree)?$$/ {keep = ($$2 == "Common" || $$2 == "$(1)")} keep' flow/config.mk

# Run the recipe when the hash of the inputs differs from the stamp, or the
# stage's database is missing.
# $(1) stage, $(2) input files, $(3) settings block, $(4) don't-use list,
# $(5) database, $(6) ORFS targets, $(7) command ahead of ORFS (optional)
define hashed
	@mkdir -p $(STAMPS)
	@stamp=$(STAMPS)/$(1); \
	hash=$$( { cat $(2); $(call settings,$(3)); echo "$(LEVELS) $(4)"; } | sha256sum | cut -d' ' -f1 ); \
	if [[ -f $$stamp && -f $(RESULTS)/$(5) && $$(cat $$stamp) == $$hash ]]; then \
	    echo "$(1) is up to date"; \
	else \
	    rm -f $$stamp $(RESULTS)/$(5); \
	    start=$$(date +%s); \
	    $(if $(7),$(7);) \
	    $(ORFS) DONT_USE_CELLS="$(4)" $(6); \
	    test -s $(RESULTS)/$(5) || { echo "$(1): $(5) was not written"; exit 1; }; \
	    echo "$(1) took $$(( $$(date +%s) - start )) s"; \
	    echo $$hash >$$stamp; \
	fi
endef

# Synthesis reads the RTL of the checkout, or of a revision's patched copy
SOURCE_ROOT ?= $(CURDIR)
RTL         := $(shell sed -n '/"files"/,/]/p' design.json | grep -o 'rtl/[A-Za-z0-9_]*\.sv')
SYNTH_RTL   := $(addprefix $(abspath $(SOURCE_ROOT))/,$(RTL))
SYNTH_IN    := $(SYNTH_RTL) constraints/func.sdc $(PLATFORM).inputs
FLOORPLAN_IN = $(STAMPS)/synth flow/floorplan.tcl flow/pins.tcl flow/pins.csv flow/pdn.tcl flow/scan_swap.tcl
PLACE_IN     = $(STAMPS)/floorplan flow/scan_common.tcl flow/spares.tcl flow/scan_stitch.tcl flow/supply_connect.tcl
CTS_IN       = $(STAMPS)/place flow/cts_prepare.tcl flow/cts_repair.tcl flow/clock_pins.tcl flow/scan_common.tcl flow/scan_reorder.tcl flow/stage_report.tcl constraints/func.sdc
ROUTE_IN     = $(STAMPS)/cts flow/global_route.tcl flow/route_hold.tcl flow/grt_report.tcl flow/stage_report.tcl flow/filler.tcl
ECO_IN       = $(STAMPS)/route flow/eco.tcl flow/route_common.tcl flow/clock_pins.tcl flow/global_route.tcl
FINAL_IN     = $(STAMPS)/eco flow/layer_rc.tcl flow/final_timing.tcl flow/stage_report.tcl

.PHONY: all platform synth reload_guard_source synth_reload_guard floorplan place cts route eco final views write_views views_reload_guard reload_guard_checks picture cell_counts check_withdrawn check_floorplan check_cases \
        check_vt check_spares check_spares_case check_ir_sources scan_shift check_pins check_pins_case path_classes clock_figures check_views check_scan_en check_scan_en_case hold_cells \
        check_clock_spacing check_clock_spacing_case early signoff clean_flow

all: place

# ==========================================================================
# Memory setup
# ==========================================================================
platform:
	flow/setup_memory.sh build/platform

# ==========================================================================
# Synthesis
# ==========================================================================
synth: platform
	$(call hashed,synth,$(SYNTH_IN),Synthesis,$(DONT_USE_SYNTH),1_synth.odb,VERILOG_FILES="$(SYNTH_RTL)" do-yosys-canonicalize do-yosys do-1_synth)

# First synthesis at each LEVELS value, for the choice of LEVELS
cell_counts: platform
	@rm -f $(WORK)/cell_counts.txt
	@for levels in 2 3 4; do \
	    variant=$$( (( levels == $(LEVELS) )) && echo base || echo levels$$levels ); \
	    $(MAKE) --no-print-directory synth LEVELS=$$levels VARIANT=$$variant; \
	    stat=$(WORK)/reports/asap7/abelia_fim/$$variant/synth_stat.txt; \
	    cells=$$(grep -m1 -E '^ +[0-9]+ +[^ ]+ +cells$$' $$stat | awk '{print $$1}'); \
	    area=$$(grep -m1 'Chip area' $$stat | grep -o '[0-9.]\+$$'); \
	    printf '%-8s %8s cells %10s um2   make synth LEVELS=%s VARIANT=%s\n' \
	        "LEVELS=$$levels" "$$cells" "$$area" $$levels $$variant >>$(WORK)/cell_counts.txt; \
	done
	@cat $(WORK)/cell_counts.txt

# ==========================================================================
# Reload-guard revision: patched copy and its synthesis
# ==========================================================================
# The patch applies to a copy of the RTL, model and bench in the build
# folder, never to the checkout, and the copy gets a design description of
# its own whose paths name it. Synthesis of the copy runs as the flow
# variant reload_guard, so the base's netlist stays as built.
REVISION_PATCH  := eco/reload_guard.patch
REVISION_SOURCE := build/reload_guard/src
REVISION_STAMP  := $(WORK)/stamps/reload_guard/source
REVISION_IN      = $(REVISION_PATCH) design.json $(RTL) $(wildcard model/*.sv tb/*.sv)

reload_guard_source:
	@mkdir -p $(dir $(REVISION_STAMP))
	@hash=$$(cat $(REVISION_IN) | sha256sum | cut -d' ' -f1); \
	if [[ -f $(REVISION_STAMP) && -f $(REVISION_SOURCE)/design.json && $$(cat $(REVISION_STAMP)) == $$hash ]]; then \
	    echo "reload_guard_source is up to date"; \
	else \
	    rm -f $(REVISION_STAMP); \
	    rm -rf $(REVISION_SOURCE) && mkdir -p $(REVISION_SOURCE); \
	    cp -r rtl model tb $(REVISION_SOURCE)/; \
	    patch -p1 --no-backup-if-mismatch --forward -d $(REVISION_SOURCE) <$(REVISION_PATCH); \
	    jq --arg root $(REVISION_SOURCE)/ \
	        '.files |= map($$root + .) | .bench.files |= map($$root + .) | .model = $$root + .model' \
	        design.json >$(REVISION_SOURCE)/design.json; \
	    echo $$hash >$(REVISION_STAMP); \
	fi

synth_reload_guard: reload_guard_source
	$(MAKE) --no-print-directory synth VARIANT=reload_guard SOURCE_ROOT=$(REVISION_SOURCE)

# ==========================================================================
# Floorplan
# ==========================================================================
floorplan: synth
	$(call hashed,floorplan,$(FLOORPLAN_IN),Floorplan,$(DONT_USE),2_floorplan.odb,do-floorplan)

# ==========================================================================
# Placement
# ==========================================================================
place: floorplan
	$(call hashed,place,$(PLACE_IN),Placement,$(DONT_USE),3_place.odb,do-place)

# ==========================================================================
# Clock tree
# ==========================================================================
cts: place
	$(call hashed,cts,$(CTS_IN),Clock,$(DONT_USE),4_cts.odb,do-cts)

# ==========================================================================
# Routing
# ==========================================================================
route: cts
	$(call hashed,route,$(ROUTE_IN),Routing,$(DONT_USE),5_route.odb,do-route)

# ==========================================================================
# Hold repair on the routed block
# ==========================================================================
# ORFS 'make run' hides a failed session behind tee, so the stage checks
# that the database was written.
ECO_RUN = RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(1) ECO_PART=$(1) run

# One ECO session through ORFS
ECO_STEP = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" $(call ECO_RUN,$(1))

ECO_PRE = $(call ECO_STEP,extract); $(call ECO_STEP,repair)

# A route that keeps the untouched wires can stop on a pin without access
# (DRT-1231). The stage then clears the wires at and around such pins and
# routes again, twice at most, and last routes every net again.
# The hashed macro puts ORFS ahead of the first session itself.
ECO_ROUTE = $(call ECO_RUN,route) || $(call ECO_STEP,repin1) || $(call ECO_STEP,repin2) || $(call ECO_STEP,reroute)

eco: route
	$(call hashed,eco,$(ECO_IN),ECO,$(DONT_USE),5_4_eco.odb,$(ECO_ROUTE),$(ECO_PRE))

# ==========================================================================
# Final report and GDS
# ==========================================================================
# The repaired database takes the place of the density fill step's, which
# copies 5_route.odb on this platform.
final: eco
	$(call hashed,final,$(FINAL_IN),Finishing,$(DONT_USE),6_final.gds,do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds,cp $(RESULTS)/5_4_eco.odb $(RESULTS)/6_1_fill.odb)

# ==========================================================================
# Hand-off views
# ==========================================================================
# One session a corner for the timing models, then abstract and netlist.
# write_views writes the views of VARIANT's final database into VIEWS.
VIEWS ?= $(CURDIR)/build/views

views: final
	$(MAKE) --no-print-directory write_views

write_views:
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for corner in slow fast; do \
	    $(ORFS) DONT_USE_CELLS="$(DONT_USE)" CORNERS=$$corner VIEWS_DIR=$(VIEWS) VIEWS_PART=model \
	        RUN_SCRIPT=$(CURDIR)/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner run >/dev/null; \
	    test -s $(VIEWS)/abelia_fim_$$corner.lib; \
	done
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" VIEWS_DIR=$(VIEWS) VIEWS_PART=abstract \
	    RUN_SCRIPT=$(CURDIR)/scripts/views.tcl RUN_LOG_NAME_STEM=views_abstract run >/dev/null
	test -s $(VIEWS)/abelia_fim.lef && test -s $(VIEWS)/abelia_fim.v
	for suffix in gds spef sdc; do cp $(RESULTS)/6_final.$$suffix $(VIEWS)/abelia_fim.$$suffix; done
	ls -l $(VIEWS)

# doc/layout_routed.png is generated by scripts/routed_boxes.tcl and
# scripts/routed_picture.py from the final database, captioned with the run
PICTURE_RUN ?= run 1.3 build 1
PICTURE_BOXES := build/picture/boxes.txt

picture: final
	@mkdir -p $(dir $(PICTURE_BOXES))
	DB=$(RESULTS)/6_final.odb BOXES=$(PICTURE_BOXES) openroad -exit -no_splash scripts/routed_boxes.tcl
	$(PYTHON_EXE) scripts/routed_picture.py $(PICTURE_BOXES) doc/layout_routed.png 900 "$(PICTURE_RUN)"

# ==========================================================================
# Checks
# ==========================================================================
check_withdrawn:
	openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_withdrawn.tcl

check_floorplan:
	openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Spare cell clusters of a database (scripts/check_spares.tcl), with the
# cluster table of the final database for the integration notes
SPARES_ODB    ?= $(RESULTS)/6_final.odb
SPARES_REPORT ?= doc/spare_clusters.rst
SPARES_CHANGES ?=
check_spares:
	SPARES_ODB=$(SPARES_ODB) SPARES_REPORT=$(SPARES_REPORT) SPARES_CHANGES=$(SPARES_CHANGES) \
	    SPARES_DISTANCE_MAX=$$(sed -n 's/^export SPARE_COVER *= *//p' flow/config.mk) \
	    openroad -exit -no_splash scripts/check_spares.tcl

# check_spares on the placed database with one spare input left open, and
# with the reload guard's change file on the spares still tied
check_spares_case:
	openroad -exit -no_splash tests/cases/open_spare.tcl
	@if $(MAKE) --no-print-directory check_spares SPARES_ODB=build/tests/open_spare.odb SPARES_REPORT= | tee build/tests/open_spare.log; then \
	    echo "check_spares passed a spare gate with an open input"; exit 1; fi
	@grep -q '^check_spares: FAIL spare_3_nand0/A is open$$' build/tests/open_spare.log || { echo "check_spares failed, but not on the open input"; exit 1; }
	@echo "check_spares_case: check_spares failed on the open spare input"
	@if $(MAKE) --no-print-directory check_spares SPARES_ODB=$(RESULTS)/3_place.odb SPARES_REPORT= \
	    SPARES_CHANGES=eco/reload_guard.chg | tee build/tests/unused_spare.log; then \
	    echo "check_spares passed the reload guard's spares still tied"; exit 1; fi
	@grep -q '^check_spares: FAIL spare_57_inv0/A is on spare_57_lo, not on _01062_ as the change file says$$' build/tests/unused_spare.log || \
	    { echo "check_spares failed, but not on a used spare still tied"; exit 1; }
	@echo "check_spares_case: check_spares failed on the reload guard's spares still tied"

# SLVT share of the final cells
check_vt:
	openroad -exit -no_splash scripts/check_vt.tcl

# Feed points in the sign-off configuration match the built grid
IR_SOURCES_TOML ?= signoff/layout.toml
check_ir_sources:
	IR_SOURCES_ODB=$(RESULTS)/2_floorplan.odb IR_SOURCES_OUT=$(WORK)/ir_sources.toml \
	    openroad -exit -no_splash scripts/ir_sources.tcl
	@while read -r line; do \
	    grep -qxF "$$line" $(IR_SOURCES_TOML) || { echo "check_ir_sources: not in $(IR_SOURCES_TOML): $$line"; exit 1; }; \
	done <$(WORK)/ir_sources.toml
	@echo "check_ir_sources: PASS"

# Gate-level shift through every scan chain
SCAN_ODB ?= $(RESULTS)/6_final.odb
scan_shift:
	scripts/scan_shift.sh $(SCAN_ODB)

# Hold buffers of the final database by endpoint class and stage
hold_cells:
	HOLD_RESULTS=$(RESULTS) HOLD_FINAL=$(RESULTS)/6_final.odb HOLD_REPORT=$(WORK)/hold_cells.txt \
	    openroad -exit -no_splash scripts/hold_cells.tcl
	@cat $(WORK)/hold_cells.txt

# Pins of the built abstract, or of a database's, against release 1.1's
PINS_LEF ?= $(VIEWS)/abelia_fim.lef
PINS_ODB ?=
check_pins:
	$(if $(PINS_ODB),ABSTRACT_ODB=$(PINS_ODB) ABSTRACT_LEF=$(PINS_LEF) openroad -exit -no_splash scripts/abstract_lef.tcl)
	$(PYTHON_EXE) scripts/check_pins.py $(PINS_LEF)

# check_pins on the committed abstract with one pin moved
check_pins_case:
	tests/cases/moved_pin.sh
	@if $(PYTHON_EXE) scripts/check_pins.py build/tests/moved_pin.lef | tee build/tests/moved_pin.log; then \
	    echo "check_pins passed a moved pin"; exit 1; fi
	@grep -q '^check_pins: FAIL req_data\[0\] at M4' build/tests/moved_pin.log || { echo "check_pins failed, but not on the moved pin"; exit 1; }
	@echo "check_pins_case: check_pins failed on the moved pin"

# Failing setup endpoints at the slow corner by class, from one stage's
# database (scripts/path_classes.tcl)
PATHS_ODB        ?= $(RESULTS)/4_cts.odb
PATHS_PARASITICS ?= placement
PATHS_MODE       ?= signoff
PATHS_REPORT     ?= $(WORK)/path_classes_$(VARIANT).txt
path_classes:
	@rm -f $(PATHS_REPORT)
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" CORNERS=slow PATHS_ODB=$(abspath $(PATHS_ODB)) PATHS_REPORT=$(abspath $(PATHS_REPORT)) \
	    PATHS_PARASITICS=$(PATHS_PARASITICS) PATHS_MODE=$(PATHS_MODE) \
	    RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl RUN_LOG_NAME_STEM=path_classes run >/dev/null
	@test -s $(PATHS_REPORT) || { echo "path_classes: no report written"; exit 1; }
	@cat $(PATHS_REPORT)

# Insertion delay and output arrival spread of the final database, one
# session a corner (scripts/clock_figures.tcl)
clock_figures:
	@rm -f $(WORK)/clock_figures_*.txt
	for corner in slow fast; do \
	    $(ORFS) DONT_USE_CELLS="$(DONT_USE)" CORNERS=$$corner CLOCK_FIGURES_REPORT=$(WORK)/clock_figures_$$corner.txt \
	        RUN_SCRIPT=$(CURDIR)/scripts/clock_figures.tcl RUN_LOG_NAME_STEM=clock_figures_$$corner run >/dev/null; \
	    test -s $(WORK)/clock_figures_$$corner.txt || { echo "clock_figures: no report for $$corner"; exit 1; }; \
	done
	@cat $(WORK)/clock_figures_slow.txt $(WORK)/clock_figures_fast.txt

# Spacing of the rerouted nets to the clock nets with the tree's rule
# (scripts/check_clock_spacing.tcl), of the rehearsal unless METAL_CHANGES
# names another change file
CLOCK_SPACING_ODB      ?= $(METAL_RESULTS)/6_final.odb
CLOCK_SPACING_REROUTED ?= $(WORK)/objects/asap7/abelia_fim/$(METAL_VARIANT)/6_0_metal_rerouted.txt
check_clock_spacing:
	CLOCK_SPACING_ODB=$(CLOCK_SPACING_ODB) CLOCK_SPACING_REROUTED=$(CLOCK_SPACING_REROUTED) \
	    openroad -exit -no_splash scripts/check_clock_spacing.tcl

# Paths from scan_en to every scan flip-flop's and clock gate's SE pin in
# the shift mode, both corners (scripts/check_scan_en.tcl)
SCAN_EN_RESULTS ?= $(RESULTS)
SCAN_EN_SDC     ?= constraints/shift.sdc

check_scan_en:
	@failed=0; for corner in slow fast; do \
	    SCAN_EN_CORNER=$$corner SCAN_EN_RESULTS=$(SCAN_EN_RESULTS) SCAN_EN_SDC=$(SCAN_EN_SDC) \
	        sta -no_splash -exit -threads 4 scripts/check_scan_en.tcl || failed=1; \
	done; exit $$failed

# check_scan_en with scan_en held at 1 in the shift mode
check_scan_en_case:
	@mkdir -p build/tests
	@if $(MAKE) --no-print-directory check_scan_en SCAN_EN_SDC=tests/cases/shift_held.sdc | tee build/tests/shift_held.log; then \
	    echo "check_scan_en passed a shift mode that holds scan_en"; exit 1; fi
	@grep -q '^check_scan_en: FAIL slow setup: 6434 of 6434 enable pins have no timed path from scan_en' build/tests/shift_held.log || \
	    { echo "check_scan_en failed, but not on the untimed enables"; exit 1; }
	@echo "check_scan_en_case: check_scan_en failed on the held scan_en"

# check_clock_spacing on the rehearsal with an M4 wire of net7122 one track
# from a clock wire
check_clock_spacing_case:
	openroad -exit -no_splash tests/cases/close_clock.tcl
	@if $(MAKE) --no-print-directory check_clock_spacing CLOCK_SPACING_ODB=build/tests/close_clock.odb \
	    CLOCK_SPACING_REROUTED=build/tests/close_clock_rerouted.txt | tee build/tests/close_clock.log; then \
	    echo "check_clock_spacing passed a wire one track from a clock wire"; exit 1; fi
	@grep -q '^check_clock_spacing: M4 net7122 .* 0\.024 um from clknet_0_clk_regs .* needs 0\.048 um$$' build/tests/close_clock.log || \
	    { echo "check_clock_spacing failed, but not on the wire beside the clock wire"; exit 1; }
	@echo "check_clock_spacing_case: check_clock_spacing failed on the wire beside the clock wire"

# Hand-off views read back against the routed block
check_views:
	VIEWS_DIR=$(VIEWS) VIEWS_RESULTS=$(RESULTS) scripts/check_views.sh

# Each check must fail on its bad input
check_cases:
	@if WITHDRAWN_FILES=tests/cases/withdrawn_netlist.v openroad -exit -no_splash scripts/check_withdrawn.tcl; then \
	    echo "check_withdrawn passed a netlist that holds the withdrawn memory"; exit 1; fi
	openroad -exit -no_splash tests/cases/rotated_macro.tcl
	@if FLOORPLAN_PLACED=$(WORK)/tests/rotated_macro.odb openroad -exit -no_splash scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a rotated macro"; exit 1; fi
	openroad -exit -no_splash tests/cases/broken_chain.tcl
	@if scripts/scan_shift.sh build/tests/broken_chain.odb | tee build/tests/broken_chain.log; then \
	    echo "scan_shift passed a broken chain"; exit 1; fi
	@grep -q '^SCAN chain .*FAIL$$' build/tests/broken_chain.log || { echo "scan_shift failed with no chain failing"; exit 1; }
	openroad -exit -no_splash tests/cases/slvt_heavy.tcl
	@if VT_ODB=build/tests/slvt_heavy.odb openroad -exit -no_splash scripts/check_vt.tcl; then \
	    echo "check_vt passed a third of the cells in SLVT"; exit 1; fi
	@if $(MAKE) --no-print-directory check_ir_sources IR_SOURCES_TOML=tests/cases/stale_sources.toml; then \
	    echo "check_ir_sources passed the feed points of an older grid"; exit 1; fi
	openroad -exit -no_splash tests/cases/moved_arc.tcl
	@if VIEWS_SLOW_LIB=build/tests/moved_arc_slow.lib scripts/check_views.sh | tee build/tests/moved_arc.log; then \
	    echo "check_views passed a setup arc moved by 20 ps"; exit 1; fi
	@grep -q '^check_views: FAIL slow req_data\[0\] setup rise' build/tests/moved_arc.log || { echo "check_views failed, but not on the moved arc"; exit 1; }
	openroad -exit -no_splash tests/cases/unloaded_hold.tcl
	@if HOLD_RESULTS=$(RESULTS) HOLD_FINAL=build/tests/unloaded_hold.odb HOLD_REPORT=build/tests/hold_cells.txt \
	    openroad -exit -no_splash scripts/hold_cells.tcl; then \
	    echo "hold_cells passed a hold buffer that drives nothing"; exit 1; fi
	$(MAKE) --no-print-directory check_pins_case
	$(MAKE) --no-print-directory check_spares_case
	$(MAKE) --no-print-directory check_clock_spacing_case
	$(MAKE) --no-print-directory check_scan_en_case
	@echo "check_cases: all eleven checks failed on their bad inputs"

# ==========================================================================
# Sign-off
# ==========================================================================
# Everything from a clean checkout to GDS and views, both changes on metal
# alone, the project's own checks, then the whole sign-off run of the five
# configurations (both grades of the base layout, the rehearsal, both
# grades of the reload-guard revision), three at a time at four threads
# each, or one after the other with --record, since each writes
# runs/signoff.csv. Five at a time ran out of memory: the kernel killed a
# 6.8 GB router of one run's routing check. Every step runs; any failure
# fails.
SIGNOFF_NAMES    ?= abelia_fim abelia_fim_1050 abelia_fim_metal abelia_fim_reload_guard abelia_fim_reload_guard_1050
SIGNOFF_FLAGS    ?=
SIGNOFF_JOBS     ?= 4
SIGNOFF_PARALLEL ?= $(if $(findstring --record,$(SIGNOFF_FLAGS)),1,3)

signoff: views metal synth_reload_guard views_reload_guard
	@rm -f $(WORK)/signoff_failed
	for step in check_withdrawn check_floorplan check_vt check_spares check_spares_case check_ir_sources scan_shift check_pins check_views hold_cells \
	            check_clock_spacing check_clock_spacing_case check_scan_en check_scan_en_case reload_guard_checks; do \
	    $(MAKE) --no-print-directory $$step || echo $$step >>$(WORK)/signoff_failed; \
	done
	scripts/xcheck.sh || echo xcheck >>$(WORK)/signoff_failed
	for name in $(SIGNOFF_NAMES); do \
	    while (( $$(jobs -rp | wc -l) >= $(SIGNOFF_PARALLEL) )); do wait -n || true; done; \
	    { signoff run signoff/$$name.toml --out build/signoff/$$name -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	          >$(WORK)/signoff_$$name.log 2>&1 || echo signoff:$$name >>$(WORK)/signoff_failed; } & \
	done; \
	wait; \
	for name in $(SIGNOFF_NAMES); do \
	    echo "== signoff $$name"; tail -n 25 $(WORK)/signoff_$$name.log; \
	done
	@if [[ -s $(WORK)/signoff_failed ]]; then echo "make signoff: failed: $$(tr '\n' ' ' <$(WORK)/signoff_failed)"; exit 1; fi

early:
	signoff run signoff/abelia_fim.toml --early $(RESULTS)/3_place.odb --out $(WORK)/early

clean_flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(WORK)/stamps

# ==========================================================================
# Changes on metal alone
# ==========================================================================
include flow/metal.mk

# ==========================================================================
# Reload-guard revision: views and checks
# ==========================================================================
REVISION_VARIANT := metal_reload_guard
REVISION_RESULTS := $(WORK)/results/asap7/abelia_fim/$(REVISION_VARIANT)
REVISION_VIEWS   := $(CURDIR)/build/views_reload_guard

views_reload_guard: metal
	$(MAKE) --no-print-directory write_views VARIANT=$(REVISION_VARIANT) VIEWS=$(REVISION_VIEWS)

# The spares that the change file takes, the chains, the clock spacing of
# the new wires, the views and the four-state simulation, on the revision
reload_guard_checks: reload_guard_source
	@rm -f $(WORK)/reload_guard_failed
	$(MAKE) --no-print-directory check_spares SPARES_ODB=$(REVISION_RESULTS)/6_final.odb SPARES_REPORT= \
	    SPARES_CHANGES=eco/reload_guard.chg || echo check_spares >>$(WORK)/reload_guard_failed
	$(MAKE) --no-print-directory scan_shift SCAN_ODB=$(REVISION_RESULTS)/6_final.odb || echo scan_shift >>$(WORK)/reload_guard_failed
	$(MAKE) --no-print-directory check_clock_spacing METAL_CHANGES=eco/reload_guard.chg || echo check_clock_spacing >>$(WORK)/reload_guard_failed
	$(MAKE) --no-print-directory check_scan_en SCAN_EN_RESULTS=$(REVISION_RESULTS) || echo check_scan_en >>$(WORK)/reload_guard_failed
	$(MAKE) --no-print-directory check_views VARIANT=$(REVISION_VARIANT) VIEWS=$(REVISION_VIEWS) || echo check_views >>$(WORK)/reload_guard_failed
	scripts/xcheck.sh $(REVISION_SOURCE)/rtl || echo xcheck >>$(WORK)/reload_guard_failed
	@if [[ -s $(WORK)/reload_guard_failed ]]; then echo "reload_guard_checks: failed: $$(tr '\n' ' ' <$(WORK)/reload_guard_failed)"; exit 1; fi
	@echo "reload_guard_checks: PASS"
