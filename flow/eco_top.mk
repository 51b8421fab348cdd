# LATE CHANGE AT THE TOP
# The top keeps its signed layout and takes the ECO pipe in all four instances. Its results go to
# build/ssb_top_eco, which signoff/ssb_top_eco.toml reads. The name eco-top is taken by the top's
# own ECO stage ahead of its final stage, so these targets follow the pipe's names.
.PHONY: eco-database-top eco-timing-top eco-layout-top eco-gds-top

eco_top := build/ssb_top_eco
eco_top_inputs := flow/eco_top.tcl flow/ssb_top.cfg.tcl

eco-layout-top: eco-database-top eco-timing-top

# DATABASE
# Stops when the ECO pipe's abstract differs from the pipe in the top's database in size or pins.
eco-database-top: final-top eco-layout-pipe
	@STEP=database flow/stage.sh ssb_top_eco 6_final \
	    "$(eco_top)/6_final.odb $(eco_top)/6_final.def $(eco_top)/6_final.v $(eco_top)/6_final.spef" \
	    "build/ssb_top/6_final.odb build/ssb_top/6_final.spef $(eco_pipe)/6_fix.lef $(eco_top_inputs)" \
	    $(OPENROAD) flow/eco_top.tcl

# TIMING
# One session a corner, on the ECO pipe's views and the top's own SPEF. No repair is made here.
eco-timing-top: eco-timing-top-SS eco-timing-top-FF

eco-timing-top-%: eco-database-top
	@STEP=timing CORNER=$* flow/stage.sh ssb_top_eco timing_$* "$(eco_top)/reports/timing_$*.txt" \
	    "$(eco_top)/6_final.odb $(eco_top)/6_final.spef $(eco_pipe)/ssb_pipe_$*.lib $(eco_top_inputs) $(ssb_top_sdc)" \
	    $(OPENROAD) flow/eco_top.tcl
	@head -n 1 $(eco_top)/reports/timing_$*.txt

# GDS
# As the frozen top's, with the ECO pipe's abstract and layout in place of the frozen pipe's.
eco_top_gds_lef := $(filter-out build/ssb_pipe/ssb_pipe.lef,$(ssb_top_gds_lef)) $(eco_pipe)/6_fix.lef

eco-gds-top: eco-database-top eco-gds-pipe
	@flow/stage.sh ssb_top_eco 6_gds "$(eco_top)/6_final.gds" \
	    "$(eco_top)/6_final.def flow/gds.py $(eco_top_gds_lef) $(eco_pipe)/6_fix.gds" \
	    $(PYTHON_EXE) flow/gds.py $(ssb_top_gds_args) --def $(eco_top)/6_final.def --lef $(eco_top_gds_lef) \
	    --block-gds $(eco_pipe)/6_fix.gds --out $(eco_top)/6_final.gds
