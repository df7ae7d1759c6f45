# Protocol models

BUILD := ../../build/protocol
MODELS := halo_messages part_pipeline
THREADS := 2
LIMIT := 300

# Set FAULT to one of the FAULT_ constants of a model (for example
# FAULT=early_done) to check that model with that rule broken. The run then
# passes only if the checker reports an error.
FAULT := none
fault_constant := FAULT_$(shell echo $(FAULT) | tr a-z A-Z)

RUMUR_FLAGS := --deadlock-detection stuck --threads $(THREADS) --counterexample-trace diff
CFLAGS := -O2 -mcx16

.PHONY: model clean

model: $(MODELS)

.PHONY: $(MODELS)
$(MODELS): %: %.m
	@mkdir -p $(BUILD)/$(FAULT)
	@if [ $(FAULT) != none ] && ! grep -q "^  $(fault_constant) :" $<; then \
	  echo "$@: no rule $(fault_constant), skipped"; exit 0; \
	fi; \
	echo "$@: generating the checker ($(fault_constant))"; \
	sed 's/^  FAULT : FAULT_NONE;/  FAULT : $(fault_constant);/' $< > $(BUILD)/$(FAULT)/$@.m && \
	rumur $(RUMUR_FLAGS) --output $(BUILD)/$(FAULT)/$@.c $(BUILD)/$(FAULT)/$@.m && \
	echo "$@: compiling" && \
	$(CC) $(CFLAGS) -o $(BUILD)/$(FAULT)/$@ $(BUILD)/$(FAULT)/$@.c -lpthread && \
	echo "$@: checking, log in $(BUILD)/$(FAULT)/$@.log" && \
	start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(FAULT)/$@ > $(BUILD)/$(FAULT)/$@.log 2>&1; \
	status=$$?; \
	echo "$@: $$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1 states, \2 rules fired/p' $(BUILD)/$(FAULT)/$@.log), $$(( $$(date +%s) - start )) s"; \
	grep -A3 'error trace for the error' $(BUILD)/$(FAULT)/$@.log | sed -n '3s/^[[:space:]]*\(Assertion failed: [^ ]* \)*/'"$@"': error: /p'; \
	if [ $$status = 124 ]; then echo "$@: FAIL, past $(LIMIT) s"; exit 1; fi; \
	if [ $(FAULT) = none ]; then \
	  if [ $$status = 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; exit 1; fi; \
	else \
	  if [ $$status != 0 ]; then echo "$@: PASS, fault caught"; else echo "$@: FAIL, fault not caught"; exit 1; fi; \
	fi

clean:
	rm -rf $(BUILD)
