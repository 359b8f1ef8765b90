# Iwerne-RMG build entry point; each area keeps its targets in mk/
SHELL := /bin/bash
PYTHON := /usr/bin/python3
.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: test model synth floorplan place signoff (see README)"
