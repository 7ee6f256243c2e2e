# Evaporite-ARE build: synthesis, layout stages, checks and sign-off
THREADS ?= 8
BUILD := build

.PHONY: all
all: place

include tools/tools.mk
include flow/flow.mk
