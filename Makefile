# aude-sms build entry points; each area keeps its rules in mk/
SHELL := /bin/bash
BUILD := build

.PHONY: all
all: help

.PHONY: help
help:
	@echo "targets: test, model, synth, place, signoff (see README)"

include $(wildcard mk/*.mk)
