# Slot protocol model checks

MODEL_BUILD := build/formal
MODEL_LIMIT := 300
MODEL_THREADS := 2
MODELS := slot_messages slot_pipeline

# Each fault sets one corrected rule back to its original form and must give a counterexample.
MODEL_FAULTS := \
  slot_messages.FLUSH_HOLD \
  slot_messages.BASE_OPEN \
  slot_messages.SOURCE_CHECK \
  slot_pipeline.CAPTURE_RETIRE \
  slot_pipeline.LOCK_AFTER_ADMISSION \
  slot_pipeline.WATERMARK_AFTER_ADMISSION

.PHONY: model model-faults model-tool

model: $(addprefix model-,$(MODELS))

model-faults: $(addprefix model-fault-,$(MODEL_FAULTS))

model-tool:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler (cc)"; exit 1; }

# Check one model
model-%: formal/%.m model-tool
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: checking $* (limit $(MODEL_LIMIT) s, log $(MODEL_BUILD)/$*.log)"
	@status=0; timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  sed -n '/error trace for/,/^Startstate/p' $(MODEL_BUILD)/$*.log; \
	  echo "model: $* failed (exit $$status), trace in $(MODEL_BUILD)/$*.log"; exit 1; fi
	@grep "states, " $(MODEL_BUILD)/$*.log | tail -n 1
	@echo "model: $* passed"

# Check that one original rule still gives its counterexample
model-fault-%: model-tool
	@mkdir -p $(MODEL_BUILD)/faults
	@echo "model: fault $*"
	sed -e 's/^  $(subst .,,$(suffix $*)): true;/  $(subst .,,$(suffix $*)): false;/' \
	    -e 's/^  REGISTER_WRITES: false;/  REGISTER_WRITES: true;/' \
	    formal/$(basename $*).m > $(MODEL_BUILD)/faults/$*.m
	grep -q '^  $(subst .,,$(suffix $*)): false;' $(MODEL_BUILD)/faults/$*.m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/faults/$*.c $(MODEL_BUILD)/faults/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/faults/$* $(MODEL_BUILD)/faults/$*.c -lpthread
	@status=0; timeout $(MODEL_LIMIT) $(MODEL_BUILD)/faults/$* > $(MODEL_BUILD)/faults/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "error trace for" $(MODEL_BUILD)/faults/$*.log; then \
	  echo "model: fault $* gave no counterexample (exit $$status)"; exit 1; fi
	@grep -A2 "error trace for" $(MODEL_BUILD)/faults/$*.log | tail -n 1
	@echo "model: fault $* found"

# Frame tracker window proof

TRACKER_PROOF := build/formal/tracker_proof
TRACKER_FAULT := build/formal/tracker_fault
TRACKER_LIMIT := 3000
TRACKER_PROGRESS := 'engine_0.*(Checking assertions in step|Trying induction|Status returned|waiting for solver)|summary|DONE'

.PHONY: formal-tracker formal-tracker-fault formal-tool

formal-tool:
	@command -v sby >/dev/null 2>&1 || { echo "formal: sby is not installed"; exit 1; }
	@command -v yices-smt2 >/dev/null 2>&1 || { echo "formal: yices-smt2 is not installed"; exit 1; }

# Prove the window of every valid watermark, failing on anything but a proof
formal-tracker: formal-tool
	@mkdir -p build/formal
	@echo "formal: frame tracker proof (limit $(TRACKER_LIMIT) s, log $(TRACKER_PROOF).log)"
	@{ timeout $(TRACKER_LIMIT) sby -f formal/frame_tracker.sby -d $(TRACKER_PROOF) proof; echo $$? > $(TRACKER_PROOF).rc; } 2>&1 \
	  | tee $(TRACKER_PROOF).log | grep -E --line-buffered $(TRACKER_PROGRESS)
	@status=$$(cat $(TRACKER_PROOF).rc); \
	if [ $$status -eq 124 ]; then echo "formal: frame tracker proof ran past $(TRACKER_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" $(TRACKER_PROOF).log; then \
	  echo "formal: frame tracker proof not closed (exit $$status)"; exit 1; fi
	@echo "formal: frame tracker proof passed"

# Check that the proof fails once the release no longer clears stale watermarks
formal-tracker-fault: formal-tool
	@mkdir -p $(TRACKER_FAULT)
	@echo "formal: fault, release without the clear of stale watermarks"
	sed '/end else if (release_now && !after_base\[s\]) begin/,+1d' rtl/frame_tracker.sv > $(TRACKER_FAULT)/frame_tracker.sv
	! grep -q 'release_now && !after_base' $(TRACKER_FAULT)/frame_tracker.sv
	@{ timeout $(TRACKER_LIMIT) sby -f formal/frame_tracker.sby -d $(TRACKER_FAULT)/run fault; echo $$? > $(TRACKER_FAULT)/run.rc; } 2>&1 \
	  | tee $(TRACKER_FAULT)/run.log | grep -E --line-buffered $(TRACKER_PROGRESS)
	@status=$$(cat $(TRACKER_FAULT)/run.rc); \
	if [ $$status -ne 2 ] || ! grep -q "failed assertion .*frame_tracker_proof.sv" $(TRACKER_FAULT)/run.log; then \
	  echo "formal: fault gave no counterexample (exit $$status)"; exit 1; fi
	@echo "formal: fault found, trace in $(TRACKER_FAULT)/run/engine_0/trace.vcd"

# Receive reset wait proof

RESET_WAIT_BUILD := build/formal/reset_wait
RESET_WAIT_MUTANTS := build/formal/reset_wait_mutants
RESET_WAIT_LIMIT := 600
RESET_WAIT_PROGRESS := 'engine_0.*(Checking assertions in step|Reached cover|Assert failed|Property proved|Status returned)|summary|DONE'

.PHONY: formal-reset-wait formal-reset-wait-fault formal-reset-wait-mutants formal-abc-tool

formal-abc-tool:
	@command -v yosys-abc >/dev/null 2>&1 || { echo "formal: yosys-abc is not installed"; exit 1; }

# Run one task of the reset wait proof, keeping its exit code beside its log
define reset_wait_task
	@mkdir -p $(RESET_WAIT_BUILD)
	@echo "formal: reset wait $(1) (limit $(RESET_WAIT_LIMIT) s, log $(RESET_WAIT_BUILD)/$(1).log)"
	@{ timeout $(RESET_WAIT_LIMIT) sby -f formal/reset_wait.sby -d $(RESET_WAIT_BUILD)/$(1) $(1); echo $$? > $(RESET_WAIT_BUILD)/$(1).rc; } 2>&1 \
	  | tee $(RESET_WAIT_BUILD)/$(1).log | { grep -E --line-buffered $(RESET_WAIT_PROGRESS) || true; }
	@status=$$(cat $(RESET_WAIT_BUILD)/$(1).rc); \
	if [ $$status -eq 124 ]; then echo "formal: reset wait $(1) ran past $(RESET_WAIT_LIMIT) s"; exit 1; fi
endef

# Require a closed proof, or every cover reached
define reset_wait_pass
	@status=$$(cat $(RESET_WAIT_BUILD)/$(1).rc); \
	if [ $$status -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" $(RESET_WAIT_BUILD)/$(1).log; then \
	  echo "formal: reset wait $(1) not closed (exit $$status)"; exit 1; fi
	@echo "formal: reset wait $(1) passed"
endef

# Prove that the front hold equals the FIFO reset outside the receive reset, and reach each cover
formal-reset-wait: formal-tool formal-abc-tool
	$(call reset_wait_task,proof)
	$(call reset_wait_pass,proof)
	$(call reset_wait_task,cover)
	$(call reset_wait_pass,cover)
	@reached=$$(grep -c "summary: *reached cover statement" $(RESET_WAIT_BUILD)/cover.log); \
	if [ $$reached -ne 3 ]; then echo "formal: reset wait cover reached $$reached of 3 statements"; exit 1; fi

# Check that a receive reset of one rx_clk edge gives a counterexample
formal-reset-wait-fault: formal-tool
	$(call reset_wait_task,fault)
	@status=$$(cat $(RESET_WAIT_BUILD)/fault.rc); \
	if [ $$status -ne 2 ] || ! grep -q "failed assertion .*reset_wait_proof.sv" $(RESET_WAIT_BUILD)/fault.log; then \
	  echo "formal: reset wait fault gave no counterexample (exit $$status)"; exit 1; fi
	@echo "formal: reset wait fault found, trace in $(RESET_WAIT_BUILD)/fault/engine_0/trace.vcd"

# Prove the same on the two surviving mutants of the wait flag
# Each copy must differ from the RTL in exactly one line, so that an edit of the RTL cannot leave a copy unmutated.
formal-reset-wait-mutants: formal-tool formal-abc-tool
	@mkdir -p $(RESET_WAIT_MUTANTS)/hold $(RESET_WAIT_MUTANTS)/wait
	@echo "formal: mutant hold, rx_waiting at 0 in rx_front_hold"
	sed "s/assign rx_front_hold = rx_waiting || rx_fifo_reset;/assign rx_front_hold = 1'b0 || rx_fifo_reset;/" \
	  rtl/packet_fifo.sv > $(RESET_WAIT_MUTANTS)/hold/packet_fifo.sv
	test $$(diff rtl/packet_fifo.sv $(RESET_WAIT_MUTANTS)/hold/packet_fifo.sv | grep -c '^>') -eq 1
	@echo "formal: mutant wait, rx_reset_n at 1 in rx_waiting"
	sed "s/rx_waiting <= !rx_reset_n || (rx_waiting && !core_reset_seen);/rx_waiting <= !1'b1 || (rx_waiting \&\& !core_reset_seen);/" \
	  rtl/packet_fifo.sv > $(RESET_WAIT_MUTANTS)/wait/packet_fifo.sv
	test $$(diff rtl/packet_fifo.sv $(RESET_WAIT_MUTANTS)/wait/packet_fifo.sv | grep -c '^>') -eq 1
	$(call reset_wait_task,mutant_hold)
	$(call reset_wait_pass,mutant_hold)
	$(call reset_wait_task,mutant_wait)
	$(call reset_wait_pass,mutant_wait)
