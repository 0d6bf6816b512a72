include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../flow/config.mk)
