# hand-off views of both revisions, from one build of the RTL
# `make handoff` makes revisions a and b, one after the other, and `make
# handoff REV=x` revision x alone. `make handoff GRADE=950` makes the 950 MHz
# grade's views in build/handoff/950.
HANDOFF_REVISIONS := $(if $(GRADE),$(REV),$(if $(filter command line,$(origin REV)),$(REV),a b))
HANDOFF_NAME := $(if $(GRADE),$(GRADE),$(REV))
HANDOFF_DIR := build/handoff/$(HANDOFF_NAME)
HANDOFF_MODES := func shift
TOP_ABSTRACT := $(TOP_DIR)/abstract
# the top's views come from its final layout
TOP_LAYOUT := $(TOP_DIR)/final
TOP_SIGNOFF := build/signoff/$(if $(GRADE),$(TOP_LEVEL),lsq_top-$(REV))
BANK_SIGNOFF := build/signoff/$(if $(GRADE),$(BANK_LEVEL),lsq_bank-$(BANK_REV))
SIGNOFF_HINT := $(if $(GRADE),make signoff-grade LEVEL=$(BANK_LEVEL) and LEVEL=$(TOP_LEVEL),make signoff-level LEVEL=lsq_bank REV=$(BANK_REV) and LEVEL=lsq_top REV=$(REV))
signoff_corner = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))

HANDOFF_TOP := $(addprefix $(HANDOFF_DIR)/lsq_top.,gds lef v pins.csv) \
	$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/lsq_top_$(corner).lib $(HANDOFF_DIR)/lsq_top_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/lsq_top_$(mode).sdc)
HANDOFF_BANK := $(addprefix $(HANDOFF_DIR)/lsq_bank.,gds lef v) \
	$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/lsq_bank_$(corner).lib $(HANDOFF_DIR)/lsq_bank_$(corner).spef)

.PHONY: handoff handoff-views

handoff:
	@for rev in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory handoff-views REV=$$rev || exit 1; \
	done

handoff-views: $(HANDOFF_TOP) $(HANDOFF_BANK)

# $(call handoff_copy,to,from)
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copy,$(HANDOFF_DIR)/lsq_top.v,$(TOP_LAYOUT)/lsq_top.v))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/lsq_bank.v,$(BANK_DIR)/final/lsq_bank.v))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/lsq_bank.gds,$(BANK_DIR)/final/lsq_bank.gds))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/lsq_bank.lef,$(BANK_ABSTRACT)/lsq_bank.lef))
$(foreach corner,$(CORNERS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/lsq_bank_$(corner).lib,$(BANK_ABSTRACT)/lsq_bank_$(corner).lib)))
$(foreach corner,$(CORNERS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/lsq_top_$(corner).lib,$(TOP_ABSTRACT)/lsq_top_$(corner).lib)))

# the top's abstract, each corner in a session of its own, from the SDC without driving cells
# and from sign-off's extraction of the corner
$(TOP_ABSTRACT)/views.sha256: FORCE $(TOP_LAYOUT).sha256
	$(call stamp,$(FLOW_COMMON) flow/timing_tree.tcl scripts/handoff_view.tcl $(lsq_top_INPUTS) $(TOP_LAYOUT).sha256,$(REV))

$(TOP_ABSTRACT)/lsq_top_%.lib: $(TOP_ABSTRACT)/views.sha256 $(HANDOFF_DIR)/lsq_top_%.spef | $(TOP_LAYOUT)/lsq_top.def
	@rm -f $@
	LEVEL=$(TOP_LEVEL) REV=$(REV) RESULTS=$(TOP_DIR) LAYOUT=$(TOP_LAYOUT)/lsq_top.odb SDC=$(TOP_SDC) CORNER=$* VIEW_SDC=1 SPEF=$(HANDOFF_DIR)/lsq_top_$*.spef \
	ABSTRACT_DIR=$(BANK_ABSTRACT) VIEW_DIR=$(TOP_ABSTRACT) $(call pnr,scripts/handoff_view.tcl,$(TOP_ABSTRACT)/$*.log) > /dev/null \
	|| { grep -E '^(\[ERROR|Error)' -A 20 $(TOP_ABSTRACT)/$*.log | head -n 40; exit 1; }

$(TOP_ABSTRACT)/lsq_top.lef: $(TOP_ABSTRACT)/lsq_top_slow.lib

# The layout tool writes the abstract and the GDS in the DEF's frame, where
# revision b's die starts 34.56 um up, and sizes the abstract from the frame's
# origin. Both are moved to the die's lower left, which leaves revision a as
# it is.
$(HANDOFF_DIR)/lsq_top.lef: $(TOP_ABSTRACT)/lsq_top.lef $(TOP_LAYOUT)/lsq_top.def scripts/lef_origin.py
	@mkdir -p $(@D)
	python3 scripts/lef_origin.py --lef $< --def $(TOP_LAYOUT)/lsq_top.def --out $@

$(HANDOFF_DIR)/lsq_top.gds: $(TOP_LAYOUT)/lsq_top.gds $(TOP_LAYOUT)/lsq_top.def scripts/gds_origin.py
	@mkdir -p $(@D) $(TOP_ABSTRACT)
	klayout -zz -r scripts/gds_origin.py -rd gds=$< -rd def=$(TOP_LAYOUT)/lsq_top.def -rd out=$@ \
		> $(TOP_ABSTRACT)/gds.log 2>&1 || { tail -n 20 $(TOP_ABSTRACT)/gds.log; exit 1; }

$(HANDOFF_DIR)/lsq_top.pins.csv: $(TOP_LAYOUT)/lsq_top.def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --def $< --out $@

# parasitics of each corner from sign-off's extraction, which must have read this final layout
# $(call signed_off,sign-off folder,final DEF)
define signed_off
python3 -c 'import hashlib, json, sys; report, layout = sys.argv[1:]; \
	recorded = json.load(open(report))["inputs"].get(layout); \
	sys.exit(0 if recorded == hashlib.sha256(open(layout, "rb").read()).hexdigest() \
	else "%s was not made from %s as it is now: sign off again" % (report, layout))' $(1)/report.json $(2)
endef

# $(call handoff_spef,level,corner,sign-off folder,final DEF)
define handoff_spef
$(HANDOFF_DIR)/$(1)_$(2).spef: $(3)/parasitics/$(call signoff_corner,$(2)).spef $(3)/report.json $(4)
	@mkdir -p $$(@D)
	@$$(call signed_off,$(3),$(4))
	cp $$< $$@
endef

$(foreach corner,$(CORNERS),$(eval $(call handoff_spef,lsq_top,$(corner),$(TOP_SIGNOFF),$(TOP_LAYOUT)/lsq_top.def)))
$(foreach corner,$(CORNERS),$(eval $(call handoff_spef,lsq_bank,$(corner),$(BANK_SIGNOFF),$(BANK_DIR)/final/lsq_bank.def)))

$(foreach level,$(TOP_SIGNOFF) $(BANK_SIGNOFF),$(level)/report.json $(foreach code,SS TT FF,$(level)/parasitics/$(code).spef)):
	@echo "$@ is missing: sign off this revision first ($(SIGNOFF_HINT))"; exit 1

# constraints of each sign-off mode, written with the reference pins that fit every corner
# The driving cells are left out, as in the Liberty models, because the
# constraints name the slow corner's and the core brings its own drivers.
$(HANDOFF_DIR)/lsq_top_%.sdc: $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/lsq_top_$(corner).spef) $(TOP_SDC) \
		scripts/handoff_sdc.tcl | $(TOP_LAYOUT)/lsq_top.def
	@mkdir -p $(TOP_ABSTRACT)
	@rm -f $@
	LEVEL=$(TOP_LEVEL) REV=$(REV) RESULTS=$(TOP_DIR) LAYOUT=$(TOP_LAYOUT)/lsq_top.odb SDC=$(TOP_SDC) MODE=$* VIEW_SDC=1 ABSTRACT_DIR=$(BANK_ABSTRACT) \
	SPEF=$(HANDOFF_DIR)/lsq_top_%CORNER%.spef OUT=$@ $(call pnr,scripts/handoff_sdc.tcl,$(TOP_ABSTRACT)/sdc_$*.log) > /dev/null \
	|| { grep -E '^(\[ERROR|Error)' -A 20 $(TOP_ABSTRACT)/sdc_$*.log | head -n 40; exit 1; }

# checks of the views that sign-off does not judge
HANDOFF_CHECK_DIR := build/checks/$(HANDOFF_NAME)/handoff
HANDOFF_FAULT_DIR := build/checks/faults/handoff
HANDOFF_CASES := tests/cases/handoff
comma := ,
HANDOFF_REVISION_CHECKS := check-abstract check-pin-order check-model-timing
HANDOFF_FAULT_CHECKS := fault-abstract fault-pin-order fault-kept-edges fault-model-timing

.PHONY: check-handoff check-kept-edges handoff-faults $(HANDOFF_REVISION_CHECKS) $(HANDOFF_FAULT_CHECKS)

check-handoff:
	$(call run_all,$(REV),$(HANDOFF_REVISION_CHECKS),check-kept-edges)

check-abstract: $(HANDOFF_DIR)/lsq_top.lef
	python3 scripts/check_abstract.py --lef $(HANDOFF_DIR)/lsq_top.lef --def $(TOP_LAYOUT)/lsq_top.def

check-pin-order: $(HANDOFF_DIR)/lsq_top.pins.csv $(HANDOFF_DIR)/lsq_top.lef
	python3 scripts/check_pin_order.py --csv $(HANDOFF_DIR)/lsq_top.pins.csv --lef $(HANDOFF_DIR)/lsq_top.lef

# KEPT_EDGES_LATEST=1 takes a revision's latest stage where its final DEF is missing
# The grade keeps revision a's north, east and west pins and revision b's south pins.
KEPT_EDGES_GRADE := $(if $(GRADE), --def-b $(TOP_LAYOUT)/lsq_top.def --label $(TOP_LEVEL) --south-def build/lsq_top/b/final/lsq_top.def)
check-kept-edges:
	python3 scripts/check_kept_edges.py $(if $(KEPT_EDGES_LATEST),--latest)$(KEPT_EDGES_GRADE)

check-model-timing: $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/lsq_top_$(corner).lib $(HANDOFF_DIR)/lsq_top_$(corner).spef)
	python3 scripts/check_model_timing.py --views $(HANDOFF_DIR) --signoff $(TOP_SIGNOFF) --constraints $(TOP_SDC) \
		--final-def $(TOP_LAYOUT)/lsq_top.def --out $(HANDOFF_CHECK_DIR)/model-timing$(if $(GRADE), --budgets scripts/model_budgets_$(GRADE).tcl)

# each check on a bad input, where it must fail with the expected line
handoff-faults:
	$(call run_all,,,$(HANDOFF_FAULT_CHECKS))

# $(call handoff_fault,name,command,expected line)
define handoff_fault
@mkdir -p $(HANDOFF_FAULT_DIR)
status=0; $(2) > $(HANDOFF_FAULT_DIR)/$(1).log 2>&1 || status=$$?; echo $$status > $(HANDOFF_FAULT_DIR)/$(1).log.status
$(call must_fail,$(HANDOFF_FAULT_DIR)/$(1).log,$(3))
endef

fault-abstract:
	$(call handoff_fault,abstract,python3 scripts/check_abstract.py --lef $(HANDOFF_CASES)/abstract.lef \
		--def $(HANDOFF_CASES)/abstract.def,FAIL abstract: pin out_b: DEF M5 (9.9880 9.9160))

fault-pin-order:
	$(call handoff_fault,pin-order,python3 scripts/check_pin_order.py --csv $(HANDOFF_CASES)/pin_order.csv \
		--lef $(HANDOFF_CASES)/pin_order.lef,FAIL pin order: west edge: w0 (order 1) does not follow w1 (order 0))

fault-kept-edges:
	$(call handoff_fault,kept-edges,python3 scripts/check_kept_edges.py --def-a $(HANDOFF_CASES)/kept_a.def \
		--def-b $(HANDOFF_CASES)/kept_b.def,FAIL kept edges: east pin e0: M4 at (19.916$(comma) 7.988) in revision a)

fault-model-timing:
	$(call handoff_fault,model-timing,python3 scripts/check_model_timing.py --views $(HANDOFF_CASES)/model \
		--signoff $(HANDOFF_CASES)/model/signoff --constraints constraints/lsq_top.sdc --corners slow \
		--out $(HANDOFF_FAULT_DIR)/model-timing,FAIL ldi setup SS: model +48.9 ps$(comma) sign-off +262.8 ps)
