# Frozen port outline that the netlist does not give

set frozen_die {80.352 130.680}
