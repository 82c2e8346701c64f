# Layout timing settings of laypnr

# Time the inputs of a gate one at a time, as the sign-off timer does
# With the default of 1 the stages read 1,965 of the lane's 17,286 setup endpoints more than
# 1 ps away from the sign-off timer, up to 76.3 ps slower (run timing-02). On the 2x2 top's final
# layout it put 903 of 8,759 endpoints more than 1 ps away, against 451 with 0 (run timing-03).
set_joint_inputs 0
puts "layout: gate inputs timed one at a time (set_joint_inputs 0)"
