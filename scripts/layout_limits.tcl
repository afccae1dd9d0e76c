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

# Top's timing views against flat timing at its pins, in ps
set limit(view_timing) 5.0

# Static IR drop at the typical corner, in percent of its supply in volts
set limit(ir_drop,port) 1.0
set limit(ir_drop,top) 2.0
set limit(typical_supply) 0.70

# Memory power for the IR drop, in mW a macro
set limit(memory_power,fakeregfile_64x64) 1.2
set limit(memory_power,fakeregfile_32x46) 0.9
