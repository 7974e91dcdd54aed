# Routing layers and global-route derates, shared by the tree and routing stages

# Signals route on M2 to M7 and the clock on M4 to M7. M1 carries only the cells' pins,
# and M8 and M9 only the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# The pool pair blocks M1 to M4 across the spine, so about 1,000 nets cross it east to
# west on M6 alone. The platform's 25% derate on every layer then left the router
# overflowing after 29 rounds, so the upper layers, which have few pins to reach, are
# derated less. M2 and M3 carry the cells' pin access, and with 25% and 15% there the
# detailed router's first round left 28,000 end-of-line and spacing violations on M2 and
# 11,000 on M3, which took it about 60 rounds to clear. They are derated more.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.0
