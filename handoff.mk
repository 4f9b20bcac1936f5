# Hand-off views of both levels from the last routed layouts, with a manifest

HANDOFF := $(BUILD)/handoff
HANDOFF_RUN ?= unnamed
VIEW_CORNERS := slow typical fast
MODES := func shift

# Top views, one corner a session, as the slice's are written
TOP_VIEW_ENV = KIT=$(KIT) FLOW=flow OUT=$(TOP) DATABASE=$(TOP_FINAL).odb THREADS=$(THREADS) MACROS="$(TOP_MACROS)" \
  SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_LEF)

$(TOP)/rf_top_%.lib: $(TOP_FINAL).odb $(SLICE)/rf_slice_%.lib flow/top/views.tcl $(TOP_SDC)
	$(TOP_VIEW_ENV) CORNER=$(CORNER_$*) VIEW=$* SLICE_LIB=$(SLICE)/rf_slice_$*.lib \
	  $(LAYOUT) $(TOP)/views_$*.log flow/top/views.tcl > /dev/null

$(TOP)/rf_top_%.spef: $(TOP)/rf_top_%.lib
	@test -s $@ || { echo "handoff: $@ is missing, so its view session must run again (remove $<)"; exit 1; }

$(TOP)/rf_top.lef $(TOP)/rf_top_final.v &: $(TOP)/rf_top_slow.lib
	python3 scripts/check_withdrawn.py $(TOP)/rf_top_final.v

# The slice writes its SPEF beside each Liberty view.
$(SLICE)/rf_slice_%.spef: $(SLICE)/rf_slice_%.lib
	@test -s $@ || { echo "handoff: $@ is missing, so its view session must run again (remove $<)"; exit 1; }

# Each mode's SDC as the timer holds it on the routed level, reduced to ports
# and clocks for the level above
SDC_ENV_rf_top = $(TOP_VIEW_ENV) SLICE_LIB=$(SLICE_LIB) SPEF=$(TOP)/rf_top_slow.spef
SDC_ENV_rf_slice = KIT=$(KIT) FLOW=flow OUT=$(SLICE) DATABASE=$(SLICE)/route.odb THREADS=$(THREADS) MACROS="$(SLICE_MACROS)" SPEF=$(SLICE)/rf_slice_slow.spef
LEVEL_DIR_rf_top = $(TOP)
LEVEL_DIR_rf_slice = $(SLICE)
DATABASE_rf_top = $(TOP_FINAL).odb
DATABASE_rf_slice = $(SLICE)/route.odb

define chip_sdc
$(HANDOFF)/work/$(1)_$(2)_written.sdc: $$(DATABASE_$(1)) $$(LEVEL_DIR_$(1))/$(1)_slow.spef constraints/$(1)_$(2).sdc flow/common/sdc_written.tcl
	@mkdir -p $$(@D)
	$$(SDC_ENV_$(1)) MODE_SDC=constraints/$(1)_$(2).sdc WRITTEN=$$@ \
	  $$(LAYOUT) $(HANDOFF)/work/$(1)_$(2)_written.log flow/common/sdc_written.tcl > /dev/null

$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF)/work/$(1)_$(2)_written.sdc scripts/chip_sdc.py
	@mkdir -p $$(@D)
	python3 scripts/chip_sdc.py --written $$< --level $(1) --mode $(2) --out $$@
endef
$(foreach level,rf_top rf_slice,$(foreach mode,$(MODES),$(eval $(call chip_sdc,$(level),$(mode)))))

# Copies: hand-off name, source, and the log of the session that wrote it
HANDOFF_COPIES := \
  rf_top/rf_top.gds:$(TOP)/rf_top.gds:$(TOP)/gds.log \
  rf_top/rf_top.lef:$(TOP)/rf_top.lef:$(TOP)/views_slow.log \
  rf_top/rf_top.v:$(TOP)/rf_top_final.v:$(TOP)/views_slow.log \
  rf_top/route.odb:$(TOP_FINAL).odb:$(TOP)/eco.log \
  rf_top/route.def:$(TOP_FINAL).def:$(TOP)/eco.log \
  $(foreach corner,$(VIEW_CORNERS),rf_top/rf_top_$(corner).lib:$(TOP)/rf_top_$(corner).lib:$(TOP)/views_$(corner).log \
    rf_top/rf_top_$(corner).spef:$(TOP)/rf_top_$(corner).spef:$(TOP)/views_$(corner).log) \
  rf_slice/rf_slice.gds:$(SLICE)/rf_slice.gds:$(SLICE)/gds.log \
  rf_slice/rf_slice.lef:$(SLICE)/rf_slice.lef:$(SLICE)/views_slow.log \
  rf_slice/rf_slice.v:$(SLICE)/rf_slice_final.v:$(SLICE)/views_slow.log \
  rf_slice/route.odb:$(SLICE)/route.odb:$(SLICE)/route.log \
  rf_slice/route.def:$(SLICE)/route.def:$(SLICE)/route.log \
  $(foreach corner,$(VIEW_CORNERS),rf_slice/rf_slice_$(corner).lib:$(SLICE)/rf_slice_$(corner).lib:$(SLICE)/views_$(corner).log \
    rf_slice/rf_slice_$(corner).spef:$(SLICE)/rf_slice_$(corner).spef:$(SLICE)/views_$(corner).log) \
  kit/manifest.json:$(KIT)/manifest.json:$(KIT)/manifest.json

HANDOFF_WRITTEN := $(foreach level,rf_top rf_slice,$(foreach mode,$(MODES),\
  $(level)/$(level)_$(mode).sdc:constraints/$(level)_$(mode).sdc:$(HANDOFF)/work/$(level)_$(mode)_written.log))

entry_part = $(word $(2),$(subst :, ,$(1)))

# Every SRAM arc of a view rests on a typical-only model, which the Liberty's
# readers must know, so each copy carries that in its header.
LIBERTY_NOTE := /* Estimate: every arc through an SRAM rests on its typical-only view, derated by 10% either way. */
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	$(if $(filter %.lib,$(1)),sed '1a $(LIBERTY_NOTE)' $$< > $$@.new && mv $$@.new $$@,cp $$< $$@)
endef
$(foreach entry,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(call entry_part,$(entry),1),$(call entry_part,$(entry),2))))

HANDOFF_FILES := $(foreach entry,$(HANDOFF_COPIES) $(HANDOFF_WRITTEN),$(HANDOFF)/$(call entry_part,$(entry),1))
HANDOFF_NETLISTS := $(HANDOFF)/rf_top/rf_top.v $(HANDOFF)/rf_top/route.def $(HANDOFF)/rf_slice/rf_slice.v $(HANDOFF)/rf_slice/route.def

# Checks of the set: no withdrawn macro in any netlist or routed DEF, and the
# slices' layout inside the top's GDS
$(HANDOFF)/check_withdrawn.txt: $(HANDOFF_NETLISTS) scripts/check_withdrawn.py
	python3 scripts/check_withdrawn.py $(HANDOFF_NETLISTS) > $@.new || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	@cat $@

$(HANDOFF)/gds_check.txt: $(HANDOFF)/rf_top/rf_top.gds flow/common/gds_cells.py
	klayout -zz -r flow/common/gds_cells.py -rd gds=$< -rd block=rf_slice -rd copies=4 > $@.new 2>&1 \
	  || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	@cat $@

.PHONY: handoff handoff-compare
handoff: $(HANDOFF_FILES) $(HANDOFF)/check_withdrawn.txt $(HANDOFF)/gds_check.txt scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --out $(HANDOFF) --run $(HANDOFF_RUN) \
	  --withdrawn-check $(HANDOFF)/check_withdrawn.txt --gds-check $(HANDOFF)/gds_check.txt \
	  $(foreach entry,$(HANDOFF_COPIES) $(HANDOFF_WRITTEN),--entry $(entry))

# Comparison of the views that no sign-off check reads with the layout they
# came from: the top's LEF and Liberty, and each level's SDC for the chip
COMPARE := $(HANDOFF)/compare
MODEL_PORTS = OUTPUTS="out_data[0] out_data[127] out_valid in_ready csr_ack csr_rdata[63]" \
  INPUTS="in_data[0] in_data[255] in_valid out_ready csr_req csr_wdata[0]"

$(COMPARE)/wrapper.v: $(HANDOFF)/rf_top/rf_top.v scripts/handoff_compare.py
	@mkdir -p $(@D)
	python3 scripts/handoff_compare.py wrapper --netlist $< --cell rf_top --module rf_top_model --out $@

$(COMPARE)/routed_%.rpt: $(HANDOFF)/rf_top/rf_top_func.sdc $(TOP)/rf_top_%.spef flow/top/model_check.tcl
	@mkdir -p $(@D)
	$(TOP_VIEW_ENV) CORNER=$(CORNER_$*) VIEW=$* SLICE_LIB=$(SLICE)/rf_slice_$*.lib SOURCE=routed \
	  CHIP_SDC=$< REPORT=$@ $(MODEL_PORTS) $(LAYOUT) $(COMPARE)/routed_$*.log flow/top/model_check.tcl > /dev/null

$(COMPARE)/view_%.rpt: $(HANDOFF)/rf_top/rf_top_func.sdc $(TOP)/rf_top_%.lib $(TOP)/rf_top.lef $(COMPARE)/wrapper.v flow/top/model_check.tcl
	@mkdir -p $(@D)
	$(TOP_VIEW_ENV) CORNER=$(CORNER_$*) VIEW=$* SLICE_LIB=$(SLICE)/rf_slice_$*.lib SOURCE=view WRAPPER=$(COMPARE)/wrapper.v \
	  CHIP_SDC=$< REPORT=$@ $(MODEL_PORTS) $(LAYOUT) $(COMPARE)/view_$*.log flow/top/model_check.tcl > /dev/null

# The chip's SDC read back on the routed level and written again
define sdc_readback
$(COMPARE)/$(1)_$(2)_readback.sdc: $(HANDOFF)/$(1)/$(1)_$(2).sdc flow/common/sdc_written.tcl
	@mkdir -p $$(@D)
	$$(SDC_ENV_$(1)) MODE_SDC=$$< WRITTEN=$$@ $$(LAYOUT) $(COMPARE)/$(1)_$(2)_readback.log flow/common/sdc_written.tcl > /dev/null
endef
$(foreach level,rf_top rf_slice,$(foreach mode,$(MODES),$(eval $(call sdc_readback,$(level),$(mode)))))

handoff-compare: handoff $(foreach corner,$(VIEW_CORNERS),$(COMPARE)/routed_$(corner).rpt $(COMPARE)/view_$(corner).rpt) \
  $(foreach level,rf_top rf_slice,$(foreach mode,$(MODES),$(COMPARE)/$(level)_$(mode)_readback.sdc))
	python3 scripts/handoff_compare.py lef --lef $(HANDOFF)/rf_top/rf_top.lef \
	  --routed-def $(HANDOFF)/rf_top/route.def --top-layer M7 | tee $(COMPARE)/lef.txt
	python3 scripts/handoff_compare.py timing --corners $(VIEW_CORNERS) \
	  --routed $(foreach corner,$(VIEW_CORNERS),$(COMPARE)/routed_$(corner).rpt) \
	  --view $(foreach corner,$(VIEW_CORNERS),$(COMPARE)/view_$(corner).rpt) | tee $(COMPARE)/timing.txt
	$(foreach level,rf_top rf_slice,$(foreach mode,$(MODES),\
	  python3 scripts/handoff_compare.py sdc --full $(HANDOFF)/work/$(level)_$(mode)_written.sdc \
	  --chip $(COMPARE)/$(level)_$(mode)_readback.sdc | tee $(COMPARE)/sdc_$(level)_$(mode).txt;))
	@grep -h "^\(lef\|timing\|sdc\): " $(COMPARE)/*.txt
	@! grep -qh "^\(lef\|timing\|sdc\): FAIL" $(COMPARE)/*.txt
