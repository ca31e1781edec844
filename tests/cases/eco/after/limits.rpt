scene SS
scene FF
scene shift_FF
