SHELL := /bin/bash
# Thread counts are fixed, because the router's results repeat only at one count.
OPENROAD := env QT_QPA_PLATFORM=offscreen THREADS=4 openroad -exit -no_init -threads 4
OPENROAD_ROUTE := env QT_QPA_PLATFORM=offscreen THREADS=12 openroad -exit -no_init -threads 12
OPENROAD_ONE := env QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 1
YOSYS := yosys -c

.PHONY: synth-pipe floorplan-pipe pdn-pipe place-pipe cts-pipe groute-pipe droute-pipe eco-pipe fix-pipe views-pipe
.PHONY: synth-top floorplan-top pdn-top place-top cts-top groute-top droute-top eco-top fix-top
.PHONY: ci-place floorplan-faults grid-drop-top trunk-top clean-pipe clean-top

# STAGES OF A LEVEL
# $(1) is the short name of the level, $(2) the design, $(3) the target that writes the views of
# the blocks that it places, $(4) those views, $(5) what the place stage writes beside its database,
# $(6) the block views that the clock tree and routing stages read at both corners, $(7) those that
# the fix stage reads at SS, TT and FF.
define level_stages
$(2)_kit := flow/kit.tcl flow/$(2).cfg.tcl
$(2)_sdc := $$(sort $$(wildcard constraints/$(2).*.sdc))

synth-$(1):
	@RTL_FILES="$$$$(flow/rtl_files.sh $(2) | tr '\n' ' ')"; \
	export RTL_FILES; \
	flow/stage.sh $(2) 1_synth "build/$(2)/1_synth.v" \
	    "$$$$RTL_FILES flow/synth.tcl flow/$(2).cfg.tcl flow/cells/ssb_clock_gate.v" \
	    $(YOSYS) flow/synth.tcl

floorplan-$(1): synth-$(1) $(3)
	@flow/stage.sh $(2) 2_1_floorplan "build/$(2)/2_1_floorplan.odb" \
	    "build/$(2)/1_synth.v flow/floorplan.tcl flow/$(2).floorplan.tcl $$($(2)_kit) $(4)" \
	    $(OPENROAD) flow/floorplan.tcl

pdn-$(1): floorplan-$(1)
	@flow/stage.sh $(2) 2_2_pdn "build/$(2)/2_2_pdn.odb" \
	    "build/$(2)/2_1_floorplan.odb flow/pdn.tcl $$($(2)_kit)" \
	    $(OPENROAD) flow/pdn.tcl

place-$(1): pdn-$(1)
	@flow/stage.sh $(2) 3_place "build/$(2)/3_place.odb $(5)" \
	    "build/$(2)/2_2_pdn.odb flow/place.tcl $$($(2)_kit) $$($(2)_sdc) $(4)" \
	    $(OPENROAD) flow/place.tcl

cts-$(1): place-$(1)
	@flow/stage.sh $(2) 4_cts "build/$(2)/4_cts.odb" \
	    "build/$(2)/3_place.odb flow/cts.tcl flow/trunk.tcl flow/corners.tcl $$($(2)_kit) $$($(2)_sdc) $(6)" \
	    $(OPENROAD) flow/cts.tcl

groute-$(1): cts-$(1)
	@flow/stage.sh $(2) 5_1_grt "build/$(2)/5_1_grt.odb" \
	    "build/$(2)/4_cts.odb flow/route.tcl flow/corners.tcl $$($(2)_kit) $$($(2)_sdc) $(6)" \
	    $(OPENROAD) flow/route.tcl

droute-$(1): groute-$(1)
	@flow/stage.sh $(2) 5_2_route "build/$(2)/5_2_route.odb build/$(2)/5_2_route.spef" \
	    "build/$(2)/5_1_grt.odb flow/droute.tcl flow/corners.tcl $$($(2)_kit) $$($(2)_sdc) $(6)" \
	    $(OPENROAD_ROUTE) flow/droute.tcl

eco-$(1): droute-$(1)
	@flow/stage.sh $(2) 5_3_eco "build/$(2)/5_3_eco.odb" \
	    "build/$(2)/5_2_route.odb build/$(2)/5_2_route.spef flow/eco.tcl flow/reroute.tcl flow/corners.tcl $$($(2)_kit) $$($(2)_sdc) $(6)" \
	    $(OPENROAD_ROUTE) flow/eco.tcl

# Slew left over after the ECO stage's reroute, judged on its extraction. With nothing over, the
# stage copies the ECO stage's database and SPEF unchanged.
fix-$(1): eco-$(1)
	@flow/stage.sh $(2) 5_4_fix "build/$(2)/5_4_fix.odb build/$(2)/5_4_fix.spef" \
	    "build/$(2)/5_3_eco.odb build/$(2)/5_3_eco.spef flow/fix.tcl flow/reroute.tcl flow/corners.tcl $$($(2)_kit) $$($(2)_sdc) $(7)" \
	    $(OPENROAD_ROUTE) flow/fix.tcl

clean-$(1):
	rm -rf build/$(2)
endef

$(eval $(call level_stages,pipe,ssb_pipe,,,build/ssb_pipe/ssb_pipe.lef build/ssb_pipe/3_place.png,,))
$(eval $(call level_stages,top,ssb_top,views-pipe,build/ssb_pipe/ssb_pipe.lef build/ssb_pipe/ssb_pipe_SS.lib,build/ssb_top/3_place.png,build/ssb_pipe/ssb_pipe_SS.lib build/ssb_pipe/ssb_pipe_FF.lib,build/ssb_pipe/ssb_pipe_SS.lib build/ssb_pipe/ssb_pipe_TT.lib build/ssb_pipe/ssb_pipe_FF.lib))

# CI
ci-place:
	bash flow/ci_place.sh

# Faults planted in copies of the placed pipe, each of which the floorplan check must catch.
floorplan-faults: place-pipe
	bash tests/floorplan/run.sh --faults build/ssb_pipe/3_place.odb

# CLOCK TRUNK ALONE
# The pipes' trunk on the placed top, without the rest of the tree, at each corner.
trunk-top: place-top
	for corner in SS TT FF; do \
	    CORNER=$$corner $(OPENROAD) flow/trunk_trial.tcl | grep '^trunk:' || exit 1; \
	done

# GRID-ONLY DROP
# The top's grid on its own, with each pipe loaded as sign-off loads it and spread over its pins.
grid-drop-top: pdn-top
	$(OPENROAD_ONE) flow/grid_drop.tcl
	GRID_PIPE_LOAD=spread $(OPENROAD_ONE) flow/grid_drop.tcl

include flow/final.mk
