ASAP7 := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
# The pipe's timing views come from its final database. 3_place lets the top start from the placed pipe.
PIPE_VIEWS ?= 6_final

.PHONY: final-pipe final-top gds-pipe gds-top views-pipe gds-faults final-faults

cfg_list = $(shell sed -n 's/^set $(2) {\([^}]*\)}.*/\1/p' flow/$(1).cfg.tcl)

# FINAL STAGES OF A LEVEL
# $(1) is the short name of the level, $(2) the design, $(3) the target that writes the views of
# its blocks, $(4) those views, $(5) what the final stage writes beside its database, $(6) the
# targets that stream its blocks.
define level_final
$(2)_gds_lef := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
    $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $$(foreach macro,$$(call cfg_list,$(2),macros),$(ASAP7)/lef/$$(macro).lef) \
    $$(foreach block,$$(call cfg_list,$(2),blocks),build/$$(block)/$$(block).lef)
$(2)_gds_args := --design $(2) --tech $(ASAP7)/KLayout/asap7.lyt \
    --cell-gds $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds \
    --black-box $$(call cfg_list,$(2),macros) $$(call cfg_list,$(2),block_macros)

final-$(1): fix-$(1) $(3)
	@flow/stage.sh $(2) 6_final "build/$(2)/6_final.odb build/$(2)/6_final.def build/$(2)/6_final.v build/$(2)/6_final.spef $(5)" \
	    "build/$(2)/5_4_fix.odb flow/final.tcl $$($(2)_kit) $$($(2)_sdc) $(4)" \
	    $(OPENROAD) flow/final.tcl

gds-$(1): final-$(1) $(6)
	@flow/stage.sh $(2) 6_gds "build/$(2)/6_final.gds" \
	    "build/$(2)/6_final.def flow/gds.py $$($(2)_gds_lef) $$(foreach block,$$(call cfg_list,$(2),blocks),build/$$(block)/6_final.gds)" \
	    $(PYTHON_EXE) flow/gds.py $$($(2)_gds_args) --def build/$(2)/6_final.def --lef $$($(2)_gds_lef) \
	    $$(foreach block,$$(call cfg_list,$(2),blocks),--block-gds build/$$(block)/6_final.gds) \
	    --out build/$(2)/6_final.gds
endef

$(eval $(call level_final,pipe,ssb_pipe,,,build/ssb_pipe/ssb_pipe.lef,))
$(eval $(call level_final,top,ssb_top,views-pipe,build/ssb_pipe/ssb_pipe_SS.lib build/ssb_pipe/ssb_pipe_FF.lib,,gds-pipe))

# PIPE VIEWS
# Each timing view is written in a session of its own at one corner, so that no other corner leaks
# into it. From the final database it reads the final SPEF.
pipe_view_inputs := build/ssb_pipe/$(PIPE_VIEWS).odb $(if $(filter 6_final,$(PIPE_VIEWS)),build/ssb_pipe/6_final.spef)

views-pipe: views-pipe-SS views-pipe-TT views-pipe-FF

views-pipe-%: $(if $(filter 3_place,$(PIPE_VIEWS)),place-pipe,final-pipe)
	@CORNER=$* SOURCE=$(PIPE_VIEWS) flow/stage.sh ssb_pipe views_$* "build/ssb_pipe/ssb_pipe_$*.lib" \
	    "$(pipe_view_inputs) flow/timing_model.tcl flow/input_slew.tcl $(ssb_pipe_kit) $(ssb_pipe_sdc)" \
	    $(OPENROAD) flow/timing_model.tcl

# GDS FAULTS
# Each run streams or checks a faulted input and must fail with the message given.
gds_faults := build/gds_faults

gds-faults: gds-top
	@mkdir -p $(gds_faults)
	@$(PYTHON_EXE) -c 'import klayout.db as db; layout = db.Layout(); layout.read("build/ssb_pipe/6_final.gds"); \
	    pipe = layout.cell("ssb_pipe"); pipe.shapes(layout.layer(31, 0)).insert(db.DBox(0, 0, 1, 1)); \
	    layout.write("$(gds_faults)/ssb_pipe_stray_layer.gds"); \
	    pipe.shapes(layout.layer(31, 0)).clear(); pipe.shapes(layout.layer(235, 0)).clear(); \
	    layout.write("$(gds_faults)/ssb_pipe_no_outline.gds")'
	@failed=0; \
	fault() { \
	    expected=$$1; shift; \
	    if $(PYTHON_EXE) flow/gds.py "$$@" > $(gds_faults)/run.log 2>&1; then \
	        echo "gds-faults: passed with $$expected"; failed=1; \
	    elif grep -q "gds: error: .*$$expected" $(gds_faults)/run.log; then \
	        echo "gds-faults: failed as it must: $$(grep -m 1 "gds: error: .*$$expected" $(gds_faults)/run.log)"; \
	    else \
	        echo "gds-faults: failed without '$$expected'"; tail -n 5 $(gds_faults)/run.log; failed=1; \
	    fi; \
	}; \
	pipe_def="--def build/ssb_pipe/6_final.def --out $(gds_faults)/ssb_pipe.out.gds"; \
	fault "via .* is missing" $(ssb_pipe_gds_args) $$pipe_def --lef $(filter-out %/asap7_tech_1x_201209.lef,$(ssb_pipe_gds_lef)); \
	fault "cell fakeram_256x128 has no LEF" $(ssb_pipe_gds_args) $$pipe_def --lef $(filter-out %/fakeram_256x128.lef,$(ssb_pipe_gds_lef)); \
	fault "cell .*_SL has no shapes" $(filter-out %_SL_220121a.gds,$(ssb_pipe_gds_args)) $$pipe_def --lef $(ssb_pipe_gds_lef); \
	fault "top cells" $(ssb_pipe_gds_args) --check-only --out $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds; \
	fault "black box TAPCELL_ASAP7_75t_L has shapes" $(ssb_pipe_gds_args) TAPCELL_ASAP7_75t_L --check-only --out build/ssb_pipe/6_final.gds; \
	fault "build/ssb_pipe/missing.gds is missing" $(ssb_pipe_gds_args) --check-only --out build/ssb_pipe/missing.gds; \
	fault "layer 31/0" $(ssb_pipe_gds_args) --check-only --out $(gds_faults)/ssb_pipe_stray_layer.gds; \
	fault "block ssb_pipe has the outline" $(ssb_top_gds_args) --def build/ssb_top/6_final.def --lef $(ssb_top_gds_lef) \
	    --block-gds $(gds_faults)/ssb_pipe_no_outline.gds --out $(gds_faults)/ssb_top.out.gds; \
	exit $$failed

# FINAL STAGE FAULT
# The final stage runs on the pipe's global-route database in a scratch tree, and must stop,
# because an unrouted database gives no SPEF.
final_fault := build/final_fault

final-faults: groute-pipe
	@rm -rf $(final_fault) && mkdir -p $(final_fault)/build/ssb_pipe/reports
	@cp build/ssb_pipe/5_1_grt.odb $(final_fault)/build/ssb_pipe/5_4_fix.odb
	@ln -s $(CURDIR)/flow $(CURDIR)/constraints $(final_fault)/
	@if (cd $(final_fault) && LEVEL=ssb_pipe $(OPENROAD) flow/final.tcl > final.log 2>&1); then \
	    echo "final-faults: an unrouted database passed"; exit 1; \
	elif grep -q "extraction wrote no SPEF" $(final_fault)/final.log; then \
	    echo "final-faults: failed as it must: $$(grep -m 1 'extraction wrote no SPEF' $(final_fault)/final.log)"; \
	else \
	    tail -n 5 $(final_fault)/final.log; exit 1; \
	fi
