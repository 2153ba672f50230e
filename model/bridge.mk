# register bridge handshake model
RUMUR ?= rumur
MODEL_CC ?= cc
BRIDGE_MODEL_DIR ?= build/model
BRIDGE_MODEL_THREADS ?= 4

# the master can always issue a transfer, so a state with no enabled rule is a real deadlock
$(BRIDGE_MODEL_DIR)/bridge.c: model/bridge.m
	mkdir -p $(BRIDGE_MODEL_DIR)
	$(RUMUR) --threads $(BRIDGE_MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(BRIDGE_MODEL_DIR)/bridge: $(BRIDGE_MODEL_DIR)/bridge.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -pthread -o $@ $<

# the verifier must finish and say so, an error trace or a crash fails the target
model-bridge: $(BRIDGE_MODEL_DIR)/bridge
	$(BRIDGE_MODEL_DIR)/bridge > $(BRIDGE_MODEL_DIR)/bridge.log 2>&1 || { tail -n 60 $(BRIDGE_MODEL_DIR)/bridge.log; exit 1; }
	grep -q 'No error found' $(BRIDGE_MODEL_DIR)/bridge.log || { tail -n 20 $(BRIDGE_MODEL_DIR)/bridge.log; exit 1; }
	grep -A 2 'State Space Explored' $(BRIDGE_MODEL_DIR)/bridge.log

.PHONY: model-bridge
