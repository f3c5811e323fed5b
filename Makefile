# Woodstockite-POE build entry points

SHELL := /bin/bash
SIGNOFF ?= signoff

.PHONY: all check model bench mutants signoff image

all: check

include flow/flow.mk

# Protocol models (outside CI, a few minutes)
model:
	$(MAKE) -C model

# Testbench on RTL through the sign-off command
bench:
	$(SIGNOFF) run signoff/poe_top.toml --only lock,design,bench --out build/signoff-bench/poe_top

mutants:
	$(SIGNOFF) run signoff/poe_top.toml --only lock,design,bench,mutants --out build/signoff-mutants/poe_top

# What CI runs on every landing
check:
	bash scripts/check.sh

# Every level as far as the flow goes (placement), then the whole sign-off run
signoff: place-poe_slice views-poe_slice place-poe_top
	$(SIGNOFF) run signoff/poe_slice.toml
	$(SIGNOFF) run signoff/poe_top.toml

# README picture of the placed top (committed, redone by hand after a new placement)
image: place-poe_top
	QT_QPA_PLATFORM=offscreen RESOLUTION=0.6 ODB=build/poe_top/place/3_place.odb PNG=doc/layout_top.png \
		openroad -no_splash -exit scripts/layout_image.tcl
