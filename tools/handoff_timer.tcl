# Hand-off timer settings

# Time each input of a gate alone
# laypnr times inputs of one gate that share a net as switching together, and
# sign-off's timer does not: AO332x1_ASAP7_75t_L with A2 and A3 on one net
# read 80.0 ps in place of 60.8 ps on the grade's jet-search path. Only the
# hand-off sessions read this file, so no layout stage changes.
set_joint_inputs 0
