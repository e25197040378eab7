# the fast grade (1.2 GHz): the standard grade's settings, and these on top
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
