# release 1.4's partition and revision b layouts timed at the 950 MHz grade and at 900 MHz
MEASURE_DIR := build/measure-950
MEASURE_THREADS := 4
MEASURE_GRADES := 950 900
MEASURE_MODES := func shift
MEASURE_CORNERS := SS FF
MEASURE_ROLE_SS := slow
MEASURE_ROLE_FF := fast

# what sign-off read of each level
MEASURE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
MEASURE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MEASURE_CELL_LEFS := $(addprefix $(MEASURE_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef)
MEASURE_SRAM_LEFS := $(addprefix $(MEASURE_LEF_DIR)/,fakeregfile_64x64.lef fakeregfile_128x64.lef)
MEASURE_SRAM_LIBS := $(addprefix $(MEASURE_LIB_DIR)/,fakeregfile_64x64.lib fakeregfile_128x64.lib)
MEASURE_RUN_lsq_bank := lsq_bank-a
MEASURE_RUN_lsq_top := lsq_top-b
MEASURE_DEF_lsq_bank := build/lsq_bank/a/final/lsq_bank.def
MEASURE_DEF_lsq_top := build/lsq_top/b/metal/lsq_top.def
MEASURE_ABSTRACT := build/lsq_bank/a/abstract
MEASURE_LEFS_lsq_bank := $(MEASURE_CELL_LEFS) $(MEASURE_SRAM_LEFS)
MEASURE_LEFS_lsq_top := $(MEASURE_CELL_LEFS) $(MEASURE_ABSTRACT)/lsq_bank.lef $(MEASURE_SRAM_LEFS)
MEASURE_SDC_lsq_bank_950 := constraints/lsq_bank_950.sdc
MEASURE_SDC_lsq_bank_900 := constraints/lsq_bank.sdc
MEASURE_SDC_lsq_top_950 := constraints/lsq_top_950.sdc
MEASURE_SDC_lsq_top_900 := constraints/lsq_top.sdc
MEASURE_TIED_lsq_bank := bank_id*
MEASURE_TIED_lsq_top :=

# Sign-off reads its own copies of the register libraries, in which the
# clock gates pass the clock without the scan enable's condition, so these
# sessions read the same copies.
# $(call measure_libs,level,corner)
measure_libs = $(foreach flavour,RVT LVT SLVT,\
	$(MEASURE_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_$(2)_nldm_211120.lib.gz \
	$(MEASURE_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_$(2)_nldm_220122.lib.gz \
	$(MEASURE_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_$(2)_nldm_211120.lib.gz \
	build/signoff/$(MEASURE_RUN_$(1))/liberty$(MEASURE_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(2)_nldm_220123.lib \
	$(MEASURE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_$(2)_nldm_211120.lib.gz) \
	$(if $(filter lsq_top,$(1)),$(MEASURE_ABSTRACT)/lsq_bank_$(MEASURE_ROLE_$(2)).lib) $(MEASURE_SRAM_LIBS)

# one session: level, grade, mode, corner
# The released layouts and sign-off's files are checked in the recipe and are
# no prerequisites, because their own rules would otherwise lay the levels out
# again.
define measure_session
$(MEASURE_DIR)/$(1)/$(2)/$(3)/$(4)/endpoints.tsv: scripts/grade_timing.tcl $(MEASURE_SDC_$(1)_$(2))
	@for file in $(MEASURE_DEF_$(1)) build/signoff/$(MEASURE_RUN_$(1))/parasitics/$(4).spef \
		$(call measure_libs,$(1),$(4)) $(MEASURE_LEFS_$(1)); do \
		test -s $$$$file || { echo "FAIL $$$$file is missing"; exit 1; }; \
	done
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	GRADE_LEFS='$(MEASURE_LEFS_$(1))' GRADE_DEF=$(MEASURE_DEF_$(1)) GRADE_LIBS='$(strip $(call measure_libs,$(1),$(4)))' \
	GRADE_SPEF=build/signoff/$(MEASURE_RUN_$(1))/parasitics/$(4).spef GRADE_SDC=$(MEASURE_SDC_$(1)_$(2)) \
	GRADE_MODE=$(3) GRADE_CORNER=$(4) GRADE_ROLE=$(MEASURE_ROLE_$(4)) GRADE_TIED='$(MEASURE_TIED_$(1))' \
	GRADE_OUT=$$(@D) openroad -no_splash -threads $(MEASURE_THREADS) -exit scripts/grade_timing.tcl > $$(@D)/timing.log 2>&1 \
	|| { tail -n 20 $$(@D)/timing.log; echo "FAIL timing of $(1) at $(2) MHz, $(3) $(4)"; exit 1; }
	@grep -q '^grade timing done' $$(@D)/timing.log || { tail -n 20 $$(@D)/timing.log; echo "FAIL timing of $(1) at $(2) MHz, $(3) $(4) did not finish"; exit 1; }
	@grep '^worst' $$(@D)/timing.log | sed 's|^|$(1) $(2) $(3) $(4): |'
endef

$(foreach level,lsq_bank lsq_top,$(foreach grade,$(MEASURE_GRADES),$(foreach mode,$(MEASURE_MODES),\
	$(foreach corner,$(MEASURE_CORNERS),$(eval $(call measure_session,$(level),$(grade),$(mode),$(corner)))))))

# class tables: level, mode, class set
define measure_classes
$(MEASURE_DIR)/$(1)-$(2).txt: scripts/grade_classes.py $(foreach grade,$(MEASURE_GRADES),\
		$(foreach corner,$(MEASURE_CORNERS),$(MEASURE_DIR)/$(1)/$(grade)/$(2)/$(corner)/endpoints.tsv))
	python3 scripts/grade_classes.py --level $(3) --title "$(1), $(2) mode" \
		--setup $(MEASURE_DIR)/$(1)/950/$(2)/SS/endpoints.tsv --hold $(MEASURE_DIR)/$(1)/950/$(2)/FF/endpoints.tsv \
		--setup-900 $(MEASURE_DIR)/$(1)/900/$(2)/SS/endpoints.tsv --hold-900 $(MEASURE_DIR)/$(1)/900/$(2)/FF/endpoints.tsv \
		--out $$@
endef

$(foreach mode,$(MEASURE_MODES),$(eval $(call measure_classes,lsq_bank,$(mode),partition)))
$(foreach mode,$(MEASURE_MODES),$(eval $(call measure_classes,lsq_top,$(mode),top)))

MEASURE_TABLES := $(foreach level,lsq_bank lsq_top,$(foreach mode,$(MEASURE_MODES),$(MEASURE_DIR)/$(level)-$(mode).txt))

.PHONY: measure-950
measure-950: $(MEASURE_TABLES)
	@for table in $^; do test -s $$table || { echo "FAIL $$table is missing or empty"; exit 1; }; done
	@echo "PASS measure-950: $(words $^) class tables in $(MEASURE_DIR)"
