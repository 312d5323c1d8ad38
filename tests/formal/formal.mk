# Formal checks of mutants that no input sequence at the fabric's ports can tell from the design

# input_credit.sby reads the mutated copies from this folder
FORMAL_WORK = build/formal

.PHONY: formal-mutants

# The drawn mutant must be proved equivalent, the link must reach the states around it, and the
# control mutant must be refuted. Any other verdict, a timeout or an undecided induction included,
# fails the target. sby exits non-zero on the control's expected failure, so the verdicts are read
# from each run's status file.
formal-mutants:
	rm -rf $(FORMAL_WORK)
	$(PYTHON) tests/formal/mutate_input_port.py --bit 2 $(FORMAL_WORK)/drawn/input_port_mutant.sv
	$(PYTHON) tests/formal/mutate_input_port.py --bit 1 $(FORMAL_WORK)/control/input_port_mutant.sv
	for task in drawn reach control; do \
	  (cd tests/formal && sby -f input_credit.sby -d $(CURDIR)/$(FORMAL_WORK)/$$task/sby $$task > /dev/null) || true; \
	done
	@drawn=$$(cut -d' ' -f1 $(FORMAL_WORK)/drawn/sby/status 2>/dev/null); \
	reach=$$(cut -d' ' -f1 $(FORMAL_WORK)/reach/sby/status 2>/dev/null); \
	control=$$(cut -d' ' -f1 $(FORMAL_WORK)/control/sby/status 2>/dev/null); \
	echo "formal owed_q[2] of the normal VC held at 0: $${drawn:-no verdict} (PASS required)"; \
	echo "formal owed count 3 and a drop with a dequeue reached: $${reach:-no verdict} (PASS required)"; \
	echo "formal owed_q[1] of the normal VC held at 0: $${control:-no verdict} (FAIL required)"; \
	grep -h "failed assertion" $(FORMAL_WORK)/control/sby/logfile.txt; \
	test "$$drawn" = PASS && test "$$reach" = PASS && test "$$control" = FAIL
