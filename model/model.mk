# queue pipeline model: the safety run at full model size, then the drain run
# at client 0 quota 2, where the liveness pass finishes

QUEUE_RUMUR ?= rumur
QUEUE_MODEL_DIR ?= build/model-queue
QUEUE_MODEL_THREADS ?= 4
QUEUE_MODEL_TIMEOUT ?= 300
QUEUE_MODEL_CFLAGS = -std=c11 -O2 -mcx16
QUEUE_RUMUR_FLAGS = --threads $(QUEUE_MODEL_THREADS) --pack-state off --deadlock-detection off

$(QUEUE_MODEL_DIR)/queue.m: model/queue.m
	@mkdir -p $(@D)
	cp $< $@

$(QUEUE_MODEL_DIR)/queue_drain.m: model/queue.m
	@mkdir -p $(@D)
	sed -e 's/^  QUOTA0  : 3;/  QUOTA0  : 2;/' -e 's/^  DRAIN   : false;/  DRAIN   : true;/' $< > $@
	grep -q '^  QUOTA0  : 2;' $@
	grep -q '^  DRAIN   : true;' $@

$(QUEUE_MODEL_DIR)/%.c: $(QUEUE_MODEL_DIR)/%.m
	$(QUEUE_RUMUR) $(QUEUE_RUMUR_FLAGS) --output $@ $<

$(QUEUE_MODEL_DIR)/%.bin: $(QUEUE_MODEL_DIR)/%.c
	$(CC) $(QUEUE_MODEL_CFLAGS) -o $@ $< -lpthread

# a run passes only on exit status 0 with the verifier's own verdict printed
define run_queue_model
	timeout $(QUEUE_MODEL_TIMEOUT) $(QUEUE_MODEL_DIR)/$(1).bin > $(QUEUE_MODEL_DIR)/$(1).log 2>&1; status=$$?; \
	grep -v 'thread [0-9]*:\|liveness constraints\|constraints remaining' $(QUEUE_MODEL_DIR)/$(1).log | tail -n 8; \
	test $$status -eq 0 && grep -q 'No error found' $(QUEUE_MODEL_DIR)/$(1).log
endef

model-queue: $(QUEUE_MODEL_DIR)/queue.bin $(QUEUE_MODEL_DIR)/queue_drain.bin
	$(call run_queue_model,queue)
	$(call run_queue_model,queue_drain)

.PHONY: model-queue
