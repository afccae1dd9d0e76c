# Layout limits below the routed port's figures

# Clock trees, in ps
set limit(skew,port) 5
set limit(skew,top) 5
set limit(skew,hierarchy) 5
set limit(insertion,port) 200
set limit(insertion,top) 200
set limit(insertion,hierarchy) 200
set limit(offset_tolerance) 20

# Clock slew at the typical corner, in ps
set limit(clock_pin_slew) 20

# Cell mix, in percent of the level's cells
set limit(hold_buffer) 2.0
set limit(slvt) 0.1

# Port outline, in percent of the core
set limit(utilization) 50.0

# Top floorplan, in um
set limit(channel) 5.0

# Timing, in ps
set limit(slack_floor) 100.0
