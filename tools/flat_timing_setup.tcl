# Flat timing settings of laypnr

# Time the inputs of a gate one at a time
# With set_joint_inputs 1, laypnr gave the four identical lanes different delays on one CORDIC
# path (ideal clocks and no wires: +76.2, +51.1, +125.3 and +51.1 ps). At 0 all four read +83.1 ps,
# as the sign-off command's timer reads that path in the lane.
set_joint_inputs 0
puts "flat: gate inputs timed one at a time (set_joint_inputs 0)"
