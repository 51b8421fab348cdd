SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4
export THREADS

include flow/flow.mk
include flow/handoff.mk
include flow/eco_pipe.mk
include flow/eco_top.mk
include model/model.mk
include tests/scan/scan.mk
include tests/targets/targets.mk
include eco/eco.mk

.PHONY: help bench bench-faults xcheck floorplan-check early vt-share signoff signoff-pipe signoff-top signoff-eco signoff-pipe-eco signoff-top-eco pictures ci

help:
	@echo "make bench        signoff's design and bench checks at both levels"
	@echo "make bench-faults the bench on copies of the RTL with planted faults, each of which it must catch"
	@echo "make xcheck       four-state simulation after reset (Icarus)"
	@echo "make model        Murphi models of the NoC read protocol (outside CI)"
	@echo "make place-pipe   pipe through placement; see flow/flow.mk for every stage"
	@echo "make ci           what CI runs"
	@echo "make vt-share     SLVT share of the placed levels (at most 28%)"
	@echo "make scan-pipe    scan shift through every chain (scan-top, scan-faults)"
	@echo "make scan-signoff scan shift through every chain of every signed level at its final stage"
	@echo "make gds-top      both levels to GDS (final-pipe, views-pipe, gds-pipe on the way)"
	@echo "make grid-drop-top  the top's grid-only IR drop at the floorplan"
	@echo "make signoff      both levels to GDS, signoff at each level, then our own scripts"
	@echo "make handoff      GDS, LEF, Liberty, netlists, SPEF, SDC and flat timing into build/handoff"
	@echo "make eco-layout-pipe  the late change inserted into the final pipe database, with its views and GDS"
	@echo "make eco-layout-top   the top on the ECO pipe, its database and timing at SS and FF (eco-gds-top)"
	@echo "make signoff-eco  the late change at both levels, with its flat timing, scan shift and eco-frozen-top"
	@echo "make eco-frozen-top  the top on the ECO pipe equals the signed top's database (stand-in frozen check)"
	@echo "make eco-bench    the late change's patches applied to a copy, function checks at both levels"

# FUNCTION
bench:
	signoff run signoff/ssb_top.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/ssb_pipe.toml --only lock,design,bench,coverage,mutants

# Each patch in tests/faults plants one fault; the bench check must fail with the lines it names.
bench-faults:
	bash tests/faults/run.sh

xcheck:
	bash tests/xcheck/run.sh

# EARLY SIGN-OFF
early: place-pipe synth-top
	signoff run signoff/ssb_pipe.toml --early build/ssb_pipe/3_place.odb
	signoff run signoff/ssb_top.toml --early build/ssb_top/1_synth.v

# OWN TARGET CHECKS
# LIMIT=-1 makes the SLVT check fail on purpose, to see that it can.
vt-share: place-pipe place-top
	DATABASE=build/ssb_pipe/3_place.odb openroad -exit -no_init tests/targets/vt_share.tcl
	DATABASE=build/ssb_top/3_place.odb openroad -exit -no_init tests/targets/vt_share.tcl

floorplan-check: place-pipe
	bash tests/floorplan/run.sh build/ssb_pipe/3_place.odb

# SIGN-OFF
# Every level from the checkout to GDS, the command at each level, our own scripts, and the same for
# the late change, in four phases; every part runs even when one fails, and the wall time is
# printed at the end.
# 1. Once the pipe is built, its run and the late change's pipe (insertion, fix stage, views and
#    run) go one at a time alongside the top's build (make -j2, the top's stages named first), each
#    stage at a fixed thread count. Two at a time beside the top's routing (28 GB) could run short
#    of memory.
# 2. The top's run beside our own scripts and the top on the ECO pipe (its database, timing, GDS).
#    The top's level check reads the pipe's run, which phase 1 finished. The summed IR drop reads
#    the top's run, which empties its folder at its start, so it waits for phase 4.
# 3. The top on the ECO pipe alone: its run's Python process reaches 26 GB, and two starts beside
#    the top's run were killed by the out-of-memory killer. Its level check reads the ECO pipe's run.
# 4. The summed IR drop of the frozen design; flat timing and the summed IR drop of the late
#    change, and the stand-in for its frozen check; the scan shift through every chain of the
#    four levels at their final stage, and its fault run on the final top (scan-signoff).
# A release run passes SIGNOFF_FLAGS=--release, so that each level is judged by the release bars.
SIGNOFF_FLAGS ?=

signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) -k -j2 gds-top signoff-pipe signoff-pipe-eco || status=1; \
	IR_SUM=later $(MAKE) -k -j2 signoff-top signoff-scripts eco-layout-top eco-gds-top || status=1; \
	$(MAKE) signoff-top-eco || status=1; \
	$(MAKE) -k ir-sum flat-timing-eco scan-signoff eco-frozen-top ir-sum-eco || status=1; \
	echo "signoff: wall time $$(( ($$(date +%s) - start) / 60 )) min"; \
	exit $$status

signoff-pipe: gds-pipe views-pipe
	signoff run -j 4 $(SIGNOFF_FLAGS) signoff/ssb_pipe.toml

signoff-top: gds-top
	signoff run -j 12 $(SIGNOFF_FLAGS) signoff/ssb_top.toml

# The late change alone, once the frozen levels are built. The top's level check reads the ECO
# pipe's run, so that run ends before the top's starts. The top's ECO layout is built alongside it.
signoff-eco:
	@status=0; \
	$(MAKE) -k -j2 signoff-pipe-eco eco-layout-top eco-gds-top || status=1; \
	$(MAKE) signoff-top-eco || status=1; \
	$(MAKE) -k flat-timing-eco scan-pipe-eco scan-top-eco eco-frozen-top ir-sum-eco || status=1; \
	exit $$status

signoff-pipe-eco: eco-layout-pipe
	signoff run -j 4 $(SIGNOFF_FLAGS) signoff/ssb_pipe_eco.toml

signoff-top-eco: eco-layout-top eco-gds-top
	signoff run -j 12 $(SIGNOFF_FLAGS) signoff/ssb_top_eco.toml

# LAYOUT PICTURES
# The pictures in doc/images are written by this target from the final databases.
pictures: gds-top
	@mkdir -p build/pictures
	DATABASE=build/ssb_pipe/3_place.odb IMAGE=doc/images/ssb_pipe_place.png $(OPENROAD) flow/picture.tcl
	DATABASE=build/ssb_pipe/6_final.odb IMAGE=doc/images/ssb_pipe_route.png $(OPENROAD) flow/picture.tcl
	DATABASE=build/ssb_top/6_final.odb IMAGE=doc/images/ssb_top_route.png GEOMETRY=build/pictures/ssb_top.txt \
	    $(OPENROAD) flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py --gds build/ssb_top/6_final.gds --geometry build/pictures/ssb_top.txt \
	    --caption fakeram7_256x256 "reorder buffer" --out doc/images/ssb_top.png

ci:
	bash .ci/steps
