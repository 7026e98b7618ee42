# Clock wires priced on M5, where the tree is routed

# The platform prices clock wires at the lower layers' resistance, about
# three times M5's, which makes the tree builder insert far more buffers.
set_wire_rc -clock -layer M5
