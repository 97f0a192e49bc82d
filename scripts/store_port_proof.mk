# new store engine against release 1.7's at the engine's ports, unbounded from reset
# A time-out, an undecided proof, a cover not reached or a late copy that is not refused fails the check.
.PHONY: check-store-port-proof

checks_dir ?= build/checks
store_port_proof_seconds ?= 1800

check-store-port-proof:
	@mkdir -p $(checks_dir)
	@bash scripts/store_port_proof.sh build/store_port_proof $(store_port_proof_seconds) > $(checks_dir)/store_port_proof.log 2>&1; \
	  status=$$?; grep -v "^store_port_proof " $(checks_dir)/store_port_proof.log; \
	  python3 scripts/verdict.py store_port_proof $(checks_dir)/store_port_proof.log $$status
