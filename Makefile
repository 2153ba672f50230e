# Suriname-TM build: RTL checks, synthesis, layout and sign-off
.DEFAULT_GOAL := all

include tools/tools.mk flow/flow.mk model/model.mk model/bridge.mk tb/tb.mk scripts/checks.mk eco/eco.mk flow/eco_level.mk

CONFIG = signoff/suriname_tm.toml

model: model-queue model-bridge

# the project's own checks on the final layout, each with the bad input that it must refuse
checks: check-scan check-scan-case check-reset-x check-reset-x-case check-targets check-targets-case

all: synth

.PHONY: all model checks
