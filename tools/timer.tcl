# laypnr timer settings

# time each input of a gate alone
# laypnr's default times the inputs of a gate that carry one signal as switching together. Sign-off's
# timer takes them one at a time, and with the default the router read setup up to 17 ps worse and
# hold up to 2.6 ps worse than sign-off on the same parasitics. Only laypnr's sessions read this file,
# and one that lacks the command stops here.
set_joint_inputs 0
