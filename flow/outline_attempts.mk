# outline attempts of the slice at 56% of the placed cells, each built to global route in a
# folder of its own: make outline-attempt ATTEMPT=N (ATTEMPT_BUILD sets where)
# 1: the short column at the east edge, its empty slot at the south end, the tile storage held in
#    the south strip and the slot by a region sized at the placement density
# 2: the short column in the middle, its empty slot at the south end, the tile storage as a T
#    under the rotating register's taps, the region sized as in 1
# 3: the arrangement of 2 with a density plan by region: the tile storage's region at 0.75, the
#    cells outside it at 0.56, which together set the outline
# 0: release 1.1's outline and arrangement, as the level's settings give it, for comparison
ATTEMPT_0 =
ATTEMPT_1 = SRAM_COLUMNS=0E,1E,2E/3W,4E,5E/-,6W,7W STORAGE_DENSITY=0.60 CORE_UTILIZATION=57
ATTEMPT_2 = SRAM_COLUMNS=0E,1E,2E/-,3W,4E/5W,6W,7W STORAGE_DENSITY=0.60 CORE_UTILIZATION=57
ATTEMPT_3 = SRAM_COLUMNS=0E,1E,2E/-,3W,4E/5W,6W,7W STORAGE_DENSITY=0.75 OTHER_DENSITY=0.56 CORE_UTILIZATION=57
ATTEMPT_BUILD ?= $(BUILD)/attempts
ATTEMPT ?= 1
# the stage that an attempt is built to: grt to judge it, gds to route and sign it off
ATTEMPT_STAGE ?= grt

.PHONY: outline-attempt
outline-attempt:
	$(MAKE) LEVEL=wdec_slice BUILD=$(ATTEMPT_BUILD)/attempt-$(ATTEMPT) $(ATTEMPT_$(ATTEMPT)) $(ATTEMPT_STAGE)
	$(MAKE) LEVEL=wdec_slice BUILD=$(ATTEMPT_BUILD)/attempt-$(ATTEMPT) $(ATTEMPT_$(ATTEMPT)) REGION_STAGE=5_1_grt regions
