# Murphi models of the update protocol, checked with rumur (Debian package rumur)

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODELS := kvu_messages kvu_pipeline

.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur > /dev/null || (echo "rumur not found: apt-get install -y rumur"; exit 1)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a violation and prints its trace in the log.
.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%)
	@fail=0; \
	for name in $(MODELS); do \
	    start=$$(date +%s); \
	    ./$(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; status=$$?; \
	    echo "$$name: $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$$name.log), $$(( $$(date +%s) - start )) s wall"; \
	    if [ $$status -eq 0 ]; then echo "$$name: no error found"; \
	    else fail=1; echo "$$name: FAILED (see $(MODEL_BUILD)/$$name.log)"; fi; \
	done; \
	test $$fail -eq 0
