# Physical flow entry points, one sub-make per level
# make synth-poe_slice, floorplan-poe_slice, place-poe_slice, cts-poe_slice, route-poe_slice,
# final-poe_slice, check-floorplan-poe_slice, views-poe_slice,
# and the same for poe_top

FLOW_LEVELS := poe_slice poe_top
FLOW_STAGES := synth area floorplan place cts route eco eco2 eco3 rename final views check-floorplan check-layout clock-report
NUM_CORES ?= 4
export NUM_CORES

STAGE_MAKE = $(MAKE) --no-print-directory -f flow/stages.mk LEVEL=$(1) $(2)

.PHONY: $(foreach stage,$(FLOW_STAGES),$(addprefix $(stage)-,$(FLOW_LEVELS))) \
	$(addprefix clean-,$(FLOW_LEVELS))

$(foreach stage,$(FLOW_STAGES),$(addprefix $(stage)-,$(FLOW_LEVELS))):
	@$(call STAGE_MAKE,$(lastword $(subst -, ,$@)),$(patsubst %-$(lastword $(subst -, ,$@)),%,$@))

$(addprefix clean-,$(FLOW_LEVELS)):
	rm -rf build/$(patsubst clean-%,%,$@)
