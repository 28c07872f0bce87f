# 7 Global route

# The route starts from the latest checkpoint: the placement until the clock
# tree is built, then GROUTE_INPUT = 6_cts
export GROUTE_INPUT ?= 5_place

$(STAMPS)/groute: $(BUILD_DIR)/$(GROUTE_INPUT).odb $(MACRO_LIBS) flow/scripts/load.tcl \
		flow/scripts/global_route.tcl flow/constraints/func.sdc FORCE
	$(call stamp,GROUTE_INPUT DONT_USE TIE_CELL MIN_ROUTING_LAYER MAX_ROUTING_LAYER SLOW_CORNER)

$(BUILD_DIR)/7_groute.odb: $(STAMPS)/groute
	$(call stage,global_route,7_groute)

.PHONY: groute
groute: $(BUILD_DIR)/7_groute.odb
