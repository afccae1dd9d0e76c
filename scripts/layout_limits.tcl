# Layout check limits

# Clock trees, in ps
# The top's own registers are held to the limits of the whole hierarchy.
set limit(skew,port) 80
set limit(skew,top) 100
set limit(skew,hierarchy) 100
set limit(insertion,port) 350
set limit(insertion,top) 600
set limit(insertion,hierarchy) 600
set limit(offset_tolerance) 20

# Clock slew at the typical corner, in ps
set limit(clock_pin_slew) 60

# Cell mix, in percent of the level's cells
set limit(hold_buffer) 8.0
set limit(slvt) 32.0

# Port outline, in percent of the core
set limit(utilization) 56.0

# Top floorplan, in um
set limit(channel) 12.0

# Timing, in ps
set limit(slack_floor) 0.0
