# ==========================================================================
# metal.mk  Changes on metal alone, one flow variant a change file
# ==========================================================================
# Included by the Makefile. 'make metal' builds each change file of eco/
# as the flow variant metal_NAME, with its own results, logs and stamp.
# 'make metal_variant METAL_CHANGES=FILE' copies the released final
# database into the variant's results, runs the sessions of
# flow/metal_eco.tcl through ORFS, then the final report and GDS as the
# final target does for the base. It reruns when the hash of its inputs
# (base database, change file, scripts, finishing settings) differs from
# its stamp.

METAL_FILES   ?= $(sort $(wildcard eco/*.chg))
METAL_CHANGES ?= eco/rehearsal.chg
METAL_CORES   ?= $(NUM_CORES)
METAL_VARIANT := metal_$(basename $(notdir $(METAL_CHANGES)))

# A test on a copied database names its results folder in METAL_BASE and
# leaves METAL_AFTER empty, so that no stage of the base is built.
METAL_BASE    ?= $(RESULTS)
METAL_AFTER   ?= final

METAL_RESULTS := $(WORK)/results/asap7/abelia_fim/$(METAL_VARIANT)
METAL_SPACED  := $(WORK)/objects/asap7/abelia_fim/$(METAL_VARIANT)/6_0_metal_spaced.txt
METAL_REPORT  := $(WORK)/reports/asap7/abelia_fim/$(METAL_VARIANT)/6_0_metal.rpt
METAL_STAMP   := $(WORK)/stamps/$(METAL_VARIANT)/metal
METAL_IN       = $(METAL_BASE)/6_final.odb $(METAL_BASE)/6_final.sdc $(METAL_CHANGES) \
                 flow/metal_eco.tcl flow/route_common.tcl flow/change_file.tcl flow/metal.mk flow/global_route.tcl \
                 flow/layer_rc.tcl flow/final_timing.tcl flow/stage_report.tcl

METAL_ORFS = env OMP_NUM_THREADS=$(METAL_CORES) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(METAL_VARIANT) \
             NUM_CORES=$(METAL_CORES) LEVELS=$(LEVELS) DONT_USE_CELLS="$(DONT_USE)" \
             METAL_CHANGES=$(abspath $(METAL_CHANGES))

# One session of flow/metal_eco.tcl. ORFS 'make run' hides a failed
# session behind tee, so each is judged by the file it writes.
METAL_RUN = { $(METAL_ORFS) RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_$(1) \
              METAL_PART=$(1) run; test -s $(METAL_RESULTS)/$(2); }

# A route that stops on a pin without access (DRT-1231) is followed by
# repin1 and repin2, each clearing the wires around the pins that the
# earlier logs name.
METAL_ROUTE = $(call METAL_RUN,route,6_0_routed.odb) || $(call METAL_RUN,repin1,6_0_routed.odb) || \
              $(call METAL_RUN,repin2,6_0_routed.odb)

# Route and check in rounds, three at most. A check that finds new wires
# too close to held ones adds those held nets to the spaced list, and the
# next round starts from the wires of this one and lets the router repair
# them; any other failed check ends the stage.
METAL_ROUNDS = for round in 1 2 3; do \
                   rm -f $(METAL_RESULTS)/6_0_routed.odb; \
                   $(METAL_ROUTE) || { echo "metal: the route failed"; exit 1; }; \
                   spaced=$$( { cat $(METAL_SPACED) 2>/dev/null || true; } | wc -l); \
                   if $(call METAL_RUN,check,6_1_fill.odb); then break; fi; \
                   (( $$( { cat $(METAL_SPACED) 2>/dev/null || true; } | wc -l) > spaced )) || { echo "metal: a check failed"; exit 1; }; \
                   mv $(METAL_RESULTS)/6_0_routed.odb $(METAL_RESULTS)/6_0_repair.odb; \
               done; \
               test -s $(METAL_RESULTS)/6_1_fill.odb || { echo "metal: checks failed after three rounds"; exit 1; }

.PHONY: metal metal_variant
metal: $(METAL_AFTER)
	for changes in $(METAL_FILES); do \
	    $(MAKE) --no-print-directory metal_variant METAL_CHANGES=$$changes METAL_AFTER=; \
	done

metal_variant: $(METAL_AFTER)
	@mkdir -p $(dir $(METAL_STAMP))
	@hash=$$( { cat $(METAL_IN); $(call settings,Finishing); echo "$(LEVELS) $(DONT_USE)"; } | sha256sum | cut -d' ' -f1 ); \
	if [[ -f $(METAL_STAMP) && -f $(METAL_RESULTS)/6_final.gds && $$(cat $(METAL_STAMP)) == $$hash ]]; then \
	    echo "$(METAL_VARIANT) is up to date"; \
	else \
	    rm -f $(METAL_STAMP); \
	    rm -rf $(METAL_RESULTS) $(WORK)/{logs,reports,objects}/asap7/abelia_fim/$(METAL_VARIANT); \
	    mkdir -p $(METAL_RESULTS); \
	    start=$$(date +%s); \
	    cp $(METAL_BASE)/6_final.odb $(METAL_RESULTS)/6_0_base.odb; \
	    cp $(METAL_BASE)/6_final.sdc $(METAL_RESULTS)/6_0_base.sdc; \
	    cp $(METAL_BASE)/6_final.sdc $(METAL_RESULTS)/5_route.sdc; \
	    $(call METAL_RUN,connect,6_0_connected.odb) || { echo "metal: the connect session failed"; exit 1; }; \
	    ( $(METAL_ROUNDS) ) || { cat $(METAL_REPORT); exit 1; }; \
	    $(METAL_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds; \
	    test -s $(METAL_RESULTS)/6_final.gds || { echo "metal: 6_final.gds was not written"; exit 1; }; \
	    echo "$(METAL_VARIANT) took $$(( $$(date +%s) - start )) s"; \
	    echo $$hash >$(METAL_STAMP); \
	fi
	@cat $(METAL_REPORT)
