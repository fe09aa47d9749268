# the tall-slot derivative: release 1.2's function in a slot 1.2 times as tall as wide, with the stages and
# settings of release 1.1 and a floorplan of its own
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# outline
# The same cells and macros as release 1.1, 7,180 um2 after the scan swap and 13,728 um2 of macros, at 53%
# need 39,450 um2. A core 1.2 times as tall as wide then takes 3,360 sites by 806 rows (181.44 x 217.62 um,
# 52.95%), and the die adds 1.08 um on each side (183.6 x 219.78 um, 40,351.6 um2).
export DIE_AREA = 0 0 183.6 219.78
export CORE_AREA = 1.08 1.08 182.52 218.7

# floorplan
# Two rows of two facing pairs of data macros, along the north and the south edge, with their clock and address
# ends toward a middle band; rows stacked in the north with the band along the south edge is the alternative.
export FLOORPLAN_SLOT = tall
export FLOORPLAN_ROWS ?= split

# clock tree
# The trunk is about 200 um long, a third longer than in release 1.1's slot, and estimated on M5 its wire alone takes
# about 67 ps at SS. The nets above the leaves, the trunk among them, therefore route on M6 and M7, whose
# resistance is about two thirds of M4's and M5's.
export MIN_CLK_ROUTING_LAYER = M6
