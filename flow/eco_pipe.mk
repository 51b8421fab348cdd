# LATE CHANGE ON THE ROUTED PIPE
# The frozen pipe's final database takes the new flag stage and mask as an ECO. Its results go to
# build/ssb_pipe_eco, which signoff/ssb_pipe_eco.toml reads. The frozen stages are not rerun here.
.PHONY: eco-synth-pipe eco-route-pipe eco-fix-pipe eco-views-pipe eco-gds-pipe eco-layout-pipe

eco_pipe := build/ssb_pipe_eco
eco_pipe_rtl = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("eco/ssb_pipe.json"))["files"]))')
eco_tap_mask_rtl = $(ECO_SRC)/rtl/ssb_pkg.sv $(ECO_SRC)/rtl/ssb_tap_mask.sv
eco_synth_inputs := flow/eco_synth.tcl flow/ssb_pipe.cfg.tcl flow/cells/ssb_clock_gate.v

eco-layout-pipe: eco-fix-pipe eco-views-pipe eco-gds-pipe

# SYNTHESIS
# The new module alone gives the cells to insert. The whole patched pipe is the netlist that
# equivalence is proved against, and is not placed.
eco-synth-pipe: eco-src
	@ECO_TOP=ssb_tap_mask ECO_NETLIST=$(eco_pipe)/1_synth_tap_mask.v RTL_FILES="$(eco_tap_mask_rtl)" \
	    flow/stage.sh ssb_pipe_eco 1_synth_tap_mask "$(eco_pipe)/1_synth_tap_mask.v" \
	    "$(eco_tap_mask_rtl) $(eco_synth_inputs)" \
	    $(YOSYS) flow/eco_synth.tcl
	@ECO_TOP=ssb_pipe ECO_NETLIST=$(eco_pipe)/1_synth.v RTL_FILES="$(eco_pipe_rtl)" \
	    flow/stage.sh ssb_pipe_eco 1_synth "$(eco_pipe)/1_synth.v" \
	    "$(eco_pipe_rtl) $(eco_synth_inputs)" \
	    $(YOSYS) flow/eco_synth.tcl

# INSERTION, ROUTING AND FINAL DATABASE
eco-route-pipe: eco-synth-pipe final-pipe
	@flow/stage.sh ssb_pipe_eco 6_final \
	    "$(eco_pipe)/6_final.odb $(eco_pipe)/6_final.def $(eco_pipe)/6_final.v $(eco_pipe)/6_final.spef $(eco_pipe)/ssb_pipe.lef" \
	    "build/ssb_pipe/6_final.odb build/ssb_pipe/6_final.spef $(eco_pipe)/1_synth_tap_mask.v flow/eco_insert.tcl flow/reroute.tcl flow/corners.tcl $(ssb_pipe_kit) $(ssb_pipe_sdc)" \
	    $(OPENROAD) flow/eco_insert.tcl

# LAST VIOLATIONS
# The frozen levels' fix stage on the ECO's routed database. Its database, SPEF, DEF, netlist and
# abstract (6_fix) are the late change's final pipe, which the views, the GDS, sign-off and the
# top read.
eco-fix-pipe: eco-route-pipe
	@FIX_LEVEL=ssb_pipe FIX_BUILD=$(eco_pipe) FIX_FROM=6_final FIX_TO=6_fix FIX_FINAL=1 \
	    flow/stage.sh ssb_pipe_eco 6_fix \
	    "$(eco_pipe)/6_fix.odb $(eco_pipe)/6_fix.spef $(eco_pipe)/6_fix.def $(eco_pipe)/6_fix.v $(eco_pipe)/6_fix.lef" \
	    "$(eco_pipe)/6_final.odb $(eco_pipe)/6_final.spef flow/fix.tcl flow/reroute.tcl flow/corners.tcl $(ssb_pipe_kit) $(ssb_pipe_sdc)" \
	    $(OPENROAD_ROUTE) flow/fix.tcl

# VIEWS
# One session a corner, as for the frozen pipe.
eco-views-pipe: eco-views-pipe-SS eco-views-pipe-TT eco-views-pipe-FF

eco-views-pipe-%: eco-fix-pipe
	@CORNER=$* flow/stage.sh ssb_pipe_eco views_$* "$(eco_pipe)/ssb_pipe_$*.lib" \
	    "$(eco_pipe)/6_fix.odb $(eco_pipe)/6_fix.spef flow/eco_views.tcl flow/input_slew.tcl $(ssb_pipe_kit) $(ssb_pipe_sdc)" \
	    $(OPENROAD) flow/eco_views.tcl

# GDS
eco-gds-pipe: eco-fix-pipe
	@flow/stage.sh ssb_pipe_eco 6_gds "$(eco_pipe)/6_fix.gds" \
	    "$(eco_pipe)/6_fix.def flow/gds.py $(ssb_pipe_gds_lef)" \
	    $(PYTHON_EXE) flow/gds.py $(ssb_pipe_gds_args) --def $(eco_pipe)/6_fix.def --lef $(ssb_pipe_gds_lef) \
	    --out $(eco_pipe)/6_fix.gds
