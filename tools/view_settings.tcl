# laypnr times gate inputs that carry the same signal as switching
# together, which makes such a gate faster than OpenSTA, and so the
# SoC's timer, reads it (14 ps of hold on wb_r_ready at SS). The
# models are written with every input timed alone.
set_joint_inputs 0
