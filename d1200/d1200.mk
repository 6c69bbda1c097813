# The 1.2 GHz derivative
# Its targets are named d1200-*. The derivative's own RTL files stand in
# d1200/rtl beside the released modules that it keeps, and its model is
# release 1.2's, from ECO 1's patched copy.

D1200_BUILD ?= build/d1200
D1200_RTL_LIST := d1200/rtl/files.f
D1200_RTL_FILES = $(shell sed -e 's:\(//\|#\).*::' $(D1200_RTL_LIST) | grep -v '^[[:space:]]*[-+]')
D1200_CONFIG := signoff/vertexer_1200.toml
D1200_LIMITS := signoff/vertexer_1200.limits.toml
D1200_MODEL_SOURCE := $(ECO_SOURCE)/model

include tools/d1200.mk
-include d1200/bench.mk
-include d1200/flow.mk
-include d1200/formal.mk
