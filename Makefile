.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

include flow/common.mk
include flow/slice.mk
include flow/top.mk
include flow/signoff.mk

.PHONY: all
all: slice-abstract top-place
-include model/model.mk
