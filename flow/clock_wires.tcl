# The tree is routed from M4 up, so it is built with M5's resistance rather
# than the platform's blend, which is about 2.7 times higher.
set_wire_rc -clock -layer M5
