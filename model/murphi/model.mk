MODEL_BUILD = $(or $(BUILD),build)/model
MODEL_THREADS ?= 4
MODEL_CC ?= cc

.PHONY: model
model: $(MODEL_BUILD)/ring_handshake
	timeout 300 $(MODEL_BUILD)/ring_handshake > $(MODEL_BUILD)/ring_handshake.log 2>&1 || { tail -40 $(MODEL_BUILD)/ring_handshake.log; exit 1; }
	grep -A3 "^Status" $(MODEL_BUILD)/ring_handshake.log

$(MODEL_BUILD)/ring_handshake: model/murphi/ring_handshake.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) $< -o $@.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread
