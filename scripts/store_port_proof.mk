# new store engine against release 1.7's at the engine's ports, unbounded from reset, and one full-rate store
# bounded past its finish
# A time-out, an undecided proof, a cover not reached or a late copy that is not refused fails the check.
.PHONY: check-store-port-proof check-store-port-proof-test

checks_dir ?= build/checks
store_port_proof_seconds ?= 1800

check-store-port-proof:
	@mkdir -p $(checks_dir)
	@bash scripts/store_port_proof.sh build/store_port_proof $(store_port_proof_seconds) > $(checks_dir)/store_port_proof.log 2>&1; \
	  status=$$?; grep -v "^store_port_proof " $(checks_dir)/store_port_proof.log; \
	  python3 scripts/verdict.py store_port_proof $(checks_dir)/store_port_proof.log $$status

# The engine with its finish one move early must fail the bounded task at finish_equal and at no other assertion.
store_port_case := $(checks_dir)/store_engine_early_finish
check-store-port-proof-test:
	@rm -rf $(store_port_case) && mkdir -p $(store_port_case) && cp -r rtl scripts tests $(store_port_case)
	@patch -s -p1 -d $(store_port_case) < tests/cases/store_engine_early_finish.patch
	@if (cd $(store_port_case) && bash scripts/store_port_proof.sh work $(store_port_proof_seconds) single > store_port_proof.log 2>&1); then \
	  echo "store_port_proof passed tests/cases/store_engine_early_finish.patch"; exit 1; \
	fi
	@grep "^single FAIL failed finish_equal in step [0-9]* after" $(store_port_case)/store_port_proof.log || \
	  { echo "store_port_proof did not fail tests/cases/store_engine_early_finish.patch at finish_equal alone: $$(grep "^single " $(store_port_case)/store_port_proof.log)"; exit 1; }
	@echo "store_port_proof refused tests/cases/store_engine_early_finish.patch, as it must"
