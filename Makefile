# ============================================================================
# Makefile : build, test and sign-off targets of Denbigh-VMEM
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
THREADS     ?= 4

.PHONY: all help
all: help

help:
	@grep -hE '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort

include $(sort $(wildcard mk/*.mk))
