MURPHI_BUILD ?= $(BUILD)/murphi
MURPHI_MODELS := messages hub
MURPHI_THREADS ?= 4
MURPHI_FLAGS_messages :=
# the hub run ends with its budgets spent and only idle cycles left, so
# only a state with no rule enabled counts as a deadlock there
MURPHI_FLAGS_hub := --deadlock-detection stuck

.PHONY: model rumur
model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.log)

rumur:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MURPHI_BUILD)/%.c: model/murphi/%.m | rumur
	mkdir -p $(MURPHI_BUILD)
	rumur --threads $(MURPHI_THREADS) $(MURPHI_FLAGS_$*) --output $@ $<

$(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run past five minutes counts as a failure
$(MURPHI_BUILD)/%.log: $(MURPHI_BUILD)/%
	timeout 300 $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep "states, " $@
