# Suriname-TM build: RTL checks, synthesis, layout and sign-off
.DEFAULT_GOAL := all

include $(wildcard tools/tools.mk flow/flow.mk model/model.mk model/bridge.mk tb/tb.mk scripts/checks.mk)

CONFIG = signoff/suriname_tm.toml

model: model-queue model-bridge

all: synth

.PHONY: all model
