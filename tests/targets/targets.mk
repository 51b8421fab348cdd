.PHONY: signoff-scripts signoff-scripts-faults flat-timing flat-timing-eco flat-standin eco-frozen-top ir-sum ir-sum-eco

# OWN SIGN-OFF SCRIPTS
# Flat timing, IR drop over both levels, outline, floorplan and SLVT share on the final views.
# Before routing ends, PIPE_FINAL and TOP_FINAL can name placed databases, and FLAT_SOURCE=standin
# times netlists written from them with placement estimates.
PIPE_FINAL ?= build/ssb_pipe/6_final.odb
TOP_FINAL ?= build/ssb_top/6_final.odb
FLAT_SOURCE ?= final
export PIPE_FINAL TOP_FINAL FLAT_SOURCE

signoff-scripts:
	bash tests/targets/run.sh all

# Each script gets one bad input, and the target passes only if every script fails on its own.
signoff-scripts-faults:
	bash tests/targets/run.sh faults

flat-timing:
	bash tests/flat/run.sh final

# The late change's netlists and SPEF at both levels as they stand, in a folder of their own. The
# top alone on the ECO pipe's views is timed by eco-timing-top, so only the flat view runs here.
flat-timing-eco:
	FLAT_OUT=build/flat_eco FLAT_VIEWS=flat \
	    TOP_NETLIST=build/ssb_top_eco/6_final.v TOP_SPEF=build/ssb_top_eco/6_final.spef \
	    PIPE_NETLIST=build/ssb_pipe_eco/6_fix.v PIPE_SPEF=build/ssb_pipe_eco/6_fix.spef \
	    bash tests/flat/run.sh final

# The stand-in for the frozen check of the top on the ECO pipe, which the sign-off command refuses
# because the two databases are the same: it passes only if they are equal byte for byte.
eco-frozen-top: eco-database-top
	python3 tests/targets/eco_frozen.py build/ssb_top/6_final.odb build/ssb_top_eco/6_final.odb

# The IR drop of both levels summed, from their sign-off runs' reports.
ir-sum:
	python3 tests/targets/ir_sum.py

# The IR drop of the late change's two levels summed, from their sign-off runs' reports.
ir-sum-eco:
	python3 tests/targets/ir_sum.py --eco

# FLAT_CLOCKS=ideal times a top that has no clock tree yet.
flat-standin:
	bash tests/flat/run.sh standin
