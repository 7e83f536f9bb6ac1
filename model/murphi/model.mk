# Murphi models of the update protocol, checked with rumur (Debian package rumur)

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODELS := kvu_messages kvu_pipeline
MODEL_RUNS := $(MODELS) $(MODELS:%=%_compact)

.SECONDARY: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%_compact.m)

# compact engine copies, with the key kept in the retry row
$(MODELS:%=$(MODEL_BUILD)/%_compact.m): $(MODEL_BUILD)/%_compact.m: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  KEY_IN_ROW: false;/  KEY_IN_ROW: true;/' $< > $@
	@grep -q '^  KEY_IN_ROW: true;' $@ || (echo "$<: no KEY_IN_ROW constant"; rm -f $@; exit 1)

define model_rumur
@mkdir -p $(MODEL_BUILD)
@command -v rumur > /dev/null || (echo "rumur not found: apt-get install -y rumur"; exit 1)
rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering --output $@ $<
endef

$(MODELS:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	$(model_rumur)

$(MODELS:%=$(MODEL_BUILD)/%_compact.c): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(model_rumur)

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a violation and prints its trace in the log.
.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%)
	@fail=0; \
	for name in $(MODEL_RUNS); do \
	    start=$$(date +%s); \
	    $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; status=$$?; \
	    echo "$$name: $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$$name.log), $$(( $$(date +%s) - start )) s wall"; \
	    if [ $$status -eq 0 ]; then echo "$$name: no error found"; \
	    else fail=1; echo "$$name: FAILED (see $(MODEL_BUILD)/$$name.log)"; fi; \
	done; \
	test $$fail -eq 0
