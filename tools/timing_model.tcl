# TIMING MODEL SETTINGS
# Sourced by the hand-off stage before the timing models are written.
#
# laypnr's timer takes the inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1, its default), which hastens early edges. The
# sign-off's timer takes them one by one. On release 1.3's base, ro_ready's
# earliest path passes an o32ai_1 whose A3 and B2 take two copies of one net;
# report_dcalc in laypnr gave for A3 falling to Y rising at ss:
#
#   Delay = 0.4608
#   Inputs that switch together: delay -0.1500, slew -0.0634
#
# and OpenROAD gave 0.4608 alone, so the model's hold check on ro_ready came
# out 66 ps over the read-back's figure (1.9058 against 1.8395 ns). With the
# inputs taken one by one the model gave 1.8409 ns.
set_joint_inputs 0
