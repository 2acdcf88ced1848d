# ==========================================================================
# Makefile  Build flow of the Abelia-FIM slice
# ==========================================================================
# A stage reruns when the hash of its inputs differs from its stamp, so
# dates never decide. make synth, make floorplan and make place each keep
# the ORFS databases of their steps in build/flow/results/asap7/abelia_fim/base.

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -euo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
LEVELS    ?= 4
VARIANT   ?= base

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
settings = awk '/^\# (Common|Synthesis|Floorplan|Placement|Finishing)$$/ {keep = ($$2 == "Common" || $$2 == "$(1)")} keep' flow/config.mk

# Run the recipe when the hash of the inputs differs from the stamp, or the
# stage's database is missing.
# $(1) stage, $(2) input files, $(3) settings block, $(4) don't-use list,
# $(5) database, $(6) ORFS targets
define hashed
	@mkdir -p $(STAMPS)
	@stamp=$(STAMPS)/$(1); \
	hash=$$( { cat $(2); $(call settings,$(3)); echo "$(LEVELS) $(4)"; } | sha256sum | cut -d' ' -f1 ); \
	if [[ -f $$stamp && -f $(RESULTS)/$(5) && $$(cat $$stamp) == $$hash ]]; then \
	    echo "$(1) is up to date"; \
	else \
	    rm -f $$stamp; \
	    start=$$(date +%s); \
	    $(ORFS) DONT_USE_CELLS="$(4)" $(6); \
	    echo "$(1) took $$(( $$(date +%s) - start )) s"; \
	    echo $$hash >$$stamp; \
	fi
endef

RTL         := $(shell sed -n '/"files"/,/]/p' design.json | grep -o 'rtl/[A-Za-z0-9_]*\.sv')
SYNTH_IN    := design.json $(RTL) constraints/func.sdc $(PLATFORM).inputs
FLOORPLAN_IN = $(STAMPS)/synth flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_IN     = $(STAMPS)/floorplan flow/pins.tcl flow/scan_stitch.tcl flow/supply_connect.tcl

.PHONY: all platform synth floorplan place cell_counts check_withdrawn check_floorplan check_cases early clean_flow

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
	$(call hashed,synth,$(SYNTH_IN),Synthesis,$(DONT_USE_SYNTH),1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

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
# Checks
# ==========================================================================
check_withdrawn:
	openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_withdrawn.tcl

check_floorplan:
	openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Each check must fail on its bad input
check_cases:
	@if WITHDRAWN_FILES=tests/cases/withdrawn_netlist.v openroad -exit -no_splash scripts/check_withdrawn.tcl; then \
	    echo "check_withdrawn passed a netlist that holds the withdrawn memory"; exit 1; fi
	openroad -exit -no_splash tests/cases/rotated_macro.tcl
	@if FLOORPLAN_PLACED=$(WORK)/tests/rotated_macro.odb openroad -exit -no_splash scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a rotated macro"; exit 1; fi
	@echo "check_cases: both checks failed on their bad inputs"

early:
	signoff run signoff/abelia_fim.toml --early $(RESULTS)/3_place.odb --out $(WORK)/early

clean_flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(WORK)/stamps
