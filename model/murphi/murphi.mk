# Murphi model checks

MURPHI_SOURCE := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_THREADS := 2
MURPHI_TIME_LIMIT := 300
MURPHI_MODELS := protocol tracker tracker_free_race

.PHONY: model model-protocol model-tracker model-tracker-free-race

model: model-protocol model-tracker model-tracker-free-race

# Derive the race configuration: the free rule without the lookup hit
$(MURPHI_BUILD)/tracker_free_race.m: $(MURPHI_SOURCE)/tracker.m
	@mkdir -p $(MURPHI_BUILD)
	sed 's/FREE_RULE_COUNTS_HIT: true;/FREE_RULE_COUNTS_HIT: false;/' $< > $@
	grep -q 'FREE_RULE_COUNTS_HIT: false;' $@

$(MURPHI_BUILD)/protocol.m $(MURPHI_BUILD)/tracker.m: $(MURPHI_BUILD)/%.m: $(MURPHI_SOURCE)/%.m
	@mkdir -p $(MURPHI_BUILD)
	cp $< $@

# Generate and compile each verifier
$(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.c): $(MURPHI_BUILD)/%.c: $(MURPHI_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	rumur --quiet --threads $(MURPHI_THREADS) --deadlock-detection off --output $@ $<

$(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.verifier): $(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# Run a verifier under the time limit; a time-out or crash is a failure
define murphi_run
	@echo "model: checking $(1)"
	@timeout $(MURPHI_TIME_LIMIT) $(MURPHI_BUILD)/$(1).verifier > $(MURPHI_BUILD)/$(1).log 2>&1; \
	echo $$? > $(MURPHI_BUILD)/$(1).status
	@grep -E 'states, .* rules fired|failed|violated|error\(s\) found|No error found' $(MURPHI_BUILD)/$(1).log \
	  | sed 's/^[[:space:]]*/model: $(1): /'
endef

model-protocol: $(MURPHI_BUILD)/protocol.verifier
	$(call murphi_run,protocol)
	@test "$$(cat $(MURPHI_BUILD)/protocol.status)" = 0 && grep -q 'No error found' $(MURPHI_BUILD)/protocol.log \
	  && echo "model: protocol PASS" || { echo "model: protocol FAIL, see $(MURPHI_BUILD)/protocol.log"; exit 1; }

model-tracker: $(MURPHI_BUILD)/tracker.verifier
	$(call murphi_run,tracker)
	@test "$$(cat $(MURPHI_BUILD)/tracker.status)" = 0 && grep -q 'No error found' $(MURPHI_BUILD)/tracker.log \
	  && echo "model: tracker PASS" || { echo "model: tracker FAIL, see $(MURPHI_BUILD)/tracker.log"; exit 1; }

# The race configuration must fail, and on the ownership invariant
model-tracker-free-race: $(MURPHI_BUILD)/tracker_free_race.verifier
	$(call murphi_run,tracker_free_race)
	@test "$$(cat $(MURPHI_BUILD)/tracker_free_race.status)" = 1 \
	  && grep -q 'invariant "every header in flight owns its slot" failed' $(MURPHI_BUILD)/tracker_free_race.log \
	  && echo "model: tracker_free_race PASS (counterexample found as expected)" \
	  || { echo "model: tracker_free_race FAIL, the race was not caught, see $(MURPHI_BUILD)/tracker_free_race.log"; exit 1; }
