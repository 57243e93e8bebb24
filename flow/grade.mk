# Speed grades

# The pixel clock period, the crossings' bound and each side's halo share, in ps. The flow, the
# constraints and the own checks read them from the environment.
GRADE ?= 1000
ifeq ($(GRADE),1200)
PIXEL_PERIOD := 833
HALO_SHARE := 250
else ifeq ($(GRADE),1000)
PIXEL_PERIOD := 1000
HALO_SHARE := 350
else
$(error GRADE is 1000 or 1200, not $(GRADE))
endif
CROSSING_DELAY := $(PIXEL_PERIOD)
export GRADE PIXEL_PERIOD HALO_SHARE CROSSING_DELAY
