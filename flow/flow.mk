# layout through placement, a saved database per stage under build/LEVEL/REV
# A stage runs again when the stamp of its inputs changes, never for a file date alone.
FLOW_COMMON := flow/setup.tcl flow/checks.tcl flow/timing.tcl flow/report.tcl tools/pnr.mk
CORNERS := slow typical fast

BANK_NETLIST ?= $(BANK_DIR)/synth/lsq_bank.v
TOP_NETLIST ?= $(TOP_DIR)/synth/lsq_top.v
BANK_ABSTRACT := $(BANK_DIR)/abstract
BANK_ABSTRACT_FILES := $(BANK_ABSTRACT)/lsq_bank.lef $(foreach corner,$(CORNERS),$(BANK_ABSTRACT)/lsq_bank_$(corner).lib)

# the partition's flow costs seconds after global placement, so CI takes it through detailed placement
BANK_PLACED_DEF := $(BANK_DIR)/6_place_detail.def
BANK_PLACED_NETLIST := $(BANK_DIR)/6_place_detail.v
BANK_SLOW_LIB := $(BANK_ABSTRACT)/lsq_bank_slow.lib
TOP_PLACED_DEF := $(TOP_DIR)/6_place_detail.def
TOP_OTHER_REV := $(if $(filter a,$(REV)),b,a)

lsq_bank_NETLIST = $(BANK_NETLIST)
lsq_top_NETLIST = $(TOP_NETLIST)
lsq_bank_INPUTS = constraints/lsq_bank.sdc flow/lsq_bank.cfg.tcl
lsq_top_INPUTS = constraints/lsq_top.sdc flow/lsq_top.cfg.tcl $(BANK_ABSTRACT_FILES)

.PHONY: place-bank abstract-bank place-top floorplan-check floorplan-check-bank floorplan-check-fault \
	floorplan-check-top images

place-bank: $(BANK_PLACED_DEF) $(BANK_PLACED_NETLIST)
abstract-bank: $(BANK_ABSTRACT_FILES)
place-top: $(TOP_PLACED_DEF)

# $(call flow_stage,level,folder,stage,script,previous stage)
define flow_stage
$(2)/$(3).sha256: FORCE $(if $(5),$(2)/$(5).sha256,$$($(1)_NETLIST) $(if $(filter lsq_top,$(1)),$(BANK_ABSTRACT_FILES)))
	$$(call stamp,$(FLOW_COMMON) flow/$(4).tcl $$($(1)_INPUTS) $(if $(5),$(2)/$(5).sha256,$$($(1)_NETLIST)),$(REV))

$(2)/$(3).odb: $(2)/$(3).sha256 | $(if $(5),$(2)/$(5).odb,$$($(1)_NETLIST))
	@rm -f $$@
	LEVEL=$(1) REV=$(REV) RESULTS=$(2) NETLIST=$$($(1)_NETLIST) SDC=constraints/$(1).sdc \
	ABSTRACT_DIR=$(BANK_ABSTRACT) $$(call pnr,flow/$(4).tcl,$(2)/$(3).log) > /dev/null \
	|| { grep -E '^(\[ERROR|Error)' -A 20 $(2)/$(3).log | head -n 40; exit 1; }

$(2)/$(3).def: $(2)/$(3).odb
endef

# $(call flow_level,level,folder)
define flow_level
$(call flow_stage,$(1),$(2),1_floorplan,floorplan,)
$(call flow_stage,$(1),$(2),2_pdn,pdn,1_floorplan)
$(call flow_stage,$(1),$(2),3_scan_swap,scan_swap,2_pdn)
$(call flow_stage,$(1),$(2),4_place_global,place_global,3_scan_swap)
$(call flow_stage,$(1),$(2),5_scan_stitch,scan_stitch,4_place_global)
$(call flow_stage,$(1),$(2),6_place_detail,place_detail,5_scan_stitch)
$(2)/5_scan_stitch.v $(2)/6_place_detail.v: $(2)/%.v: $(2)/%.odb
endef

$(eval $(call flow_level,lsq_bank,$(BANK_DIR)))
$(eval $(call flow_level,lsq_top,$(TOP_DIR)))

# the partition's abstract, each corner in a session of its own, from the SDC without driving cells
$(BANK_ABSTRACT)/views.sha256: FORCE $(BANK_DIR)/6_place_detail.sha256
	$(call stamp,$(FLOW_COMMON) flow/abstract.tcl $(lsq_bank_INPUTS) $(BANK_DIR)/6_place_detail.sha256,$(REV))

$(BANK_ABSTRACT)/lsq_bank_%.lib: $(BANK_ABSTRACT)/views.sha256 | $(BANK_DIR)/6_place_detail.odb
	@rm -f $@
	LEVEL=lsq_bank REV=$(REV) RESULTS=$(BANK_DIR) SDC=constraints/lsq_bank.sdc CORNER=$* VIEW_SDC=1 \
	ABSTRACT_DIR=$(BANK_ABSTRACT) $(call pnr,flow/abstract.tcl,$(BANK_ABSTRACT)/$*.log) > /dev/null \
	|| { grep -E '^(\[ERROR|Error)' -A 20 $(BANK_ABSTRACT)/$*.log | head -n 40; exit 1; }

$(BANK_ABSTRACT)/lsq_bank.lef: $(BANK_ABSTRACT)/lsq_bank_slow.lib

# the project's own check of the floorplan and scan targets, and proof that it fails on a turned macro
floorplan-check: floorplan-check-bank floorplan-check-fault

floorplan-check-bank: $(BANK_DIR)/3_scan_swap.def $(BANK_PLACED_DEF)
	python3 scripts/check_floorplan.py --level lsq_bank --start $(BANK_DIR)/3_scan_swap.def \
		--placed $(BANK_PLACED_DEF) --config flow/lsq_bank.cfg.tcl

floorplan-check-fault: $(BANK_DIR)/3_scan_swap.def $(BANK_PLACED_DEF)
	@mkdir -p $(BANK_DIR)/fault
	sed -E '/^ *- u_load_tags\.u_macro /s/ FN ;$$/ N ;/' $(BANK_PLACED_DEF) > $(BANK_DIR)/fault/turned.def
	! python3 scripts/check_floorplan.py --level lsq_bank --start $(BANK_DIR)/3_scan_swap.def \
		--placed $(BANK_DIR)/fault/turned.def --config flow/lsq_bank.cfg.tcl > $(BANK_DIR)/fault/check.log
	grep 'FAIL u_load_tags.u_macro is N and its pins face west' $(BANK_DIR)/fault/check.log

floorplan-check-top: $(TOP_DIR)/3_scan_swap.def $(TOP_PLACED_DEF)
	$(MAKE) --no-print-directory place-top REV=$(TOP_OTHER_REV)
	python3 scripts/check_floorplan.py --level lsq_top --revision $(REV) --start $(TOP_DIR)/3_scan_swap.def \
		--placed $(TOP_PLACED_DEF) --other build/lsq_top/$(TOP_OTHER_REV)/6_place_detail.def \
		--config flow/lsq_top.cfg.tcl --lef $(BANK_ABSTRACT)/lsq_bank.lef

# small pictures of each level
images: $(BANK_DIR)/lsq_bank.png $(TOP_DIR)/lsq_top.png

# $(call draw,level,def)
define draw
LEVEL=$(1) REV=$(REV) RESULTS=$(@D) DEF=$(2) IMAGE=$@ ABSTRACT_DIR=$(BANK_ABSTRACT) QT_QPA_PLATFORM=offscreen \
openroad -no_splash -threads 4 -exit flow/image.tcl > $(@D)/image.log 2>&1 || { tail -n 20 $(@D)/image.log; exit 1; }
endef

$(BANK_DIR)/lsq_bank.png: $(BANK_PLACED_DEF) flow/image.tcl
	$(call draw,lsq_bank,$(BANK_PLACED_DEF))

$(TOP_DIR)/lsq_top.png: $(TOP_PLACED_DEF) flow/image.tcl $(BANK_ABSTRACT)/lsq_bank.lef
	$(call draw,lsq_top,$(TOP_PLACED_DEF))
