# Timer settings for the Liberty views, sourced by flow/views.tcl after the
# database and the constraints are read.
#
# Sign-off times each input of a gate on its own, also where one signal
# drives several inputs of the same gate. The router's timer counts such
# inputs as switching together unless told otherwise, which made the slow
# view up to 10.35 ps more pessimistic than sign-off on port paths through
# such gates (runs/views_02.rst). The views are written the way sign-off
# times the block. The layout stages keep the default.
set_joint_inputs 0
