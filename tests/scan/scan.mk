.PHONY: scan-pipe scan-top scan-faults scan-pipe-eco scan-signoff scan-pipe-final scan-top-final scan-top-eco \
    scan-faults-final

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

# EVERY CHAIN OF EVERY LEVEL THAT MAKE SIGNOFF SIGNS
# Each level at its final stage: the frozen pipe alone, the frozen top with the frozen pipe in all
# four instances (its 12 chains, the pipes' eight as reached from the top's ports), the late
# change's pipe alone, and the top on the late change's pipe with that pipe's database in all four
# instances. The fault run breaks one of the final top's own chains. Each run's chain table is in
# build/scan/NAME/*.chains.txt and its log prints every chain's length.
scan-signoff: scan-pipe-final scan-top-final scan-pipe-eco scan-top-eco scan-faults-final

scan-pipe-final:
	bash tests/scan/run.sh pipe build/ssb_pipe/6_final.odb --out build/scan/ssb_pipe_final

scan-top-final:
	bash tests/scan/run.sh top build/ssb_top/6_final.odb --block build/ssb_pipe/6_final.odb \
	    --out build/scan/ssb_top_final

scan-top-eco:
	bash tests/scan/run.sh top build/ssb_top_eco/6_final.odb --block build/ssb_pipe_eco/6_fix.odb \
	    --out build/scan/ssb_top_eco

scan-faults-final:
	bash tests/scan/run.sh top build/ssb_top/6_final.odb --block build/ssb_pipe/6_final.odb --fault "2 1000" \
	    --out build/scan/ssb_top_final_fault
