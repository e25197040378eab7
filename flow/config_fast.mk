# the fast grade (1.2 GHz) takes the standard grade's settings, and its period from MQE_GRADE
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
