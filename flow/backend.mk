# Clock tree, routing and finishing, on top of the settings of the earlier stages
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk

# The stock reports time paths from every input, which does not end where an
# input gates a clock ahead of its reference pin.
export SKIP_REPORT_METRICS = 1
