# Protocol models and the reference model, run by `make model` outside CI.
# A model that does not finish within MODEL_TIME_LIMIT seconds fails.

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
PYTHON3 ?= python3

MODEL_CASES := $(wildcard tests/cases/*.case)

.PHONY: model model-messages model-pipeline model-reference

model: model-messages model-pipeline model-reference

MODEL_CHECKERS := $(addprefix $(MODEL_BUILD)/, messages pipeline \
	messages_no_CHECK_EXPECTED_HEAD messages_no_CANCEL_ON_CORE_RESET \
	pipeline_no_RESET_WAITS_FOR_WRITE pipeline_no_CHECK_AT_WRITE)

# CHECKER BUILD
$(MODEL_CHECKERS:=.c): %.c: %.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_CHECKERS): %: %.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/messages.m $(MODEL_BUILD)/pipeline.m: $(MODEL_BUILD)/%.m: model/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# A variant turns one review rule off. The sed must change exactly one line.
define model_variant
$(MODEL_BUILD)/$(1)_no_$(2).m: model/$(1).m
	mkdir -p $(MODEL_BUILD)
	sed 's/^  $(2) : true;/  $(2) : false;/' $$< > $$@
	test "$$$$(grep -c '^  $(2) : false;' $$@)" = 1
endef

$(eval $(call model_variant,messages,CHECK_EXPECTED_HEAD))
$(eval $(call model_variant,messages,CANCEL_ON_CORE_RESET))
$(eval $(call model_variant,pipeline,RESET_WAITS_FOR_WRITE))
$(eval $(call model_variant,pipeline,CHECK_AT_WRITE))

# A model passes only on "No error found". A variant passes only when it
# stops on the error that its rule prevents.
model_pass = timeout $(MODEL_TIME_LIMIT) $(1) > $(1).log 2>&1 \
	&& grep -q 'No error found' $(1).log \
	&& grep -A2 'State Space Explored' $(1).log | tail -1

model_fail = ! timeout $(MODEL_TIME_LIMIT) $(1) > $(1).log 2>&1 \
	&& grep -q '$(2)' $(1).log \
	&& grep -A2 'State Space Explored' $(1).log | tail -1

model-messages: $(MODEL_BUILD)/messages $(MODEL_BUILD)/messages_no_CHECK_EXPECTED_HEAD \
                $(MODEL_BUILD)/messages_no_CANCEL_ON_CORE_RESET
	$(call model_pass,$(MODEL_BUILD)/messages)
	$(call model_fail,$(MODEL_BUILD)/messages_no_CHECK_EXPECTED_HEAD,window skip moved the head backwards)
	$(call model_fail,$(MODEL_BUILD)/messages_no_CANCEL_ON_CORE_RESET,window command acted twice)

model-pipeline: $(MODEL_BUILD)/pipeline $(MODEL_BUILD)/pipeline_no_RESET_WAITS_FOR_WRITE \
                $(MODEL_BUILD)/pipeline_no_CHECK_AT_WRITE
	$(call model_pass,$(MODEL_BUILD)/pipeline)
	$(call model_fail,$(MODEL_BUILD)/pipeline_no_RESET_WAITS_FOR_WRITE,stored packet sits in its own slot inside the window)
	$(call model_fail,$(MODEL_BUILD)/pipeline_no_CHECK_AT_WRITE,slot overwritten while it holds a packet)

# REFERENCE MODEL
model-reference:
	$(PYTHON3) model/rob_model.py --self-test
	$(PYTHON3) model/rob_model.py --check --known-answer tests/cases/crc_known_answer.txt
	$(PYTHON3) model/rob_model.py --check $(MODEL_CASES)

.SECONDARY: $(MODEL_CHECKERS:=.m) $(MODEL_CHECKERS:=.c)
