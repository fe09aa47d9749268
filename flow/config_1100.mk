# the 1.1 GHz grade: the floorplan, grid, pins, spares and stages of release 1.1, with the settings below
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
