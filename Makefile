# aude-sms build entry points; each area keeps its rules in mk/
SHELL := /bin/bash
BUILD := build
# Python with the klayout module; the machine's environment names it, and python3 has it too
PYTHON_EXE ?= python3

.PHONY: all
all: help

.PHONY: help
help:
	@echo "targets: test, model, synth, place, signoff (see README)"

include $(wildcard mk/*.mk)
