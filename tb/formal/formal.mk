# Mutant equivalence proofs

.PHONY: formal

formal:
	python3 tb/formal/run_proofs.py
