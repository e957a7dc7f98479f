# placement picture coloured by unit, with the unit table beside it
FLOW_UNIT_DB ?= $(FLOW_BUILD)/place.odb
FLOW_UNIT_IMAGE ?= $(FLOW_BUILD)/place_units.png

.PHONY: flow-unit-image
flow-unit-image: $(FLOW_UNIT_IMAGE)
$(FLOW_UNIT_IMAGE): $(FLOW_UNIT_DB) flow/unit_view.tcl
	SLRX_UNIT_DB=$< SLRX_UNIT_IMAGE=$@ SLRX_UNIT_TABLE=$(@:.png=.txt) \
		openroad -no_init -no_splash -threads 1 -exit flow/unit_view.tcl
