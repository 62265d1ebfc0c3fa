# property proofs of the RTL
FORMAL_DIR := build/formal
FORMAL_JOBS := 2
COUNTER_GATE_DIR := $(FORMAL_DIR)/counter_gate
COUNTER_GATE_TASKS := width1 width2 width3 width5 width6 short_reset cover

.PHONY: proof-counter-gate fault-counter-gate formal-checks

# the counter copies that the proof reads beside the RTL
# $(call counter_copy,patch)
define counter_copy
rm -rf $(@D)
mkdir -p $(@D)
cp rtl/lsq_top_counter.sv $@
patch -p0 --quiet --no-backup-if-mismatch $@ < $(1)
endef

$(COUNTER_GATE_DIR)/src/open/lsq_top_counter.sv: formal/counter_gate_open.patch rtl/lsq_top_counter.sv
	$(call counter_copy,$<)

$(COUNTER_GATE_DIR)/src/fault/lsq_top_counter.sv: tests/cases/counter_gate_no_freeze.patch rtl/lsq_top_counter.sv
	$(call counter_copy,$<)

# sby exits non-zero on a failure, an unknown result and its timeout alike
proof-counter-gate: $(COUNTER_GATE_DIR)/src/open/lsq_top_counter.sv
	@mkdir -p $(COUNTER_GATE_DIR)/run
	@SECONDS=0; \
	sby -f -j $(FORMAL_JOBS) --prefix $(COUNTER_GATE_DIR)/run/counter_gate formal/counter_gate.sby $(COUNTER_GATE_TASKS) \
		> $(COUNTER_GATE_DIR)/proof.log 2>&1 || { { grep -E 'summary|DONE|ERROR' $(COUNTER_GATE_DIR)/proof.log || tail -n 5 $(COUNTER_GATE_DIR)/proof.log; } | tail -n 30; echo "FAIL counter gate proof"; exit 1; }; \
	for task in $(COUNTER_GATE_TASKS); do \
	  grep -q '^PASS' $(COUNTER_GATE_DIR)/run/counter_gate_$$task/status || { echo "FAIL counter gate proof: $$task"; exit 1; }; \
	done; \
	echo "PASS counter gate proof: $(words $(COUNTER_GATE_TASKS)) tasks in $$SECONDS s"

# the gate enable without the freeze term must fail the comparison with the reference
fault-counter-gate: $(COUNTER_GATE_DIR)/src/open/lsq_top_counter.sv $(COUNTER_GATE_DIR)/src/fault/lsq_top_counter.sv
	@mkdir -p $(COUNTER_GATE_DIR)/run
	@SECONDS=0; \
	sby -f -j 1 --prefix $(COUNTER_GATE_DIR)/run/counter_gate formal/counter_gate.sby fault \
		> $(COUNTER_GATE_DIR)/fault.log 2>&1 || { tail -n 20 $(COUNTER_GATE_DIR)/fault.log; echo "FAIL counter gate fault: no counterexample"; exit 1; }; \
	grep -q '^FAIL' $(COUNTER_GATE_DIR)/run/counter_gate_fault/status || { echo "FAIL counter gate fault: not failed"; exit 1; }; \
	grep -q 'Assert failed in counter_gate_tb: counter_read' $(COUNTER_GATE_DIR)/fault.log || { echo "FAIL counter gate fault: counter_read held"; exit 1; }; \
	echo "PASS counter gate fault: counter_read failed at step $$(grep -m1 -o 'asserted in frame [0-9]*' $(COUNTER_GATE_DIR)/fault.log | grep -o '[0-9]*$$') in $$SECONDS s"

formal-checks: proof-counter-gate fault-counter-gate
