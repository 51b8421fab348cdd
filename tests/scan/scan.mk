.PHONY: scan-pipe scan-top scan-faults scan-pipe-eco

# SCAN SHIFT SIMULATION
# The targets read the database as it stands and do not rebuild it. SCAN_STAGE=6_final flushes
# the routed levels, and the top then links the pipe's database of the same stage.
SCAN_STAGE ?= 3_place

scan-pipe:
	bash tests/scan/run.sh pipe build/ssb_pipe/$(SCAN_STAGE).odb

scan-top:
	bash tests/scan/run.sh top build/ssb_top/$(SCAN_STAGE).odb

# The late change exists only as a routed database, and its results keep a folder of their own.
scan-pipe-eco:
	bash tests/scan/run.sh pipe build/ssb_pipe_eco/6_fix.odb --out build/scan/ssb_pipe_eco

# One flop is taken out of a chain in a copy of each netlist, and the flush must fail on that chain alone.
scan-faults:
	bash tests/scan/run.sh pipe build/ssb_pipe/$(SCAN_STAGE).odb --fault "1 1000"
	bash tests/scan/run.sh top build/ssb_top/$(SCAN_STAGE).odb --fault "2 1000"
