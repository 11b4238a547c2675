# the router's timer adds a delay where inputs of one cell switch together, which sign-off's timer does not
set ::sta_joint_inputs 0
