HANDOFF_DIR := $(or $(HANDOFF_DIR),build/handoff)
handoff_sums = cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

.PHONY: handoff handoff-pipe handoff-top handoff-constraints handoff-flat handoff-flat-eco handoff-eco abstract-top

# HAND-OFF VIEWS
# Copies of the final views of both levels, the SDC of every mode and the flat timing report.
# The ECO database is handed off apart (handoff-eco), since it is built after first sign-off.
handoff: handoff-pipe handoff-top handoff-constraints handoff-flat
	@$(handoff_sums)
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR)"

handoff-pipe: final-pipe views-pipe gds-pipe
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef)
	cp build/ssb_pipe/6_final.gds $(HANDOFF_DIR)/gds/ssb_pipe.gds
	cp build/ssb_pipe/ssb_pipe.lef $(HANDOFF_DIR)/lef/ssb_pipe.lef
	cp build/ssb_pipe/ssb_pipe_SS.lib build/ssb_pipe/ssb_pipe_TT.lib build/ssb_pipe/ssb_pipe_FF.lib $(HANDOFF_DIR)/lib/
	cp build/ssb_pipe/6_final.v $(HANDOFF_DIR)/netlist/ssb_pipe.v
	cp build/ssb_pipe/6_final.spef $(HANDOFF_DIR)/spef/ssb_pipe.spef

handoff-top: final-top gds-top abstract-top
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,gds lef netlist spef)
	cp build/ssb_top/6_final.gds $(HANDOFF_DIR)/gds/ssb_top.gds
	cp build/ssb_top/ssb_top.lef $(HANDOFF_DIR)/lef/ssb_top.lef
	cp build/ssb_top/6_final.v $(HANDOFF_DIR)/netlist/ssb_top.v
	cp build/ssb_top/6_final.spef $(HANDOFF_DIR)/spef/ssb_top.spef

# The top's flow writes no abstract of its own, so it is written here from the final database.
abstract-top: final-top
	@flow/stage.sh ssb_top abstract "build/ssb_top/ssb_top.lef" \
	    "build/ssb_top/6_final.odb flow/handoff_abstract.tcl flow/ssb_top.cfg.tcl" \
	    $(OPENROAD) flow/handoff_abstract.tcl

# CONSTRAINTS
# The files keep their names under constraints/, so that each mode's SDC still sources its
# ports file when read from the hand-off folder.
handoff-constraints:
	@mkdir -p $(HANDOFF_DIR)/constraints
	cp $(ssb_pipe_sdc) $(ssb_top_sdc) $(HANDOFF_DIR)/constraints/

# FLAT TIMING
# The report is handed off with its verdict, misses included. Only a run in which some session
# measured no slack stops the hand-off, because that report would say nothing. The late change's
# run has flat sessions only.
handoff-flat: flat_target := flat-timing
handoff-flat: flat_out := $${FLAT_OUT:-build/flat}
handoff-flat: flat_logs := flat_*.log abstract_*.log
handoff-flat: flat_handoff := $(HANDOFF_DIR)/timing
handoff-flat-eco: flat_target := flat-timing-eco
handoff-flat-eco: flat_out := build/flat_eco
handoff-flat-eco: flat_logs := flat_*.log
handoff-flat-eco: flat_handoff := $(HANDOFF_DIR)/eco/timing

handoff-flat: final-pipe views-pipe final-top
handoff-flat-eco: eco-database-top

handoff-flat handoff-flat-eco:
	@rm -rf $(flat_handoff)
	@mkdir -p $(flat_handoff)/flat
	@out=$(flat_out); \
	summary=$(flat_handoff)/flat_timing.txt; \
	$(MAKE) --no-print-directory $(flat_target) > $$summary 2>&1; \
	status=$$?; \
	verdict=$$(grep -h '^flat_timing: ' $$summary | tail -n 1); \
	unmeasured=$$(grep -L ' setup_wns_ps=' $(foreach logs,$(flat_logs),$$out/$(logs)) 2>&1); \
	if [[ -z $$verdict || -n $$unmeasured ]]; then \
	    cat $$summary; \
	    echo "handoff: flat timing did not measure every session: $${unmeasured:-no verdict}" >&2; \
	    exit 1; \
	fi; \
	cp $(foreach files,$(flat_logs) *.paths.rpt,$$out/$(files)) $(flat_handoff)/flat/; \
	echo "handoff: $$verdict"; \
	if ((status)); then \
	    echo "handoff: flat timing misses are handed off as measured, see $$summary"; \
	fi

# ECO DATABASE
# The late change's databases and views at both levels, named as the frozen ones with _eco added.
# The top's abstract and constraints are the frozen ones, because its outline, pins and SDC are
# unchanged.
handoff-eco: eco-layout-pipe eco-layout-top eco-gds-top handoff-flat-eco
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,eco/timing gds lef lib netlist spef)
	cp build/ssb_pipe_eco/6_fix.odb $(HANDOFF_DIR)/eco/ssb_pipe_eco.odb
	cp build/ssb_top_eco/6_final.odb $(HANDOFF_DIR)/eco/ssb_top_eco.odb
	cp build/ssb_top_eco/reports/timing_SS.txt $(HANDOFF_DIR)/eco/timing/ssb_top_eco_SS.txt
	cp build/ssb_top_eco/reports/timing_FF.txt $(HANDOFF_DIR)/eco/timing/ssb_top_eco_FF.txt
	cp build/ssb_pipe_eco/6_fix.gds $(HANDOFF_DIR)/gds/ssb_pipe_eco.gds
	cp build/ssb_top_eco/6_final.gds $(HANDOFF_DIR)/gds/ssb_top_eco.gds
	cp build/ssb_pipe_eco/6_fix.lef $(HANDOFF_DIR)/lef/ssb_pipe_eco.lef
	for corner in SS TT FF; do \
	    cp build/ssb_pipe_eco/ssb_pipe_$$corner.lib $(HANDOFF_DIR)/lib/ssb_pipe_eco_$$corner.lib || exit 1; \
	done
	cp build/ssb_pipe_eco/6_fix.v $(HANDOFF_DIR)/netlist/ssb_pipe_eco.v
	cp build/ssb_top_eco/6_final.v $(HANDOFF_DIR)/netlist/ssb_top_eco.v
	cp build/ssb_pipe_eco/6_fix.spef $(HANDOFF_DIR)/spef/ssb_pipe_eco.spef
	cp build/ssb_top_eco/6_final.spef $(HANDOFF_DIR)/spef/ssb_top_eco.spef
	@$(handoff_sums)
	@echo "handoff-eco: $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR)"
