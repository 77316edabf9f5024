# Palisade-VRF build
# each area keeps its rules in mk/

.PHONY: all
all: bench

include mk/*.mk
