# The change of function of release 1.3, made in metal on the base layout.
# The base's RTL and scripts stay as they are, so that make rebuilds the base
# first. The change's RTL and bench are the base's with eco/count_freeze.patch
# applied, in a copy under build/eco/src.
ECO_PATCH := eco/count_freeze.patch
ECO_EDITS := eco/count_freeze.tcl
ECO_SRC := build/eco/src
ECO_DESIGN := build/eco/design.json
ECO_SYNTH_DIR := build/eco/synth
ECO_TOP_FILES := $(addprefix $(ECO_SRC)/,$(TOP_FILES))
METAL_DIR := $(TOP_DIR)/metal

.PHONY: eco-src synth-eco metal-top metal-layouts

eco-src: $(ECO_DESIGN)

# the copy, patched, with its description's paths pointing into it
$(ECO_DESIGN): $(ECO_PATCH) design.json $(TOP_FILES) $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.next
	mv $@.next $@

$(ECO_TOP_FILES): $(ECO_DESIGN)

# the change's RTL synthesized as the base's was, for sign-off's equivalence
synth-eco: $(ECO_SYNTH_DIR)/lsq_top.v

$(ECO_SYNTH_DIR).sha256: FORCE $(ECO_DESIGN)
	$(call stamp,$(ECO_TOP_FILES) $(TOP_BOX_LIBS) constraints/lsq_top.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))

$(ECO_SYNTH_DIR)/lsq_top.v: $(ECO_SYNTH_DIR).sha256
	$(call synthesize,lsq_top,$(ECO_SYNTH_DIR),$(ECO_TOP_FILES),constraints/lsq_top.sdc,lsq_bank,$(TOP_BOX_LIBS))

# the change on the routed base of each top
metal-top: $(METAL_DIR)/lsq_top.def $(METAL_DIR)/lsq_top.gds

$(METAL_DIR).sha256: FORCE $(TOP_DIR)/final.sha256
	$(call stamp,$(FLOW_COMMON) $(ROUTE_COMMON) flow/metal.tcl $(ECO_EDITS) $(lsq_top_INPUTS) $(TOP_DIR)/final.sha256,$(REV))

$(METAL_DIR)/lsq_top.def: $(METAL_DIR).sha256 | $(TOP_DIR)/final/lsq_top.def
	@rm -f $@
	@mkdir -p $(@D)
	LEVEL=lsq_top REV=$(REV) RESULTS=$(TOP_DIR) SDC=constraints/lsq_top.sdc ABSTRACT_DIR=$(BANK_ABSTRACT) \
	BASE_DB=$(TOP_DIR)/final/lsq_top.odb METAL_EDITS=$(ECO_EDITS) \
	$(call pnr,flow/metal.tcl,$(METAL_DIR)/12_metal.log) > /dev/null \
	|| { grep -E '^(\[ERROR|Error)' -A 20 $(METAL_DIR)/12_metal.log | head -n 40; exit 1; }

$(METAL_DIR)/lsq_top.v $(METAL_DIR)/lsq_top.spef $(METAL_DIR)/lsq_top.sdc: $(METAL_DIR)/lsq_top.def

$(METAL_DIR)/lsq_top.gds: $(METAL_DIR)/lsq_top.def $(BANK_DIR)/final/lsq_bank.gds
	@rm -f $@
	klayout -zz -r flow/gds.py -rd def=$< -rd out=$@ -rd level=lsq_top -rd macro_gds='$(BANK_DIR)/final/lsq_bank.gds' \
		-rd abstract_dir=$(BANK_ABSTRACT) > $(METAL_DIR)/gds.log 2>&1 || { tail -n 20 $(METAL_DIR)/gds.log; exit 1; }

metal-layouts:
	$(MAKE) --no-print-directory metal-top REV=a
	$(MAKE) --no-print-directory metal-top REV=b
