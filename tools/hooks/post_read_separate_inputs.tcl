# As the released hook, with the inputs of a gate timed one by one as OpenSTA does. A
# new build may take it (TIMER_INPUTS=separate); the released base was built without.
set_signoff_aim -placed
set_joint_inputs 0
