.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all
all:

include flow/common/orfs.mk
include flow/lookup/lookup.mk
include $(wildcard flow/top/top.mk)
