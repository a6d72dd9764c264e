# each input of a gate by its own table, as the sign-off timer takes it
set_joint_inputs 0
