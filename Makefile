SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

REV ?= a
SIGNOFF_JOBS := 7

# GRADE=950 builds the 950 MHz grade's levels, lsq_bank_950 and lsq_top_950,
# in revision b's outline and with revision b's pins
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
ifneq ($(GRADE),)
override REV := b
endif

# the partition is laid out once, and that layout serves both revisions
BANK_REV := a
BANK_LEVEL := lsq_bank$(GRADE_SUFFIX)
TOP_LEVEL := lsq_top$(GRADE_SUFFIX)
BANK_DIR := build/$(BANK_LEVEL)/$(BANK_REV)
TOP_DIR := build/$(TOP_LEVEL)/$(REV)
CI_DIR := build/ci/$(if $(GRADE),$(GRADE),$(REV))
BANK_SDC := constraints/$(BANK_LEVEL).sdc
# The grade's design descriptions give the bench the grade's period, which
# the workload's activity for power must run at.
GRADE_PERIOD_NS := 1.0526
GRADE_BANK_DESIGN := build/designs/lsq_bank_950.json
GRADE_TOP_DESIGN := build/designs/lsq_top_950.json
TOP_SDC := constraints/$(TOP_LEVEL).sdc
# sign-off's configuration of each level, which also extracts the routed database for the ECO
BANK_CONFIG := $(if $(GRADE),signoff/$(BANK_LEVEL).toml,signoff/lsq_bank.toml -D rev=$(BANK_REV))
TOP_CONFIG := $(if $(GRADE),signoff/$(TOP_LEVEL).toml,signoff/lsq_top.toml -D rev=$(REV))

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TOP_FILES := $(call rtl_files,design.json)
BANK_FILES := $(call rtl_files,designs/lsq_bank.json)
SRAM_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_64x64.lib fakeregfile_128x64.lib)

# what sign-off reads of each level
BANK_SIGNOFF_FILES := $(BANK_DIR)/synth/lsq_bank.v $(BANK_DIR)/final/lsq_bank.def $(BANK_DIR)/final/lsq_bank.gds
TOP_SIGNOFF_FILES := $(TOP_DIR)/synth/lsq_top.v $(TOP_DIR)/final/lsq_top.def $(TOP_DIR)/final/lsq_top.gds

include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include scripts/handoff.mk
include formal/formal.mk

.PHONY: FORCE synth-bank synth-top equiv-bank equiv-top equiv-bank-placed \
	early early-bank early-top bench bench-bank bench-top model ci signoff

# A stage's stamp holds the sha256 of its inputs and settings. It is rewritten
# only when these change, so a stage follows content and not file dates.
# Both tops are built side by side and read the partition's stamps, so each
# writes its own next file and renames it in one step.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.next.$$$$; \
if cmp -s $@.next.$$$$ $@; then rm $@.next.$$$$; else mv $@.next.$$$$ $@; fi
endef

# synthesis
synth-bank: $(BANK_DIR)/synth/lsq_bank.v
synth-top: $(TOP_DIR)/synth/lsq_top.v

$(BANK_DIR)/synth.sha256: FORCE
	$(call stamp,$(BANK_FILES) $(BANK_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))

$(BANK_DIR)/synth/lsq_bank.v: $(BANK_DIR)/synth.sha256
	$(call synthesize,lsq_bank,$(BANK_DIR)/synth,$(BANK_FILES),$(BANK_SDC),,$(SRAM_LIBS))

# The partition stays a black box until its slow view exists.
TOP_BOX_LIBS = $(wildcard $(BANK_SLOW_LIB))

$(TOP_DIR)/synth.sha256: FORCE
	$(call stamp,$(TOP_FILES) $(TOP_BOX_LIBS) $(TOP_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION))

$(TOP_DIR)/synth/lsq_top.v: $(TOP_DIR)/synth.sha256
	$(call synthesize,lsq_top,$(TOP_DIR)/synth,$(TOP_FILES),$(TOP_SDC),lsq_bank,$(TOP_BOX_LIBS))

# equivalence with the RTL
equiv-bank: $(BANK_DIR)/equiv-synth/pass
equiv-top: $(TOP_DIR)/equiv-synth/pass
equiv-bank-placed: $(BANK_DIR)/equiv-placed/pass

$(BANK_DIR)/equiv-synth.sha256: $(BANK_DIR)/synth/lsq_bank.v FORCE
	$(call stamp,$< $(BANK_FILES) tools/tools.mk tools/drop_outputs.py)

$(BANK_DIR)/equiv-synth/pass: $(BANK_DIR)/equiv-synth.sha256
	$(call prove,lsq_bank,$(@D),$(BANK_DIR)/synth/lsq_bank.v,$(BANK_FILES),,clk,$(BANK_DIR)/synth/stages,$(SRAM_LIBS))
	touch $@

$(TOP_DIR)/equiv-synth.sha256: $(TOP_DIR)/synth/lsq_top.v FORCE
	$(call stamp,$< $(TOP_FILES) tools/tools.mk tools/drop_outputs.py)

$(TOP_DIR)/equiv-synth/pass: $(TOP_DIR)/equiv-synth.sha256
	$(call prove,lsq_top,$(@D),$(TOP_DIR)/synth/lsq_top.v,$(TOP_FILES),lsq_bank,core_clk apb_clk,$(TOP_DIR)/synth/stages,)
	touch $@

$(BANK_DIR)/equiv-placed.sha256: $(BANK_PLACED_NETLIST) FORCE
	$(call stamp,$< $(BANK_FILES) tools/tools.mk tools/drop_outputs.py)

$(BANK_DIR)/equiv-placed/pass: $(BANK_DIR)/equiv-placed.sha256 $(BANK_DIR)/synth/lsq_bank.v
	$(call prove,lsq_bank,$(@D),$(BANK_PLACED_NETLIST),$(BANK_FILES),,clk,$(BANK_DIR)/synth/stages,$(SRAM_LIBS))
	touch $@

# constraints and taps before routing
early: early-bank early-top

early-bank: $(BANK_PLACED_DEF) $(if $(GRADE),$(GRADE_BANK_DESIGN))
	signoff run $(BANK_CONFIG) -j $(SIGNOFF_JOBS) --early $< --out $(CI_DIR)/early-bank

early-top: $(TOP_DIR)/synth/lsq_top.v $(if $(GRADE),$(GRADE_TOP_DESIGN))
	signoff run $(TOP_CONFIG) -j $(SIGNOFF_JOBS) --early $< --out $(CI_DIR)/early-top

# design description and testbench
bench: bench-top bench-bank

# mutants are most of CI's time, so they take more jobs
bench-top:
	signoff run signoff/lsq_top.toml -D rev=$(REV) -j 12 --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench-top

bench-bank:
	signoff run signoff/lsq_bank.toml -D rev=$(REV) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench-bank

model:
	$(MAKE) -C model

# the grade's design descriptions
$(GRADE_BANK_DESIGN): designs/lsq_bank.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< --clock clk --period-ns $(GRADE_PERIOD_NS) --sdc constraints/lsq_bank_950.sdc \
		--config flow/lsq_bank_950.cfg.tcl > $@.next
	mv $@.next $@

$(GRADE_TOP_DESIGN): design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< --clock core_clk --period-ns $(GRADE_PERIOD_NS) --sdc constraints/lsq_top_950.sdc \
		--config flow/lsq_top_950.cfg.tcl > $@.next
	mv $@.next $@

.PHONY: grade-designs
grade-designs: $(GRADE_BANK_DESIGN) $(GRADE_TOP_DESIGN)

# the grade's levels: its lock, description and bench, and its constraints before routing
.PHONY: bench-950 early-950
bench-950: $(GRADE_BANK_DESIGN) $(GRADE_TOP_DESIGN)
	signoff run signoff/lsq_top_950.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/ci/950/bench-top
	signoff run signoff/lsq_bank_950.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/ci/950/bench-bank

early-950:
	$(MAKE) --no-print-directory early GRADE=950

# Every step runs, and CI fails at the end if any of them failed.
CI_STEPS := bench-top bench-bank place-bank equiv-bank-placed early-bank early-top floorplan-check own-checks-ci \
	bench-950 early-950

ci:
	@passed=0; failed=0; names=; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); names="$$names $$step"; fi; \
	done; \
	if [ -n "$$names" ]; then echo "ci: failed:$$names"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off of both revisions and the grade from one build. The layouts come
# first: each partition, then the three tops side by side, a top's synthesis
# reading its partition's slow view. A top's run reads its partition's report,
# and every run records its figures in runs/signoff.csv, so no two runs may
# end together: the partitions' runs come first, and then the top of revision
# a runs beside the partition and top of revision b and the grade's top. Every
# step runs, and the target fails at the end if any of them failed.
OWN_CHECKS ?= own-checks own-checks-950
SIGNOFF_RECORD ?= --record
LOG_DIR := build/logs

signoff:
	@failed=; \
	$(MAKE) --no-print-directory layouts || failed="$$failed layouts"; \
	$(MAKE) --no-print-directory signoff-runs || failed="$$failed signoff-runs"; \
	for checks in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$checks || failed="$$failed $$checks"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: passed"

.PHONY: layouts layout-top signoff-runs signoff-level signoff-grade

layouts:
	@mkdir -p $(LOG_DIR); failed=; \
	$(MAKE) --no-print-directory $(BANK_SIGNOFF_FILES) abstract-bank > $(LOG_DIR)/lsq_bank.log 2>&1 & bank=$$!; \
	$(MAKE) --no-print-directory final-bank abstract-bank GRADE=950 > $(LOG_DIR)/lsq_bank_950.log 2>&1 & grade=$$!; \
	wait $$bank || failed="$$failed lsq_bank"; \
	wait $$grade || failed="$$failed lsq_bank_950"; \
	if [ -n "$$failed" ]; then tail -n 3 $(LOG_DIR)/lsq_bank.log $(LOG_DIR)/lsq_bank_950.log; echo "layouts: failed:$$failed"; exit 1; fi; \
	$(MAKE) --no-print-directory layout-top REV=a > $(LOG_DIR)/lsq_top-a.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory layout-top REV=b > $(LOG_DIR)/lsq_top-b.log 2>&1 & second=$$!; \
	$(MAKE) --no-print-directory layout-top GRADE=950 > $(LOG_DIR)/lsq_top_950.log 2>&1 & third=$$!; \
	wait $$first || failed="$$failed lsq_top-a"; \
	wait $$second || failed="$$failed lsq_top-b"; \
	wait $$third || failed="$$failed lsq_top_950"; \
	for log in lsq_top-a lsq_top-b lsq_top_950; do tail -n 3 $(LOG_DIR)/$$log.log; done; \
	if [ -n "$$failed" ]; then echo "layouts: failed:$$failed"; exit 1; fi

layout-top: $(TOP_SIGNOFF_FILES)

# The grade's partition runs after revision a's, and its top starts five
# minutes after revision a's, so that no two runs end together.
signoff-runs:
	@mkdir -p $(LOG_DIR); failed=; \
	$(MAKE) --no-print-directory signoff-level LEVEL=lsq_bank REV=a || failed="$$failed lsq_bank-a"; \
	$(MAKE) --no-print-directory signoff-grade LEVEL=lsq_bank_950 || failed="$$failed lsq_bank_950"; \
	$(MAKE) --no-print-directory signoff-level LEVEL=lsq_top REV=a & first=$$!; \
	{ $(MAKE) --no-print-directory signoff-level LEVEL=lsq_bank REV=b || failed="$$failed lsq_bank-b"; \
	  $(MAKE) --no-print-directory signoff-level LEVEL=lsq_top REV=b || failed="$$failed lsq_top-b"; \
	  echo "$$failed" > $(LOG_DIR)/signoff-b.failed; } & second=$$!; \
	{ sleep 300; $(MAKE) --no-print-directory signoff-grade LEVEL=lsq_top_950; } & third=$$!; \
	wait $$first || failed="$$failed lsq_top-a"; \
	wait $$second; failed="$$failed $$(cat $(LOG_DIR)/signoff-b.failed)"; \
	wait $$third || failed="$$failed lsq_top_950"; \
	for name in lsq_bank-a lsq_top-a lsq_bank-b lsq_top-b lsq_bank_950 lsq_top_950; do \
	  tail -n 1 $(LOG_DIR)/signoff-$$name.log; done; \
	if [ -n "$${failed// /}" ]; then echo "signoff-runs: failed:$$failed"; exit 1; fi

signoff-level:
	signoff run signoff/$(LEVEL).toml -D rev=$(REV) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(LOG_DIR)/signoff-$(LEVEL)-$(REV).log 2>&1

# the grade's levels, which have one revision
signoff-grade: $(GRADE_BANK_DESIGN) $(GRADE_TOP_DESIGN)
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(LOG_DIR)/signoff-$(LEVEL).log 2>&1

include scripts/checks.mk
