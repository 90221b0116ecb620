# build outputs go under build/, which may be a link to a cache folder
BUILD ?= build
PYTHON ?= python3

-include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: all
all: test
